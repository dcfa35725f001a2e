set ::clock_tree_built 1
source checks/load_design.tcl
set scene [sta::cmd_scene]

# POWER
set_power_activity -input -activity 0
proc power_sum {cells} {
  global scene
  set sums {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set figures [sta::instance_power $cell $scene]
    set sums [lmap sum $sums figure $figures { expr {$sum + $figure} }]
  }
  return $sums
}
set groups [list gates [get_cells -quiet spare_*] flops [get_cells -quiet spare_*_flop]]
set cells [lmap cell [get_cells *] { expr {[string match fakeram* [get_property $cell ref_name]] ? [continue] : $cell} }]
set design [power_sum $cells]
set gates [power_sum [dict get $groups gates]]
set flops [power_sum [dict get $groups flops]]
if {![llength [dict get $groups gates]] || ![llength [dict get $groups flops]]} { error "no spare cells in the layout" }
puts [format "spare power at %s: %d spare cells leak %.2f uW of the standard cells' %.1f uW" [string toupper $scene] \
  [llength [dict get $groups gates]] [expr {[lindex $gates 2] * 1e6}] [expr {[lindex $design 2] * 1e6}]]
puts [format "spare power at %s: the standard cells take %.1f uW internal with only the clocks toggling" \
  [string toupper $scene] [expr {[lindex $design 0] * 1e6}]]
puts [format "spare power at %s: %d spare flops take %.1f uW internal and %.2f uW switching with only the clocks toggling" \
  [string toupper $scene] [llength [dict get $groups flops]] [expr {[lindex $flops 0] * 1e6}] [expr {[lindex $flops 1] * 1e6}]]

# HOLD BUFFERS ON THE SPARE FLOPS' SHIFT PATHS
# A hold buffer counts if the run of buffers that holds it starts at a spare flop's QN or ends at
# a spare flop's SI.
set block [ord::get_db_block]
proc buffer_ends {net side} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set buffer [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
    if {$side eq "load" && [$iterm isInputSignal]} {
      if {$buffer} { lappend found {*}[buffer_ends [[$inst findITerm Y] getNet] load] } else { lappend found $iterm }
    } elseif {$side eq "driver" && [$iterm isOutputSignal]} {
      if {$buffer} { lappend found {*}[buffer_ends [[$inst findITerm A] getNet] driver] } else { lappend found $iterm }
    }
  }
  return $found
}
set counted 0
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr total
  set ends [concat [buffer_ends [[$inst findITerm A] getNet] driver] [buffer_ends [[$inst findITerm Y] getNet] load]]
  foreach iterm $ends {
    if {[regexp {^spare_[0-9]+_(axi_)?flop$} [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] in {QN SI}} {
      incr counted
      break
    }
  }
}
puts "spare hold buffers: $counted of the layout's $total hold buffers lie on a spare flop's shift path"
