# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# CORNERS
# SS (0.63 V, 100 C) for setup and FF for hold. The SRAM has a typical view only, which serves
# both corners under its own 10 % derate. The files of each corner are kept for the scenes of
# the shift mode.
define_corners ss ff
set corner_libraries {}
foreach {corner tag} {ss SS ff FF} {
  foreach vt {R L SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      dict lappend corner_libraries $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  dict lappend corner_libraries $corner $platform/lib/NLDM/fakeram_256x64.lib
  foreach file [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}

# CELLS
# The weak xp cells crowd pins on M1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
