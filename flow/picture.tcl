# VIEWS AND LAYOUT
source [file join [file dirname [info script]] kit_views.tcl]
read_kit_lefs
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
