# Placed design with a rotated pool macro
read_db $::env(CHECK_PLACED)

# turn the first pool macro half a turn
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "rotated [$inst getName]"
    break
  }
}

write_db $::env(FLOW_BUILD)/floorplan_rotated_macro.odb
