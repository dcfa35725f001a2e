# Worst setup paths in the functional mode that start at the given registers, on a routed DEF
# with its SPEF, for the ECO's run record.
source checks/load_design.tcl

set starts {}
foreach pattern $::env(THROUGH) {
  foreach pin [get_pins $pattern] { lappend starts $pin }
}
puts "paths from [llength $starts] register outputs ($::env(THROUGH))"
report_checks -path_delay max -from $starts -group_path_count $::env(COUNT) -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -from $starts -fields {fanout cap} -digits 1
