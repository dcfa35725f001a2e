source flow/load.tcl
read_db $::env(FINAL_ODB)

# CONSTRAINTS AFTER THE TREE
# Port budgets are written against the built tree, so each delay keeps the reference pin that
# stands nearest the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_SDC)

# ABSTRACT
if {[info exists ::env(RAW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(RAW_LEF)
}
