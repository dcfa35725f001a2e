# STAGE FIGURES
# Setup and hold in each scene (ss and ff of the functional mode, scan_ss and scan_ff of the
# shift mode), the clocks' insertion and skew, the SLVT share and the core utilization, one line
# each, so that the run records can quote them.
proc report_corners {stage file} {
  set out [open $file w]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -scene $scene -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path_end $ends { set total [expr {$total + [$path_end slack] * 1e12}] }
      set worst ""
      foreach path_end [find_timing_paths -scene $scene -path_delay $side -group_path_count 1] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      puts $out [format "%s %s %s: worst slack %.1f ps, tns %.1f ns, %d failing endpoints" $stage $scene $check \
        $worst [expr {$total / 1000}] [llength $ends]]
    }
  }

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach clock {core_clk axi_clk} {
      foreach scene {ss ff} {
        with_output_to_variable skew { report_clock_skew -clocks $clock -scenes $scene -digits 1 }
        regexp {([-0-9.]+) setup skew} $skew -> setup_skew
        puts $out [format "%s %s %s: mean insertion %.1f ps, setup skew %s ps" $stage $scene $clock \
          [mean_clock_arrival $clock $scene] $setup_skew]
      }
    }
  }

  set block [ord::get_db_block]
  set slvt 0
  set count 0
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts $out [format "%s cells: %d instances, %.1f %% SLVT, %.1f um2, %.1f %% of the core" $stage $count \
    [expr {100.0 * $slvt / $count}] $area [expr {100 * $area / $core_area}]]
  close $out

  set in [open $file]
  puts [read $in]
  close $in
}
