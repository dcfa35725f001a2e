set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP)
set spef $::env(SPEF)

# LIBRARIES
# One corner a session, because with several loaded a view takes the slow corner's clock to
# output.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {R L SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(FINAL_ODB)

# CONSTRAINTS
# The mode's SDC as written after the tree, without its driving cells. The model's arcs then
# start at the pins, and the parent adds its own drivers.
read_sdc $::env(MODEL_SDC)

# PARASITICS
# The functional session of each corner extracts and writes the SPEF, and the shift session
# reads it back.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# CORE RESET
# rst_n has no clock of its own. The block bounds it by a maximum delay to the reset synchronizer,
# which a model would turn into a setup check against clk, so the port is cut from the model. The
# functional session of each corner writes what the block leaves of the bound as the parent's
# maximum delay to the pin. The block's share is timed behind the BUFx4 that the constraints
# assume on every input. With an ideal edge at the pin it read 10 ps less at SS than the model
# check finds behind the parent's flop.
set reset [get_ports rst_n]
if {$mode eq "func"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset
  set end [lindex [find_timing_paths -rise_from $reset -path_delay max] 0]
  if {$end eq "" || ![$end is_path_delay]} { error "rst_n reaches no register under a maximum delay" }
  set required [expr {[$end data_required_time] * 1e12}]
  set recovery [expr {[$end margin] * 1e12}]
  set points [get_property $end points]
  set internal [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set budget [expr {floor(($required - $internal) * 10) / 10}]

  set file [open $::env(RESET_SDC) w]
  puts $file [format "# At %s the block allows %.1f ps from rst_n to its reset synchronizer (%.1f ps less the" \
    $corner $required [expr {$required + $recovery}]]
  puts $file [format "# flops' recovery time of %.1f ps), of which it takes %.1f ps from a pin driven by a BUFx4." \
    $recovery $internal]
  puts $file [string map [list TOP $top BUDGET [format %.1f $budget]] {foreach block [get_cells -hierarchical -filter "ref_name == TOP"] {
  set_max_delay BUDGET -ignore_clock_latency -rise_to [get_pins [get_full_name $block]/rst_n]
}}]
  close $file
}
set_false_path -from $reset

# TIMING MODEL
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $::env(MODEL_LIB)
report_checks -path_delay min_max -format end -group_path_count 3 -digits 1
