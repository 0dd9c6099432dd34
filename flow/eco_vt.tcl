# Flavour swaps on the routed design
# Every flavour of a cell has the same pins and outline, so a swap between
# them keeps every wire, and the route needs no change.
set build $::env(FLOW_BUILD)
read_db $build/eco.odb

# read the parasitics with the constraints, which pick the port budgets'
# reference register on the routed clock tree when they are read
set ::clock_tree_built 1
set ::routed_parasitics $build/eco.spef
source flow/libraries.tcl
set_propagated_clock [all_clocks]

source flow/timing_report.tcl
report_timing_summary $build/reports/eco_vt_before.txt

# read the banned cells
set stream [open $::env(CELL_LISTS)/dont_use.txt]
set banned {}
foreach cell [split [string trim [read $stream]] "\n"] {
  dict set banned $cell 1
}
close $stream

# the next slower or faster flavour of a cell, or nothing
set slower {SL L L R}
set faster {R L L SL}
proc flavour_twin {cell order} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $cell -> stem flavour]} {
    return ""
  }
  if {![dict exists $order $flavour]} {
    return ""
  }
  set twin $stem[dict get $order $flavour]
  if {[dict exists $::banned $twin] || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

set swap_log [open $build/reports/eco_vt_swaps.txt w]
proc swap_cell {inst twin reason} {
  set from [get_property $inst ref_name]
  replace_cell $inst $twin
  puts $::swap_log "[get_full_name $inst] $from $twin $reason"
}

# find the registers on port paths
set port_clock_pins [port_registers]

# the largest distance of the port registers' clocks from a mean at SS, the
# count over a limit and the sum of the distances past it
proc port_spread {clock names limit mean} {
  set largest 0.0
  set over 0
  set excess 0.0
  foreach name $names {
    set distance [expr {abs([register_clock_arrival $name $clock ss] - $mean)}]
    set largest [expr {max($largest, $distance)}]
    if {$distance > $limit} {
      incr over
      set excess [expr {$excess + $distance - $limit}]
    }
  }
  return [list $largest $over $excess]
}

# every register's clock arrival at SS, by name
proc clock_arrivals {clock} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [dict get $corners ss]]
  }
  return $arrivals
}

# measure again the registers below a swapped buffer
# A full measure of the mean takes 10 to 20 s, so only the registers in the
# buffer's fanout are measured again, and the mean follows their change.
proc update_arrivals {arrivals_name inst clock} {
  upvar $arrivals_name arrivals
  set output [get_pins -of_objects $inst -filter "direction == output"]
  foreach pin [sta::get_fanout -from $output -flat] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      dict set arrivals $name [register_clock_arrival $name $clock ss]
    }
  }
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

