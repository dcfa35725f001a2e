# A die 0.7 um wider ahead of the common faults, so that it is over 29,600 um2
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 700}] [$die yMax]]

source tests/cases/floorplan_bad/edits.tcl
