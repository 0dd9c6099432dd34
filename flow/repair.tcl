# Timing repair
set build $::env(FLOW_BUILD)
read_db $build/global_place.odb
source flow/libraries.tcl
estimate_parasitics -placement

# buffer the ports
# buffer_ports skips inputs under case analysis, so the test controls that
# drive logic get their buffers one by one.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}

# repair slew, capacitance and fanout, then setup at the slow corner
repair_design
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
