# Parasitics of the routed design
# Extraction drops the router's patches from the database in memory, so it runs
# in a session of its own that writes no database.
set build $::env(FLOW_BUILD)
read_db $build/$::env(SPEF_STAGE).odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$::env(SPEF_STAGE).spef
