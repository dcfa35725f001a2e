source $::env(SETTINGS)

# TARGETS
# The floorplan and scan targets of the specification, against which both the flow's settings and
# the placed design are held.
set target_utilization 0.53
set target_aspect 4.0
set target_core {357.48 89.37}
set target_die {359.64 91.53}
set target_halo 2.0
set target_channel {17.0 19.0}
set target_tap_reach 30.0
set target_top_signal_layer M7
set target_supply_pin_layer M9
set target_chains 16
set target_core_chains 15
set target_slvt_share 0.28

# Release 1.5's derivative leaves the starting utilization of 53% to recover area, and its row
# spans the core, so its channels are wider (ramus-fru block specification, "Release 1.5
# derivative").
set target_row_span 0
if {[info exists ::env(FLOORPLAN_TARGETS)] && $::env(FLOORPLAN_TARGETS) eq "compact"} {
  set target_utilization 0.622
  set target_core {338.69 84.51}
  set target_die {340.85 86.67}
  set target_die_area 29600.0
  set target_channel {19.0 20.0}
  set target_row_span 1
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)
if {[info exists ::env(EDITS)]} { source $::env(EDITS) }

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0
proc fail {group text} {
  puts "FAIL $group: $text"
  incr ::failures
}
proc um {value} { expr {$value / double($::dbu)} }

# SETTINGS
if {$macro_halo < $target_halo - 0.1} { fail settings "macro halo $macro_halo um" }
if {$pair_channel < [lindex $target_channel 0] || $pair_channel > [lindex $target_channel 1]} { fail settings "pair channel $pair_channel um" }
if {$tap_distance > $target_tap_reach} { fail settings "tap distance $tap_distance um" }
set top_signal [lindex [split $signal_layers -] 1]
if {[[$tech findLayer $top_signal] getRoutingLevel] > [[$tech findLayer $target_top_signal_layer] getRoutingLevel]} {
  fail settings "signals reach $top_signal"
}
if {$supply_pin_layer ne $target_supply_pin_layer} { fail settings "supply pins on $supply_pin_layer" }
if {$core_chains != $target_core_chains} { fail settings "$core_chains core chains" }

# OUTLINE
# The core and die are the ones fixed at the RTL freeze. The starting utilization is reported
# against the share they were sized for, and the aspect against 4:1.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
foreach {name box target} [list core $core $target_core die $die $target_die] {
  set size [list [format %.2f [um [$box dx]]] [format %.2f [um [$box dy]]]]
  if {abs([lindex $size 0] - [lindex $target 0]) > 0.005 || abs([lindex $size 1] - [lindex $target 1]) > 0.005} {
    fail outline "$name [join $size { x }] um is not the frozen [join $target { x }] um"
  }
}
if {[info exists target_die_area] && [um [$die dx]] * [um [$die dy]] > $target_die_area} {
  fail outline "die of [format %.1f [expr {[um [$die dx]] * [um [$die dy]]}]] um2 is over $target_die_area um2"
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > 0.02 * $target_aspect} {
  fail outline "core aspect [format %.3f $aspect] is not 4:1"
}
set synth_area 0.0
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL"} { set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
  }
}
close $netlist
if {$synth_area == 0.0} { fail outline "no cell of the synthesized netlist was found" }
set sized [expr {$synth_area / $core_area}]
puts "outline: core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f $aspect] against 4.000, starting utilization [format %.1f [expr {100 * $sized}]] % against [format %.1f [expr {100 * $target_utilization}]] %"

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts "outline: placed [format %.1f [expr {100 * $placed_area / $core_area}]] % of the core with taps"

# THRESHOLD MIX
set slvt 0
set count 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
  incr count
}
if {$slvt > $target_slvt_share * $count} { fail cells "$slvt of $count instances are SLVT" }
puts "cells: $count instances, [format %.1f [expr {100.0 * $slvt / $count}]] % SLVT"

