source flow/load_corners.tcl
source flow/settings.tcl
source flow/report_corners.tcl
set platform $::env(PLATFORM_DIR)
set out $::env(ECO_DIR)
set reports $::env(REPORT_DIR)
read_db $::env(START_ODB)
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(ESTIMATE_TCL)]} { source $::env(ESTIMATE_TCL) }

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TIMING OF THE START
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners position_before $reports/position_before.rpt

# The pins of every net, by instance and pin name, so that the nets whose pins change can be
# found after the splice.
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

# REGISTERS BY NAME
# Registers keep their RTL names, followed by the synthesis suffix ($_DFFE_PP_ and the like).
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base]} { dict set registers $base $inst }
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "eco: no register $name in the start database" }
  return [dict get $::registers $name]
}

# The net behind an input port's buffer, which is what the block's own logic reads.
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no port $port" }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    error "eco: port $port does not feed exactly one buffer"
  }
  foreach iterm [[[lindex $iterms 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "eco: the buffer of port $port has no output"
}

# SPLICE BOUNDARY
# Each port of the splice is a register output (QN, so the splice takes it inverted), a port
# behind its buffer, or the old next state at a response flop's D pin, which the splice drives
# from then on.
set register_inputs {
  out_rows_done_n   u_sequencer.out_rows_done
  step_n            u_sequencer.step
  issue_reference_n u_sequencer.issue_reference
  state_n           u_sequencer.state
  strip_start_n     u_sequencer.strip_start
  in_rows_done_n    u_ingest.in_rows_done
  retired_n         u_ingest.retired
  mark_count_n      u_ingest.mark_count
  read_ready_n      u_axi_regs.read_ready
  write_ready_n     u_axi_regs.write_ready
}
set port_inputs {axi_aresetn axi_arvalid axi_araddr axi_awvalid axi_wvalid axi_awaddr}

# rdata_d[0..12] are rdata 12:0 and rdata_d[13..25] are rdata 28:16.
proc response_flop {port} {
  if {[regexp {^rdata_(d|next)\[(\d+)\]$} $port -> side bit]} {
    return [register u_axi_regs.axi_rdata\[[expr {$bit < 13 ? $bit : $bit + 3}]\]]
  }
  if {[regexp {^rresp_(d|next)$} $port]} { return [register {u_axi_regs.axi_rresp[1]}] }
  if {[regexp {^bresp_(d|next)$} $port]} { return [register {u_axi_regs.axi_bresp[1]}] }
  return ""
}

# A register output reaches the splice through a buffer of its own beside the register, so that
# the register's own paths see one small pin more and none of the splice's wire.
set taps {}
proc register_tap {flop port} {
  set name eco_position_tap_[string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $::block ${name}_y]
  [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
  [$buffer findITerm Y] connect $net
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::taps $buffer
  return $net
}

proc boundary_net {port} {
  if {![regexp {^([A-Za-z_]+)(\[\d+\])?$} $port -> base index]} { return "" }
  if {[dict exists $::register_inputs $base]} {
    return [register_tap [register [dict get $::register_inputs $base]$index] $port]
  }
  if {$base in $::port_inputs} { return [port_net $port] }
  set flop [response_flop $port]
  if {$flop ne "" && [regexp {_d$} $base]} { return [[$flop findITerm D] getNet] }
  return ""
}

set before [net_pins]
remove_fillers
global_route -start_incremental

source $::env(SPLICE_CELLS)

# Every net of the splice is resolved before any flop is rewired.
set nets [dict create]
set next_flops [dict create]
foreach cell $splice_cells {
  foreach {pin net} [lindex $cell 2] {
    if {[dict exists $nets $net]} continue
    set found [boundary_net $net]
    if {$found ne ""} {
      if {$found eq "NULL"} { error "eco: $net has no net in the start database" }
      dict set nets $net $found
      continue
    }
    set flop [response_flop $net]
    if {$flop ne ""} { dict set next_flops $net $flop }
    set name eco_position_[string map {[ _ ] {}} [string trim $net _]]
    dict set nets $net [odb::dbNet_create $block $name]
  }
}
puts "eco: [llength $splice_cells] cells, [llength $taps] register taps, [dict size $nets] nets, [dict size $next_flops] flops rewired"

# SPLICE CELLS
set added {}
foreach cell $splice_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  set inst [odb::dbInst_create $block $master eco_position$name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
  lappend added $inst
}

dict for {port flop} $next_flops {
  set d [$flop findITerm D]
  $d disconnect
  $d connect [dict get $nets $port]
}

# PLACEMENT
# Each new cell starts at the mean of the placed pins it connects to, repeated so that cells
# with only splice nets settle between their neighbours. Legalisation then moves only the new
# cells, into the sites that fill left free.
set start_x 0
set start_y 0
foreach flop [dict values $next_flops] {
  lassign [$flop getLocation] x y
  incr start_x $x
  incr start_y $y
}
set start_x [expr {$start_x / [dict size $next_flops]}]
set start_y [expr {$start_y / [dict size $next_flops]}]
foreach inst $added { $inst setLocation $start_x $start_y }

for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} { $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}] }
  }
}
foreach inst $added { $inst setPlacementStatus PLACED }
lappend added {*}$taps

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# TOUCHED NETS
# A net whose pins were added, removed or moved loses its wires and is routed again.
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental

estimate_parasitics -global_routing
report_corners position_grt $reports/position_grt.rpt
set response_pins [get_pins {u_axi_regs.axi_rdata*/D u_axi_regs.axi_rresp*/D u_axi_regs.axi_bresp*/D}]
report_checks -path_delay max -to $response_pins -group_path_count 5 -format end

# ROUTE AND FILL
detailed_route -output_drc $reports/position_drc.rpt -verbose 1
filler_placement [concat {*}[lmap vt {R L SL} {
  lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { format %s_ASAP7_75t_%s $cell $vt }
}]]
global_connect
check_placement -verbose
source flow/check_macros.tcl

set markers 0
if {[file exists $reports/position_drc.rpt]} {
  set report [open $reports/position_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $markers DRC markers"

# OUTPUTS
write_db $out/11_position.odb
write_def $out/11_position.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/11_position.v
write_verilog -include_pwr_gnd $out/11_position_pg.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners position $reports/position.rpt
report_checks -path_delay min_max -to $response_pins -group_path_count 5 -format end
