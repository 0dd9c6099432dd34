# Parasitics of the routed design
# Extraction drops the router's patches from the database in memory, so it runs
# in a session of its own that writes no database.
set build $::env(FLOW_BUILD)
set stage $::env(SPEF_STAGE)
read_db $build/$stage.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$stage.spef

# time the route at each corner on its extracted parasitics
set ::clock_tree_built 1
set ::routed_parasitics $build/$stage.spef
source flow/libraries.tcl
set_propagated_clock [all_clocks]
sta::redirect_file_begin $build/reports/${stage}_extracted.txt
foreach corner {ss ff} {
  foreach check {max min} {
    puts [format "corner %s worst slack %s %.2f tns %s %.2f" $corner $check \
      [sta::worst_slack -$check -corner $corner] $check [sta::total_negative_slack -$check -corner $corner]]
  }
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
puts "setup violations [sta::endpoint_violation_count max]"
puts "hold violations [sta::endpoint_violation_count min]"
puts "slew and capacitance violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min
sta::redirect_file_end
