set block [ord::get_db_block]
set die [$block getDieArea]

# A die one site wider than the frozen outline
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
set die [$block getDieArea]

# A tile pin moved to the east edge
set bterm [$block findBTerm {tile_data[5]}]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] [expr {[$die xMax] - 48}] $y [$die xMax] [expr {$y + 24}]
$pin setPlacementStatus PLACED

# An SRAM that no longer faces its channel
set sram [$block findInst u_rb0.u_lo.u_ram]
$sram setPlacementStatus PLACED
$sram setOrient R0

# An AXI flop in chain 15 moved onto the core clock
set net [[$block findBTerm {scan_in[15]}] getNet]
while {![info exists flop]} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst]; break }
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]

# The westmost SRAM moved 5 um east
set west ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {$west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin]} { set west $inst }
}
lassign [$west getLocation] x y
$west setPlacementStatus PLACED
$west setLocation [expr {$x + 5000}] $y
