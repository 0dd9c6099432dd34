# Timing ECO on the routed design
set build $::env(FLOW_BUILD)
read_db $build/detail_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# record every cell's master and place
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# record every signal net's pins
proc net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend members [$bterm getName]
  }
  return [lsort $members]
}
set members_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set members_before [$net getName] [net_members $net]
  }
}

# time the route with its extracted parasitics
# read the parasitics with the constraints, which pick the port budgets'
# reference register on the routed clock tree when they are read
set ::clock_tree_built 1
set ::routed_parasitics $build/detail_route.spef
source flow/libraries.tcl
set_propagated_clock [all_clocks]

source flow/timing_report.tcl
report_timing_summary $build/reports/eco_before.txt

# open the incremental global route
# Every netlist and placement change below is made with it open, so that the
# router takes each touched net again.
global_route -start_incremental

# move far clock buffers to their registers
# A few tree buffers were legalized across a pool macro or a channel from the
# registers that they drive, and the long wire slowed the clock edge at those
# registers past the slew limit. Such a buffer goes to its loads' centre.
set far_drivers {}
set slow_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(CLOCK_SLEW_TARGET)} {
    continue
  }
  lappend slow_clock_pins [get_full_name $pin]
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

# find each clock's leaf buffers
# A leaf here is a clock buffer whose loads are register clock pins only,
# which leaves out the delay cells in front of the macro clocks.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {net} {
  set driver [net_driver $net]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    set driver [net_driver $net]
  }
  return [$net getName]
}
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1 || [dict exists $leaves [get_full_name $driver]]} {
    continue
  }
  set driver_iterm [sta::sta_to_db_pin $driver]
  if {$driver_iterm eq "NULL" || ![string match BUF* [[[$driver_iterm getInst] getMaster] getName]]} {
    continue
  }
  set others 0
  foreach iterm [[$driver_iterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      incr others
    }
  }
  if {$others == 0} {
    dict set leaves [get_full_name $driver] [list $driver $driver_iterm [clock_root [$driver_iterm getNet]]]
  }
}
puts "eco: [dict size $leaves] clock leaf buffers"

# give each far clock pin a nearer leaf, or a buffer halfway
# A register that the tree put on a distant leaf (ref_data[470] sits 113 um
# from its leaf buffer) keeps a slow edge wherever that buffer goes. Such a
# pin moves to the nearest leaf of its own clock whose output is no later
# than the pin's present edge and at most CLOCK_LEAF_WINDOW ahead of it, so
# its latency changes little. Without such a leaf within CLOCK_LEAF_RADIUS
# the pin gets a buffer halfway along its wire.
set clock_rehomed 0
set clock_split 0
foreach name $slow_clock_pins {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [net_driver $net]
  lassign [pin_location $iterm] pin_x pin_y
  lassign [pin_location $driver] driver_x driver_y
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $::env(CLOCK_SPLIT_DISTANCE) * $dbu} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set best ""
  set best_distance [expr {$::env(CLOCK_LEAF_RADIUS) * $dbu}]
  set root [clock_root $net]
  dict for {leaf_name entry} $leaves {
    lassign $entry leaf_pin leaf root_name
    if {$root_name ne $root || $leaf eq $driver} {
      continue
    }
    set leaf_arrival [get_property $leaf_pin arrival_max_rise]
    if {$leaf_arrival > $arrival || $leaf_arrival < $arrival - $::env(CLOCK_LEAF_WINDOW)} {
      continue
    }
    lassign [pin_location $leaf] leaf_x leaf_y
    set distance [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect [$best getNet]
    incr clock_rehomed
  } else {
    set x [expr {($pin_x + $driver_x) / 2.0 / $dbu}]
    set y [expr {($pin_y + $driver_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(CLOCK_SPLIT_CELL) -load_pins $pin -location [list $x $y] \
      -buffer_name clkbuf_eco_$clock_split -net_name clknet_eco_$clock_split
    incr clock_split
  }
  puts "eco: $name [expr {$best ne "" ? "to [[$best getInst] getName]" : "behind its own buffer"}]"
}
puts "eco: $clock_rehomed far clock pins moved to a nearer leaf, $clock_split given a buffer"

# repair on the extracted parasitics
# The slew margin covers the change of each wire when every net is routed
# again below (eco-2 left 4 pins up to 7.6 ps over the limit).
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# delay the inputs that the hold repair left
# The repair leaves a register or macro input whose net also carries a
# setup-critical path, and stops early when one endpoint cannot be mended, so
# the buffers go on the input's own pin (data or scan input), one at a time,
# until its hold is met at both corners, as long as its setup slack can pay
# for another buffer.
set delay_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] in {D SI}} {
    lappend delay_pins $pin
  }
}
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
      lappend delay_pins $pin
    }
  }
}
set delay_count 0
foreach pin $delay_pins {
  for {set step 0} {$step < $::env(HOLD_DELAY_LIMIT)} {incr step} {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $::env(HOLD_MARGIN)} {
      break
    }
    if {[get_property $pin slack_max] < $::env(HOLD_DELAY_SETUP_ROOM)} {
      break
    }
    set name eco_hold_$delay_count
    insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins $pin -buffer_name $name -net_name ${name}_net
    incr delay_count
  }
}
puts "eco: $delay_count delay buffers on [llength $delay_pins] register and macro inputs"
report_timing_summary $build/reports/eco_after.txt

