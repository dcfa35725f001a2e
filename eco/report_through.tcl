source checks/load_design.tcl

set ends {}
foreach pattern $::env(PINS) {
  foreach pin [get_pins $pattern] { lappend ends $pin }
}
set side [expr {$::env(SIDE) eq "to" ? "-to" : "-from"}]
puts "paths $::env(SIDE) [llength $ends] pins ($::env(PINS))"
report_checks -path_delay $::env(DELAY) $side $ends -group_path_count $::env(COUNT) -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay $::env(DELAY) $side $ends -fields {fanout cap} -digits 1
