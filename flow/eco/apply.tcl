# ============================================================================
# apply.tcl         Functional ECO of a revision on the routed base
# ============================================================================

source [file join [file dirname [info script]] .. tcl common.tcl]

set revision $::env(ECO_REVISION)
set reports  $flow_dir/reports
file mkdir $reports

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Nets found by simulation
# ----------------------------------------------------------------------------

# Each line of the matches names a label, the polarity of the net against
# the reference signal, the net and its driver
set matches {}
set handle [open $reports/matches.txt]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 4} {
    lassign $line label polarity name driver
    dict lappend matches $label [list $polarity $name $driver]
  }
}
close $handle

set new_insts {}
set touched_nets {}
set serial 0

proc eco_name {kind} {
  global block revision serial
  while {1} {
    incr serial
    set name eco_${revision}_${kind}_$serial
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
      return $name
    }
  }
}

# The database escapes the brackets of names that are not bus bits
proc escaped {name} {
  regsub -all {([][])} $name {\\\1} name
  return $name
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in the base"
  }
  return $net
}

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# A net that carries the label's signal as it is, with an inverter added
# where only the inverted signal is found
proc signal_net {label} {
  global matches signal_cache
  if {[info exists signal_cache($label)]} {
    return $signal_cache($label)
  }
  if {![dict exists $matches $label]} {
    error "no net of the base carries $label"
  }
  set inverted ""
  foreach match [dict get $matches $label] {
    lassign $match polarity name
    if {$polarity eq "+"} {
      set signal_cache($label) [find_net $name]
      return $signal_cache($label)
    }
    set inverted $name
  }
  set signal_cache($label) [add_gate INVx1 [list A [find_net $inverted]]]
  return $signal_cache($label)
}

# A net that carries the inverse of the label's signal
proc inverse_net {label} {
  global matches inverse_cache
  if {[info exists inverse_cache($label)]} {
    return $inverse_cache($label)
  }
  if {![dict exists $matches $label]} {
    error "no net of the base carries $label"
  }
  foreach match [dict get $matches $label] {
    lassign $match polarity name
    if {$polarity eq "-"} {
      set inverse_cache($label) [find_net $name]
      return $inverse_cache($label)
    }
  }
  set inverse_cache($label) [add_gate INVx1 [list A [signal_net $label]]]
  return $inverse_cache($label)
}

# The name that synthesis gives a register of the revision
proc register_name {key} {
  global matches
  if {![dict exists $matches register:$key]} {
    error "the revision has no new register $key"
  }
  lindex [dict get $matches register:$key] 0 1
}

proc has_signal {label} {
  global matches
  dict exists $matches $label
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Gates take the threshold voltage of the base's logic, which is placed
# mostly in RVT
proc add_gate {cell pins} {
  global block new_insts
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no cell ${cell}_ASAP7_75t_R"
  }
  set inst [odb::dbInst_create $block $master [eco_name cell]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $block [eco_name net]]
  $output setSigType SIGNAL
  [$inst findITerm Y] connect $output
  touch $output
  lappend new_insts $inst
  return $output
}

# A new flop takes the master, the clock leaf and the scan enable of a
# flop of the same clock and gating, and goes into the scan chain just
# ahead of it. SDFH has only QN, so the returned net carries the inverted
# state and the chain gains one inversion. An empty data net leaves D for
# set_flop_data.
proc add_flop {name data neighbour_key} {
  global block new_insts
  set neighbour [find_flop $neighbour_key]
  set name [escaped $name]
  if {[$block findInst $name] ne "NULL"} {
    error "$name is already in the base"
  }
  set inst [odb::dbInst_create $block [$neighbour getMaster] $name]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  set chain [[$neighbour findITerm SI] getNet]
  [$inst findITerm SI] connect $chain
  set state [odb::dbNet_create $block [eco_name net]]
  $state setSigType SIGNAL
  [$inst findITerm QN] connect $state
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $state
  touch $chain
  touch $state
  if {$data ne ""} {
    set_flop_data $name $data
  }
  lappend new_insts $inst
  return $state
}

