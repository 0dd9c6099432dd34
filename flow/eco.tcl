# Timing ECO on the routed design
set build $::env(FLOW_BUILD)
read_db $build/detail_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cut the follow-pin rails back to the rows
# The grid was drawn before the rows were cut at the macros' halos, so its M1
# and M2 rails and their via arrays ran across every macro and shorted the
# macros' M2 obstructions. Each rail now stays only where a row touches it,
# and any via stack left off a rail goes with it.
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

proc clip_spans {spans low high} {
  set clipped {}
  foreach span $spans {
    set a [expr {max([lindex $span 0], $low)}]
    set b [expr {min([lindex $span 1], $high)}]
    if {$a < $b} {
      lappend clipped [list $a $b]
    }
  }
  return $clipped
}

set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict lappend row_spans [$box yMax] [list [$box xMin] [$box xMax]]
}
dict for {y spans} $row_spans {
  dict set row_spans $y [merge_spans $spans]
}

set rail_vias {}
set rails_cut 0
set rail_pieces 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ni {M1 M2} || [$box getWireShapeType] ne "FOLLOWPIN"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set spans {}
      if {[dict exists $row_spans $y]} {
        set spans [clip_spans [dict get $row_spans $y] [$box xMin] [$box xMax]]
      }
      if {$spans eq [list [list [$box xMin] [$box xMax]]]} {
        continue
      }
      incr rails_cut
      if {[$box isVia]} {
        set params [$via getViaParams]
        set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
        set overhang [expr {[$box getDX] - [$params getNumCutCols] * $pitch}]
        foreach span $spans {
          lassign $span low high
          set columns [expr {($high - $low - $overhang) / $pitch}]
          if {$columns < 1} {
            continue
          }
          set name "[$via getName]_cut_$columns"
          set piece [$block findVia $name]
          if {$piece eq "NULL"} {
            set piece [odb::dbVia_create $block $name]
            $params setNumCutCols $columns
            $piece setViaParams $params
          }
          odb::dbSBox_create $swire $piece [expr {($low + $high) / 2}] $y [$box getWireShapeType]
          incr rail_pieces
        }
      } else {
        foreach span $spans {
          odb::dbSBox_create $swire [$box getTechLayer] [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax] \
            [$box getWireShapeType] [$box getDirection]
          incr rail_pieces
        }
      }
      odb::dbSBox_destroy $box
    }
  }
}
puts "eco: $rails_cut rail wires and via arrays cut into $rail_pieces pieces"

# remove via stacks that no longer land on an M2 rail
set rail_boxes {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        dict lappend rail_boxes [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set stacks_removed 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    set landing {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      lassign [$box getViaXY] x y
      set covered 0
      if {[dict exists $rail_boxes $y]} {
        foreach span [dict get $rail_boxes $y] {
          if {[lindex $span 0] <= [$box xMin] && [$box xMax] <= [lindex $span 1]} {
            set covered 1
            break
          }
        }
      }
      if {!$covered} {
        dict set landing "$x $y" 1
      }
    }
    if {[dict size $landing] == 0} {
      continue
    }
    foreach box [$swire getWires] {
      if {[$box isVia] && [dict exists $landing [$box getViaXY]]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] in {M2 M3 M4}} {
          odb::dbSBox_destroy $box
          incr stacks_removed
        }
      }
    }
  }
}
puts "eco: $stacks_removed vias removed with the rail under them"

# record every cell's master and place
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}


set ::clock_tree_built 1
source flow/libraries.tcl
set_propagated_clock [all_clocks]

# time the route with its extracted parasitics
read_spef -corner ss $build/detail_route.spef
read_spef -corner ff $build/detail_route.spef

proc report_timing_summary {file} {
  sta::redirect_file_begin $file
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "setup violations [sta::endpoint_violation_count max]"
  puts "hold violations [sta::endpoint_violation_count min]"
  puts "slew and capacitance violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
  sta::redirect_file_end
}
report_timing_summary $build/reports/eco_before.txt