# MACROS
# One row along the north edge, six pairs of lo (MY) and hi (R0) facing across their channel, the
# full-rate pairs RB0 to RB3 in the middle four places.
set pairs {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {![regexp {^u_rb(\d+)[./]u_(lo|hi)[./]} [$inst getName] -> index half]} {
    fail macros "[$inst getName] is no row-buffer half"
    continue
  }
  dict set pairs $index $half $inst
}
if {[llength $macros] != 12} { fail macros "[llength $macros] macros" }
set row_top [lsort -unique [lmap inst $macros {[$inst getBBox] yMax}]]
if {[llength $row_top] != 1 || [$core yMax] - [lindex $row_top 0] > [$tech getDbUnitsPerMicron]} {
  fail macros "the macros do not stand in one row at the north edge of the core"
}
set order {}
dict for {index half} $pairs {
  if {![dict exists $half lo] || ![dict exists $half hi]} { fail macros "RB$index is not a pair"; continue }
  set lo [dict get $half lo]
  set hi [dict get $half hi]
  if {[$lo getOrient] ne "MY"} { fail macros "[$lo getName] is [$lo getOrient], not MY" }
  if {[$hi getOrient] ne "R0"} { fail macros "[$hi getName] is [$hi getOrient], not R0" }
  set channel [um [expr {[[$hi getBBox] xMin] - [[$lo getBBox] xMax]}]]
  if {$channel < [lindex $target_channel 0] || $channel > [lindex $target_channel 1]} {
    fail macros "RB$index has a channel of [format %.2f $channel] um"
  }
  lappend order [list [[$lo getBBox] xMin] $index]
}
set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
if {$target_row_span && [llength $macros]} {
  set west_gap [um [expr {[tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]] - [$core xMin]}]]
  set east_gap [um [expr {[$core xMax] - [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]}]]
  if {$west_gap < 0 || $west_gap > $target_halo || $east_gap < 0 || $east_gap > $target_halo} {
    fail macros "the row leaves [format %.2f $west_gap] um at the west and [format %.2f $east_gap] um at the east edge of the core"
  }
}
if {[llength $order] == 6 && ([lindex $order 0] < 4 || [lindex $order 5] < 4)} {
  fail macros "pair order west to east RB[join $order { RB}] has a full-rate pair at an end"
}

# KEEP-OUTS
# No standard cell within a halo of a macro.
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $target_halo - 0.01} { fail keepouts "[$inst getName] has no halo of $target_halo um" }
}
set reach [expr {round($target_halo * $dbu)}]
set keepouts [lmap macro $macros {
  set box [$macro getBBox]
  list [$macro getName] [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}]
set intruders [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name llx lly urx ury
    if {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly} {
      dict lappend intruders $name [$inst getName]
    }
  }
}
dict for {name cells} $intruders {
  fail keepouts "[llength $cells] cells lie within the halo of $name, such as [lindex $cells 0]"
}

# TAPS
# Every cell lies within reach of a tap in its own row, rows beside the macros included.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
dict for {y xs} $taps { dict set taps $y [lsort -integer $xs] }
set far 0
set reach [expr {round($target_tap_reach * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  set centre [expr {$x + [$master getWidth] / 2}]
  set nearest ""
  if {[dict exists $taps $y]} {
    foreach tap [dict get $taps $y] {
      if {$nearest eq "" || abs($tap - $centre) < $nearest} { set nearest [expr {abs($tap - $centre)}] }
      if {$tap > $centre} break
    }
  }
  if {$nearest eq "" || $nearest > $reach} { incr far }
}
if {$far} { fail taps "$far cells lie over $target_tap_reach um from a tap in their row" }

# PINS
# Tile pins on the north edge over the macro row on M5 and M7, pixel pins on the south edge, the
# rest on the west edge, and none on the east edge.
set die [$block getDieArea]
set row_llx [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set row_urx [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} { set side north
  } elseif {[$box yMin] == [$die yMin]} { set side south
  } elseif {[$box xMin] == [$die xMin]} { set side west
  } elseif {[$box xMax] == [$die xMax]} { set side east
  } else { set side inside }
  dict incr sides $side
  if {[string match tile_* $name]} {
    set wanted north
    if {$layer ni {M5 M7}} { fail pins "$name is on $layer" }
    if {[$box xMin] < $row_llx || [$box xMax] > $row_urx} { fail pins "$name is not over the macro row" }
  } elseif {[string match pix_* $name]} {
    set wanted south
  } else {
    set wanted west
  }
  if {$side ne $wanted} { fail pins "$name is on the $side edge, not the $wanted edge" }
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $target_top_signal_layer] getRoutingLevel]} {
    fail layers "$name is on $layer"
  }
}
puts "pins: [join [lmap {side count} $sides {format "%s %d" $side $count}] {, }]"

