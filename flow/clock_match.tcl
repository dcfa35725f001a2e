# CLOCK DELAY STAGES
# A BUFx4 after the driver of a clock net, next to that driver.
proc delay_stage {net name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[llength [$net getBTerms]]} {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] x y }
    }
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $name -net_name $name \
    -location [list [expr {$x / double($dbu) + 2.0}] [expr {$y / double($dbu)}]]
}

# The delay stages behind a clock port, from the port to the root of its tree.
proc delay_chain {port} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[string match axi_delay_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} { set next [$iterm getInst] }
    }
    if {$next eq ""} { return $chain }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

# AXI CLOCK MATCH
# axi_clk is timed against core_clk as a synchronous clock, so the chain at the root of its tree
# is lengthened or shortened until its mean insertion at SS is within half a stage (12 ps) of the
# core tree's. Stages are added at the port and taken off next to the root, so that no port net
# is touched by a removal. The loop ends where a step would go back on the one before, because a
# stage can be a little longer than the window.
proc match_axi_clock {estimate} {
  set block [ord::get_db_block]
  set added 0
  set removed 0
  set last ""
  for {set step 0} {$step < 40} {incr step} {
    set gap [expr {[mean_clock_arrival axi_clk ss] - [mean_clock_arrival core_clk ss]}]
    if {$gap < -12 && $last ne "remove"} {
      delay_stage [[$block findBTerm axi_aclk] getNet] axi_delay_$added
      incr added
      set last add
    } elseif {$gap > 12 && $last ne "add" && [llength [delay_chain axi_aclk]]} {
      remove_buffers [get_cells [[lindex [delay_chain axi_aclk] end] getName]]
      incr removed
      set last remove
    } else {
      break
    }
    estimate_parasitics $estimate
  }
  puts [format "axi_clk: %d delay stages added, %d removed, mean insertion at SS %.1f ps against core_clk's %.1f ps" \
    $added $removed [mean_clock_arrival axi_clk ss] [mean_clock_arrival core_clk ss]]
}
