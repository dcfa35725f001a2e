set ::clock_tree_built 1
source checks/load_design.tcl

# WORST PATH BETWEEN TWO CLOCKS
# Slack in ps of the worst setup (max) or hold (min) path launched by one clock and captured by the
# other, ports on those clocks included.
proc crossing {from to delay} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { error "no $delay path from $from to $to" }
  set path_end [lindex $ends 0]
  set pins [lreverse [[$path_end path] pins]]
  while {[llength $pins] > 1 && [sta::is_clock [lindex $pins 0]]} { set pins [lrange $pins 1 end] }
  set slack [expr {[$path_end slack] * 1e12}]
  puts [format "crossing %-8s %-12s -> %-12s %8.1f ps  %s -> %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
          $from $to $slack [get_full_name [lindex $pins 0]] [get_full_name [$path_end pin]]]
  return $slack
}

# SKEW AT THE PINS
# A second clock that arrives late at its pin gives the paths that it captures more setup time and
# less hold time, and the paths that it launches the opposite. Each bound is the skew beyond the
# clocks' uncertainties in the constraints that leaves every path between them met.
lassign $::env(CLOCKS) first second
set first_setup [crossing $first $second max]
set first_hold [crossing $first $second min]
set second_setup [crossing $second $first max]
set second_hold [crossing $second $first min]
puts [format "skew %s late against %s  %8.1f ps" $second $first [expr {min($first_hold, $second_setup)}]]
puts [format "skew %s early against %s %8.1f ps" $second $first [expr {min($first_setup, $second_hold)}]]
