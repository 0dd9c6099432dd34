# Well taps
set build $::env(FLOW_BUILD)
read_db $build/pdn.odb

# Rows within the keep-out around each macro are cut, so no cell sits in a
# macro's halo, and every row end gets a tap as its end cap.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_KEEPOUT) \
  -halo_width_y $::env(MACRO_KEEPOUT)
global_connect

write_db $build/taps.odb
write_verilog $build/taps.v
