# Clock tree
set build $::env(FLOW_BUILD)
read_db $build/detail_place.odb
source flow/libraries.tcl
set block [ord::get_db_block]

# estimate clock wires on the tree's layer
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# record the registers on the ungated core clock
# A macro's clock pin is later joined to the leaf net of the nearest of these,
# so it lands at the registers' latency and never behind a clock gate.
set core_clock_net [[$block findBTerm clk_core] getNet]
set free_registers {}
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend free_registers $inst
  }
}
puts "cts: [llength $free_registers] registers on the ungated core clock"

# take the macros off the clock net
# The tree builder would give the SRAMs a tree of their own, clocked well
# apart from the registers they talk to, so they join the register tree after.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# build both trees
# Dummy loads are left out because the builder looks their inverter up in the
# fast corner's library, which has no layout master, and stops (CTS-0118).
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -repair_clock_nets -dont_use_dummy_load

# give each macro clock pin a buffer of its own, one level up the tree
# A macro clock pin loads 25 fF, as much as some fifty flops, so a pin hung on
# a register leaf arrived up to 150 ps after the registers and its inputs
# missed hold. Its buffer is a copy of the leaf buffer of the nearest free
# register, placed beside the pin and driven from the net one level above that
# leaf buffer's input, so the macro is clocked a little ahead of the registers
# around it and its input hold needs fewer buffers.
# The index macros' read clocks are the exception. Their read address comes
# straight from the request ports, whose budget counts from the registers'
# mean arrival, and the advance came to over 100 ps at SS there, which the
# request path could not spare. A few delay cells ahead of their buffers bring
# them back near the mean. Fed at the leaf level instead, they arrived some
# 60 ps after the mean at FF, and the short request paths missed hold.
# Their feed is the net, of that same upper level, whose driver is nearest the
# macro pin, and the delay cells are spread along the line from that driver to
# the macro's buffer. Fed by the nearest register's tree alone, the feed's
# driver could stand far off, the cells then sat at the end of a long wire,
# and one index macro was clocked 180 ps after the registers' mean at SS
# (run clean-1).
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# collect the nets one level above the free registers' leaf buffers
set upper_nets [dict create]
foreach inst $free_registers {
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set upper [driver_of [[$leaf findITerm A] getNet]]
  if {$upper ne "" && [string match BUF* [[$upper getMaster] getName]]} {
    set upper_net [[$upper findITerm A] getNet]
    dict set upper_nets [$upper_net getName] $upper_net
  }
}
puts "cts: [dict size $upper_nets] clock nets one level above the leaf buffers"
if {[dict size $upper_nets] == 0} {
  error "cts: no clock net above the leaf buffers"
}

