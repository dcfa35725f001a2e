source flow/load_corners.tcl
source $::env(SETTINGS)
source flow/report_corners.tcl
source flow/clock_match.tcl
set flow $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)
read_db $flow/6_place.odb
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK WIRES
# The platform prices clock wire at 51 ohm/um. The tree is routed on M4 to M7, where M5's 19
# ohm/um is the fair figure.
set_wire_rc -clock -layer M5

# PORT BUFFERS
# A port whose net meets logic directly gets a buffer of its own. The scan outputs come from the
# chain's AND gates, and rst_n goes straight to the reset synchronizer, so placement left them
# without one. The clock ports get theirs from the tree.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk axi_aclk}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  lassign [$bterm getFirstPinLocation] found x y
  $net setDoNotTouch 0
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buf \
    -net_name port_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  [$bterm getNet] setDoNotTouch 1
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the register tree's leaves, or on a macro tree clocked
# far from their flops. They come off the clock net here and get a branch of their own below.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "clk"} { error "[$inst getName] is clocked from [[$pin getNet] getName]" }
  $pin disconnect
  lappend srams $inst
}

# TREES
# LVT BUFx12 throughout: a leaf of up to 64 sinks then keeps its slew under 50 ps at SS, and the
# 356 um core is crossed in eight levels. SLVT would count against the 28 % limit and leak, and
# RVT gives about 40 % more insertion, so more OCV between branches.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -max_skew 30

# SCAN CHAIN ORDER
# Each chain keeps its flops but is stitched again in the order of the tree, leaf net by leaf
# net. Neighbours on the die mostly sit on different leaves, whose clocks part high in the tree,
# and the derate on those branches took more hold than a flop's clock-to-output gives, so the
# shift paths took nine in ten hold buffers. The chain report is written again in the new order.
proc tree_order {net} {
  set sinks {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend sinks [list {*}[$inst getLocation] $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      lappend branches [list {*}[$inst getLocation] $inst]
    }
  }
  set order [lmap sink [lsort -integer -index 0 [lsort -integer -index 1 $sinks]] { lindex $sink 2 }]
  foreach branch [lsort -integer -index 0 $branches] {
    foreach output [[lindex $branch 2] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend order {*}[tree_order [$output getNet]] }
    }
  }
  return $order
}

