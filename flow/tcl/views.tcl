# ============================================================================
# views.tcl         Hand-off views of one final block
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set view_name $::env(VIEW_NAME)
set view_dir  $::env(VIEW_DIR)
set step      $::env(VIEW_STEP)
if {$step ni {sdc model shapes}} {
  error "VIEW_STEP $step is none of sdc, model and shapes"
}

read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
set cell_name [$block getName]

proc finish_file {path} {
  file rename -force $path.partial $path
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# VIEW_PARASITICS (placement or global_routing) estimates the wires instead
# of reading the SPEF. It serves only to try the script on a database that
# is not yet routed, and such views are no hand-off.
proc read_parasitics {} {
  global flow_dir
  if {[info exists ::env(VIEW_PARASITICS)]} {
    puts "Views: wires estimated by $::env(VIEW_PARASITICS), not extracted"
    set_wire_estimates
    estimate_parasitics -$::env(VIEW_PARASITICS)
  } else {
    read_spef $flow_dir/6_final.spef
  }
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Both corners are loaded, as in the final report, so the port budgets
# refer to the same register as there.
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_corner_libraries
  read_parasitics
  set ::clock_tree_built 1
  read_constraints $mode

  set sdc_path $view_dir/${view_name}_$mode.sdc
  write_sdc -no_timestamp $sdc_path.partial
  finish_file $sdc_path
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are loaded, because with both corners the
# fast model can take the slow clock-to-output. The sign-off's releases of
# the corner's libraries are read, since the FF corner ships two of the
# RVT simple gates.
if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  source $platform_dir/liberty_suppressions.tcl
  foreach tag $vt_tags {
    foreach {group date} $liberty_groups {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${date}.lib*]
    }
  }
  read_liberty $platform_dir/lib/NLDM/$macro_master.lib
  read_parasitics
  set ::clock_tree_built 1

  # write_timing_model counts an input's driving cell into every arc from
  # its port, the clock ports' arcs too, so the drivers are left out while
  # the constraints are read. The top times its own drivers.
  rename ::set_driving_cell ::view_set_driving_cell
  proc ::set_driving_cell {args} {}
  set failed [catch {read_constraints func} message]
  rename ::set_driving_cell {}
  rename ::view_set_driving_cell ::set_driving_cell
  if {$failed} {
    error $message
  }

  set lib_path $view_dir/${view_name}_$corner.lib
  write_timing_model -library_name ${view_name}_$corner -cell_name $cell_name $lib_path.partial
  finish_file $lib_path
}

# ----------------------------------------------------------------------------
# Layout figures for the abstract
# ----------------------------------------------------------------------------

# One line a shape in database units: the die, every pin shape, the M7
# bands and every M7 shape of the block's own wiring. A shape above M7
# stops the step, since the layers above are the top's.
if {$step eq "shapes"} {
  set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
  set shapes_path $view_dir/${view_name}_shapes.txt
  set handle [open $shapes_path.partial w]

  proc put_shape {head layer box} {
    global handle top_level
    set level [$layer getRoutingLevel]
    if {$level > $top_level} {
      error "[$layer getName] shape at [$box xMin] [$box yMin] is above M7"
    }
    if {$head ne "wire" || $level == $top_level} {
      puts $handle "$head [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }

  # A via's boxes are relative to its origin
  proc put_via {via x y} {
    global handle top_level
    if {[[$via getTopLayer] getRoutingLevel] < $top_level} {
      return
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $top_level} {
        puts $handle [format "wire %s %d %d %d %d" [$layer getName] \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }

  # Units, outline and layers
  set die [$block getDieArea]
  puts $handle "units [$block getDefUnits]"
  puts $handle "macro $cell_name"
  puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      puts $handle "layer [$layer getName] [$layer getType] [$layer getSpacing]"
    }
  }

  # Pins
  foreach bterm [$block getBTerms] {
    set pin_head "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
    set boxes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        put_shape $pin_head [$box getTechLayer] $box
        incr boxes
      }
    }
    if {!$boxes} {
      error "port [$bterm getName] has no pin shape"
    }
  }

  # Reserved bands
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      puts $handle "band M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }

  # Special wiring, straps and their vias
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          put_shape wire [$box getTechLayer] $box
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        put_via $via {*}[$box getViaXY]
      }
    }
  }

  # Signal wiring
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          put_shape wire [$shape getTechLayer] $shape
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        put_via $via [$point getX] [$point getY]
      }
    }
  }

  # The obstructions hold no cell geometry, so a cell drawn on M7 or above
  # stops the step
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] >= $top_level} {
        error "[$master getName] has an obstruction on [[$box getTechLayer] getName]"
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] >= $top_level} {
            error "[$master getName]/[$mterm getName] has a shape on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }

  close $handle
  finish_file $shapes_path
}