set macro_delay_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_DELAY_CELL)]
set delay_chains [dict create]
set delay_cells {}
set macro_index 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best_distance 1e12
  foreach inst $free_registers {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $inst
    }
  }
  set leaf_buffer [driver_of [[$nearest findITerm CLK] getNet]]
  set feed_net [[$leaf_buffer findITerm A] getNet]
  set upper_buffer [driver_of $feed_net]
  if {$upper_buffer ne "" && [string match BUF* [[$upper_buffer getMaster] getName]]} {
    set feed_net [[$upper_buffer findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$macro_index]
  set net [odb::dbNet_create $block clknet_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # delay the listed macro clock pins back towards the registers' mean
  set pin_name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set delay_stages [expr {[string match $::env(MACRO_CLOCK_DELAY_PINS) $pin_name] ? $::env(MACRO_CLOCK_DELAY_STAGES) : 0}]
  if {$delay_stages > 0} {
    set best_distance 1e12
    foreach candidate [dict values $upper_nets] {
      lassign [[driver_of $candidate] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set feed_net $candidate
      }
    }
  }
  lassign [[driver_of $feed_net] getLocation] feed_x feed_y
  set feed_name [$feed_net getName]
  for {set stage 0} {$stage < $delay_stages} {incr stage} {
    set delay [odb::dbInst_create $block $macro_delay_master clkbuf_macro_${macro_index}_delay_$stage]
    set delayed [odb::dbNet_create $block clknet_macro_${macro_index}_delay_$stage]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $feed_net
    [$delay findITerm Y] connect $delayed
    lappend delay_cells $delay
    set feed_net $delayed
  }
  [$buffer findITerm A] connect $feed_net

  # place the buffer just outside the macro's keep-out, facing the pin
  set macro_box [[$iterm getInst] getBBox]
  set offset [expr {round(($::env(MACRO_KEEPOUT) + 1.0) * [$block getDbUnitsPerMicron])}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $offset - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set step 0
  foreach delay $delay_cells {
    incr step
    set share [expr {double($step) / ([llength $delay_cells] + 1)}]
    $delay setLocation [expr {round($feed_x + $share * ($x - $feed_x))}] [expr {round($feed_y + $share * ($pin_y - $feed_y))}]
    $delay setPlacementStatus PLACED
  }
  if {[llength $delay_cells]} {
    dict set delay_chains $pin_name [list $buffer $delay_cells]
  }
  set delay_cells {}
  incr macro_index
  puts [format "cts: %s on %s, a %s fed from %s through %d delay cells" $pin_name \
    [$buffer getName] [[$leaf_buffer getMaster] getName] $feed_name $delay_stages]
}

# delay the clock of the pool write registers
# Their data goes only to the pool macros' write inputs, which need 50 ps of
# hold, and the gated write tree reached them no later than the macro clock.
# A few buffers after each write gate clock them about 40 ps after the macros
# at the fast corner, which leaves their setup of some 800 ps nearly whole.
set delay_master [[ord::get_db] findMaster $::env(WRITE_CLOCK_DELAY_CELL)]
foreach gate [$block getInsts] {
  if {![string match $::env(WRITE_CLOCK_GATES) [$gate getName]]} {
    continue
  }
  set gated_pin [$gate findITerm GCLK]
  set gated_net [$gated_pin getNet]
  lassign [$gate getLocation] x y
  $gated_pin disconnect
  set load_net $gated_net
  for {set stage 0} {$stage < $::env(WRITE_CLOCK_DELAY_STAGES)} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master "[$gate getName]_delay_$stage"]
    set net [odb::dbNet_create $block "[$gated_net getName]_delay_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $load_net
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set load_net $net
  }
  $gated_pin connect $load_net
  puts "cts: [$gate getName] delayed by $::env(WRITE_CLOCK_DELAY_STAGES) $::env(WRITE_CLOCK_DELAY_CELL)"
}

# read the constraints again on the built tree
# The port budgets now count from the registers' mean clock arrival. The
# constraints are read before legalization because the trim below removes
# cells, which the detailed placer must not have seen yet.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trim each index read clock's delay chain to the registers' mean
# With the tree built, each delayed macro clock pin is timed at SS against the
# port budgets' reference register. A delay cell is taken out, from the macro
# end, while the pin arrives later than MACRO_CLOCK_DELAY_TARGET after that
# register by more than half the cell's own delay.
set reference_pin [dict get [at_mean_arrival clk_core] -reference_pin]
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
sta::redirect_file_begin $build/reports/cts_macro_delay.txt
dict for {pin_name chain} $delay_chains {
  lassign $chain buffer cells
  set macro_pin ""
  foreach candidate [get_pins -hierarchical */[lindex [split $pin_name /] end]] {
    if {[string map {\\ {}} [get_full_name $candidate]] eq $pin_name} {
      set macro_pin $candidate
    }
  }
  if {$macro_pin eq ""} {
    error "cts: no timing pin for $pin_name"
  }
  while {1} {
    set offset [expr {[late_arrival $macro_pin] - [late_arrival $reference_pin]}]
    if {![llength $cells]} {
      break
    }
    set last [lindex $cells end]
    set last_name [$last getName]
    set cell_delay [expr {[late_arrival [get_pins $last_name/Y]] - [late_arrival [get_pins $last_name/A]]}]
    puts [format "%s: %d delay cells, %.1f ps after the reference register, the last cell gives %.1f ps" \
      $pin_name [llength $cells] $offset $cell_delay]
    if {$offset - $::env(MACRO_CLOCK_DELAY_TARGET) <= $cell_delay / 2} {
      break
    }
    # edit through the timer, which keeps its graph in step (the database's
    # own calls left the timer a dangling pin, and its slew check crashed)
    set input_net [[[$last findITerm A] getNet] getName]
    set output_net [[[$last findITerm Y] getNet] getName]
    disconnect_pin $output_net [$buffer getName]/A
    delete_instance $last_name
    delete_net $output_net
    connect_pin $input_net [$buffer getName]/A
    set cells [lrange $cells 0 end-1]
    estimate_parasitics -placement
  }
  puts [format "%s: kept %d delay cells, %.1f ps after the reference register" $pin_name [llength $cells] $offset]
}
sta::redirect_file_end

# legalize the tree buffers
detailed_placement

# stitch the scan chains again by clock leaf
source flow/scan_reorder.tcl
scan_reorder $block $::env(SCAN_CHAINS) $::env(SCAN_RECON_CHAINS) $::env(SCAN_SYNC_FIRST_STAGE)
write_db $build/cts_tree.odb

estimate_parasitics -placement

sta::redirect_file_begin $build/reports/cts_before_repair.txt
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "hold violations [sta::endpoint_violation_count min]"
sta::redirect_file_end

# repair setup at the slow corner, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# legalize the repairs without mirroring
# After the hold repair optimize_mirroring flipped a different handful of cells
# in each of three runs from the same database, so the stage did not repeat.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# count the hold buffers
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

sta::redirect_file_begin $build/reports/cts.txt
puts "hold buffers $hold_buffers"
report_clock_skew
report_clock_latency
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
write_db $build/cts.odb
write_verilog $build/cts.v