# move far clock buffers to their registers
# A few tree buffers were legalized across a pool macro or a channel from the
# registers that they drive, and the long wire slowed the clock edge at those
# registers past the slew limit. Such a buffer goes to its loads' centre.
set far_drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(CLOCK_SLEW_TARGET)} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      dict set far_drivers [$driver getName] [list $driver $net]
    }
  }
}
set clock_moves 0
dict for {name entry} $far_drivers {
  lassign $entry driver net
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      incr x $load_x
      incr y $load_y
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set x [expr {$x / $loads}]
  set y [expr {$y / $loads}]
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > $::env(CLOCK_MOVE_DISTANCE) * $dbu} {
    $driver setLocation $x $y
    incr clock_moves
  }
}
puts "eco: [dict size $far_drivers] clock nets over the slew target, $clock_moves drivers moved to their loads"

# open the incremental global route
global_route -start_incremental

# gate the scan outputs with scan_mode
# The chains end on functional flops, so without the gate every scan_out pin
# toggled with the design in functional mode, where the interface holds it low.
# The gates go in after the incremental global route starts, so that their
# nets get guides and are routed.
set mode_port [$block findBTerm scan_mode]
set mode_net [$mode_port getNet]
if {$mode_net eq "NULL"} {
  set mode_net [odb::dbNet_create $block scan_mode]
  $mode_port connect $mode_net
}
set mode_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_MODE_BUFFER)] scan_mode_buffer]
set mode_gated [odb::dbNet_create $block scan_mode_buffered]
[$mode_buffer findITerm A] connect $mode_net
[$mode_buffer findITerm Y] connect $mode_gated
set pin_box [$mode_port getBBox]
$mode_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]
$mode_buffer setPlacementStatus PLACED

set gated 0
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} {
    continue
  }
  set port_net [$port getNet]
  set sink ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  set index [string trim [string range [$port getName] 8 end] {[]}]
  set gate [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_GATE)] scan_out_gate_$index]
  set output [odb::dbNet_create $block scan_out_gated_$index]
  if {$sink ne ""} {
    set chain_net [$sink getNet]
    $sink disconnect
    $sink connect $output
    lassign [[$sink getInst] getLocation] x y
  } else {
    set chain_net $port_net
    $port disconnect
    $port connect $output
    set box [$port getBBox]
    set x [$box xMin]
    set y [expr {[$box yMax] + 2000}]
  }
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $mode_gated
  [$gate findITerm Y] connect $output
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr gated
}
puts "eco: $gated scan outputs gated by scan_mode"

# repair on the extracted parasitics
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# delay the inputs that the hold repair left
# The repair leaves a register whose input net also carries a setup-critical
# path, so the buffers go on the register's own pin, one at a time, until its
# hold is met at both corners.
set delay_count 0
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  for {set step 0} {$step < $::env(HOLD_DELAY_LIMIT)} {incr step} {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $::env(HOLD_MARGIN)} {
      break
    }
    set name eco_hold_$delay_count
    insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins $pin -buffer_name $name -net_name ${name}_net
    incr delay_count
  }
}
puts "eco: $delay_count delay buffers on register inputs"

# legalize and fill before routing, so the router sees the decaps
detailed_placement
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# reroute every net whose pins moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"

# route afresh the nets of pins that lost their access
# The first ECO route stopped in its third iteration with DRT-1231 (a pin
# without an access point) on these pins, whose nets the ECO had not touched.
# Their wires are removed too, so the router connects them from scratch.
# Registers are named without the suffix that synthesis gives their cells.
set lost_pins {}
foreach pin $::env(ECO_REROUTE_PINS) {
  dict set lost_pins [file dirname $pin] [file tail $pin]
}
set lost_rerouted 0
set lost_found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  if {![dict exists $lost_pins $name]} {
    continue
  }
  incr lost_found
  set net [[$inst findITerm [dict get $lost_pins $name]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr lost_rerouted
  }
}
if {$lost_found != [dict size $lost_pins]} {
  error "eco: only $lost_found of [dict size $lost_pins] registers with pins without access found"
}
puts "eco: $lost_rerouted wires removed on the nets of pins without access"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -save_guide_updates -verbose 1

global_connect

write_db $build/eco.odb
