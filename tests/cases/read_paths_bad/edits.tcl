set block [ord::get_db_block]

# Cells of one master, strung between a read pin and the register that captures it.
proc plant {sram pin master count} {
  set block [ord::get_db_block]
  set net [[[$block findInst $sram] findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set capture $iterm }
  }
  lassign [[$capture getInst] getLocation] x y
  $capture disconnect
  for {set k 0} {$k < $count} {incr k} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "planted_${master}_$k"]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "planted_${master}_net_$k"]
    [$cell findITerm Y] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  $capture connect $net
}

# Six inverters of extra select logic
plant u_rb3.u_hi.u_ram {rd_out[7]} INVx1_ASAP7_75t_R 6

# A string of delay cells, which adds no gate but misses setup at SS
plant u_rb5.u_lo.u_ram {rd_out[2]} HB4xp67_ASAP7_75t_R 12
