# Timing repair
set build $::env(FLOW_BUILD)
read_db $build/global_place.odb
source flow/libraries.tcl
estimate_parasitics -placement

# buffer the ports, then repair slew, capacitance and fanout
# Case analysis hides the test controls from both repairs, which would leave
# scan_en driving every scan flop alone, so it is lifted for them and the
# constraints are read again before the setup repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
repair_design
read_sdc $::env(SDC_FUNC)

# repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

sta::redirect_file_begin $build/reports/repair.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
sta::redirect_file_end

global_connect
write_db $build/repair.odb
write_verilog $build/repair.v
