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

# time changed nets on their placement, every other net on its route
# The route's parasitics stay on a net by its name, so a net that a repair
# buffers or whose cells move would keep its old route's delay, which eco-3
# missed by up to 56 ps of hold. With the placement estimate as the timer's
# source, the repairs estimate each net they change, and the SPEF read again
# keeps every other net on its route.
proc time_on_route {spef} {
  estimate_parasitics -placement
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}
time_on_route $build/detail_route.spef

source flow/timing_report.tcl
report_timing_summary $build/reports/eco_before.txt

# open the incremental global route
# Every netlist and placement change below is made with it open, so that the
# router takes each touched net again.
global_route -start_incremental

# mend the clock pins over the slew target that the route left
# The mend edits nets outside the timer, so the parasitics are set up again.
source flow/clock_mend.tcl
time_on_route $build/detail_route.spef

# repair on the extracted parasitics
# The slew margin covers the change of each wire when the touched nets are
# routed again below (eco-2 left 4 pins up to 7.6 ps over the limit).
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# repair hold, then delay the inputs that the repair left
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
proc repair_hold {} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set added 0
  foreach pin $::delay_pins {
    for {set step 0} {$step < $::env(HOLD_DELAY_LIMIT)} {incr step} {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= $::env(HOLD_MARGIN)} {
        break
      }
      if {[get_property $pin slack_max] < $::env(HOLD_DELAY_SETUP_ROOM)} {
        break
      }
      set name eco_hold_$::delay_count
      insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins $pin -buffer_name $name -net_name ${name}_net
      incr ::delay_count
      incr added
    }
  }
  puts "eco: $added delay buffers on [llength $::delay_pins] register and macro inputs"
}
repair_hold

# legalize, then repair hold again on the legal placement
# Legalization moves the cells beside each new buffer, and their nets are
# then timed on the new placement.
detailed_placement
report_timing_summary $build/reports/eco_legal.txt
repair_hold
detailed_placement
report_timing_summary $build/reports/eco_after.txt

# fill before routing, so the router sees the decaps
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
