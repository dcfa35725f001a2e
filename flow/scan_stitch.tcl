source flow/load.tcl
source $::env(SETTINGS)
set flow $::env(FLOW_DIR)
read_db $flow/4_gpl.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SPARE CELLS
# A spare base's settings place clusters of spare cells here, after global placement, so that
# their flops join the chains below.
if {[info exists spare_grid]} {
  source flow/spares.tcl
  create_spares $flow
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin traces back to, through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
}

set flops [dict create clk {} axi_aclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} { error "[$inst getName] is clocked from '$port'" }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $x $y $inst]
}

# CHAIN ORDER
# The core flops are cut into 15 vertical stripes of equal count, west to east, and each stripe is
# walked row by row, turning at each row, so that neighbours in a chain are neighbours on the die.
# The AXI flops form chain 15 in the same way.
proc walk {flops} {
  set order {}
  set rows [dict create]
  foreach flop [lsort -integer -index 1 $flops] { dict lappend rows [lindex $flop 1] $flop }
  set turn 0
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    if {$turn} { set row [lreverse $row] }
    lappend order {*}[lmap flop $row {lindex $flop 2}]
    set turn [expr {!$turn}]
  }
  return $order
}

set core [lsort -integer -index 0 [dict get $flops clk]]
set count [llength $core]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [walk [lrange $core $first $last]]
}
lappend chains [walk [dict get $flops axi_aclk]]

# STITCHING
# Each chain runs from scan_in[k] through the SI pins to scan_out[k]. ASAP7 scan flops have only
# QN, so every stage inverts. Both ends pass an AND gate with scan_en, so that in functional
# operation scan_out stays low as the RTL ties it, and no chain path is timed from or to a port.
set gate [$db findMaster AND2x2_ASAP7_75t_R]
set scan_en [[$block findBTerm scan_en] getNet]
set record [open $flow/scan_chains.txt w]
set index 0
foreach chain $chains {
  set entry [odb::dbInst_create $block $gate "scan_in_gate_$index"]
  [$entry findITerm A] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
  [$entry findITerm B] connect $scan_en
  set net [odb::dbNet_create $block "scan_in_gated_$index"]
  [$entry findITerm Y] connect $net
  lassign [[lindex $chain 0] getLocation] x y
  $entry setLocation $x $y
  $entry setPlacementStatus PLACED

  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
  }

  # The tie that synthesis gave scan_out[k] goes, with its buffer.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  set exit [odb::dbInst_create $block $gate "scan_out_gate_$index"]
  [$exit findITerm A] connect $net
  [$exit findITerm B] connect $scan_en
  [$exit findITerm Y] connect $port_net
  lassign [[lindex $chain end] getLocation] x y
  $exit setLocation $x $y
  $exit setPlacementStatus PLACED

  puts $record "chain $index [llength $chain] [lmap flop $chain {$flop getName}]"
  incr index
}
close $record
global_connect

set lengths [lmap chain $chains {llength $chain}]
puts "scan: [llength $chains] chains, lengths $lengths"

# A tie cell left without readers goes too.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set readers 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { incr readers [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}] }
  }
  if {!$readers} { odb::dbInst_destroy $inst }
}

write_db $flow/5_stitch.odb
write_def $flow/5_stitch.def