# For a flop whose D needs its own state
proc set_flop_data {name data} {
  global block
  [[$block findInst [escaped $name]] findITerm D] connect $data
  touch $data
}

# Base flops by register name, without the cell type that synthesis
# appends to it
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} key
    dict set flops $key $inst
  }
}

proc find_flop {key} {
  global flops
  if {![dict exists $flops $key]} {
    error "no flop $key in the base"
  }
  dict get $flops $key
}

proc flop_data {key} {
  [[find_flop $key] findITerm D] getNet
}

proc flop_state_inverse {key} {
  [[find_flop $key] findITerm QN] getNet
}

# The root of a label's signal whose driver reads a base flop's QN, either
# directly or through buffers. A signal such as the reset has other
# roots that match it in simulation (a clock gate's enable that holds
# under reset, say), which this tells apart.
proc signal_root_reading {label key} {
  global matches
  set state [flop_state_inverse $key]
  foreach match [dict get $matches $label] {
    lassign $match polarity name
    if {$polarity ne "+"} {
      continue
    }
    set net [find_net $name]
    set inputs [[[$net getFirstOutput] getInst] getITerms]
    for {set level 0} {$level < 4} {incr level} {
      set next {}
      foreach iterm $inputs {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[$iterm getNet] eq $state} {
          return $net
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          lappend next {*}[[$driver getInst] getITerms]
        }
      }
      set inputs $next
    }
  }
  error "no root of $label reads $key"
}

# The net of a root's buffer and inverter tree nearest a base cell, in the
# given polarity against the root
proc tree_net_near {root polarity inst} {
  lassign [$inst getLocation] x y
  set best ""
  set queue [list [list $root +]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net sign
    if {$sign eq $polarity} {
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell]} {
        lappend queue [list [[$inst findITerm Y] getNet] $sign]
      } elseif {[string match INV* $cell]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$sign eq "+" ? "-" : "+"}]]
      }
    }
  }
  if {$best eq ""} {
    error "no net of [$root getName]'s tree has polarity $polarity"
  }
  touch $best
  return $best
}

