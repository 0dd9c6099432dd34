# Layout picture shapes
set build $::env(FLOW_BUILD)
set stage $::env(PICTURE_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set stream [open $build/$stage.shapes w]

# write the outline, macros, cells and pins in microns
proc box {kind rect} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
    [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}
puts $stream [box die [$block getDieArea]]
puts $stream [box core [$block getCoreArea]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(SDF|ICG)} $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $stream [box $kind [$inst getBBox]]
  if {$kind eq "macro"} {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    set pin_side [expr {$orientation eq "MY" ? "east" : "west"}]
    puts $stream "macro_pins $pin_side [lrange [box x $box] 1 end]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $stream [box pin $shape]
    }
  }
}
close $stream
