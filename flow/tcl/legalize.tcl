# ============================================================================
# legalize.tcl      Constraint checks, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_stitch func
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

# The reset inputs carry a maximum delay and no input delay, so that check
# is left to the sign-off constraint checks.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_output_delay \
      -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked logic"
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The synthesized tie cells each drive every constant pin of one kind
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net: [lrange $unconnected 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_place
