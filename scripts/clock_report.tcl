# VIEWS AND LAYOUT
# One corner a session, as sign-off times the clocks.
source [file join [file dirname [info script]] ../flow/kit_views.tcl]
set corner $::env(CLOCK_CORNER)
read_kit_lefs
read_kit_liberty $corner
read_def $::env(CLOCK_DEF)
set mode $::env(CLOCK_MODE)

# The wires come before the constraints, whose port budgets take the mean
# clock arrival on them, and again behind them.
proc wires {} {
  global platform mode corner
  if {$::env(CLOCK_PARASITICS) eq "extract"} {
    # The timer takes extracted wires only from a SPEF file.
    set spef [file rootname $::env(CLOCK_DEF)]_${mode}_$corner.spef
    if {![file exists $spef]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef
    }
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
if {$::env(CLOCK_PARASITICS) ne "extract"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
set spef [file rootname $::env(CLOCK_DEF)]_${mode}_$corner.spef
file delete $spef
wires
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/$mode.sdc
set_propagated_clock [all_clocks]
wires
report_checks -path_delay max -format end > /dev/null

# Latency of a clock pin's rising edge, midway between early and late
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return {}
  }
  expr {($early + $late) / 2.0}
}

# PORT REGISTERS
# Registers that an input port reaches or that reach an output port. The
# fan-out is traced through every arc, so this set can hold more than the
# registers on timed port paths.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $sources ? [continue] : $port}}]
set port_cells [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin direction] eq "input" && ![catch {get_cells -of_objects $pin} cell]} {
    dict set port_cells [get_full_name $cell] 1
  }
}

# ARRIVALS BY CLOCK
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set bar [expr {max(0.05 * $period, 30.0)}]
  set latencies {}
  set port_latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master] ||
        $name ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set time [latency $pin]
    if {$time eq {}} {
      continue
    }
    lappend latencies $time [get_full_name $pin]
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend port_latencies $time [get_full_name $pin]
    }
  }
  set count [expr {[llength $latencies] / 2}]
  if {$count == 0} {
    puts "CLOCK: mode $mode corner $corner clock $name reaches no register"
    continue
  }
  set times [lmap {time pin} $latencies {set time}]
  set mean [expr {[tcl::mathop::+ {*}$times] / double($count)}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "CLOCK: mode %s corner %s clock %s registers %d insertion mean %.1f min %.1f max %.1f skew %.1f ps" \
    $mode $corner $name $count $mean $low $high [expr {$high - $low}]]

  set worst 0.0
  set worst_pin {}
  set over 0
  foreach {time pin} $port_latencies {
    set off [expr {abs($time - $mean)}]
    if {$off > $bar} {
      incr over
    }
    if {$off > $worst} {
      set worst $off
      set worst_pin $pin
    }
  }
  set ports [expr {[llength $port_latencies] / 2}]
  puts [format "CLOCK: mode %s corner %s clock %s port registers %d worst %.1f ps off the mean at %s, %d over %.1f ps" \
    $mode $corner $name $ports $worst $worst_pin $over $bar]
  if {$over > 0} {
    incr failures
  }

  # Macro clock pins against the registers' mean
  foreach pin [get_pins -quiet -hierarchical */clk -filter "direction == input"] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {$name ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set time [latency $pin]
    if {$time eq {}} {
      puts "CLOCK: macro [get_full_name $pin] has no arrival"
      incr failures
      continue
    }
    puts [format "CLOCK: mode %s corner %s macro %s at %.1f ps, %+.1f ps from the mean" $mode $corner \
      [get_full_name $pin] $time [expr {$time - $mean}]]
  }
}
if {$failures > 0} {
  puts "CLOCK CHECK FAIL"
} else {
  puts "CLOCK CHECK PASS"
}
