# Timing views and constraints
# The slow views come first, so the constraints read in ps and fF.
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}

# keep the banned cells out of every repair
set stream [open $::env(CELL_LISTS)/dont_use.txt]
set_dont_use [split [string trim [read $stream]] "\n"]
close $stream

read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
