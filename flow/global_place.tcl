source flow/load.tcl
source $::env(SETTINGS)
set flow $::env(FLOW_DIR)
read_db $flow/3_scan.odb
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# GLOBAL PLACEMENT
# A first placement for the chain order. The stitched chains and the scan_en tree are legalized in
# the next stages.
global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max -digits 1

write_db $flow/4_gpl.odb
write_def $flow/4_gpl.def
