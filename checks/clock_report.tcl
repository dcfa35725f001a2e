source checks/load_design.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

# Latest rising arrival at a clock pin, in ps.
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  expr {[$path arrival] * 1e12}
}

# REGISTERS
# all_registers also lists the SRAMs, which are reported apart.
set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
puts [format "%-10s %-8s %9s %9s %9s %9s %9s" clock corner registers "min ps" "mean ps" "max ps" "skew ps"]
set means [dict create]
foreach clock $::env(CLOCKS) {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_full_name [get_cells -of_objects $pin]] in $macros} continue
    set time [arrival $pin]
    if {$time ne ""} { lappend arrivals $time }
  }
  if {![llength $arrivals]} { error "no register of $clock has a clock arrival" }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals]}]
  dict set means $clock $mean
  puts [format "%-10s %-8s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corners [llength $arrivals] $low $mean $high \
          [expr {$high - $low}]]
}

# SRAM CLOCK PINS
# The macros' clock pins against the mean of the core registers, positive when the macro is
# clocked later.
set core_mean [dict get $means [lindex $::env(CLOCKS) 0]]
puts [format "%-18s %9s %9s" macro "clk ps" "offset ps"]
foreach inst $macros {
  set time [arrival [get_pins $inst/clk]]
  if {$time eq ""} { error "$inst/clk has no clock arrival" }
  puts [format "%-18s %9.1f %9.1f" $inst $time [expr {$time - $core_mean}]]
}
