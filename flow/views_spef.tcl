# Parasitics view
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# count the routed nets
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "views: $routed of [llength [$block getNets]] nets carry a routed wire"

# A placed database has no wires to extract. Its estimated parasitics serve
# only for early views, which must never be handed over as final.
if {$::env(VIEWS_PARASITICS) eq "placement"} {
  puts "views: writing parasitics estimated from placement"
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF)
} else {
  if {$routed == 0} {
    error "views: $::env(VIEWS_ODB) holds no routed wire to extract"
  }

  # extract the final route
  # Extraction drops the router's patches from the database in memory, so
  # nothing is written from this session except the SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(VIEWS_SPEF)
}

if {![file exists $::env(VIEWS_SPEF)]} {
  error "views: no SPEF written to $::env(VIEWS_SPEF)"
}
