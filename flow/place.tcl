source flow/load.tcl
source $::env(SETTINGS)
set flow $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)
read_db $flow/5_stitch.odb
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# PORT BUFFERS
# Every port's first cell stands beside its pin, and the port's own net is left alone from here
# on. Global placement puts a port's buffer near its loads, up to 115 um from a tile pin, and a
# 30 fF port wire is more than a neighbour's driver is given and than the timing model's lumped
# pin load can stand for.
buffer_ports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_reach [expr {10 * $dbu}]
set die_west [[$block getDieArea] xMin]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [[$inst getHalo] xMin]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk axi_aclk}} continue
  lassign [$bterm getFirstPinLocation] found x y
  set far 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] cell_x cell_y
    if {abs($cell_x - $x) + abs($cell_y - $y) > $pin_reach} { set far 1 }
  }
  # A west pin beside a macro has its buffer in the band under that macro.
  if {$x - $die_west < $dbu} {
    foreach box $macro_boxes {
      lassign $box llx lly urx ury
      if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} { set y [expr {$lly - $dbu / 2}] }
    }
  }
  if {$far} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name pin_buf \
      -net_name pin_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr moved
  }
  [$bterm getNet] setDoNotTouch 1
}
puts "port buffers: $moved ports got a buffer at the pin"

# DESIGN RULES
# scan_en and test_mode are held by case analysis, so they are buffered only on request. Their
# trees reach every scan flop and clock gate.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10 -cap_margin 10

# SETUP REPAIR
# Sizing and buffering only: pin swaps would change the logic that equivalence has to follow.
repair_timing -setup -skip_pin_swap

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SPARE CELLS
# Legalized now, the spares of a spare base are set FIRM, so that no later legalization moves
# them, and their places are recorded for the later stages.
if {[info exists spare_grid]} {
  source flow/spares.tcl
  fix_spares $flow
}

# CHECKS
source flow/check_macros.tcl
check_power_grid -net VDD
check_power_grid -net VSS

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "the constraints leave endpoints or clocks open"
}

set scan_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "scan_en: $scan_loads loads on the port net"

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/place_endpoints.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area

# FAILING PATH FAMILIES
# Failing endpoints grouped by start and end register, bit indexes taken out, with the worst
# slack and the count of each group.
set families [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pins [lreverse [[$path_end path] pins]]
  while {[llength $pins] > 1 && [sta::is_clock [lindex $pins 0]]} { set pins [lrange $pins 1 end] }
  set start [get_full_name [lindex $pins 0]]
  set key [regsub -all {\[[0-9]+\]} "$start -> [get_full_name [$path_end pin]]" {[*]}]
  set slack [expr {[$path_end slack] * 1e12}]
  if {[dict exists $families $key]} {
    lassign [dict get $families $key] worst count
    dict set families $key [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set families $key [list $slack 1]
  }
}
set report [open $reports/place_families.rpt w]
foreach {key figures} [lsort -stride 2 -real -index {1 0} $families] {
  puts $report [format "%8.1f ps %6d  %s" {*}$figures $key]
}
close $report

write_db $flow/6_place.odb
write_def $flow/6_place.def
write_verilog -remove_cells {TAPCELL*} $flow/6_place.v
