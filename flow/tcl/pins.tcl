# ============================================================================
# pins.tcl          Edge pins from the order files, M7 bands
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/2_2_macros.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set die [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]

# ----------------------------------------------------------------------------
# Pin tracks
# ----------------------------------------------------------------------------

# Offset and pitch of each pin layer's tracks across its preferred direction
set tracks {}
foreach layer $pin_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set grid_pattern [$grid getGridPatternY 0]
  } else {
    set grid_pattern [$grid getGridPatternX 0]
  }
  lassign $grid_pattern origin count step
  dict set tracks $layer [list [microns $origin] [microns $step]]
}

# ----------------------------------------------------------------------------
# Pin placement
# ----------------------------------------------------------------------------

set widths {M4 0.024 M5 0.024 M6 0.032}
set placed 0
foreach {file edge from to} $pin_files {
  set path flow/pins/$file.txt
  set pins {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(M\d)$} $line -> name layer] || $layer ni $pin_layers} {
      error "$path: cannot read '$line'"
    }
    lappend pins $name $layer
  }
  close $handle

  set edge_length [expr {$edge eq "south" ? $die_width : $die_height}]
  set start [expr {$from * $edge_length}]
  set count [expr {[llength $pins] / 2}]
  set step  [expr {($to - $from) * $edge_length / $count}]

  # Pins run north to south on the west and east edges
  set index 0
  set taken {}
  foreach {name layer} $pins {
    if {[$block findBTerm $name] eq "NULL"} {
      error "$path: $name is not a port of the netlist"
    }
    lassign [dict get $tracks $layer] origin pitch
    if {$edge eq "south"} {
      set along [expr {$start + ($index + 0.5) * $step}]
    } else {
      set along [expr {$start + ($count - $index - 0.5) * $step}]
    }
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    if {[dict exists $taken $layer,$along]} {
      error "$path: $name lands on the track of [dict get $taken $layer,$along]"
    }
    dict set taken $layer,$along $name

    set length [dict get $pin_length $layer]
    set width  [dict get $widths $layer]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $along]; set size [list $length $width] }
      east  { set location [list [expr {$die_width - $length / 2}] $along]; set size [list $length $width] }
      south { set location [list $along [expr {$length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
    incr placed
  }
  puts [format "Pins: %-10s %4d pins on the %s edge, %.3f um apart" $file $count $edge $step]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports missing from the order files: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------

# Routing obstructions over the full height keep a third of the M7 tracks
# free for the top. The abstract leaves these bands open.
set m7 [$tech findLayer M7]
set bands [expr {round($die_width / $m7_band_pitch)}]
for {set band 0} {$band < $bands} {incr band} {
  set x0 [expr {$m7_band_start + $band * $m7_band_pitch}]
  set x1 [expr {$x0 + $m7_band_width}]
  odb::dbObstruction_create $block $m7 [dbu $x0] 0 [dbu $x1] [dbu $die_height]
}
puts [format "M7: %d bands of %.3f um every %.3f um, %.1f%% of the width" $bands $m7_band_width \
  $m7_band_pitch [expr {100.0 * $bands * $m7_band_width / $die_width}]]

save_stage 2_3_pins
