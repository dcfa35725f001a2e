# A routed layout has its tree, so port delays count from the registers' mean arrival.
set ::clock_tree_built [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
source checks/load_design.tcl

# ENDPOINTS UNDER THE MARGIN
# Endpoints whose worst setup slack (DELAY max) or hold slack (DELAY min) in the functional mode lies
# under MARGIN ps, grouped by the register families at both ends with bit and lane indexes taken
# out. A family is named by its register, or by the port at either end.
set margin $::env(MARGIN)
set delay [expr {[info exists ::env(DELAY)] ? $::env(DELAY) : "max"}]
set scene [expr {[info exists ::env(SCENE)] ? $::env(SCENE) : [lindex [string tolower $::env(CORNERS)] 0]}]

proc family {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { set name "port $name" } else { regsub {/[A-Z0-9]+$} $name {} name }
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {_[0-9]+(_|$)} $name {_*\1} name
  return $name
}

set ends [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set by_end [dict create]
set by_pair [dict create]
foreach path_end $ends {
  set pins [lreverse [[$path_end path] pins]]
  while {[llength $pins] > 1 && [sta::is_clock [lindex $pins 0]]} { set pins [lrange $pins 1 end] }
  set start [family [lindex $pins 0]]
  set end [family [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e12}]
  foreach {table key} [list by_end $end by_pair "$start -> $end"] {
    if {[dict exists [set $table] $key]} {
      lassign [dict get [set $table] $key] worst count
      dict set $table $key [list [expr {min($worst, $slack)}] [incr count]]
    } else {
      dict set $table $key [list $slack 1]
    }
  }
}

set failing 0
set total 0.0
foreach path_end $ends {
  set slack [expr {[$path_end slack] * 1e12}]
  if {$slack < 0} { incr failing; set total [expr {$total + $slack}] }
}
puts "slack classes: [llength $ends] [expr {$delay eq "max" ? "setup" : "hold"}] endpoints under $margin ps at $scene, $failing failing with a total of [format %.1f [expr {$total / 1000}]] ns"
foreach {title table} {"endpoint families" by_end "start and end families" by_pair} {
  puts "$title:"
  foreach {key figures} [lsort -stride 2 -real -index {1 0} [set $table]] {
    puts [format "%8.1f ps %6d  %s" {*}$figures $key]
  }
}

# WORST PATHS
# The worst path into each group of endpoints named in PATHS, and out of each group of
# register pins or ports named in FROM, as pin patterns.
foreach {variable side} {PATHS to FROM from} {
  if {![info exists ::env($variable)]} continue
  foreach pattern $::env($variable) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { set pins [get_ports $pattern] }
    puts "worst path $side $pattern:"
    report_checks -path_delay $delay -scene $scene -$side $pins -fields {fanout cap slew} -digits 1
  }
}