proc clock_driver {pin} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# bring the port registers' clocks to their mean
# Sign-off holds every register on a port path within 5% of the period of
# its clock's mean arrival at every corner. Route-4 had the first registers
# of two scan chains early and the pool bank registers behind req_valid late.
# An early register's clock buffer, or the first buffer above it that has
# one, gets a slower flavour and a late one a faster flavour. Registers past
# half the target are taken too, because a swap high in the tree also moves
# the mean. A swap stays when it shortens the distances past the target
# without widening the spread, and leaves the worst setup and hold slack
# above their targets or as they were. The mean counts every register of the
# clock, as in sign-off.
proc worst_slack {path_delay} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
}
set skew_swaps 0
dict for {clock names} $port_clock_pins {
  set limit [expr {$::env(VT_SKEW_SHARE) * [get_property [get_clocks $clock] period]}]
  for {set pass 1} {$pass <= $::env(VT_SKEW_PASSES)} {incr pass} {
    set pass_swaps $skew_swaps
    set refused {}
    set arrivals [clock_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    lassign [port_spread $clock $names $limit $mean] largest over
    puts "eco_vt: $clock pass $pass, [llength $names] port registers, mean [format %.1f $mean] ps, largest distance [format %.1f $largest] ps, $over over [format %.1f $limit] ps"
    set outliers {}
    foreach name $names {
      set distance [expr {[register_clock_arrival $name $clock ss] - $mean}]
      if {abs($distance) > $limit / 2.0} {
        lappend outliers [list [expr {abs($distance)}] $name]
      }
    }
    foreach outlier [lsort -real -decreasing -index 0 $outliers] {
      set name [lindex $outlier 1]
      set pin [get_pins $name]
      lassign [port_spread $clock $names $limit $mean] largest over excess
      set distance [expr {[register_clock_arrival $name $clock ss] - $mean}]
      if {$excess == 0.0} {
        break
      }
      if {abs($distance) <= $limit / 2.0} {
        continue
      }
      set order [expr {$distance > 0 ? $faster : $slower}]
      set twin ""
      set driver [clock_driver $pin]
      while {$driver ne ""} {
        set inst [get_cells -of_objects $driver]
        set from [get_property $inst ref_name]
        if {![string match BUF* $from]} {
          break
        }
        set twin [flavour_twin $from $order]
        if {$twin ne ""} {
          break
        }
        set driver [clock_driver [get_pins -of_objects $inst -filter "direction == input"]]
      }
      if {$twin eq ""} {
        continue
      }
      if {[dict exists $refused [get_full_name $inst]/$twin]} {
        continue
      }
      set setup_floor [expr {min([worst_slack max], $::env(VT_SETUP_TARGET))}]
      set hold_floor [expr {min([worst_slack min], $::env(VT_HOLD_TARGET))}]
      set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
      set slew_floor $::env(VT_CLOCK_SLEW)
      foreach load $loads {
        set slew_floor [expr {max($slew_floor, [get_property $load slew_max])}]
      }
      set kept $arrivals
      swap_cell $inst $twin skew
      set new_mean [update_arrivals arrivals $inst $clock]
      lassign [port_spread $clock $names $limit $new_mean] new_largest new_over new_excess
      set slew 0.0
      foreach load $loads {
        set slew [expr {max($slew, [get_property $load slew_max])}]
      }
      if {$new_excess >= $excess || $new_largest > $largest + 1.0 || $slew > $slew_floor
          || [worst_slack max] < $setup_floor || [worst_slack min] < $hold_floor} {
        swap_cell $inst $from undo
        set arrivals $kept
        dict set refused [get_full_name $inst]/$twin 1
        continue
      }
      incr skew_swaps
      set mean $new_mean
    }
    if {$skew_swaps == $pass_swaps} {
      break
    }
  }
  lassign [port_spread $clock $names $limit $mean] largest over
  puts "eco_vt: $clock after, mean [format %.1f $mean] ps, largest distance [format %.1f $largest] ps, $over over [format %.1f $limit] ps"
}
puts "eco_vt: $skew_swaps clock buffers given another flavour for port skew"

# slow the data paths that miss hold
# Each hold path below the target gets its cells, launching register
# included, one flavour slower, most setup room first, while the cell's output
# keeps the setup room and until the endpoint meets the target.
# A path can need a second step, or a second cell once the first is spent, so
# the search runs again while it still finds a swap.
set hold_swaps 0
for {set pass 1} {$pass <= $::env(VT_HOLD_PASSES)} {incr pass} {
  set pass_swaps $hold_swaps
  set hold_paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $::env(VT_HOLD_TARGET)]

  # A timing query frees the found paths, so their pins are read by name first.
  set hold_ends {}
  foreach path $hold_paths {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![catch {get_cells -of_objects $pin}]} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend hold_ends [list [get_full_name [get_property $path endpoint]] $outputs]
  }
  set hold_path_count [llength $hold_paths]
  unset hold_paths

  foreach end $hold_ends {
    lassign $end endpoint_name outputs
    set candidates {}
    foreach name $outputs {
      set room [get_property [get_pins $name] slack_max]
      if {$room ne "" && $room >= $::env(VT_SETUP_ROOM)} {
        lappend candidates [list $room $name]
      }
    }
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      if {[get_property $endpoint slack_min] >= $::env(VT_HOLD_TARGET)} {
        break
      }
      set pin [get_pins -quiet [lindex $candidate 1]]
      if {$pin eq ""} {
        puts "eco_vt: pin [lindex $candidate 1] not found again"
        continue
      }
      set inst [get_cells -of_objects $pin]
      set from [get_property $inst ref_name]
      set twin [flavour_twin $from $slower]
      if {$twin eq ""} {
        continue
      }
      swap_cell $inst $twin hold
      if {[get_property $pin slack_max] < $::env(VT_SETUP_ROOM) / 2.0} {
        swap_cell $inst $from undo
        continue
      }
      incr hold_swaps
    }

    # try the capturing register last
    # A slower flavour changes its hold time, so the swap stays only if the
    # endpoint gains and its setup and the register's outputs keep the room.
    set before [get_property $endpoint slack_min]
    if {$before >= $::env(VT_HOLD_TARGET) || [catch {get_cells -of_objects $endpoint} inst]} {
      continue
    }
    set from [get_property $inst ref_name]
    set twin [flavour_twin $from $slower]
    if {$twin eq ""} {
      continue
    }
    swap_cell $inst $twin capture
    set room [get_property $endpoint slack_max]
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set output_room [get_property $pin slack_max]
      if {$output_room ne "" && $output_room < $room} {
        set room $output_room
      }
    }
    if {[get_property $endpoint slack_min] <= $before || $room < $::env(VT_SETUP_ROOM) / 2.0} {
      swap_cell $inst $from undo
      continue
    }
    incr hold_swaps
  }
  puts "eco_vt: pass $pass, $hold_path_count hold paths under $::env(VT_HOLD_TARGET) ps, [expr {$hold_swaps - $pass_swaps}] cells made slower"
  if {$hold_swaps == $pass_swaps} {
    break
  }
}