# Every load of a net but the kept cells moves to the new cell's output
proc move_loads {net output keep} {
  if {[$net getBTermCount]} {
    error "[$net getName] drives a port, which this ECO does not move"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  touch $net
  touch $output
}

# Each net that carries the label's signal in the base, or its inverse, is
# masked with the given net at its root, so that buffer trees below the
# root follow. A signal S becomes S & mask, and its inverse !S | !mask,
# with !mask from the optional inverse net or an inverter. A net that feeds
# the driver of another net of the same signal keeps that load unmasked,
# since the other net is masked itself, and two masks in series would
# only add delay.
proc mask_signal {label mask {inverse ""}} {
  global matches
  if {![dict exists $matches $label]} {
    error "no net of the base carries $label"
  }
  set drivers {}
  foreach match [dict get $matches $label] {
    set driver [[find_net [lindex $match 1]] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend drivers [$driver getInst]
    }
  }
  foreach match [dict get $matches $label] {
    lassign $match polarity name
    set net [find_net $name]
    if {$polarity eq "+"} {
      set output [add_gate AND2x2 [list A $net B $mask]]
    } else {
      if {$inverse eq ""} {
        set inverse [add_gate INVx1 [list A $mask]]
      }
      set output [add_gate OR2x2 [list A $net B $inverse]]
    }
    set gate [[lindex [$output getITerms] 0] getInst]
    move_loads $net $output [concat $gate $drivers]
  }
}

# The input of a signal's root gate that carries a base flop's QN,
# directly or through buffers
proc root_input_from {label key} {
  global matches
  set state [flop_state_inverse $key]
  foreach match [dict get $matches $label] {
    lassign $match polarity name
    foreach iterm [[[[find_net $name] getFirstOutput] getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      for {set level 0} {$level < 4 && $net ne $state} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$net eq $state} {
        return $iterm
      }
    }
  }
  error "no root gate of $label reads $key"
}

# An input pin of a base gate taken from a new net
proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# The D input of a base flop gains a term: D becomes D | term
proc extend_data {key term} {
  set inst [find_flop $key]
  set data [[$inst findITerm D] getNet]
  set output [add_gate OR2x2 [list A $data B $term]]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $output
  touch $data
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
source eco/$revision/patch.tcl

# ----------------------------------------------------------------------------
# Placement beside the logic
# ----------------------------------------------------------------------------

# Each new cell starts at the middle of its nets, each net counted once at
# the middle of its placed pins, in the order of creation and leaving out
# nets of more than 40 pins, and is
# legalized with every other cell locked. A cell placed before the cells
# that it drives only sees its inputs at first, so the middles are taken
# again a few times with every new cell placed, which draws a chain of new
# cells together.
proc pin_middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
      continue
    }
    set net_xs {}
    set net_ys {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend net_xs $x
        lappend net_ys $y
      }
    }
    if {[llength $net_xs]} {
      lappend xs [expr {[tcl::mathop::+ {*}$net_xs] / [llength $net_xs]}]
      lappend ys [expr {[tcl::mathop::+ {*}$net_ys] / [llength $net_ys]}]
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] has no placed neighbour"
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_insts {
  lassign [pin_middle $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    $inst setLocation {*}[pin_middle $inst]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "ECO: %-36s %-24s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# The base outside the patch's paths
# ----------------------------------------------------------------------------

# The revision's ECO rounds repair the paths through the patch alone, so
# every other cell and net of the base keeps its signed-off form and is
# marked dont_touch, which also holds the cells moved to those paths. In
# run 16 the reserve revision's first round went on to rebuffer the base's
# own worst path (+2.3 ps, inside the 5 ps repair margin) and stopped there
# with RSZ-0074. The paths are the fan-in and fan-out cones of every net
# of a new cell, through logic up to the flops, macros and ports.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

proc patch_paths {insts} {
  set cells {}
  set nets {}
  set queue {}
  foreach inst $insts {
    dict set cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend queue [list $net forward] [list $net backward]
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net direction
    if {[dict exists $nets "[$net getName] $direction"]} {
      continue
    }
    dict set nets "[$net getName] $direction" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {($direction eq "forward") != [$iterm isInputSignal]} {
        continue
      }
      dict set cells [$inst getName] 1
      if {[sequential $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
          continue
        }
        if {$direction eq "forward" && [$other isOutputSignal]} {
          lappend queue [list $next forward]
        } elseif {$direction eq "backward" && [$other isInputSignal]} {
          lappend queue [list $next backward]
        }
      }
    }
  }
  set names {}
  foreach key [dict keys $nets] {
    dict set names [lindex $key 0] 1
  }
  list $cells $names
}

lassign [patch_paths $new_insts] path_cells path_nets
set held_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $path_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $path_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "ECO: [dict size $path_cells] cells and [dict size $path_nets] nets on the patch's paths, $held_cells cells and $held_nets nets held"

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $new_insts] cells added, [dict size $touched_nets] nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_patch_congestion.rpt

set handle [open $reports/eco_patch.txt w]
set flops 0
foreach inst $new_insts {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts $handle [format "%-28s %d" "gates added" [expr {[llength $new_insts] - $flops}]]
puts $handle [format "%-28s %d" "flops added" $flops]
puts $handle [format "%-28s %d" "nets to route" [dict size $touched_nets]]
puts $handle [format "%-28s %d" "cells on the patch's paths" [dict size $path_cells]]
close $handle

write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L] $flow_dir/eco_patch.v
save_stage 5_3_eco_repaired
