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
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set ::clock_tree_built 1
source flow/libraries.tcl
set_propagated_clock [all_clocks]

# time the route with its extracted parasitics
read_spef -corner ss $build/detail_route.spef
read_spef -corner ff $build/detail_route.spef

source flow/timing_report.tcl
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

# give every tie load its own tie cell
# Synthesis maps each constant to one tie cell, and the constant-zero net
# spans the die from one TIELO to 52 pins (index write data and four lane
# registers) with 1.8 ns of slew, which the design repair does not touch.
set tie_ports {}
foreach cell [get_cells -filter "ref_name =~ TIE*" *] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  dict set tie_ports [get_property $cell ref_name]/[get_property $output lib_pin_name] 1
}
foreach tie [dict keys $tie_ports] {
  repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}
puts "eco: [llength [get_cells -filter "ref_name =~ TIE*" *]] tie cells from [dict size $tie_ports] kinds"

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

# count the nets whose pins moved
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

# remove the wires of every signal net
# Routes that kept the wires of the nets the ECO had not touched stopped with
# DRT-1231 (a pin without an access point) on pins of untouched nets, found
# one run at a time. Every signal net is routed afresh from its guides, as in
# the first route, which has never stopped that way.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: [dict size $touched] nets touched, wires of all $removed routed signal nets removed"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -save_guide_updates -verbose 1

global_connect

write_db $build/eco.odb
