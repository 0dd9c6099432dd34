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

# read the routed parasitics ahead of the constraints
# The constraints pick the register nearest the mean clock arrival as the
# reference of the port budgets when they are read, and the choice stays for
# the session. A routed stage names its SPEF in routed_parasitics, so that
# the choice is made on the routed tree and not on bare pin loads.
if {[info exists ::routed_parasitics]} {
  read_spef -corner ss $::routed_parasitics
  read_spef -corner ff $::routed_parasitics
}

read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
