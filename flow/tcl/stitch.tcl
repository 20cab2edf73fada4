# ============================================================================
# stitch.tcl        Scan chains stitched by placed location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Timing is not loaded here, because the timer would update after every
# connection and take minutes per chain
read_db $flow_dir/3_1_global.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Clock nets are followed back through clock gates to the clock port
proc clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set domains {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  dict lappend domains $root $inst
  dict set domain_of [$inst getName] $root
}

# A first synchronizer stage is named stage1, or takes D from a flop of
# another domain or from an asynchronous input. Placement has put port and
# repair buffers in front of some, so D is followed back through buffers
# and inverters.
set async_inputs {rst_core_n rst_apb_n}

proc first_stage {inst} {
  global domain_of async_inputs
  if {[regexp {\.stage1(\$|$)} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $async_inputs}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    set name [$source getName]
    return [expr {[dict exists $domain_of $name] && [dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_inputs $index $bterm
  }
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_outputs $index $bterm
  }
}
set chain_count [dict size $scan_inputs]
if {$chain_count == 0 || $chain_count != [dict size $scan_outputs]} {
  error "scan ports: [dict size $scan_inputs] inputs and [dict size $scan_outputs] outputs"
}

# Every domain gets a chain, and the rest go by flop count
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set ordered [lsort -command {apply {{a b} {
  global domains
  expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}
}}} [dict keys $domains]]
set shares {}
set left $chain_count
foreach root [lrange $ordered 0 end-1] {
  set share [expr {max(1, round(double($chain_count) * [llength [dict get $domains $root]] / $total))}]
  dict set shares $root $share
  incr left -$share
}
dict set shares [lindex $ordered end] $left
if {$left < 1} {
  error "too few scan chains ($chain_count) for [dict size $domains] clock domains"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Each chain keeps to one clock domain and runs in a serpentine over bands
# of 2.16 um
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {int([microns $y] / 2.16)}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

proc port_net {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# The largest domain takes the lowest chain numbers (clk_core chains 0 to 7,
# clk_apb chain 8)
set chain 0
foreach root [lreverse $ordered] {
  set keyed {}
  foreach inst [dict get $domains $root] {
    lappend keyed [list {*}[serpentine_key $inst] $inst]
  }
  set flops {}
  foreach entry [lsort -command {apply {{a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
  }}} $keyed] {
    lappend flops [lindex $entry 2]
  }

  set share [dict get $shares $root]
  set length [expr {int(ceil(double([llength $flops]) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    # The nearest flop that is no first stage is moved to the end
    set last [llength $members]
    while {$last > 0 && [first_stage [lindex $members [expr {$last - 1}]]]} {
      incr last -1
    }
    if {$last == 0} {
      error "scan chain $chain in $root holds first synchronizer stages alone"
    }
    set tail [lindex $members [expr {$last - 1}]]
    set members [concat [lreplace $members [expr {$last - 1}] [expr {$last - 1}]] [list $tail]]

    set previous [port_net [dict get $scan_inputs $chain]]
    foreach inst $members {
      set scan_in_pin [$inst findITerm SI]
      if {[$scan_in_pin getNet] ne "NULL"} {
        $scan_in_pin disconnect
      }
      $scan_in_pin connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
        [$inst findITerm QN] connect $previous
      }
    }

    set output [dict get $scan_outputs $chain]
    $output disconnect
    $output connect $previous
    puts [format "Scan chain %d: %s, %d flops" $chain $root [llength $members]]
    incr chain
  }
}

save_stage 3_2_stitch
