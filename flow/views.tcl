# LIBERTY BY CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  foreach vt {R L SL} {
    foreach group [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
                     OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SEQ_${vt}VT_${kit_corner}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