# A grade keeps the pins of the release that it replaces, layer and shape alike.
if {[info exists pin_reference]} {
  source flow/pin_reference.tcl
  set reference [reference_pins $pin_reference]
  set same 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $reference $name]} { fail pins "$name is not in $pin_reference"; continue }
    set shapes [lmap pin [$bterm getBPins] {
      lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }]
    if {$shapes ne [list [list [dict get $reference $name]]]} {
      fail pins "$name differs from $pin_reference"
    } else {
      incr same
    }
    dict unset reference $name
  }
  foreach name [dict keys $reference] { fail pins "$name of $pin_reference is missing" }
  puts "pins: $same signal pins as in $pin_reference"
}

# SUPPLY LAYERS
# M8 and M9 carry supply wires only, and the supply pins are M9 straps.
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set level [[$wire getTechLayer] getRoutingLevel]
      if {!$supply && $level > [[$tech findLayer $target_top_signal_layer] getRoutingLevel]} {
        fail layers "[$net getName] has a wire on [[$wire getTechLayer] getName]"
      }
    }
  }
  if {$supply} {
    if {![llength [$net getBTerms]]} { fail layers "[$net getName] has no pins" }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne $target_supply_pin_layer} {
            fail layers "[$net getName] has a pin on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in[k] through the SI pins to scan_out[k], through buffers and
# the scan_en gates. Chains never mix clocks, the core chains differ by at most one flop, and
# every flop but the reset synchronizer's is a scan flop in exactly one chain.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
}

# The scan input pins and the output port reached from a net, through single-input cells and
# the AND gates with scan_en.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} { lappend found [list flop $inst]; continue }
    if {[regexp {^(BUF|HB|INV|AND2)} $master] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[chain_loads $out] }
    }
  }
  foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
  return $found
}

set chained [dict create]
set lengths {}
for {set index 0} {$index < $target_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} { fail chains "no scan_in\[$index\]"; continue }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  while {1} {
    set next {}
    set ports {}
    foreach load [chain_loads $net] {
      lassign $load kind object
      if {$kind eq "flop"} { lappend next $object } else { lappend ports $object }
    }
    if {[llength $next] > 1} { fail chains "chain $index forks after $length flops"; break }
    if {[llength $next] == 0} {
      set end [expr {"scan_out\[$index\]" in $ports ? "scan_out\[$index\]" : [lindex $ports 0]}]
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} { fail chains "[$flop getName] is in two chains"; break }
    dict set chained [$flop getName] $index
    incr length
    dict set clocks [clock_port [$flop findITerm CLK]] 1
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { break }
  }
  if {$end ne "scan_out\[$index\]"} { fail chains "chain $index ends at '$end', not scan_out\[$index\]" }
  set clocks [dict keys $clocks]
  set wanted [expr {$index < $target_core_chains ? "clk" : "axi_aclk"}]
  if {[llength $clocks] > 1} { fail chains "chain $index mixes the clocks of [join $clocks { and }]" }
  if {[llength $clocks] == 1 && $clocks ne $wanted} { fail chains "chain $index holds flops of $clocks, not $wanted" }
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 [expr {$target_core_chains - 1}]]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail chains "core chains are unbalanced: $core_lengths"
}
set unchained 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} { incr unchained }
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} { lappend unscanned [$inst getName] }
}
if {$unchained} { fail chains "$unchained scan flops are in no chain" }
if {[llength $unscanned]} { fail chains "[llength $unscanned] plain flops other than the reset synchronizer, such as [lindex $unscanned 0]" }
puts "chains: [llength $lengths], lengths $lengths"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
