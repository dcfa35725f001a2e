set ::clock_tree_built 1
source checks/load_design.tcl

# NEW PATHS
# The worst setup and hold path through each net of a change, one corner a session.
set corner [lindex $corners 0]
puts "new paths: $::env(DEF), $::env(SPEF), corner $corner"
puts [format "%-26s %10s %10s  %s" net setup hold "worst setup end"]
foreach net [lsort [lmap object [get_nets $::env(NETS)] { get_full_name $object }]] {
  set row [list $net]
  set end ""
  foreach side {max min} {
    set paths [find_timing_paths -corner $corner -path_delay $side -through [get_nets $net] -group_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        if {$side eq "max"} { set end [get_full_name [$path pin]] }
      }
    }
    if {$worst eq ""} { error "new paths: no $side path through $net" }
    lappend row [format "%.1f ps" $worst]
  }
  puts [format "%-26s %10s %10s  %s" {*}$row $end]
}
