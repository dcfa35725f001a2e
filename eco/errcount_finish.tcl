source flow/load_corners.tcl
source $::env(SETTINGS)
source flow/report_corners.tcl
set platform $::env(PLATFORM_DIR)
set out $::env(ECO_DIR)
set reports $::env(REPORT_DIR)
read_def $out/11_errcount.def
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CHECKS
check_placement -verbose
source flow/check_macros.tcl
set markers 0
if {[file exists $reports/errcount_drc.rpt]} {
  set report [open $reports/errcount_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $markers DRC markers"

# OUTPUTS
write_db $out/11_errcount.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/11_errcount.v
write_verilog -include_pwr_gnd $out/11_errcount_pg.v

# TIMING
# Every corner's figures, and the worst path through each of the change's nets at SS and FF.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners errcount $reports/errcount.rpt
set change_nets [get_nets eco2_*]
foreach scene {ss ff} {
  report_checks -scene $scene -path_delay [expr {$scene eq "ss" ? "max" : "min"}] -through $change_nets \
    -group_path_count 12 -endpoint_path_count 1 -format end
}
