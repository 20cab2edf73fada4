# ============================================================================
# eco.tcl           Last timing and slew fixes on the routed block
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 5_2_route func
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $flow_dir/reports

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# Extracted in a session of their own (extract.tcl), so that this session's
# database keeps the router's patches
proc extract_routed {name} {
  global flow_dir
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  exec env EXTRACT_STAGE=$name openroad -no_init -no_splash -exit -threads $threads \
    -log $flow_dir/logs/extract_$name.log flow/tcl/extract.tcl >@ stdout 2>@ stderr
  read_spef $flow_dir/$name.spef
}

extract_routed 5_2_route

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

proc misses {} {
  set found {}
  foreach {label side corner} {setup max SS hold min FF hold min SS} {
    set slack [slack_ps $side $corner]
    if {$slack ne "none" && $slack < 0} {
      lappend found "$label at $corner $slack ps"
    }
  }
  # The report's violators are counted, since sta::max_fanout_violation_count
  # crashed in CheckFanouts::check on the routed block of run 09
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set count [regexp -all {\(VIOLATED\)} $text]
  if {$count} {
    lappend found "$count slew, capacitance or fanout violations"
  }
  return $found
}

timing_summary eco_before
set found [misses]
puts "ECO: misses on the routed block: [expr {[llength $found] ? [join $found {, }] : {none}}]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pins and places of every signal net, to find the nets that the repair
# touched and whose wires must go
proc net_shapes {} {
  global block
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[$inst getOrient]@[[$inst getMaster] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Run 09 reached this stage with the repair's route in the same session as
# the extraction, which had dropped the router's patches: the route's first
# pass then counted 2.6 million violations and was stopped. The extraction
# now runs apart, and the route of the repaired nets runs after this
# session has ended (eco_route.tcl), so that the router does not share the
# machine's memory with the timing data of this one.
if {[llength $found]} {
  set before [net_shapes]

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $eco_hold_margin
  detailed_placement
  check_placement -verbose

  set changed 0
  dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "ECO: $changed nets to route again"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  save_stage 5_3_eco_repaired
} else {
  puts "ECO: the routed block is carried on unchanged"
  save_stage 5_3_eco
}
