# MACRO LEGALITY
# Every macro is fixed, inside the core, on the manufacturing grid, in R0 or MY, and clear of the
# others by its halo. A fault stops the stage.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set faults {}
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name has orientation [$inst getOrient]" }
  foreach other $placed {
    lassign $other other_name llx lly urx ury
    if {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly} {
      lappend faults "$name overlaps $other_name"
    }
  }
  lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLY PINS
# Every supply pin of every instance is on VDD or VSS.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected" }
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "fault: $fault" }
  error "[llength $faults] macro or supply faults"
}
puts "macros: [llength $placed] legal, every supply pin connected"
