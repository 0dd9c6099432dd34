# Timing view of one corner
set corner $::env(VIEWS_CORNER)
read_db $::env(VIEWS_ODB)

# read this corner's cells and the macros
# Every view is written in a session of its own, because with several corners
# loaded the fast view takes the slow corner's clock-to-output.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# check that every cell with a function has a view
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} && ![$master isEndCap]} {
    dict set masters [$master getName] 1
  }
}
foreach name [dict keys $masters] {
  if {[get_lib_cells -quiet */$name] eq ""} {
    error "views: no $corner Liberty view of $name"
  }
}
puts "views: $corner views found for all [dict size $masters] masters"

# look for a built clock tree
# Before the tree, the core clock port still drives the registers itself.
set port_registers 0
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    incr port_registers
  }
}
set ::clock_tree_built [expr {$port_registers == 0}]
if {$::clock_tree_built} {
  puts "views: $corner with propagated clocks"
} else {
  puts "views: $corner with ideal clocks, $port_registers registers on the clk_core port"
}

# read the parasitics and the constraints
# The parasitics come first, so that the constraints pick the port budgets'
# reference register on the routed clock tree.
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation
read_sdc $::env(VIEWS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# write the model
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $::env(VIEWS_LIB)