# legalize and fill before routing, so the router sees the decaps
detailed_placement
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# find the nets that the ECO touched
# A net is touched when one of its cells was added, moved, mirrored or
# resized, or when a pin joined or left it.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $members_before $name] || [dict get $members_before $name] ne [net_members $net]} {
    dict set touched $name $net
  }
}

# remove the wires of the touched nets only
# Every other net keeps its route, the clock nets above all, so the timing
# that the ECO saw before routing holds after it.
set removed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: [dict size $touched] nets touched, $removed wires removed"

# find the kept nets that meet an M2 pin away from its access point
# The scan flops' D, SI and SE pins are drawn on M2, so a route can run into a
# pin shape from its side. When the router rips up such a kept net in a window
# that holds the wire's end in the pin but not the pin's access point, it stops
# with DRT-1231 ("does not have access point"), as it did on the SE pin of
# u_compressor.shifted_4[215] in two runs. The windows are bounded by gcell
# lines, so every kept net whose M2 wire meets one of its M2 pins in another
# gcell than the pin's access point is routed afresh from its guides.
proc master_to_die {inst x y} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient in {MX R180}} {
    set y [expr {[$master getHeight] - $y}]
  }
  if {$orient in {MY R180}} {
    set x [expr {[$master getWidth] - $x}]
  }
  return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
}
proc m2_wire_boxes {wire} {
  set boxes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {![odb::dbShape_isVia $shape] && [[odb::dbShape_getTechLayer $shape] getName] eq "M2"} {
        lappend boxes [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $piece
  return $boxes
}
proc side_entered_nets {block gcell} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set shapes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M2"} {
            lassign [master_to_die $inst [$geometry xMin] [$geometry yMin]] x0 y0
            lassign [master_to_die $inst [$geometry xMax] [$geometry yMax]] x1 y1
            lappend shapes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
          }
        }
      }
      if {[llength $shapes] == 0} {
        continue
      }
      set access [lindex [$iterm getPrefAccessPoints] 0]
      set cell ""
      if {$access ne ""} {
        lassign [master_to_die $inst {*}[$access getPoint]] access_x access_y
        set cell [list [expr {$access_x / $gcell}] [expr {$access_y / $gcell}]]
      }
      lappend pins [list $cell $shapes]
    }
    if {[llength $pins] == 0} {
      continue
    }
    set wires [m2_wire_boxes [$net getWire]]
    foreach pin $pins {
      lassign $pin cell shapes
      foreach shape $shapes {
        lassign $shape px0 py0 px1 py1
        foreach wire $wires {
          lassign $wire wx0 wy0 wx1 wy1
          if {$wx1 < $px0 || $wx0 > $px1 || $wy1 < $py0 || $wy0 > $py1} {
            continue
          }
          set x0 [expr {max($wx0, $px0) / $gcell}]
          set x1 [expr {min($wx1, $px1) / $gcell}]
          set y0 [expr {max($wy0, $py0) / $gcell}]
          set y1 [expr {min($wy1, $py1) / $gcell}]
          if {$cell eq "" || $x0 != $x1 || $y0 != $y1 || [list $x0 $y0] ne $cell} {
            dict set found [$net getName] $net
          }
        }
      }
    }
  }
  return $found
}
set grid [[$block getGCellGrid] getGridX]
set side_entered [side_entered_nets $block [expr {[lindex $grid 1] - [lindex $grid 0]}]]
dict for {name net} $side_entered {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $side_entered] kept nets that meet an M2 pin away from its access point routed afresh"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -save_guide_updates -verbose 1

global_connect

write_db $build/eco.odb
