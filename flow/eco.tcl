# Timing ECO on the routed design
set build $::env(FLOW_BUILD)
read_db $build/detail_route.odb
set ::clock_tree_built 1
source flow/libraries.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

# record every cell's master and place
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the extracted parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# delay the inputs that the hold repair left
# The repair leaves a register whose input net also carries a setup-critical
# path, so the buffers go on the register's own pin, one at a time, until its
# hold is met at both corners.
set delay_count 0
foreach pin [get_pins -hierarchical */D] {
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
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -save_guide_updates -verbose 1

global_connect

write_db $build/eco.odb
