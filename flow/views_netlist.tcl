# Netlist view
read_db $::env(VIEWS_ODB)

# find the physical-only masters
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [$master isEndCap]} {
      lappend physical [$master getName]
    }
  }
}
puts "views: [llength $physical] physical-only masters left out of the netlist"

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
