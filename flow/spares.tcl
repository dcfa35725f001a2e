# The standard-cell regions of the floorplan: the band under the macro row, the west end and the
# channel inside each pair. Each is {name llx lly urx ury} in um. Gaps between macros narrower
# than a micron are the back-to-back halos of two pairs and hold no cells.
proc spare_regions {} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_llx [expr {[$core xMin] / $dbu}]
  set core_lly [expr {[$core yMin] / $dbu}]
  set core_urx [expr {[$core xMax] / $dbu}]
  set core_ury [expr {[$core yMax] / $dbu}]

  set spans {}
  set band_top $core_ury
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {[[$inst getHalo] xMin] / $dbu}]
    lappend spans [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box xMax] / $dbu + $halo}]]
    set band_top [expr {min($band_top, [$box yMin] / $dbu - $halo)}]
  }
  set spans [lsort -real -index 0 $spans]

  set regions [list [list band $core_llx $core_lly $core_urx $band_top]]
  set x $core_llx
  set channel 0
  foreach span $spans {
    lassign $span west east
    if {$west - $x >= 1.0} {
      if {$x == $core_llx} {
        lappend regions [list west $x $band_top $west $core_ury]
      } else {
        lappend regions [list channel$channel $x $band_top $west $core_ury]
        incr channel
      }
    }
    set x [expr {max($x, $east)}]
  }
  if {$core_urx - $x >= 1.0} { lappend regions [list east $x $band_top $core_urx $core_ury] }
  return $regions
}

# The cluster centres: in a region of C columns and R rows, row j lies at (j + 0.5) of the row
# pitch. Even rows hold C clusters at (i + 0.5) of the column pitch, odd rows C + 1 at whole
# pitches from edge to edge, so that alternate rows stand half a pitch apart and no corner is left
# a pitch from its nearest cluster. A region of one column keeps its clusters on its centre line.
proc spare_plan {} {
  global spare_grid
  set plan {}
  set index 0
  foreach region [spare_regions] {
    lassign $region name llx lly urx ury
    set kind [regsub {[0-9]+$} $name {}]
    if {![dict exists $spare_grid $kind]} { error "the spare grid gives no pitch for the region $name" }
    lassign [dict get $spare_grid $kind] columns rows
    set pitch_x [expr {($urx - $llx) / $columns}]
    set pitch_y [expr {($ury - $lly) / $rows}]
    for {set j 0} {$j < $rows} {incr j} {
      set staggered [expr {$columns > 1 && $j % 2}]
      for {set i 0} {$i < $columns + $staggered} {incr i} {
        set offset [expr {$staggered ? 0.0 : 0.5}]
        lappend plan [list [format spare_%02d $index] $name [expr {$llx + ($i + $offset) * $pitch_x}] \
          [expr {$lly + ($j + 0.5) * $pitch_y}] $llx $urx]
        incr index
      }
    }
  }
  return $plan
}

# The cells of one cluster as {suffix master}. A cluster by the register port also holds a spare
# flop on axi_aclk.
proc spare_cells {axi} {
  global spare_gates spare_flop
  set cells {}
  set count [dict create]
  foreach master $spare_gates {
    set kind [string tolower [regsub {x[0-9p]+_ASAP7.*$} $master {}]]
    if {$kind eq "buf" && [string match BUFx4_* $master]} { set kind bufx4 }
    dict incr count $kind
    lappend cells [list ${kind}_[expr {[dict get $count $kind] - 1}] $master]
  }
  lappend cells [list flop $spare_flop]
  if {$axi} { lappend cells [list axi_flop $spare_flop] }
  return $cells
}

# The row whose box holds the point, in database units.
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  return ""
}

