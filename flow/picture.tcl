# VIEWS AND LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Only the layers asked for, with cells and macros
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set shown [expr {[$layer getName] in [split $::env(PICTURE_LAYERS) ,]}]
  lappend options -display_option [list "Layers/[$layer getName]" $shown]
}
foreach kind {Signal Clock} {
  lappend options -display_option [list "Nets/$kind" $::env(PICTURE_NETS)]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1800}]
save_image -width $width {*}$options $::env(PICTURE_FILE)
