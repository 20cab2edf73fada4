# ============================================================================
# floorplan.tcl     Scan flop swap, outline and rows
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_physical_libraries
read_timing_libraries SS
read_verilog $flow_dir/1_synth.v
link_design c2c_gateway

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flop replacement
# ----------------------------------------------------------------------------

# ASAP7 has no scan flop with Q, so the plain flops were mapped to DFFHQN
# and are swapped here for the SDFH of the same size and threshold voltage.
# SE joins scan_en now, and SI is left open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[123])(_ASAP7_75t_\w+)$} $master -> plain suffix]} {
    if {[string match DFF* $master]} {
      dict incr kept $master
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap $plain]$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan replacement: $swapped flops swapped"
dict for {master count} $kept {
  puts "Scan replacement: $count $master kept, no scan twin"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core area for the target utilization, then the die width that gives it
# with the margins, rounded to whole M7 band pitches. The core height is
# rounded to the macro grid, so macros sit flush with the core edges.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set aspect $outline_aspect
set margin $core_margin
set width [expr {(2*$margin*(1 + $aspect) + sqrt(4*$margin*$margin*(1 + $aspect)*(1 + $aspect)
  - 4*$aspect*(4*$margin*$margin - $core_target))) / (2*$aspect)}]
set die_width   [expr {max(1, round($width / $m7_band_pitch)) * $m7_band_pitch}]
set core_height [expr {round(($aspect * $die_width - 2*$margin) / $macro_grid) * $macro_grid}]
set die_height  [expr {$core_height + 2*$margin}]

set die_width  [format %.3f $die_width]
set die_height [format %.3f $die_height]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($die_width - 2*$margin) * $core_height}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "Floorplan: utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage 2_1_floorplan