proc create_spares {flow} {
  global spare_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set scan_en [[$block findBTerm scan_en] getNet]
  set clocks [dict create flop [[$block findBTerm clk] getNet] axi_flop [[$block findBTerm axi_aclk] getNet]]

  # Where the floorplan has a west end, the register port lies there: clusters west of the first
  # macro's halo, in the west end and in the band below it, take the AXI spare flops. Otherwise
  # the cluster nearest each placed cell of the register port takes one.
  set axi_edge ""
  foreach region [spare_regions] {
    if {[lindex $region 0] eq "west"} { set axi_edge [lindex $region 3] }
  }
  set axi_clusters [dict create]
  if {$axi_edge eq ""} {
    set plan [spare_plan]
    foreach inst [$block getInsts] {
      if {![string match u_axi_regs.* [$inst getName]]} continue
      set box [$inst getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set best ""
      foreach cluster $plan {
        lassign $cluster name region x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best} { set best $distance; set nearest $name }
      }
      dict set axi_clusters $nearest 1
    }
    if {![dict size $axi_clusters]} { error "no placed cell of the register port for the AXI spare flops" }
  }

  set record [open $flow/spare_plan.txt w]
  set created 0
  foreach cluster [spare_plan] {
    lassign $cluster name region x y west east
    set cells [spare_cells [expr {$axi_edge eq "" ? [dict exists $axi_clusters $name] : $x < $axi_edge}]]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    set insts [list $tie]
    foreach cell $cells {
      lassign $cell suffix master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no spare cell $master_name" }
      set inst [odb::dbInst_create $block $master ${name}_$suffix]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect [dict get $clocks $suffix] }
          SE      { $iterm connect $scan_en }
          SI      { }
          default { $iterm connect $tie_net }
        }
      }
      lappend insts $inst
    }

    # The cells stand in two rows at the centre, side by side, snapped to sites and kept inside
    # their region, and the plan records the centre so kept. Placement's legalization then finds
    # them room.
    set width 0
    foreach inst $insts { incr width [[$inst getMaster] getWidth] }
    set west [expr {round($west * $dbu) + $width / 4}]
    set east [expr {round($east * $dbu) - $width / 4 - $site_width}]
    set cx [expr {min(max(round($x * $dbu), $west), $east)}]
    set cy [expr {round($y * $dbu)}]
    set pair [list [row_at $cx $cy]]
    set above [row_at $cx [expr {$cy + $row_height}]]
    lappend pair [expr {$above ne "" ? $above : [row_at $cx [expr {$cy - $row_height}]]}]
    if {"" in $pair} { error "no rows at the spare cluster $name ($x, $y)" }
    set left [expr {$cx - $width / 4}]
    set offsets {0 0}
    set placed 0
    foreach inst $insts {
      set half [expr {2 * $placed < $width ? 0 : 1}]
      set row [lindex $pair $half]
      lassign [$row getOrigin] row_x row_y
      set sx [expr {$row_x + (($left + [lindex $offsets $half] - $row_x) / $site_width) * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $sx $row_y
      $inst setPlacementStatus PLACED
      lset offsets $half [expr {[lindex $offsets $half] + [[$inst getMaster] getWidth]}]
      incr placed [[$inst getMaster] getWidth]
    }

    # Repair must neither size, remove nor use the gates and the tie, nor buffer the tie net. The
    # flops stay free for the tree builder.
    foreach inst $insts {
      if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1

    puts $record [format "cluster %s %s %.3f %.3f %s" $name $region [expr {$cx / double($dbu)}] $y \
      [join [lmap inst $insts { format %s:%s [$inst getName] [[$inst getMaster] getName] }]]]
    incr created [llength $insts]
  }
  close $record
  puts "spares: $created cells in [llength [spare_plan]] clusters"
}

# The spares of the build, as named by the plan file.
proc spare_insts {flow} {
  set block [ord::get_db_block]
  set insts {}
  set in [open $flow/spare_plan.txt]
  while {[gets $in line] >= 0} {
    foreach cell [lrange $line 5 end] {
      lassign [split $cell :] name master
      lappend insts [list $name $master [$block findInst $name]]
    }
  }
  close $in
  return $insts
}

proc fix_spares {flow} {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set centres [dict create]
  set in [open $flow/spare_plan.txt]
  while {[gets $in line] >= 0} { dict set centres [lindex $line 1] [lrange $line 3 4] }
  close $in

  set record [open $flow/spare_positions.txt w]
  set spread 0.0
  foreach entry [spare_insts $flow] {
    lassign $entry name master inst
    if {$inst eq "NULL"} { error "spare $name is gone after placement" }
    $inst setPlacementStatus FIRM
    puts $record "$name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    lassign [dict get $centres [join [lrange [split $name _] 0 1] _]] x y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2 / $dbu - $y)}]
    set spread [expr {max($spread, $distance)}]
  }
  close $record
  puts [format "spares: %d cells set FIRM, the farthest %.2f um (Manhattan) from its cluster's point" \
    [llength [spare_insts $flow]] $spread]
}

# Every spare must still be there, with its planned cell, FIRM, at its recorded place.
proc check_spares {flow stage} {
  set block [ord::get_db_block]
  set in [open $flow/spare_positions.txt]
  set faults {}
  set count 0
  while {[gets $in line] >= 0} {
    lassign $line name master x y orient
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend faults "$name is gone"; continue }
    if {[[$inst getMaster] getName] ne $master} { lappend faults "$name is [[$inst getMaster] getName], not $master" }
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is [$inst getPlacementStatus], not FIRM" }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend faults "$name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
    }
  }
  close $in
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "spares: [llength $faults] faults after $stage"
  }
  puts "spares: all $count in place after $stage"
}
