# Timing summary of a stage

# find the registers on port paths, by clock
# A register counts when a clocked path from an input port ends at it, or when
# it starts a path to an output port. Paths bounded by set_max_delay (the
# resets and the clock crossings) do not count, and neither do the macros and
# the clock gates, which are no sinks of the tree.
proc port_registers {} {
  set pins {}
  foreach end [sta::find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 10000000] {
    if {[$end is_path_delay] || ![$end is_check]} {
      continue
    }
    lappend pins [[$end target_clk_path] pin]
  }
  lappend pins {*}[sta::get_fanin -to [all_outputs] -startpoints_only -flat]

  set registers {}
  foreach pin $pins {
    if {[$pin is_top_level_port] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict set registers [get_name $clock] [get_full_name $pin] 1
    }
  }
  return [dict map {clock names} $registers {dict keys $names}]
}

# clock arrival of a register at one corner
# Sign-off takes a register's arrival midway between its early and late
# latency, and measures it from the mean over every register of the clock,
# not over the port registers alone. The timing is brought up to date first,
# because the path iterator reads the arrivals as they stand, and after a
# cell swap those are stale.
proc register_clock_arrival {name clock corner} {
  sta::find_timing
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# the port registers' mean clock arrival and largest distance from it
proc port_clock_spread {clock names corner} {
  set mean [mean_clock_arrival $clock $corner]
  set largest 0.0
  set farthest ""
  foreach name $names {
    set distance [expr {abs([register_clock_arrival $name $clock $corner] - $mean)}]
    if {$distance > $largest} {
      set largest $distance
      set farthest $name
    }
  }
  return [list $mean $largest $farthest]
}

# write the stage summary
# The figures are found before the report file is opened, so that an error
# stops the stage with its message in the log and not in the report.
proc report_timing_summary {file} {
  set spreads {}
  dict for {clock names} [port_registers] {
    foreach corner {ss ff} {
      lassign [port_clock_spread $clock $names $corner] mean largest farthest
      lappend spreads "port clock spread $clock $corner [format %.1f $largest] mean [format %.1f $mean] [llength $names] registers farthest $farthest"
    }
  }

  sta::redirect_file_begin $file
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner {ss ff} {
    foreach path_delay {max min} {
      puts "worst slack $path_delay $corner [format %.2f [sta::worst_slack -$path_delay -corner $corner]]"
    }
  }
  puts "setup violations [sta::endpoint_violation_count max]"
  puts "hold violations [sta::endpoint_violation_count min]"
  puts "slew and capacitance violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
  puts [join $spreads "\n"]
  sta::redirect_file_end
}
