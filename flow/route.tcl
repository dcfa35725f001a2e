source flow/load_corners.tcl
source $::env(SETTINGS)
source flow/report_corners.tcl
source flow/clock_match.tcl
set flow $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)
set platform $::env(PLATFORM_DIR)
read_db $flow/7_cts.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops any drop analysis of the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ESTIMATES
# Global-route estimates follow the extraction rules where the router can read them, as after
# the tree.
if {[info exists ::env(ESTIMATE_TCL)]} { source $::env(ESTIMATE_TCL) }

# GLOBAL ROUTE
# Signals on M2 to M7 (M1 carries only the cells' own pins), clocks on M4 to M7. M8 and M9 stay
# with the supply mesh. A route that overflows stops the stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners grt $reports/grt.rpt

# AXI MATCH AND HOLD ON GLOBAL ROUTES
# The AXI chain is matched again on the routes, ahead of hold repair, because its stages move
# every AXI register against the core's. Routed wires shift the hold of short paths, mostly at
# FF, in both modes. Setup is left as it is, because its misses lie in the RTL.
global_route -start_incremental
match_axi_clock -global_routing
repair_design -case_ports -slew_margin 10 -cap_margin 10

# A repair may also pad ends that already meet the margin narrowly, which took over a thousand
# buffers here for ends that the tree's repair had left above 4 ps. Options that keep it to the
# ends that miss come from the tool layer.
set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
repair_timing -hold -skip_pin_swap -hold_margin 2 {*}$hold_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners grt_repair $reports/grt_repair.rpt

write_db $flow/8_grt.odb

# ANTENNAS
# ASAP7's technology LEF states no antenna rules, so the check should find nothing. Should a
# rule appear, metal bridges mend it, because the kit has no diode cell.
if {[check_antennas -report_file $reports/antenna_grt.rpt]} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# FILL
# Every row is filled, as the layout check of the GDS wants. A gap takes fill of the threshold
# of its neighbours, so all three flavours are offered.
filler_placement [concat {*}[lmap vt {R L SL} {
  lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { format %s_ASAP7_75t_%s $cell $vt }
}]]
global_connect
check_placement -verbose

# CHECKS
source flow/check_macros.tcl
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $reports/antenna.rpt]
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $markers DRC markers, $antennas antenna violations"

if {[info exists spare_grid]} {
  source flow/spares.tcl
  check_spares $flow "routing"
}

# OUTPUTS
# Written before extraction, which drops the router's patches. The plain netlist leaves out
# taps and fill, for simulation and equivalence; the other keeps every cell and the supplies.
write_db $flow/8_route.odb
write_def $flow/8_route.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow/8_route.v
write_verilog -include_pwr_gnd $flow/8_route_pg.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners route $reports/route.rpt
report_checks -path_delay max -scene ss -group_path_count 20 -format end -digits 1 > $reports/route_endpoints.rpt
report_checks -path_delay min -scene ff -group_path_count 20 -format end -digits 1 > $reports/route_hold.rpt
report_checks -path_delay max -scene ss -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt
report_clock_skew -digits 1 > $reports/route_skew.rpt
report_design_area
