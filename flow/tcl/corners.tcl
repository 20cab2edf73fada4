# ============================================================================
# corners.tcl       Slow and fast corners after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corners {SS FF}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS sets setup and FF sets hold. The register file has one typical view,
# read at both corners with its 10% derate from the constraints. RVT at FF
# ships two releases of the simple gates, and the platform's is taken.
set liberty_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc read_corner_libraries {} {
  global platform_dir vt_tags macro_master corners liberty_groups
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach tag $vt_tags {
      foreach {group date} $liberty_groups {
        read_liberty -corner $corner \
          [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${date}.lib*]
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
  }
}

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

# The platform's clock estimate of 51 ohm/um is far above M5's 19, where
# the tree's trunks run, so clock wires are estimated as M5.
proc set_wire_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Scan shift paths
# ----------------------------------------------------------------------------

# The scan flops check SI only while SE is high, so the functional mode
# leaves the chains untimed while the shift mode times their hold. The flow
# repairs both at once: scan_en is released from its constant, which
# enables the SI checks beside the D checks, and its own fan-out is left
# untimed because it is constant in both modes.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold repair may use the delay cells, which the platform's list bars with
# the other *xp* cells. With plain buffers, run 09 had 14,029 hold buffers
# at global route, 13% of its cells, and each one a cell for the detailed
# router, whose memory follows the cell count. The repair takes its buffer
# from the least leaky threshold voltage, so the RVT delay cells are the
# ones offered: run 09 offered the LVT ones, and none was taken. Setup and
# slew repair keep the list as it is, and the delay cells are allowed for
# the hold repair's own run only.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# A hold buffer that feeds a scan input beside logic delays the logic too.
# Run 14's first ECO round put 146 ps on the shared start of
# u_tracker.alloc_q_word_b[26]'s fanout for the scan input of the next
# flop in its chain, and the logic branch then missed setup by 29 ps. The
# logic loads of such a buffer go back to its input, and the repair runs
# once more, so that each branch is padded for its own need alone.
proc repair_hold {margin args} {
  global hold_delay_cells
  unset_dont_use $hold_delay_cells
  set code [catch {
    repair_timing -hold -hold_margin $margin {*}$args
    set moved [separate_shift_loads]
    puts "Hold repair: logic loads of $moved hold buffers moved off their scan inputs' padding"
    if {$moved} {
      repair_timing -hold -hold_margin $margin {*}$args
    }
  } message]
  set_dont_use $hold_delay_cells
  if {$code} {
    return -code error $message
  }
}

# A scan input, or a hold buffer whose loads are all such
proc shift_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match hold* [$inst getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![shift_load $load]} {
      return 0
    }
  }
  return 1
}

proc separate_shift_loads {} {
  set moved 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match hold* [$inst getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL"} {
        continue
      }
      set shift 0
      set logic {}
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[shift_load $load]} {
          incr shift
        } else {
          lappend logic $load
        }
      }
      if {$shift && [llength $logic]} {
        foreach load $logic {
          $load disconnect
          $load connect $input
        }
        incr found
      }
    }
    incr moved $found
    if {!$found} {
      break
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# Stages after the tree read the constraints with ::clock_tree_built set,
# so every clock is propagated and the port budgets refer to the mean
# clock arrival at the registers. Reports in one mode keep scan_en as the
# constraints set it.
proc load_corner_stage {name {mode func} {shift_paths 1}} {
  global flow_dir min_routing_layer max_routing_layer clock_min_layer
  read_db $flow_dir/$name.odb
  read_corner_libraries
  set ::clock_tree_built 1
  read_constraints $mode
  if {$shift_paths} {
    release_scan_enable
  }
  set_wire_estimates
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Midway between the early and late arrival of the rising edge at a clock
# pin, by corner, in ps
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e12}
  }]
}

proc slack_ps {side corner} {
  set path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $path]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $path 0] slack]]
}

proc negative_sum_ps {side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format "%.1f over %d endpoints" $total [llength $paths]]
}

# Hold cells of the repair whose path has less setup slack than the given
# figure, against all hold cells
proc hold_cells_on_critical {limit} {
  set total 0
  set critical 0
  foreach inst [get_cells -quiet hold*] {
    incr total
    set input [get_pins -quiet [get_full_name $inst]/A]
    if {$input ne "" && [get_property $input slack_max] < $limit} {
      incr critical
    }
  }
  return "$critical of $total"
}

# Worst setup at SS and worst hold at FF, with the failing totals
proc timing_summary {stage} {
  global flow_dir
  file mkdir $flow_dir/reports
  set lines [list \
    [format "%-28s %s ps" "worst setup slack, SS" [slack_ps max SS]] \
    [format "%-28s %s ps" "total negative setup, SS" [negative_sum_ps max SS]] \
    [format "%-28s %s ps" "worst hold slack, FF" [slack_ps min FF]] \
    [format "%-28s %s ps" "total negative hold, FF" [negative_sum_ps min FF]] \
    [format "%-28s %s ps" "worst hold slack, SS" [slack_ps min SS]] \
    [format "%-28s %s" "hold cells under 30 ps setup" [hold_cells_on_critical 30]]]
  set handle [open $flow_dir/reports/${stage}_timing.txt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $handle $line
  }
  close $handle
  report_checks -path_delay max -corner SS -group_path_count 5 -endpoint_path_count 1 \
    -format summary > $flow_dir/reports/${stage}_setup_paths.txt
  report_checks -path_delay max -corner SS -group_path_count 2 -fields {slew cap fanout} \
    -digits 1 >> $flow_dir/reports/${stage}_setup_paths.txt
  report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1 \
    -format summary > $flow_dir/reports/${stage}_hold_paths.txt
  report_checks -path_delay min -corner FF -group_path_count 2 -fields {slew cap fanout} \
    -digits 1 >> $flow_dir/reports/${stage}_hold_paths.txt
}
