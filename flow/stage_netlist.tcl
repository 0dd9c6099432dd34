# Netlist of a saved stage

# Read the database that the detailed route, the ECO or the swap stage saved.
# Those stages write no netlist, so the banned-cell check gets it from here
# and no stage runs again for it.
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
