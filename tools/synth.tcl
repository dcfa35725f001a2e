set platform $env(PLATFORM_DIR)
set out $env(SYNTH_DIR)

# LIBRARIES
# The standard cells come first, so their ps and fF set the units; the SRAM view is read last.
foreach vt {L R SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and scan flops come in by swap after the floorplan. The weak xp cells
# crowd pins on M1, as in the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* DHL* DLL*}
set_thread_count $env(THREADS)

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $env(TOP) -parameter LANES=$env(LANES) {*}$env(RTL_FILES)
link_design $env(TOP)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$env(TOP).v
