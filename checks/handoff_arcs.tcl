# Arrival in ps at the named pin of a path, or an error when the path does not pass it.
proc arrival_at {end name} {
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $name} { return [get_property $point arrival] }
  }
  error "the path to [get_full_name [$end pin]] does not pass $name"
}

proc ps {seconds} { expr {$seconds * 1e12} }

set arcs [open $::env(ARCS) w]
proc emit {args} {
  puts $::arcs [join $args " "]
}
