# Timing summary of a stage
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
