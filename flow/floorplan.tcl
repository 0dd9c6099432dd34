# Floorplan
set build $::env(FLOW_BUILD)

read_lef $::env(LEF_TECH)
foreach lef [concat $::env(LEF_CELLS) $::env(LEF_MACRO)] {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design $::env(DESIGN_TOP)

# give every tie load its own tie cell
# Synthesis maps each constant to one tie cell, so the constant-zero net would
# span the die from one TIELO to 68 pins (index write data and four lane
# registers) with 1.8 ns of slew. Placement then puts each new tie beside its load.
set tie_ports {}
foreach cell [get_cells -filter "ref_name =~ TIE*" *] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  dict set tie_ports [get_property $cell ref_name]/[get_property $output lib_pin_name] 1
}
foreach tie [dict keys $tie_ports] {
  repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}
puts "floorplan: [llength [get_cells -filter "ref_name =~ TIE*" *]] tie cells of [dict size $tie_ports] kinds"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# size the core for the starting utilization and aspect
set site_width 0.054
set row_height 0.270
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($aspect * $core_width / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um at %s%%" \
  $cell_area $macro_area $core_width $core_height $::env(CORE_UTILIZATION)]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# find the macros of one master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# snap a macro corner to the site grid in x and the M4 track grid in y
proc place_snapped {name x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# pool columns, one per bank, flush with the north edge
# Each column's pins face west into its own channel, which holds the bank's
# read registers, write drivers and lane. The upper macro's lowest pin sits on
# its bottom edge, so the two macros of a column are kept apart by a gap, or
# that pin breaks the M4 spacing rule against the lower macro.
set pool [macros_of fakeram_256x128]
set pool_master [[[$block findInst [lindex $pool 0]] getMaster] getName]
set pool_width [microns [[[$block findInst [lindex $pool 0]] getMaster] getWidth]]
set pool_height [microns [[[$block findInst [lindex $pool 0]] getMaster] getHeight]]
if {[llength $pool] != 8} {
  error "floorplan: expected 8 pool macros, found [llength $pool]"
}
set west_band $::env(WEST_BAND)
set east_band $::env(EAST_BAND)
set channel [expr {($core_width - $west_band - $east_band - 4 * $pool_width) / 4}]
puts [format "floorplan: pool channels %.2f um wide" $channel]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$core_left + $west_band + ($bank + 1) * $channel + $bank * $pool_width}]
  place_snapped [lindex $pool [expr {2 * $bank}]] $x [expr {$core_top - $pool_height}] R0
  place_snapped [lindex $pool [expr {2 * $bank + 1}]] $x [expr {$core_top - 2 * $pool_height - $::env(POOL_GAP)}] R0
}

# index macros, stacked in the north half of the west band
# Their pins face west, towards the request pins and the fetch accept logic.
set index [macros_of fakeregfile_64x64]
if {[llength $index] != 4} {
  error "floorplan: expected 4 index macros, found [llength $index]"
}
set index_master [[$block findInst [lindex $index 0]] getMaster]
set index_width [microns [$index_master getWidth]]
set index_height [microns [$index_master getHeight]]
set x [expr {$core_left + $west_band - $index_width}]
set position 0
foreach name $index {
  set y [expr {$core_top - ($position + 1) * $index_height - $position * $::env(INDEX_GAP)}]
  place_snapped $name $x $y R0
  incr position
}

# palette macro at the north-east corner
# Mirrored, so its pins face the pal_ pins on the east edge.
set palette [macros_of fakeram7_64x28]
if {[llength $palette] != 1} {
  error "floorplan: expected 1 palette macro, found [llength $palette]"
}
set palette_master [[$block findInst [lindex $palette 0]] getMaster]
set x [expr {$core_right - $::env(EAST_GAP) - [microns [$palette_master getWidth]]}]
set y [expr {$core_top - [microns [$palette_master getHeight]]}]
place_snapped [lindex $palette 0] $x $y MY

# read the pin order, one entry per bit
set pins {west {} east {} south {}}
set stream [open $::env(PIN_ORDER)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line edge port
  if {![dict exists $pins $edge] || [llength $line] != 2} {
    error "floorplan: bad pin order line: $line"
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
    set step [expr {$first <= $last ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      dict lappend pins $edge "$bus\[$bit\]"
    }
  } else {
    dict lappend pins $edge $port
  }
}
close $stream

# check that the order names every port once
set ordered [concat {*}[dict values $pins]]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $ordered [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] is missing from the pin order"
  }
}
if {[llength $ordered] != [llength [lsort -unique $ordered]] || [llength $ordered] != [llength [$block getBTerms]]} {
  error "floorplan: the pin order names a port twice or names an unknown port"
}

# spread each edge's pins evenly on its tracks
set corner_keepout $::env(PIN_CORNER_KEEPOUT)
foreach edge {west east south} {
  set names [dict get $pins $edge]
  set count [llength $names]
  if {$edge eq "south"} {
    set layer $::env(PIN_LAYER_VERTICAL)
    set span [expr {$die_width - 2 * $corner_keepout}]
  } else {
    set layer $::env(PIN_LAYER_HORIZONTAL)
    set span [expr {$die_height - 2 * $corner_keepout}]
  }
  set pitch [expr {$span / $count}]
  puts [format "floorplan: %d pins on the %s edge at %.3f um on %s" $count $edge $pitch $layer]
  set index 0
  foreach name $names {
    set along [expr {$corner_keepout + ($index + 0.5) * $pitch}]
    set track [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { set location [list 0 [expr {$die_height - $track}]]; set size {0.192 0.024} }
      east  { set location [list $die_width [expr {$die_height - $track}]]; set size {0.192 0.024} }
      south { set location [list $track 0]; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

write_db $build/floorplan.odb
write_verilog $build/floorplan.v
