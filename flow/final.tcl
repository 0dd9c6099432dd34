# Final database and routed timing
set build $::env(FLOW_BUILD)
read_db $build/$::env(FINAL_SOURCE).odb
global_connect

# write the database before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extract the routed parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef

# read the parasitics with the constraints, which pick the port budgets'
# reference register on the routed clock tree when they are read
set ::clock_tree_built 1
set ::routed_parasitics $build/final.spef
source flow/libraries.tcl
set_propagated_clock [all_clocks]

# report setup at the slow corner and hold at the fast one
sta::redirect_file_begin $build/reports/final.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "setup violations [sta::endpoint_violation_count max]"
puts "hold violations [sta::endpoint_violation_count min]"
puts "slew and capacitance violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
