# Block model in a chip wrapper
set corner $::env(READBACK_CORNER)
set top $::env(DESIGN_TOP)
set wrapper $::env(READBACK_WRAPPER_TOP)
set report [open $::env(READBACK_REPORT) w]

proc note {line} {
  puts "readback: $line"
  puts $::report $line
  flush $::report
}

# check the inputs
set lefs [list $::env(LEF_TECH) {*}$::env(LEF_CELLS) $::env(READBACK_LEF)]
set libs [list {*}$::env(READBACK_CELL_LIBS) $::env(READBACK_LIB)]
foreach path [list {*}$lefs {*}$libs $::env(READBACK_WRAPPER) $::env(READBACK_GROUPS)] {
  if {![file readable $path]} {
    error "readback: cannot read $path"
  }
}
note "model $corner wrapper [file normalize $::env(READBACK_WRAPPER)]"

# read the kit, the abstract and one corner's model
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(READBACK_WRAPPER)
link_design $wrapper

# find the block's abstract and model
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "readback: no LEF macro $top"
}
set model [get_lib_cells -quiet */$top]
if {[llength $model] != 1} {
  error "readback: [llength $model] Liberty cells named $top, expected one"
}
set model_library [get_name [get_property $model library]]
if {$model_library ne "${top}_$corner"} {
  error "readback: the model's library is $model_library, expected ${top}_$corner"
}

# compare the LEF pins with the Liberty pins
set lef_pins [dict create]
set lef_supplies [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] [$mterm getSigType]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
# The model writer gives the supply pins as plain inputs. They are matched to
# the LEF's supply pins and listed, and any other extra pin is a fault.
set lib_pins [dict create]
foreach pin [get_lib_pins -quiet $model_library/$top/*] {
  set name [get_name $pin]
  if {[$pin is_bus] || [$pin is_pwr_gnd]} {
    continue
  }
  if {[dict exists $lef_supplies $name]} {
    note "supply $name lef [dict get $lef_supplies $name] liberty [get_property $pin direction]"
  } else {
    dict set lib_pins $name [get_property $pin direction]
  }
}
set faults 0
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  if {![dict exists $lib_pins $name]} {
    note "fault pin $name in the LEF, not in the Liberty model"
    incr faults
  } elseif {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
    note "fault pin $name is [dict get $lef_pins $name] in the LEF, [dict get $lib_pins $name] in the Liberty model"
    incr faults
  }
}
foreach name [lsort -dictionary [dict keys $lib_pins]] {
  if {![dict exists $lef_pins $name]} {
    note "fault pin $name in the Liberty model, not in the LEF"
    incr faults
  }
}
note "pins lef [dict size $lef_pins]"
note "pins liberty [dict size $lib_pins]"

# check that the wrapper brings every block pin to a wrapper port
# A pin left open links without a message, and its group would lose a port.
set block [ord::get_db_block]
set instances [$block getInsts]
if {[llength $instances] != 1 || [[[lindex $instances 0] getMaster] getName] ne $top} {
  error "readback: the wrapper must hold exactly one instance of $top"
}
set connected 0
foreach iterm [[lindex $instances 0] getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    note "fault pin [$mterm getName] reaches no wrapper port"
    incr faults
  } else {
    incr connected
  }
}
note "pins both $connected"
if {$faults > 0} {
  error "readback: $faults pin faults between the LEF, the Liberty model and the wrapper"
}

# chip clocks at the wrapper ports
# The chip's tree is balanced to the block's insertion delay, so the outside
# registers launch and capture at that delay after the clock ports.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_recon -period 1333 [get_ports clk_recon]

# The block's clocks are asynchronous, and the chip times no path between them.
set_clock_groups -asynchronous -group clk_core -group clk_recon

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# port drivers and loads as the block is timed
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets counted from the mean clock arrival
source $::env(READBACK_GROUPS)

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

foreach group $readback_groups {
  lassign $group name clock direction budget patterns
  set ports [group_ports $name $patterns]
  set insertion [dict get $readback_insertion $clock $corner]
  if {$direction eq "in"} {
    set late [expr {$insertion + $budget}]
    set early $insertion
    set_input_delay -clock $clock -max $late $ports
    set_input_delay -clock $clock -min $early $ports
    note "budget $name $corner input max $late min $early"
  } else {
    set late [expr {$budget - $insertion}]
    set early [expr {-$insertion}]
    set_output_delay -clock $clock -max $late $ports
    set_output_delay -clock $clock -min $early $ports
    note "budget $name $corner output max $late min $early"
  }
}

# worst slack of each port group, with the worst path in full
set paths_file [file rootname $::env(READBACK_REPORT)]_paths.txt
file delete $paths_file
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

note "done model $corner"
close $report
