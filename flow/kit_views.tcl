# KIT AND SRAM VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_macros {fakeram7_256x32 fakeram_256x64 fakeram_256x128}

proc read_kit_lefs {} {
  global platform sram_macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
  }
}

# Liberty of one corner (slow, typical or fast), for a session of that corner alone
proc read_kit_liberty {corner} {
  global platform sram_macros
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {R L SL} {
    foreach group [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
                     OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SEQ_${vt}VT_${kit_corner}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach macro $sram_macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
