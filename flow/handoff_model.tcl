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

# TIMING MODEL
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $::env(MODEL_LIB)
report_checks -path_delay min_max -format end -group_path_count 3 -digits 1
