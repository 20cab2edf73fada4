# ============================================================================
# eco_route.tcl     Route of the nets that the ECO stage repaired
# ============================================================================

# Runs after eco.tcl in a session of its own, when that stage repaired the
# routed block and left 5_3_eco_repaired.odb with the changed nets unrouted.

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/5_3_eco_repaired.odb
set reports $flow_dir/reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "ECO route: $violations violations, $antennas antenna violations, $unrouted signal nets without wires"

set handle [open $reports/eco_summary.txt w]
puts $handle [format "%-28s %d" "router violations" $violations]
puts $handle [format "%-28s %d" "antenna violations" $antennas]
puts $handle [format "%-28s %d" "nets without wires" $unrouted]
close $handle

save_stage 5_3_eco

if {$unrouted} {
  error "$unrouted signal nets have no wires"
}
