# Placement checks for CI
set build $::env(FLOW_BUILD)
read_db $build/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures {}

# record every constraint pattern that matches nothing
# Each pattern of a query is tried alone, so one dead name among live ones
# is caught too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {"-regexp" in $options} {
      set patterns [list $patterns]
    }
    if {[lsearch -regexp $options {^-(of_objects|filter)}] < 0} {
      foreach pattern $patterns {
        if {[llength [::checked_COMMAND -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [::checked_COMMAND {*}$args]
  }]
}
source flow/libraries.tcl
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}
puts "ci_checks: [llength $unmatched] constraint patterns match nothing"

# look for unconstrained endpoints and unclocked registers
set report $build/reports/ci_check_setup.txt
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -no_clock -loops
sta::redirect_file_end
set stream [open $report]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
  lappend failures "check_setup: [lindex [split $findings \n] 0]"
}
puts "ci_checks: check_setup [expr {$findings eq "" ? "clean" : "reports findings, see $report"}]"

# hold every macro to a legal place
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 != 0 || $y % 1 != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
puts "ci_checks: [llength $macros] macros checked"

# find supply pins off their nets
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr loose
      if {$loose <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
puts "ci_checks: $loose supply pins off their nets"

# check that each grid is one connected piece
# The platform gives M8 and M9 no resistance, which stops the grid check.
# Cells are not on their rows before detailed placement, so only the grid's
# own shapes are checked here, and the macros are checked below.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/reports/ci_grid_$net.txt} message]} {
    lappend failures "supply grid $net: $message"
  }
}

# find every macro supply bar that no grid via reaches
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        dict lappend vias [expr {[$shape yMin] / $dbu}] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach inst $macros {
    lassign [$inst getLocation] x0 y0
    set width [[$inst getMaster] getWidth]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set bars 0
    set reached 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[[$inst findITerm [$mterm getName]] getNet] eq "NULL"} continue
      if {[[[$inst findITerm [$mterm getName]] getNet] getName] ne $net_name} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} continue
          incr bars
          if {$mirrored} {
            set left [expr {$x0 + $width - [$geometry xMax]}]
            set right [expr {$x0 + $width - [$geometry xMin]}]
          } else {
            set left [expr {$x0 + [$geometry xMin]}]
            set right [expr {$x0 + [$geometry xMax]}]
          }
          set bottom [expr {$y0 + [$geometry yMin]}]
          set top [expr {$y0 + [$geometry yMax]}]
          set found 0
          for {set bin [expr {$bottom / $dbu - 1}]} {$bin <= $top / $dbu && !$found} {incr bin} {
            if {![dict exists $vias $bin]} continue
            foreach box [dict get $vias $bin] {
              lassign $box via_left via_bottom via_right via_top
              if {$via_left < $right && $left < $via_right && $via_bottom < $top && $bottom < $via_top} {
                set found 1
                break
              }
            }
          }
          incr reached $found
        }
      }
    }
    if {$bars == 0 || $reached < $bars} {
      lappend failures "macro [$inst getName]: $reached of $bars $net_name bars reach the grid"
    }
  }
}
puts "ci_checks: macro supply bars checked"

foreach failure $failures {
  puts "ci_checks: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "ci_checks: [llength $failures] failures"
}
puts "ci_checks: PASS"
