# LIBRARIES
# Every corner named in CORNERS gets its own Liberty views. The SRAM has a typical view only, which
# serves every corner.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

set corners [string tolower $::env(CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt {R L SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# DESIGN
read_def $::env(DEF)
if {[info exists ::env(EDITS)] && $::env(EDITS) ne ""} { source $::env(EDITS) }
source flow/read_constraints.tcl

# PARASITICS
# A routed layout brings its SPEF and a built clock tree. A placed one is estimated from
# placement, with ideal clocks.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
