# Clock pins over the slew target
# Sourced by a stage with its database, timing and incremental global route
# open. Every timing query is made before the first edit, because the timer
# cannot estimate the parasitics of a net edited outside it (EST-0104), and
# the stage estimates them again afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# move far clock buffers to their registers
# A few tree buffers were legalized across a pool macro or a channel from the
# registers that they drive, and the long wire slowed the clock edge at those
# registers past the slew limit. Such a buffer goes to its loads' centre.
set far_drivers {}
set slow_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(CLOCK_SLEW_TARGET)} {
    continue
  }
  lappend slow_clock_pins [get_full_name $pin]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      dict set far_drivers [$driver getName] [list $driver $net]
    }
  }
}
set moves {}
dict for {name entry} $far_drivers {
  lassign $entry driver net
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      incr x $load_x
      incr y $load_y
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set x [expr {$x / $loads}]
  set y [expr {$y / $loads}]
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > $::env(CLOCK_MOVE_DISTANCE) * $dbu} {
    dict set moves $name [list $driver $x $y]
  }
}

# find each clock's leaf buffers
# A leaf here is a clock buffer whose loads are register clock pins only,
# which leaves out the delay cells in front of the macro clocks.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {net} {
  set driver [net_driver $net]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    set driver [net_driver $net]
  }
  return [$net getName]
}
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1 || [dict exists $leaves [get_full_name $driver]]} {
    continue
  }
  set driver_iterm [sta::sta_to_db_pin $driver]
  if {$driver_iterm eq "NULL" || ![string match BUF* [[[$driver_iterm getInst] getMaster] getName]]} {
    continue
  }
  set others 0
  foreach iterm [[$driver_iterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      incr others
    }
  }
  if {$others == 0} {
    dict set leaves [get_full_name $driver] [list $driver $driver_iterm [clock_root [$driver_iterm getNet]]]
  }
}
puts "clock_mend: [dict size $leaves] clock leaf buffers"

# give each far clock pin a nearer leaf, or a buffer halfway
# A register that the tree put on a distant leaf (ref_data[470] sits 113 um
# from its leaf buffer) keeps a slow edge wherever that buffer goes. Such a
# pin moves to the nearest leaf of its own clock whose output is no later
# than the pin's present edge and at most CLOCK_LEAF_WINDOW ahead of it, so
# its latency changes little. Without such a leaf within CLOCK_LEAF_RADIUS
# the pin gets a buffer halfway along its wire.
set rehomes {}
set splits {}
foreach name $slow_clock_pins {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [net_driver $net]
  lassign [pin_location $iterm] pin_x pin_y
  lassign [pin_location $driver] driver_x driver_y
  set driver_name [[$driver getInst] getName]
  if {[dict exists $moves $driver_name]} {
    lassign [dict get $moves $driver_name] - driver_x driver_y
  }
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $::env(CLOCK_SPLIT_DISTANCE) * $dbu} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set best ""
  set best_distance [expr {$::env(CLOCK_LEAF_RADIUS) * $dbu}]
  set root [clock_root $net]
  dict for {leaf_name entry} $leaves {
    lassign $entry leaf_pin leaf root_name
    if {$root_name ne $root || $leaf eq $driver} {
      continue
    }
    set leaf_arrival [get_property $leaf_pin arrival_max_rise]
    if {$leaf_arrival > $arrival || $leaf_arrival < $arrival - $::env(CLOCK_LEAF_WINDOW)} {
      continue
    }
    lassign [pin_location $leaf] leaf_x leaf_y
    set distance [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_pin $leaf_pin
      set best_distance $distance
    }
  }

  if {$best ne ""} {
    lappend rehomes [list $name $best_pin]
  } else {
    lappend splits [list $name [expr {($pin_x + $driver_x) / 2.0 / $dbu}] [expr {($pin_y + $driver_y) / 2.0 / $dbu}]]
  }
  puts "clock_mend: $name [expr {$best ne "" ? "to [[$best getInst] getName]" : "behind its own buffer"}]"
}

# give the far pins their buffers, then their nearer leaves
foreach split $splits {
  lassign $split name x y
  set index 0
  while {[$block findInst clkbuf_mend_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -buffer_cell $::env(CLOCK_SPLIT_CELL) -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name clkbuf_mend_$index -net_name clknet_mend_$index
}
foreach rehome $rehomes {
  lassign $rehome name leaf_pin
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect [[sta::sta_to_db_pin $leaf_pin] getNet]
}

# move the far drivers
dict for {name entry} $moves {
  lassign $entry driver x y
  $driver setLocation $x $y
}
puts "clock_mend: [dict size $far_drivers] clock nets over the slew target, [dict size $moves] drivers moved to their loads"
puts "clock_mend: [llength $rehomes] far clock pins moved to a nearer leaf, [llength $splits] given a buffer"
