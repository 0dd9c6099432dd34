# Detailed placement
set build $::env(FLOW_BUILD)
read_db $build/repair.odb
source flow/libraries.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# count cells by kind
set block [ord::get_db_block]
set counts {macros 0 taps 0 flops 0 clock_gates 0 buffers 0 logic 0 slvt 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match SDF* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|INV)} $name]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells [expr {[dict get $counts flops] + [dict get $counts clock_gates] + [dict get $counts buffers] + [dict get $counts logic]}]

set report [open $build/reports/detail_place.txt w]
puts $report "Placed design"
puts $report [format "  die          %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "  core         %.3f x %.3f um, %.0f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts $report [format "  utilization  %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
puts $report [format "  instances    %d placed, %d cells, %d taps, %d macros" \
  [expr {$cells + [dict get $counts taps] + [dict get $counts macros]}] $cells [dict get $counts taps] [dict get $counts macros]]
puts $report [format "  cells        %d flops, %d clock gates, %d buffers and inverters, %d logic" \
  [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts buffers] [dict get $counts logic]]
puts $report [format "  cell area    %.0f um2" [dict get $areas cells]]
puts $report [format "  SLVT         %d cells, %.1f%% of the instances" [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / ($cells + [dict get $counts taps] + [dict get $counts macros])}]]
close $report

# report timing, setup at the slow corner and hold at the fast one
report_worst_slack -max >> $build/reports/detail_place.txt
report_tns -max >> $build/reports/detail_place.txt
report_worst_slack -min >> $build/reports/detail_place.txt
report_tns -min >> $build/reports/detail_place.txt
set report [open $build/reports/detail_place.txt a]
puts $report "setup violations [sta::endpoint_violation_count max]"
puts $report "hold violations [sta::endpoint_violation_count min]"
puts $report "slew and capacitance violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
close $report
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} \
  -format full_clock_expanded >> $build/reports/detail_place.txt
report_checks -path_delay min -scenes ff -group_path_count 3 >> $build/reports/detail_place.txt
report_check_types -max_slew -max_capacitance >> $build/reports/detail_place.txt

write_db $build/detail_place.odb
write_verilog $build/detail_place.v
