# Global routing
set build $::env(FLOW_BUILD)
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/libraries.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# route with the platform's capacity reduction, more on the lowest layers
# M2 and M3 also carry the cells' pin access, and the detailed router spent
# most of its time on M2 end-of-line and short markers in the channels.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT_LOW) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

# repair on the routed parasitics
# The routes are kept and only the nets that the repair touches are routed again.
estimate_parasitics -global_routing
sta::redirect_file_begin $build/reports/global_route_before_repair.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "slew and capacitance violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
sta::redirect_file_end

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_incremental.rpt

# report timing on the routes
estimate_parasitics -global_routing
sta::redirect_file_begin $build/reports/global_route.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "setup violations [sta::endpoint_violation_count max]"
puts "hold violations [sta::endpoint_violation_count min]"
puts "slew and capacitance violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 5
sta::redirect_file_end

global_connect
write_db $build/global_route.odb
write_verilog $build/global_route.v
