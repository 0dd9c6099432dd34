# Flat timing of the hand-off netlist
set corner $::env(READBACK_CORNER)
set top $::env(DESIGN_TOP)
set report [open $::env(READBACK_REPORT) w]

proc note {line} {
  puts "readback: $line"
  puts $::report $line
  flush $::report
}

# check the inputs before the long reads
set inputs [list $::env(READBACK_NETLIST) $::env(READBACK_SPEF) $::env(READBACK_SDC) \
  $::env(READBACK_GROUPS) /opt/signoff/sdc.tcl {*}$::env(READBACK_LIBS)]
foreach path $inputs {
  if {![file readable $path]} {
    error "readback: cannot read $path"
  }
}
note "spef $corner netlist [file normalize $::env(READBACK_NETLIST)]"

# read the kit's LEF when OpenROAD stands in for OpenSTA
# OpenROAD links a netlist only against LEF masters.
if {[info commands read_lef] ne ""} {
  foreach lef [list $::env(LEF_TECH) {*}$::env(LEF_CELLS) {*}$::env(LEF_MACRO)] {
    read_lef $lef
  }
}

# read this corner's cells and the macros
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $top

# look for a built clock tree
# The budgets count from a register on the routed tree, so a netlist whose
# clock port still drives registers directly is not a hand-off netlist.
set port_registers 0
set clock_net [get_nets -quiet clk_core]
if {$clock_net eq ""} {
  error "readback: no net clk_core at the clock port"
}
foreach pin [get_pins -quiet -of_objects $clock_net] {
  if {[get_property $pin direction] eq "input"
      && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr port_registers
  }
}
if {$port_registers > 0} {
  error "readback: $port_registers registers on the clk_core port, no clock tree in the netlist"
}
set ::clock_tree_built 1

# read the parasitics ahead of the constraints
# The constraints pick the port budgets' reference register when they are
# read, so the routed loads must be in place by then.
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]

# count the annotated nets
set annotation_file [file rootname $::env(READBACK_REPORT)]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set stream [open $annotation_file]
set annotation [read $stream]
close $stream
set unannotated {}
set partial {}
set section ""
foreach line [split [string trimright $annotation] "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set counts($section) $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set counts($section) $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    lappend $section $name
  } else {
    error "readback: cannot parse '$line' in $annotation_file"
  }
}
foreach section {unannotated partial} {
  if {![info exists counts($section)] || $counts($section) != [llength [set $section]]} {
    error "readback: no count of $section drivers, or a count that differs from the list, in $annotation_file"
  }
  note "annotation $section $counts($section)"
}
note "annotation nets [llength [get_nets *]]"

# list the unannotated drivers with their loads
# A driver without a load has no routed wire to extract, so it is listed and
# passed. A driver with a load, or with some loads unannotated, is a fault.
set faults [llength $partial]
foreach name $partial {
  note "fault $name is partly annotated"
}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_property [get_cells -of_objects $pin] ref_name]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set driver port
  } else {
    error "readback: cannot find the unannotated driver $name"
  }
  set loads 0
  if {$net ne ""} {
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr loads
      }
    }
  }
  note "unannotated $name $driver loads $loads"
  if {$loads > 0} {
    incr faults
  }
}
if {$faults > 0} {
  error "readback: $faults unannotated or partly annotated drivers have a load"
}

# mean clock arrival of each clock
foreach clock {clk_core clk_recon} {
  note "arrival $clock [format %.1f [mean_clock_arrival $clock]]"
}

# worst slack of each port group, with the worst path in full
set paths_file [file rootname $::env(READBACK_REPORT)]_paths.txt
file delete $paths_file
proc group_ports {name patterns} {
  set ports [dict create]
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {$found eq ""} {
      error "readback: no port matches $pattern of group $name"
    }
    foreach port $found {
      dict set ports [get_full_name $port] $port
    }
  }
  return [dict values $ports]
}

source $::env(READBACK_GROUPS)
foreach group $readback_groups {
  lassign $group name clock direction budget patterns
  set ports [group_ports $name $patterns]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set line "group $name $corner ports [llength $ports]"
  foreach {check delay} {setup max hold min} {
    set worst ""
    set where ""
    foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
      }
    }
    if {$worst eq ""} {
      error "readback: no $check path for group $name"
    }
    append line " $check [format %.1f $worst]"
    note "path $name $corner $check $where"
    report_checks $side $ports -path_delay $delay -format full_clock_expanded -digits 1 >> $paths_file
  }
  note $line
}

note "done spef $corner"
close $report
