# Abstract view
read_db $::env(VIEWS_ODB)

# obstruct every occupied layer in full
# The chip routes no signal over the block, so nothing is lost, and the
# abstract stays small.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
