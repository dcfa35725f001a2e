# STRICT QUERIES
# A query in the constraints that matches nothing stops the stage, where OpenSTA would only warn.
namespace eval strict {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::strict::$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::strict::QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "constraint query 'QUERY $args' matches nothing"
    }
    return $found
  }]
}

# MODES
# Stages that load both corners also time the shift mode, in scenes of its own on the same
# libraries, so that hold repair sees the scan chains and ports as sign-off does. Commands
# stay in the functional mode.
if {[info exists corner_libraries]} {
  set_mode func
  read_sdc $::env(FUNC_SDC)
  if {"scan_ss" ni [lmap scene [sta::scenes] { $scene name }]} {
    set_mode scan
    define_scene scan_ss -mode scan -liberty [dict get $corner_libraries ss]
    define_scene scan_ff -mode scan -liberty [dict get $corner_libraries ff]
  }
  read_sdc -mode scan $::env(SCAN_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_mode scan
    set_propagated_clock [all_clocks]
  }
  set_mode func
} else {
  read_sdc $::env(FUNC_SDC)
}

# CLASS MARGINS
# A build's settings may give classes of registers a larger setup or hold uncertainty in the
# functional mode, where the flow's timing was found optimistic against sign-off's, so that
# repair keeps that much more margin on them. Each entry is a register name pattern and the
# uncertainty of their clock pins in ps. Checks, which read no settings, time without them.
if {[info exists ::setup_class_uncertainty]} {
  foreach {pattern uncertainty} $::setup_class_uncertainty {
    set_clock_uncertainty -setup $uncertainty [get_pins -of_objects [get_cells $pattern] -filter "name == CLK"]
  }
}
if {[info exists ::hold_class_uncertainty]} {
  foreach {pattern uncertainty} $::hold_class_uncertainty {
    set_clock_uncertainty -hold $uncertainty [get_pins -of_objects [get_cells $pattern] -filter "name == CLK"]
  }
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::strict::$query ::$query
}
