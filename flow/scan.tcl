# Scan insertion
set build $::env(FLOW_BUILD)
read_db $build/taps.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every flop for its scan twin
# scan_replace crashes on this kit, so each flop is rebuilt under its own name
# with the same D, CLK and QN nets, and SE on scan_en.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|R)$} $master_name -> edge drive flavour]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# refuse any flop left without scan
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master_name]} {
    error "scan: [$inst getName] ($master_name) has no scan path"
  }
}

# put the clock gates' test enable on scan_en
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr moved
  }
}
puts "scan: $gates clock gates, $moved test enables moved to scan_en"
global_connect

# place roughly, so the chains can follow the placement
global_placement -skip_io -density $::env(PLACE_DENSITY)

# trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by $master_name"
    }
  }
}

# find the flop that a flop's output feeds, through one buffer or inverter
proc next_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach step {0 1} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm D]} {
        return $inst
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan: synchronizer stage [$flop getName] feeds no flop"
}

# group the flops by clock domain and place each synchronizer's stages as one unit
set units {}
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[regexp -- $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
    lappend second_stages [next_flop $inst]
  }
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $second_stages $inst] >= 0} continue
  set unit [list $inst]
  if {[regexp -- $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
    lappend unit [next_flop $inst]
  }
  lassign [$inst getLocation] x y
  dict lappend units [clock_port [$inst findITerm CLK]] [list $x $y $unit]
}
dict for {port members} $units {
  puts "scan: [llength $members] scan units on $port"
}

# order each domain in horizontal strips of alternating direction, and cut
# the order into chains of nearly equal length between units
set strip [expr {int($::env(SCAN_STRIP) * [$block getDbUnitsPerMicron])}]
set chain_count $::env(SCAN_CHAINS)
set recon_chains $::env(SCAN_RECON_CHAINS)
set core_chains [expr {$chain_count - $recon_chains}]
set chains {}
foreach {port first count} [list clk_core 0 $core_chains clk_recon $core_chains $recon_chains] {
  set ordered {}
  set total 0
  foreach member [dict get $units $port] {
    lassign $member x y unit
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $along $unit]
    incr total [llength $unit]
  }
  set chain $first
  set flops {}
  set done 0
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    set unit [lindex $member 2]
    lappend flops {*}$unit
    incr done [llength $unit]
    if {$done >= ($total * ($chain - $first + 1)) / $count && $chain < $first + $count - 1} {
      dict set chains $chain $flops
      set flops {}
      incr chain
    }
  }
  dict set chains $chain $flops
}

# remove a driver chain of buffers and tie cells that no longer has a load
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

# gate each chain's end with scan_mode
# Every chain ends on a functional flop, and the interface holds scan_out low
# outside test mode.
set mode_port [$block findBTerm scan_mode]
set mode_net [$mode_port getNet]
if {$mode_net eq "NULL"} {
  set mode_net [odb::dbNet_create $block scan_mode]
  $mode_port connect $mode_net
}
set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]

# stitch each chain from its scan_in port to its scan_out port
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "first and last flop"]
dict for {chain flops} [lsort -stride 2 -integer -index 0 $chains] {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set source [$input_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $source
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $source
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $gated
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$output_port getNet]
  $output_port disconnect
  $output_port connect $gated
  remove_unloaded $old
  set clock [expr {$chain < $core_chains ? "clk_core" : "clk_recon"}]
  puts $report [format "%-6d %-10s %6d  %s %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "scan: [dict size $chains] chains stitched, each ending on a scan_mode gate"

write_db $build/scan.odb
write_verilog $build/scan.v
