# Detailed routing
set build $::env(FLOW_BUILD)
read_db $build/global_route.odb

# fill every row gap before routing
# The decaps then stand in the router's view, so no wire is drawn too close to them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# route signals on M2 to M7 from the global routes kept in the database
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
detailed_route -output_drc $build/reports/detail_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates -verbose 1

# stop on a net without wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "detail_route: $unrouted nets have no wires"
}

write_db $build/detail_route.odb
