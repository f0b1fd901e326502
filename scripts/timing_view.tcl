# VIEWS AND LAYOUT
# One routed layout timed as the flow or as sign-off would time it: the
# constraints file, the parasitics (a SPEF or the placement estimate), the
# corners loaded, and whether the wires are read before the constraints.
set corners $::env(VIEW_CORNERS)
if {$corners eq "both"} {
  source [file join [file dirname [info script]] ../flow/views.tcl]
  set scene fast
} else {
  source [file join [file dirname [info script]] ../flow/kit_views.tcl]
  read_kit_liberty $corners
  set scene {}
}
read_db $::env(VIEW_ODB)

proc wires {} {
  if {$::env(VIEW_SPEF) eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source [file join [file dirname [info script]] ../flow/rc.tcl]
    estimate_parasitics -placement
  } elseif {$::env(VIEW_CORNERS) eq "both"} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(VIEW_SPEF)
    }
  } else {
    read_spef $::env(VIEW_SPEF)
  }
}
if {$::env(VIEW_WIRES_FIRST)} {
  wires
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
wires

# SLACK
set setup_scene [expr {$corners eq "both" ? "slow" : ""}]
set hold_scene [expr {$corners eq "both" ? "fast" : ""}]
set setup [expr {$setup_scene eq "" ? [worst_slack -max] : [worst_slack -max -scene $setup_scene]}]
set hold [expr {$hold_scene eq "" ? [worst_slack -min] : [worst_slack -min -scene $hold_scene]}]
puts [format "VIEW %s corners %s wires %s %s: setup WNS %.1f ps hold WNS %.1f ps" [file tail $::env(VIEW_SDC)] $corners \
  [file tail $::env(VIEW_SPEF)] [expr {$::env(VIEW_WIRES_FIRST) ? "before the constraints" : "after the constraints"}] \
  $setup $hold]
set out [open $::env(VIEW_OUT) w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  puts $out "[get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]"
}
close $out
