# ============================================================================
# eco.tcl           Last timing and slew fixes on the routed block
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

# The first round starts from the routed block and the second from the
# first round's result
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_2_route"}]
load_corner_stage $source func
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

extract_routed $source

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

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The tree builder gives a gated branch of a few dozen flops leaves of up
# to 15 sinks, however far apart they are placed. Run 09's side store
# leaves spanned up to 85 um, and their clock pins saw up to 130 ps of
# slew at TT. A leaf whose flops see more than the limit at SS gets a twin
# buffer on the same input net, and the two split the sinks across the
# longer side of their box, each placed at the middle of its half. The
# sinks keep their number of buffers to the root. ASAP7's clock pin limit
# at TT is 60 ps, and the same figure is held at SS.
set eco_clock_slew 60

proc slow_clock_leaves {limit} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set master [get_name [[$pin instance] cell]]
    if {![regexp {^(DFF|SDF)} $master] || [get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [$net getITermCount] > 2} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
  return [dict values $leaves]
}

proc split_buffered_net {leaf index} {
  global block
  set net [[$leaf findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]

  while {[$block findInst split_buffer_$index] ne "NULL"} {
    incr index
  }
  set twin [odb::dbInst_create $block [$leaf getMaster] split_buffer_$index]
  set twin_net [odb::dbNet_create $block split_net_$index]
  $twin_net setSigType [$net getSigType]
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach sink [lindex $groups 1] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $twin_net
  }

  foreach buffer [list $leaf $twin] group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Slow buffered nets
# ----------------------------------------------------------------------------

# The repair judges slew by its own wire estimate, which fell short of the
# routed wire on two placement buffer nets of run 11 (up to 364 ps against
# 320). A buffer whose loads miss the limit in the extracted block gets a
# twin, as a slow clock leaf does.
proc slow_buffered_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getITermCount] <= 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  return [dict values $drivers]
}

timing_summary eco_before_$source
set slow_leaves [slow_clock_leaves $eco_clock_slew]
set slow_nets [slow_buffered_nets]
set found [misses]
if {[llength $slow_leaves]} {
  lappend found "[llength $slow_leaves] clock leaves over $eco_clock_slew ps of slew"
}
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

# OpenROAD's repair_timing takes the detailed-route parasitics on a block
# whose nets all have wires, and builds the tree of each net that it
# changes from the global router's routes in memory. A session that
# starts from a routed database holds none, so every rebuffering fails
# (RSZ-0075), a driver that shares its gcell with a load stops the repair
# (RSZ-0074), and a changed net is timed with no wire (EST-0027). On run
# 17's base, pin swaps judged so at +5 ps came out of routing at -3 and
# -11 ps. The repair therefore estimates the nets that it changes as
# Steiner trees, while the rest keep their extracted parasitics.
rename ::repair_timing ::eco_routed_repair_timing
proc ::repair_timing {args} {
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  try {
    est::set_parasitics_src placement
    ::eco_routed_repair_timing {*}$args
  } finally {
    rename ::design_is_routed {}
    rename ::eco_design_is_routed ::design_is_routed
  }
}

# Even so, a changed net's estimate falls short of its route. Run 12's
# rounds came out 11 to 12 ps below their repair's figure, and on run 17's
# base each round swapped the pins of the same OA211 (_138983_), behind a
# buffer with 23 loads, both ways in turn: every swap was judged to reach
# +5 ps and the routed block alternated between -21 and -4 ps on
# u_ob.out_receipt_pending. Setup is therefore repaired to 15 ps without
# pin swaps, and hold keeps the settings' setup margin so that it is not
# left unrepaired beside thin setup paths.
set eco_round_setup_margin 15

# Buffers are not removed, because removing one merges the global routes
# of its two nets, and the setup repair of run 19's base stopped in its
# first pass with GRT-0703 (no route segment at a pin position).

# Run 09 reached this stage with the repair's route in the same session as
# the extraction, which had dropped the router's patches: the route's first
# pass then counted 2.6 million violations and was stopped. The extraction
# now runs apart, and the route of the repaired nets runs after this
# session has ended (eco_route.tcl), so that the router does not share the
# machine's memory with the timing data of this one.
if {[llength $found]} {
  set before [net_shapes]

  global_route -start_incremental
  foreach leaf [concat $slow_leaves $slow_nets] {
    split_buffered_net $leaf 0
  }
  global_connect
  puts "ECO: [llength $slow_leaves] clock leaves and [llength $slow_nets] buffered nets split"
  repair_design
  repair_timing -setup -setup_margin $eco_round_setup_margin -skip_pin_swap -skip_buffer_removal
  repair_hold $eco_hold_margin -setup_margin $eco_setup_margin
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
