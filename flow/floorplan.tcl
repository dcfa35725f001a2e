source flow/load.tcl
source $::env(SETTINGS)
set flow $::env(FLOW_DIR)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
source flow/read_constraints.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# OUTLINE
# The core is the one fixed at the RTL freeze, whatever the netlist's area.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { lappend macros $inst }
}
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts "floorplan: cells and macros [format %.1f $cell_area] um2, core [format %.2f [expr {$core_urx - $core_llx}]] x [format %.2f [expr {$core_ury - $core_lly}]] um, starting utilization [format %.1f [expr {100 * $cell_area / $core_area}]] %"

# ROUTING LAYERS
# Signals stay on M2 to M7. M8 and M9 carry the supply mesh only.
set_routing_layers -signal $signal_layers -clock $clock_layers

# PAIR ORDER
# The full-rate pairs RB0 to RB3 take the middle of the row and the low-rate pairs RB4 and RB5 the
# ends. Within each group a pair goes by the number of registers that its read data reaches within
# the cycle: the one that feeds the window most stands nearest the centre.
proc read_fanin {sources} {
  set seen [dict create]
  set registers 0
  set frontier $sources
  while {[llength $frontier]} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} { incr registers; continue }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend next $out }
        }
      }
    }
    set frontier $next
  }
  return $registers
}

set halves [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {[regexp {^u_rb(\d+)[./]u_(lo|hi)[./]} [$inst getName] -> index half]} {
    dict set halves $index $half $inst
  }
}
set pairs {}
dict for {index half} $halves {
  set outputs {}
  foreach inst [dict values $half] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
  }
  lappend pairs [list $index [read_fanin $outputs] [dict get $half lo] [dict get $half hi]]
}
if {[llength $pairs] != 6} { error "expected six row-buffer pairs, found [llength $pairs]" }
set ranked [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $pairs]]
set full_rate [lsearch -all -inline -regexp $ranked {^[0-3] }]
set low_rate [lsearch -all -inline -regexp $ranked {^[45] }]
set row [list [lindex $low_rate 0] [lindex $full_rate 2] [lindex $full_rate 0] \
             [lindex $full_rate 1] [lindex $full_rate 3] [lindex $low_rate 1]]
puts "floorplan: pairs west to east [lmap p $row {format RB%d:%d [lindex $p 0] [lindex $p 1]}]"

# MACRO ROW
# Within a pair the lo macro is mirrored, so both pin edges face a channel that holds the pair's
# address, write data, merge logic and hold buffers. Pairs stand back to back, two halos apart.
# The row ends flush with the east edge of the core, because rows under 14 um beside a macro get
# no taps, and the room left at the west end takes the sequencer and the register port. A row
# that spans the core leaves no such room, and its pair channels take the slack.
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set to_hi [expr {round(($macro_width + $pair_channel) / $site_width) * $site_width}]
set to_next [expr {round(($macro_width + 2 * $macro_halo) / $site_width) * $site_width}]
set row_width [expr {6 * $to_hi + 5 * $to_next + $macro_width}]
set x [expr {$core_llx + floor(($core_urx - $core_llx - $row_width) / $site_width) * $site_width}]
if {[info exists macro_row_span] && $macro_row_span eq "core"} {
  set x $core_llx
  if {$core_urx - $x - $row_width < 0 || $core_urx - $x - $row_width > 2 * $macro_halo} {
    error "the macro row ([format %.2f $row_width] um) does not span the core from edge to edge"
  }
} elseif {$x - $core_llx < 14.0 + $macro_halo} {
  error "the macro row ([format %.1f $row_width] um) leaves under 14 um of rows at the west end of the core"
}
set y [expr {$core_lly + floor(($core_ury - $core_lly - $macro_height) / $row_height) * $row_height}]
foreach pair $row {
  lassign $pair index fanin lo hi
  place_macro -macro_name [$lo getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$hi getName] -location [list [expr {$x + $to_hi}] $y] -orientation R0
  set x [expr {$x + $to_hi + $to_next}]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  $inst setHalo $halo $halo $halo $halo 0
}

# PINS
# The tile stream enters over the macro row on the north edge, on M5 and M7 in turn. The pixel
# stream leaves on the south edge. The register port, clocks, resets and scan are on the west edge.
proc spread_pins {names edge layers from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# A grade of an earlier release keeps that release's pins, shape for shape, so that it stays a
# drop-in for the same channel.
if {[info exists pin_reference]} {
  source flow/pin_reference.tcl
  dict for {name shape} [reference_pins $pin_reference] {
    lassign $shape layer llx lly urx ury
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "$pin_reference names pin $name, which the netlist does not have" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $llx $lly $urx $ury
    $pin setPlacementStatus FIRM
  }
} else {
  set row_llx [expr {[[[lindex [lindex $row 0] 2] getBBox] xMin] / double($dbu)}]
  set row_urx [expr {[[[lindex [lindex $row end] 3] getBBox] xMax] / double($dbu)}]
  spread_pins [port_names {tile_valid tile_ready tile_data[*]}] north {M5 M7} $row_llx $row_urx
  spread_pins [port_names {pix_valid pix_ready pix_sync pix_data[*]}] south {M5 M7} $core_llx $core_urx

  if {[info exists west_pin_groups]} {
    set band_top [expr {$y - $macro_halo}]
    foreach {span layers patterns} $west_pin_groups {
      switch $span {
        band  { spread_pins [port_names $patterns] west $layers $core_lly $band_top }
        macro { spread_pins [port_names $patterns] west $layers $band_top $core_ury }
      }
    }
  } else {
    set west [port_names {clk axi_aclk rst_n axi_aresetn axi_aw* axi_w* axi_b* axi_ar* axi_r* irq scan_en test_mode scan_in[*] scan_out[*]}]
    spread_pins $west west {M4 M6} $core_lly $core_ury
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/pdn.tcl

# CHECKS
source flow/check_macros.tcl

write_db $flow/2_floorplan.odb
write_def $flow/2_floorplan.def
