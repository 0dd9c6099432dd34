# Scan chain order by clock leaf
# Chains stitched before the tree cross from one leaf net to another at almost
# every hop, and each hop whose capture clock is later than its launch clock
# needs hold buffers. Once the tree is built, each domain's chains are stitched
# again leaf by leaf, so a chain changes leaf only at the end of a group.

# follow a net through buffers to the first scan input that it feeds
proc scan_next_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth >= 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_next_input [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# the net just after an input port's buffer
proc scan_port_source {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# the chain input of an output port's scan_mode gate, through its buffers
proc scan_port_sink {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match scan_out_gate_* [$driver getName]]} {
      return [$driver findITerm A]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan_reorder: no scan_mode gate drives $port"
}

# remove buffers left without a load, walking back towards their source
proc scan_remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_reorder {block chain_count recon_chains first_stage_pattern} {
  set dbu [$block getDbUnitsPerMicron]

  # trace the chains as stitched
  set chains {}
  set old_length 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [scan_port_source $block "scan_in\[$chain\]"]
    set net $source
    set flops {}
    while {1} {
      set input [scan_next_input $net 0]
      if {$input eq ""} {
        break
      }
      set flop [$input getInst]
      if {[llength $flops] > 0} {
        set old_length [expr {$old_length + [scan_distance [[lindex $flops end] getLocation] [$flop getLocation]]}]
      }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    set sink [scan_port_sink $block "scan_out\[$chain\]"]
    if {[llength $flops] == 0} {
      error "scan_reorder: no flop on chain $chain"
    }
    dict set chains $chain [dict create flops $flops source $source sink $sink]
  }

  # group each domain's units by the clock net of their first flop
  # A synchronizer's first stage stays just ahead of its second stage.
  set core_chains [expr {$chain_count - $recon_chains}]
  set new_length 0
  set stitched 0
  set touched {}
  foreach {first count} [list 0 $core_chains $core_chains $recon_chains] {
    set groups {}
    set total 0
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set flops [dict get $chains $chain flops]
      for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        set unit [list $flop]
        if {[regexp -- $first_stage_pattern [$flop getName]]} {
          incr index
          lappend unit [lindex $flops $index]
        }
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $unit
        incr total [llength $unit]
      }
    }

    # give each chain a vertical band of whole groups, west to east
    set placed {}
    dict for {name units} $groups {
      set sum_x 0
      set sum_y 0
      set size 0
      foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr size [llength $unit]
      }
      lappend placed [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}] $units $size]
    }
    set bands {}
    set band {}
    set chain $first
    set done 0
    foreach group [lsort -integer -index 0 $placed] {
      lappend band $group
      incr done [lindex $group 3]
      if {$done >= ($total * ($chain - $first + 1)) / $count && $chain < $first + $count - 1} {
        lappend bands $band
        set band {}
        incr chain
      }
    }
    lappend bands $band

    # walk each band north on its west half and back south on its east half
    # Both ends of the chain then lie near its ports on the south edge.
    set chain $first
    foreach band $bands {
      set middle [lindex [lsort -integer [lmap group $band {lindex $group 0}]] [expr {[llength $band] / 2}]]
      set west {}
      set east {}
      foreach group $band {
        if {[lindex $group 0] < $middle} {
          lappend west $group
        } else {
          lappend east $group
        }
      }
      set ordered [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]

      # visit each group's units nearest first
      set source [dict get $chains $chain source]
      set here [list [lindex [lindex $ordered 0] 0] 0]
      set previous ""
      set length 0
      foreach group $ordered {
        set left [lindex $group 2]
        while {[llength $left] > 0} {
          set best 0
          set best_distance ""
          for {set index 0} {$index < [llength $left]} {incr index} {
            set distance [scan_distance $here [[lindex $left $index 0] getLocation]]
            if {$best_distance eq "" || $distance < $best_distance} {
              set best $index
              set best_distance $distance
            }
          }
          set unit [lindex $left $best]
          set left [lreplace $left $best $best]
          set here [[lindex $unit end] getLocation]

          # stitch the unit onto the chain
          foreach flop $unit {
            set input [$flop findITerm SI]
            lappend touched [[$input getNet] getName]
            $input disconnect
            $input connect $source
            set source [[$flop findITerm QN] getNet]
            if {$source eq "NULL"} {
              set source [odb::dbNet_create $block "[$flop getName]_scan"]
              [$flop findITerm QN] connect $source
            }
            if {$previous ne ""} {
              incr length [scan_distance [$previous getLocation] [$flop getLocation]]
            }
            set previous $flop
            incr stitched
          }
        }
      }
      set sink [dict get $chains $chain sink]
      lappend touched [[$sink getNet] getName]
      $sink disconnect
      $sink connect $source
      lassign [$previous getLocation] end_x end_y
      puts [format "scan_reorder: chain %d, %d groups, %.0f um of chain wire, last flop at (%.1f, %.1f)" \
        $chain [llength $ordered] [expr {double($length) / $dbu}] [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}]]
      set new_length [expr {$new_length + $length}]
      incr chain
    }
  }

  # drop buffers that fed only the old scan inputs
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      scan_remove_unloaded $net
    }
  }
  puts [format "scan_reorder: %d flops, chain wire %.0f um before, %.0f um after" \
    $stitched [expr {double($old_length) / $dbu}] [expr {double($new_length) / $dbu}]]
}
