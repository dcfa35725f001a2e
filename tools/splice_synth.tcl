set platform $env(PLATFORM_DIR)
set out $env(SYNTH_DIR)

# LIBRARIES
foreach vt {L R SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
source $platform/setRC.tcl

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* DHL* DLL*}
set_thread_count $env(THREADS)
set_design_rules -same_polarity

# DESIGN
read_rtl -top $env(TOP) {*}$env(RTL_FILES)
link_design $env(TOP)
read_sdc $env(SDC_FILE)

# SYNTHESIS
synthesize
report_results > $out/results.rpt
report_checks -path_count 5 > $out/paths.rpt
write_netlist $out/$env(TOP).v
