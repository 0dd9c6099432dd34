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

# mend far clock drivers before the repairs
# Legalization after the tree put a few clock buffers across a macro or a
# channel from their registers. Mended here, before the first detailed route,
# the clock that the ECO times is the one that is routed. The legalizer must
# be set up first, because it places each buffer that the mend inserts (the
# placement is already legal, so nothing moves).
detailed_placement
source flow/clock_mend.tcl

# route the mended clock nets before timing them
# Estimated on their old global routes, the moved drivers' nets kept their
# long wires, and the repairs then met setup on a clock that the route
# changed (the bank 1 write gate ended 18 ps short).
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# repair hold on the branches that need it
# The hold repair puts its buffer on the first net of a failing path and gives
# it every failing load of that net. On a request input that net also carries
# the index read address paths, which then lose the buffer's delay from their
# setup slack. Each failing endpoint is therefore mended here first, one buffer
# at a time, at the first pin of its path with HOLD_DELAY_SETUP_ROOM of setup
# slack. The buffer takes the failing loads of that net that have the same
# room, so a setup-critical load never sits behind it. The hold repair after
# this takes what is left.
proc path_pins {path} {
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    lappend pins [get_property $point pin]
  }
  return $pins
}

# Each path is read whole before any slack query, because a query can free
# the paths that find_timing_paths returned.
proc repair_hold_branches {margin room limit cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_property $path endpoint]
  }

  set buffers 0
  set left 0
  foreach endpoint $endpoints {
    for {set step 0} {$step < $limit} {incr step} {
      set path [lindex [find_timing_paths -to $endpoint -path_delay min -sort_by_slack] 0]
      if {$path eq ""} {
        break
      }
      set slack [get_property $path slack]
      set pins [path_pins $path]
      if {$slack >= $margin} {
        break
      }

      # take the first pin with room and the failing loads beside it with room
      set loads {}
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [get_property $pin slack_max] < $room} {
          continue
        }
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          if {[get_property $load slack_min] < $margin && [get_property $load slack_max] >= $room} {
            lappend loads $load
          }
        }
        break
      }
      if {[llength $loads] == 0} {
        break
      }

      # place the buffer at the centre of its loads
      set x 0
      set y 0
      foreach load $loads {
        set load_iterm [sta::sta_to_db_pin $load]
        lassign [$load_iterm getAvgXY] found load_x load_y
        if {!$found} {
          lassign [[$load_iterm getInst] getLocation] load_x load_y
        }
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set count [llength $loads]
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
        -buffer_name hold_branch -net_name hold_branch_net
      incr buffers
    }
    if {[get_property $endpoint slack_min] < $margin} {
      incr left
    }
  }
  puts "global_route: $buffers hold buffers on the branches of [llength $endpoints] endpoints, $left endpoints left"
}

# Route the first round's buffers before the second, so that it sees their
# wires. Every path search repeats the warning that the two clocks share no
# period, so the warning is held back during the rounds.
suppress_message STA 1010
repair_hold_branches $::env(HOLD_MARGIN) $::env(HOLD_DELAY_SETUP_ROOM) $::env(HOLD_DELAY_LIMIT) $::env(HOLD_DELAY_CELL)
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
repair_hold_branches $::env(HOLD_MARGIN) $::env(HOLD_DELAY_SETUP_ROOM) $::env(HOLD_DELAY_LIMIT) $::env(HOLD_DELAY_CELL)
unsuppress_message STA 1010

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
