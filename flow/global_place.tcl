# Global placement
set build $::env(FLOW_BUILD)
read_db $build/scan.odb
source flow/libraries.tcl

# place with timing drive, or without it for the CI checks
# The checks that CI makes at placement do not depend on how well the cells
# are placed, and the timing-driven placer takes about 20 minutes of CI's aim.
if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

# report placed timing at the slow corner
estimate_parasitics -placement
sta::redirect_file_begin $build/reports/global_place.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
sta::redirect_file_end

global_connect
write_db $build/global_place.odb
write_verilog $build/global_place.v
