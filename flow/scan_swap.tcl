source flow/load.tcl
set flow $::env(FLOW_DIR)
read_db $flow/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# SCAN FLOPS
# Each plain flop becomes the scan flop of the same drive and threshold, with its SE pin on
# scan_en. The SI pins stay open until the chains are stitched after global placement. The reset
# synchronizer's flops have an asynchronous reset, which no scan flop has, so they stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan flop for [$master getName]" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"

write_db $flow/3_scan.odb
write_def $flow/3_scan.def
