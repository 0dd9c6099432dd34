# Well taps
set build $::env(FLOW_BUILD)
read_db $build/pdn.odb

# The power grid stage has already cut the rows at the macros' halos, and the
# same halo and width here leave them as they are. Every row end gets a tap
# as its end cap.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_KEEPOUT) \
  -halo_width_y $::env(MACRO_KEEPOUT) \
  -row_min_width $::env(ROW_MIN_WIDTH)
global_connect

write_db $build/taps.odb
write_verilog $build/taps.v
