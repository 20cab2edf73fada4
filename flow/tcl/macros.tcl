# ============================================================================
# macros.tcl        Register file pairs and keep-outs
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/2_1_floorplan.odb
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Macro groups
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    dict set macros [$inst getName] $inst
  }
}

set grouped {}
foreach {group count row} $macro_groups {
  set members [lsort -dictionary [lsearch -all -inline -glob [dict keys $macros] "*${group}*"]]
  if {[llength $members] != $count} {
    error "macro group $group: expected $count $macro_master instances, found [llength $members]: $members"
  }
  dict set grouped $group $members
}
set placed [concat {*}[dict values $grouped]]
if {[llength [lsort -unique $placed]] != [dict size $macros]} {
  error "macros outside the groups or in two groups: [dict keys $macros]"
}

# ----------------------------------------------------------------------------
# Facing pairs
# ----------------------------------------------------------------------------

# Macro pins are on M4 along the west edge in R0. The west macro of a pair
# is mirrored (MY) so both pin edges face the shared channel. Rows of 2.16 um
# are a multiple of both the row height and the M4 pitch, so every pin is on
# an M4 track.
set macro_cell   [[$block findInst [lindex $placed 0]] getMaster]
set macro_width  [microns [$macro_cell getWidth]]
set macro_height [microns [$macro_cell getHeight]]

proc snap {value origin grid} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

set row_y [dict create \
  north  [snap_down [expr {$core_y1 - $macro_height}] 0 $macro_grid] \
  centre [snap [expr {($core_y0 + $core_y1 - $macro_height) / 2}] 0 $macro_grid] \
  south  $core_y0]

set channels {}
foreach {group count row} $macro_groups {
  set y [dict get $row_y $row]
  set members [dict get $grouped $group]
  set centres [dict get $pair_centres $row]
  if {[llength $centres] * 2 != $count} {
    error "macro group $group: [llength $centres] pair positions for $count macros"
  }
  foreach fraction $centres {west_name east_name} $members {
    set centre [expr {$core_x0 + $fraction * ($core_x1 - $core_x0)}]
    set west_x [snap [expr {$centre - $pin_channel / 2 - $macro_width}] $core_x0 $site_width]
    set east_x [snap [expr {$centre + $pin_channel / 2}] $core_x0 $site_width]

    set west [$block findInst $west_name]
    $west setOrient MY
    $west setLocation [dbu $west_x] [dbu $y]
    $west setPlacementStatus FIRM

    set east [$block findInst $east_name]
    $east setOrient R0
    $east setLocation [dbu $east_x] [dbu $y]
    $east setPlacementStatus FIRM

    lappend channels [list [expr {$west_x + $macro_width}] $y $east_x [expr {$y + $macro_height}]]
    puts [format "Macros: %-8s pair at x %.3f, channel %.3f um, y %.3f" $group $west_x \
      [expr {$east_x - $west_x - $macro_width}] $y]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Cells keep 1 um from the long edges, so hold buffers can stand next to the
# pins, and 2 um from the ends. The rows are cut to the same box by tapcell.
foreach name $placed {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {max($core_x0, [microns [$box xMin]] - $macro_halo_x)}]
  set y0 [expr {max($core_y0, [microns [$box yMin]] - $macro_halo_y)}]
  set x1 [expr {min($core_x1, [microns [$box xMax]] + $macro_halo_x)}]
  set y1 [expr {min($core_y1, [microns [$box yMax]] + $macro_halo_y)}]
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

save_stage 2_2_macros
