source flow/load_corners.tcl
source $::env(SETTINGS)
source flow/report_corners.tcl
set flow $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)
set platform $::env(PLATFORM_DIR)
read_db $flow/8_route.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(ESTIMATE_TCL)]} { source $::env(ESTIMATE_TCL) }

# TIMING ON THE ROUTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners eco_before $reports/eco_before.rpt

# The pins of every net, by instance and pin name, so that the nets whose pins change can be
# found after the repair.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]]
    dict set pins [$net getName] $names
  }
  return $pins
}

# REPAIR
# Sizing and buffers only, on the extracted wires. Fill comes out first, so that the new and
# resized cells find room, and the old cells are locked, so that only these move.
remove_fillers
set before [net_pins]
global_route -start_incremental
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin 0

# SCAN ENABLE TREES
# Case analysis holds scan_en and test_mode in both modes, so the design-rule repair sees no
# slew on their trees, while sign-off holds every pin of them to the slew limit. The case
# analysis is lifted for one repair and comes back with the constraints.
foreach mode {func scan} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
repair_design -slew_margin 10 -cap_margin 10
source flow/read_constraints.tcl
foreach mode {func scan} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# TOUCHED NETS
# A net whose pins were added, removed, resized or moved loses its wires and is routed again.
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "eco: $touched nets touched"
set record [open $flow/10_eco.changes w]
puts $record $touched
close $record
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
filler_placement [concat {*}[lmap vt {R L SL} {
  lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { format %s_ASAP7_75t_%s $cell $vt }
}]]
global_connect
check_placement -verbose
source flow/check_macros.tcl

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set report [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $markers DRC markers"

if {[info exists spare_grid]} {
  source flow/spares.tcl
  check_spares $flow "the ECO stage"
}

# OUTPUTS
write_db $flow/10_eco.odb
write_def $flow/10_eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow/10_eco.v
write_verilog -include_pwr_gnd $flow/10_eco_pg.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners eco $reports/eco.rpt
