source flow/load.tcl
set handoff $::env(HANDOFF_DIR)
read_db $::env(FINAL_ODB)

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
write_sdc -digits 4 $handoff/$::env(TOP).sdc

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff/$::env(TOP).lef
