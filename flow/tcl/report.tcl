# ============================================================================
# report.tcl        Placed cell counts, utilization and SS timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_place func
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

set reports $flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

set counts [dict create cells 0 taps 0 macros 0 flops 0 scan_flops 0 clock_gates 0 slvt 0]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match SDFH* $name]} { dict incr counts scan_flops }
    if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
  }
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]

set worst_setup [sta::worst_slack_cmd max]
set total_setup [sta::total_negative_slack_cmd max]

set summary [open $reports/place_summary.txt w]
puts $summary [format "%-28s %.3f x %.3f um" "die" [microns [$die dx]] [microns [$die dy]]]
puts $summary [format "%-28s %d" "standard cells" [dict get $counts cells]]
puts $summary [format "%-28s %d" "flops" [dict get $counts flops]]
puts $summary [format "%-28s %d" "scan flops" [dict get $counts scan_flops]]
puts $summary [format "%-28s %d" "clock gates" [dict get $counts clock_gates]]
puts $summary [format "%-28s %d" "taps and endcaps" [dict get $counts taps]]
puts $summary [format "%-28s %d" "macros" [dict get $counts macros]]
puts $summary [format "%-28s %.1f%%" "SLVT share of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "%-28s %.1f um2" "standard cell area" $cell_area]
puts $summary [format "%-28s %.1f%%" "utilization" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %.1f ps" "worst setup slack, SS" [expr {$worst_setup * 1e12}]]
puts $summary [format "%-28s %.1f ps" "total negative slack, SS" [expr {$total_setup * 1e12}]]
close $summary
puts [exec cat $reports/place_summary.txt]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format summary > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  >> $reports/place_paths.txt
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# Boxes by kind, drawn to a PNG by draw_layout.py
set boxes [open $reports/place_boxes.txt w]
proc box_line {handle kind box} {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
box_line $boxes die $die
box_line $boxes core $core
foreach blockage [$block getBlockages] {
  box_line $boxes keepout [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
  box_line $boxes m7band [$obstruction getBBox]
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind [expr {[$inst getOrient] eq "MY" ? "macro_my" : "macro_r0"}]
  } elseif {[string match TAPCELL* $name]} {
    continue
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    set kind flop
  } else {
    set kind cell
  }
  box_line $boxes $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      box_line $boxes pin_[[$box getTechLayer] getName] $box
    }
  }
}
close $boxes
exec python3 flow/draw_layout.py $reports/place_boxes.txt $reports/place.png
