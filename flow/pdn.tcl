# Power grid
set build $::env(FLOW_BUILD)
read_db $build/floorplan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cut the rows at the macros' halos before the grid follows them
# The follow-pin rails are drawn along the rows, so rows that still crossed the
# macros put rails over the macros' M2 obstructions. A row narrower than the
# strap pitch can miss every strap and leave its rails floating, so such rows
# are dropped.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# core grid, with the supply pins on the M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0

# VDD and VSS straps alternate every 5.4 um on M8 and M9, so each rail has a
# strap every 10.8 um and every bump lands on straps of its rail. The M9 offset
# puts a landing VSS strap at x = 39.2 um, beside the index macros, and the M8
# offset puts VSS straps under the single landing points at the south and north edges.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.44 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.64 -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between the M6 and M7 straps, and between M8 and M9, keep a wider cut
# pitch: the stock arrays break the V6 spacing rule and the M9 wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The SRAM supply pins are M4 bars across each macro, joined by the core
# grid's M5 straps that pass over it.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo [lrepeat 4 $::env(MACRO_KEEPOUT)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $build/pdn.odb
write_verilog $build/pdn.v
