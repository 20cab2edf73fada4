# ============================================================================
# place.tcl         Global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_grid func

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells

set options [list -density $place_density -pad_left 1 -pad_right 1]
if {$place_timing_driven} {
  lappend options -timing_driven
}
if {$place_routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

save_stage 3_1_global
