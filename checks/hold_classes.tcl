source flow/load_corners.tcl
set layout $::env(LAYOUT)
if {![file exists $layout]} { error "no layout at $layout" }
read_db $layout
set block [ord::get_db_block]
if {[llength [[[$block findBTerm clk] getNet] getITerms]] > 64} { error "$layout has no clock tree" }

set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATE_TCL)]} { source $::env(ESTIMATE_TCL) }

# PARASITICS
# A routed layout is extracted as the flow's stage reports are, a placed one is estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
puts "hold classes: $layout, [expr {$routed ? {extracted wires} : {placement estimates}}]"

# CLASSES
# An end is classed by its pin and by the start and clocks of its worst hold path. Shift clocks
# count as the functional clock on the same port.
set domain {core_clk core axi_clk axi scan_clk core scan_axi_clk axi}
set reset_starts {rst_n axi_aresetn}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
if {![llength $macros]} { error "$layout has no SRAM" }

proc plain {name} { string map {\\ {}} $name }

proc end_class {path_end} {
  global domain reset_starts macros
  set end [$path_end pin]
  set start [$path_end startpoint]
  set end_name [plain [get_full_name $end]]
  set start_name [plain [get_full_name $start]]
  set end_pin [lindex [split $end_name /] end]

  if {[join [lrange [split $end_name /] 0 end-1] /] in $macros} { return "into the SRAMs" }
  if {$end_pin eq "SI"} {
    return [expr {[$start is_top_level_port] ? "scan input" : "scan shift"}]
  }
  if {$end_pin eq "SE"} { return "scan enable" }
  if {[string match *u_icg* $end_name]} { return "clock gate enables" }
  if {[$start is_top_level_port]} {
    if {$start_name in $reset_starts} { return "reset" }
    return "ports in"
  }
  if {[regexp {^(rst\$|u_reset_sync\.)} $start_name]} { return "reset" }
  if {[$end is_top_level_port]} { return "ports out" }
  set launch [dict get $domain [get_name [$path_end source_clk]]]
  set capture [dict get $domain [get_name [$path_end target_clk]]]
  return [dict get {core,core "core functional" axi,core "AXI to core" core,axi "core to AXI" axi,axi "AXI functional"} \
    $launch,$capture]
}

set class_order {"scan shift" "scan input" "scan enable" "core functional" "AXI to core" "core to AXI" "AXI functional"
                 "into the SRAMs" "clock gate enables" "reset" "ports in" "ports out"}

# HOLD ENDS AT FF
# Ends under the clock-tree stage's hold margin are counted as narrow.
# The clock term is what the capture clock takes from hold slack against the launch clock, for
# ends launched by a register: its later arrival, less the reconvergence credit, plus the
# uncertainty.
set narrow 5.0
set worst_class [dict create]
set worst_slack [dict create]
set figures [dict create]
foreach scene {ff scan_ff} {
  set ends [find_timing_paths -scene $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} { error "no hold path ends in scene $scene" }
  foreach path_end $ends {
    set class [end_class $path_end]
    set pin [plain [get_full_name [$path_end pin]]]
    set slack [expr {[$path_end slack] * 1e12}]
    set clock_term ""
    if {![[$path_end startpoint] is_top_level_port] && ![[$path_end pin] is_top_level_port]} {
      set clock_term [expr {-[$path_end clk_skew] * 1e12}]
    }
    dict lappend figures $scene,$class [list $slack $clock_term]
    if {![dict exists $worst_slack $pin] || $slack < [dict get $worst_slack $pin]} {
      dict set worst_slack $pin $slack
      dict set worst_class $pin $class
    }
  }
}

# HOLD BUFFERS
# Repair names its buffers hold<n>. Each is charged to the classes of the ends it reaches, in
# equal shares, through any logic and further buffers.
proc reached_ends {net} {
  global reached
  set name [$net getName]
  if {[info exists reached($name)]} { return $reached($name) }
  set reached($name) {}
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [plain [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      lappend ends [plain [$inst getName]]/[[$iterm getMTerm] getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend ends {*}[reached_ends [$output getNet]] }
    }
  }
  set reached($name) [lsort -unique $ends]
}

set buffers [dict create]
set hold_count 0
set shared 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  incr hold_count
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { error "hold buffer [$inst getName] drives no net" }
  set classes {}
  foreach end [reached_ends $net] {
    if {[dict exists $worst_class $end]} { lappend classes [dict get $worst_class $end] }
  }
  set classes [lsort -unique $classes]
  if {![llength $classes]} { error "hold buffer [$inst getName] reaches no timed hold end" }
  if {[llength $classes] > 1} { incr shared }
  set share [expr {1.0 / [llength $classes]}]
  foreach class $classes {
    dict set buffers $class [expr {([dict exists $buffers $class] ? [dict get $buffers $class] : 0) + $share}]
  }
}

# REPORT
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return "" }
  if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
  expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2}
}

set other [lsort -unique [lmap key [dict keys $figures] { lindex [split $key ,] 1 }]]
foreach class $other {
  if {$class ni $class_order} { error "unknown class $class" }
}
puts [format "%-8s %-20s %9s %9s %9s %8s %8s %9s %8s" mode class endpoints "worst ps" "median ps" failing narrow "clock ps" buffers]
foreach scene {ff scan_ff} {
  set mode [dict get {ff func scan_ff scan} $scene]
  foreach class $class_order {
    if {![dict exists $figures $scene,$class]} continue
    set rows [dict get $figures $scene,$class]
    set slacks [lmap row $rows { lindex $row 0 }]
    set clock_terms [lmap row $rows { expr {[lindex $row 1] eq "" ? [continue] : [lindex $row 1]} }]
    set failing [llength [lmap slack $slacks { expr {$slack < 0 ? 1 : [continue]} }]]
    set below [llength [lmap slack $slacks { expr {$slack < $narrow ? 1 : [continue]} }]]
    set clock_term [median $clock_terms]
    set share [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
    puts [format "%-8s %-20s %9d %9.1f %9.1f %8d %8d %9s %8.0f" $mode $class [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks] [median $slacks] $failing $below \
      [expr {$clock_term eq "" ? "-" : [format %.1f $clock_term]}] $share]
  }
}
puts [format "hold buffers: %d, %d of them reach ends of more than one class" $hold_count $shared]