# speed up the data paths that miss setup
# Each setup path below the target gets its cells one flavour faster, most
# hold room first, while the cell's output keeps the hold room and until the
# endpoint meets the target. Route-4 missed setup by 7.8 ps on the request
# path to the index read address, which carries four hold buffers for the
# other loads of the request nets.
set setup_swaps 0
for {set pass 1} {$pass <= $::env(VT_SETUP_PASSES)} {incr pass} {
  set pass_swaps $setup_swaps
  set setup_paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $::env(VT_SETUP_TARGET)]

  # A timing query frees the found paths, so their pins are read by name first.
  set setup_ends {}
  foreach path $setup_paths {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![catch {get_cells -of_objects $pin}]} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend setup_ends [list [get_full_name [get_property $path endpoint]] $outputs]
  }
  set setup_path_count [llength $setup_paths]
  unset setup_paths

  foreach end $setup_ends {
    lassign $end endpoint_name outputs
    set candidates {}
    foreach name $outputs {
      set room [get_property [get_pins $name] slack_min]
      if {$room ne "" && $room >= $::env(VT_HOLD_ROOM)} {
        lappend candidates [list $room $name]
      }
    }
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      if {[get_property $endpoint slack_max] >= $::env(VT_SETUP_TARGET)} {
        break
      }
      set pin [get_pins -quiet [lindex $candidate 1]]
      if {$pin eq ""} {
        puts "eco_vt: pin [lindex $candidate 1] not found again"
        continue
      }
      set inst [get_cells -of_objects $pin]
      set from [get_property $inst ref_name]
      set twin [flavour_twin $from $faster]
      if {$twin eq ""} {
        continue
      }
      swap_cell $inst $twin setup
      if {[get_property $pin slack_min] < $::env(VT_HOLD_ROOM) / 2.0} {
        swap_cell $inst $from undo
        continue
      }
      incr setup_swaps
    }
  }
  puts "eco_vt: pass $pass, $setup_path_count setup paths under $::env(VT_SETUP_TARGET) ps, [expr {$setup_swaps - $pass_swaps}] cells made faster"
  if {$setup_swaps == $pass_swaps} {
    break
  }
}

# speed up the drivers of slow edges
# A load pin whose slew is within the margin of the limit gets its net's
# driver one flavour faster, unless that breaks hold at the driver.
set slew_swaps 0
set slew_loads 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $::env(VT_SLEW_TARGET)} {
    continue
  }
  incr slew_loads
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set from [get_property $inst ref_name]
  set twin [flavour_twin $from $faster]
  if {$twin eq ""} {
    continue
  }
  swap_cell $inst $twin slew
  set hold [get_property $driver slack_min]
  if {$hold ne "" && $hold < 0} {
    swap_cell $inst $from undo
    continue
  }
  incr slew_swaps
}
puts "eco_vt: $slew_loads load pins over $::env(VT_SLEW_TARGET) ps, $slew_swaps drivers made faster"
close $swap_log

report_timing_summary $build/reports/eco_vt_after.txt
sta::redirect_file_begin $build/reports/eco_vt_paths.txt
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
write_db $build/eco_vt.odb
