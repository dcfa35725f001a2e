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

read_sdc $::env(FUNC_SDC)

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::strict::$query ::$query
}
