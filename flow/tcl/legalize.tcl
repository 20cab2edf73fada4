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

# Missing input delays are left to the sign-off constraint checks, so that
# check is not asked for here.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_output_delay \
      -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked logic"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each data port gets a buffer of its own, as sign-off's electrical check
# asks, so that no port drives or is driven by the logic directly.
# buffer_ports leaves out clock inputs, whose tree root buffer stands in
# for it, and inputs held by case analysis in this mode, which get theirs
# from insert_buffer below.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      continue
    }
  } else {
    set driver [$net getFirstOutput]
    if {[llength $loads] == 1 && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
      continue
    }
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -buffer_name port_buffer_$added -net_name port_buffer_net_$added
  incr added
}
puts "Port buffers: $added ports buffered beside buffer_ports"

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