# The flop whose SI a net reaches, through any buffers that placement put on it, and through
# inverter pairs, which repair uses as buffers at tighter clocks.
proc shift_load {net {inverted 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      if {!$inverted} { return $inst }
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set found [shift_load [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set rank [dict create]
foreach port {clk axi_aclk} {
  foreach flop [tree_order [[$block findBTerm $port] getNet]] { dict set rank [$flop getName] [dict size $rank] }
}

set record [open $flow/scan_chains.txt w]
set stitched 0
for {set index 0} {[$block findInst scan_in_gate_$index] ne "NULL"} {incr index} {
  set entry [$block findInst scan_in_gate_$index]
  set exit [$block findInst scan_out_gate_$index]
  set chain {}
  set net [[$entry findITerm Y] getNet]
  while {[set flop [shift_load $net]] ne ""} {
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }

  set old_nets [list [[$exit findITerm A] getNet]]
  foreach flop $chain {
    lappend old_nets [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
  }
  [$exit findITerm A] disconnect

  set chain [lsort -command {apply {{a b} { expr {[dict get $::rank [$a getName]] - [dict get $::rank [$b getName]]} }}} $chain]
  set net [[$entry findITerm Y] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  [$exit findITerm A] connect $net

  # The AND gates follow the new ends of the chain and are legalized with the tree.
  $entry setLocation {*}[[lindex $chain 0] getLocation]
  $exit setLocation {*}[[lindex $chain end] getLocation]

  # Buffers that fed only the old shift connections are left without loads.
  while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} continue
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
      lappend old_nets [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }

  puts $record "chain $index [llength $chain] [lmap flop $chain {$flop getName}]"
  incr stitched [llength $chain]
}
close $record
set flop_count [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
if {$stitched != $flop_count || $stitched != [dict size $rank]} {
  error "scan chains hold $stitched flops, the design $flop_count and the clock trees [dict size $rank]"
}

# SRAM BRANCH
# The twelve SRAM clock pins get a branch of their own off the clock port, beside the root of
# the register tree. Its buffers are SLVT, so that it comes out earlier than the offset below
# and can be padded to it. These 20 or so cells are a small part of the SLVT share.
set root_net [[$block findBTerm clk] getNet]
set root [[lindex [$root_net getITerms] 0] getInst]
set head [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] sram_clock_head]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$head findITerm A] connect $root_net
[$head findITerm Y] connect $sram_net
foreach inst $srams { [$inst findITerm clk] connect $sram_net }
$head setLocation {*}[$root getLocation]
$head setPlacementStatus PLACED
clock_tree_synthesis -clk_nets sram_clock -buf_list {BUFx12_ASAP7_75t_SL} -max_skew 10

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the registers, so the SDC is read again now that
# the tree is built.
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

# ESTIMATES
# From here on, estimates follow the extraction rules where the router can read them. The clock
# means and short paths then come out within a few ps of the routed wires, where the layer
# values put the core tree 40 ps late.
if {[info exists ::env(ESTIMATE_TCL)]} { source $::env(ESTIMATE_TCL) }
estimate_parasitics -placement

# Mean arrival at the pins, midway between early and late, at one corner.
proc pins_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  expr {$total / [llength $pins]}
}

# AXI INSERTION
match_axi_clock -placement

# SRAM OFFSET
# The SRAMs are clocked at least 25 ps before the mean of the flops at FF, where hold binds.
# Hold into an SRAM needs 58 ps (50 ps of the macro and 8 ps of uncertainty), the shortest path
# from a flop gives 50 ps, OCV on the two branches takes about 10 ps and sign-off reads hold some
# 5 ps worse. The branch is padded while it stays early by more than that and half a stage. At SS
# it is then about twice as early. That comes off the write paths' 111 ps of setup slack and is
# added to the read path's 520 ps.
set sram_offset 25.0
set sram_pins [lmap inst $srams {get_pins [$inst getName]/clk}]
set stages 0
while {[mean_clock_arrival core_clk ff] - [pins_arrival $sram_pins ff] > $sram_offset + 10 && $stages < 10} {
  delay_stage $sram_net sram_delay_$stages
  estimate_parasitics -placement
  incr stages
}
set record [open $reports/cts_sram.rpt w]
foreach scene {ss ff} {
  puts $record [format "%s: SRAM clock pins at %.1f ps, the flops' mean at %.1f ps, so %.1f ps early, after %d delay stages" \
    $scene [pins_arrival $sram_pins $scene] [mean_clock_arrival core_clk $scene] \
    [expr {[mean_clock_arrival core_clk $scene] - [pins_arrival $sram_pins $scene]}] $stages]
}
close $record

global_connect
detailed_placement
estimate_parasitics -placement
report_corners cts_tree $reports/cts_tree.rpt

# REPAIR
# Sizing and buffering only, as at placement. test_mode and scan_en are held by case analysis,
# so their nets are repaired only on request, and sign-off still holds them to the slew limit.
# Hold is repaired in both modes at both corners, with a small margin for the wires to come.
repair_design -case_ports -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin 5

# LEGALIZATION
detailed_placement
check_placement -verbose
source flow/check_macros.tcl

# TIMING
estimate_parasitics -placement
report_corners cts $reports/cts.rpt
report_checks -path_delay max -scene ss -group_path_count 20 -format end -digits 1 > $reports/cts_endpoints.rpt
report_checks -path_delay min -scene ff -group_path_count 20 -format end -digits 1 > $reports/cts_hold.rpt
report_checks -path_delay min -scene ff -group_path_count 3 -fields {slew cap} -digits 1 > $reports/cts_hold_paths.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 >> $reports/cts_skew.rpt
report_cts -out_file $reports/cts_tree.txt
report_design_area

if {[info exists spare_grid]} {
  source flow/spares.tcl
  check_spares $flow "the clock tree stage"
}

write_db $flow/7_cts.odb
write_def $flow/7_cts.def
