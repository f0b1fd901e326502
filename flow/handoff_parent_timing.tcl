set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set parent_dir $::env(HANDOFF_PARENT)
set signoff_dir $::env(HANDOFF_SIGNOFF)
source [file join [file dirname [info script]] kit_views.tcl]
define_corners $corner
read_kit_liberty $corner
read_liberty $::env(HANDOFF_DIR)/[expr {$mode eq "func" ? "lorca_dfa_$corner" : "lorca_dfa_${mode}_$corner"}].lib
read_db $parent_dir/engine_row.odb

# EXTRACTED WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $parent_dir/engine_row_$corner.spef
read_spef $parent_dir/engine_row_$corner.spef

# SIGN-OFF RUN
# The sign-off must have judged the layout that the views were written from.
set file [open $signoff_dir/report.json]
set report [read $file]
close $file
set def_sum [lindex [exec sha256sum $::env(HANDOFF_DEF)] 0]
set def_key [string map {. \\. / \\/} $::env(HANDOFF_DEF)]
if {![regexp "\"$def_key\": \"(\[0-9a-f\]+)\"" $report -> signoff_sum] || $signoff_sum ne $def_sum} {
  error "the sign-off in $signoff_dir judged another final DEF than $::env(HANDOFF_DEF)"
}
set timing_dir $signoff_dir/timing/$mode/$kit_corner

# Port slacks, budgets, uncertainty and derates from the sign-off's record of
# every endpoint, in ns
set slacks [dict create]
set budgets [dict create]
set references [dict create]
set constants {}
set file [open $timing_dir/sta.tsv]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch -glob -- [lindex $fields 0]/[lindex $fields 1] {
    slack/* {
      lassign $fields - delay - - slack endpoint startpoint
      foreach pin [list $endpoint $startpoint] {
        set key [list $pin $delay]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
    }
    sdc/set_input_delay - sdc/set_output_delay {
      dict set budgets [list [string range [lindex $fields end] 6 end] [string range [lindex $fields 5] 1 end]] [lindex $fields 2]
    }
    sdc/set_clock_uncertainty {
      dict set budgets [list [lindex $fields 4] [string range [lindex $fields 2] 1 end]] [lindex $fields 3]
    }
    sdc/set_timing_derate {
      if {[llength $fields] == 4} {
        dict set budgets [list derate [string range [lindex $fields 2] 1 end]] [lindex $fields 3]
      }
    }
    clock/* {
      dict set budgets [list [lindex $fields 1] period] [lindex $fields 2]
      lappend clock_names [lindex $fields 1]
    }
    sdc/set_case_analysis {
      lappend constants [string range [lindex $fields end] 6 end]
    }
    reference/* {
      dict set references [lindex $fields 1] [lindex $fields 3]
    }
  }
}
close $file

# Clock arrivals at the clock port and at the budgets' reference register, from
# the first input path of each clock in the sign-off's reports. A setup path
# gives the late arrival at the reference and both arrivals at the port, a
# hold path the early arrival at the reference.
proc clock_arrivals {report_file} {
  set arrivals [dict create]
  set file [open $report_file]
  set text [read $file]
  close $file
  foreach path [lrange [split [string map {"\nStartpoint: " \x01} "\n$text"] \x01] 1 end] {
    if {![regexp {^\S+ \(input port clocked by (\w+)\)} $path -> clock] || ![regexp "\nPath Group: $clock\n" $path] ||
        [dict exists $arrivals $clock]} {
      continue
    }
    if {![regexp {\s(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v] input external delay} $path -> budget external]} {
      error "no input external delay in a path of $report_file"
    }
    set ports [regexp -all -inline "\\s(-?\[\\d.\]+)\\s+-?\[\\d.\]+\\s+(-?\[\\d.\]+) \\^ $clock \\(in\\)" $path]
    set edges [regexp -all -inline "\\s(-?\[\\d.\]+)\\s+clock $clock \\(rise edge\\)" $path]
    if {[llength $ports] != 6 || [llength $edges] != 4} {
      error "a path of $clock in $report_file lacks its clock port or edges"
    }
    dict set arrivals $clock [list [expr {$external - $budget}] [lindex $ports 2] [expr {[lindex $ports 5] - [lindex $edges 3]}] \
      [lindex $ports 1]]
  }
  return $arrivals
}
set clocks [dict create]
if {![info exists clock_names]} {
  error "the sign-off's record at $kit_corner in mode $mode names no clock"
}
set from_setup [clock_arrivals $timing_dir/setup.rpt]
set from_hold [clock_arrivals $timing_dir/hold.rpt]
foreach clock $clock_names {
  if {![dict exists $from_setup $clock]} {
    error "the sign-off's setup report at $kit_corner has no input path of $clock"
  }
  lassign [dict get $from_setup $clock] reference_late port_late port_early slew
  if {[dict exists $from_hold $clock]} {
    set reference_early [lindex [dict get $from_hold $clock] 0]
    set estimated 0
  } else {
    # Hold reports no input path of this clock, so the early arrival at the
    # reference is its recorded nominal arrival under the early derate.
    set reference_early [expr {[dict get $references $clock] * [dict get $budgets {derate early}]}]
    set estimated 1
  }
  dict set clocks $clock [list $reference_late $reference_early $port_late $port_early $estimated $slew]
}

# PARENT CONSTRAINTS
# The clocks of the mode, ideal, with the block's own periods and uncertainty
# and with the slew that the block's clock port had at sign-off, so that the
# model's arcs are read at the same clock slew. The model's clock tree arcs
# set the block's clock pin early by the block's insertion delay, and every
# figure below is taken from that pin.
foreach clock $clock_names {
  create_clock -name $clock -period [expr {1000 * [dict get $budgets [list $clock period]]}] [get_ports $clock]
  set_clock_transition [expr {1000 * [lindex [dict get $clocks $clock] 5]}] [get_clocks $clock]
  set_clock_uncertainty -setup [expr {1000 * [dict get $budgets [list $clock setup]]}] [get_clocks $clock]
  set_clock_uncertainty -hold [expr {1000 * [dict get $budgets [list $clock hold]]}] [get_clocks $clock]
}
if {[llength $clock_names] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clock_names {list -group $clock}]]
}

# An input gives the latest (max) or earliest (min) arrival that its capture
# allows, an output its clock-to-output, each after the clock edge at the
# block's clock pin, in ps. The reports hold no output path, so an output's
# figure lacks the reconvergence credit between its register and the
# reference, which narrows the span between its max and min.
proc signoff_figure {pin direction clock delay} {
  global slacks budgets clocks
  if {![dict exists $slacks [list $pin $delay]]} {
    error "the sign-off has no $delay slack of $pin"
  }
  set slack [dict get $slacks [list $pin $delay]]
  set budget [dict get $budgets [list $pin $delay]]
  set period [dict get $budgets [list $clock period]]
  lassign [dict get $clocks $clock] reference_late reference_early port_late port_early estimated
  set uncertainty [dict get $budgets [list $clock [expr {$delay eq "max" ? "setup" : "hold"}]]]
  switch $direction/$delay {
    input/max { set figure [expr {$reference_late + $budget + $slack - $port_early}] }
    input/min { set figure [expr {$reference_early + $budget - $slack - $port_late}] }
    output/max { set figure [expr {$period + $reference_early - $budget - $uncertainty - $slack - $port_late}] }
    output/min { set figure [expr {$reference_late - $budget + $uncertainty + $slack - $port_early}] }
  }
  set notes {}
  if {$estimated && "$direction/$delay" in {input/min output/max}} {
    lappend notes "reference arrival estimated"
  }
  if {$direction eq "output"} {
    lappend notes "no reconvergence credit"
  }
  return [list [expr {1000 * $figure}] [join $notes {, }]]
}

# ARCS OF THE MODEL
# Every trial pin must be timed through the model at both delays: an input by
# a setup and a hold check against its clock, an output by a clock-to-output
# arc into its stand-in.
proc model_report {pin delay} {
  global parent_dir
  set object [get_pins $pin]
  set file $parent_dir/path.json
  if {[get_property $object direction] eq "input"} {
    report_checks -to $object -path_delay $delay -format json > $file
  } else {
    report_checks -through $object -path_delay $delay -format json > $file
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [expr {[string first {"type": "check"} $text] < 0 ? "" : $text}]
}

# Arrival of a pin in one part of a path's report, in s
proc report_arrival {text part pin} {
  set start [string first "\"$part\": \[" $text]
  set start [string first "\"pin\": \"$pin\"" $text $start]
  if {$start < 0 || ![regexp -start $start {"arrival": ([-+0-9.e]+)} $text -> arrival]} {
    error "no arrival of $pin in the $part of a path"
  }
  return $arrival
}

# The pins that the mode holds constant, and those whose stand-in runs on a
# clock that the mode does not have, are left out.
set block_db [ord::get_db_block]
set trial_pins {}
set stand_in_clocks [dict create]
foreach block {u_dfa0 u_dfa1} {
  foreach iterm [[$block_db findInst $block] getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk pclk} || $pin in $constants} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne [$iterm getInst] && [[[$other getInst] findITerm CLK] getNet] ne "NULL" &&
          [[[[$other getInst] findITerm CLK] getNet] getName] in $clock_names} {
        lappend trial_pins "$block/$pin"
        dict set stand_in_clocks "$block/$pin" [[[[$other getInst] findITerm CLK] getNet] getName]
      }
    }
  }
}
set trial_pins [lsort -unique $trial_pins]

# The clocks of the mode whose pin on the block has an arc of the model to
# the block pin: a setup and hold check of an input, a clock-to-output arc
# of an output
proc arc_clocks {pin} {
  global clock_names
  set inst [lindex [split $pin /] 0]
  set found {}
  foreach clock $clock_names {
    set clock_pin [get_pins -quiet $inst/$clock]
    if {[llength $clock_pin] == 0} {
      continue
    }
    if {[llength [get_timing_edges -from $clock_pin -to [get_pins $pin]]] > 0} {
      lappend found $clock
    }
  }
  return $found
}

# A pin without a path from or to its stand-in fails, unless the model times
# it against another clock of the mode than the stand-in's: the path then
# crosses between asynchronous clocks, and the arc is there. At four lanes
# scan chain 0 starts at an APB register, so in functional mode the model
# times scan_in[0] against pclk, while its stand-in runs on clk.
set missing 0
foreach pin $trial_pins {
  foreach delay {max min} {
    if {[model_report $pin $delay] eq ""} {
      set stand_in_clock [dict get $stand_in_clocks $pin]
      set others [lmap clock [arc_clocks $pin] {expr {$clock ne $stand_in_clock ? $clock : [continue]}}]
      if {[llength $others] > 0} {
        puts "PARENT ARC ON ANOTHER CLOCK: $pin has no $delay path from its stand-in on $stand_in_clock, and the $mode model\
          times it against [join $others {, }] at the $corner corner"
      } else {
        puts "PARENT ARC MISSING: $pin has no $delay path through the $mode model at the $corner corner"
        incr missing
      }
    }
  }
}

# INTERFACE PATHS
# One pin of each interface, each of them on the side where its stand-in
# lies beside it: an input gives the latest (max) or earliest (min) arrival
# that the model allows, an output its clock-to-output, after the clock edge
# at the block's clock pin. The sign-off records each endpoint's worst path
# alone, so where it holds no path of the first pin at one delay, the next
# pin of the list stands in.
set interface [dict get {
  func {
    west  u_dfa0 {s_axis_tkeep[7] s_axis_tdata[0]} clk
    east  u_dfa1 m_result_data[0] clk
    north u_dfa0 {apb_psel apb_paddr[0]} pclk
  }
  shift {
    north u_dfa0 scan_en          clk
    north u_dfa0 scan_in[0]       clk
    north u_dfa0 scan_out[0]      clk
  }
} $mode]
set rows {}
foreach {edge block candidates clock} $interface {
  foreach delay {max min} {
    set pin [lindex $candidates end]
    foreach candidate $candidates {
      if {[dict exists $slacks [list $candidate $delay]]} {
        set pin $candidate
        break
      }
    }
    set direction [get_property [get_pins $block/$pin] direction]
    set check [model_report $block/$pin $delay]
    if {$check eq ""} {
      continue
    }
    if {$direction eq "input"} {
      regexp {"required_time": ([-+0-9.e]+)} $check -> required
      set parent [expr {1e12 * ($required - [report_arrival $check target_clock_path $block/$clock])}]
    } else {
      set parent [expr {1e12 * ([report_arrival $check source_path $block/$pin] - \
        [report_arrival $check source_clock_path $block/$clock])}]
    }
    lassign [signoff_figure $pin $direction $clock $delay] signoff notes
    lappend rows [list $edge $pin $direction $delay $parent $signoff $notes]
  }
}

puts "PARENT TIMING of mode $mode at $kit_corner, in ps after the clock edge at the block's clock pin"
puts [format "  %-5s  %-17s  %-16s  %7s  %8s  %10s" edge pin figure parent sign-off difference]
foreach row $rows {
  lassign $row edge pin direction delay parent signoff notes
  set figure [dict get {input/max "latest arrival" input/min "earliest change" output/max "clock-to-out max" \
    output/min "clock-to-out min"} $direction/$delay]
  puts [format "  %-5s  %-17s  %-16s  %7.1f  %8.1f  %+10.1f%s" $edge $pin $figure $parent $signoff \
    [expr {$parent - $signoff}] [expr {$notes ne "" ? "  ($notes)" : ""}]]
}

# FAST AND SLOW VIEWS
# The fast model must carry the fast clock-to-output: with several corners in
# one session its writer was seen to give the slow one.
set file [open $parent_dir/clock_to_output_${mode}_$corner.txt w]
foreach row $rows {
  lassign $row edge pin direction delay parent
  if {$direction eq "output"} {
    puts $file "$pin $delay $parent"
  }
}
close $file
set slower 0
if {$corner eq "fast"} {
  set file [open $parent_dir/clock_to_output_${mode}_slow.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line pin delay slow
    set fast [lindex [lmap row $rows {expr {[lindex $row 1] eq $pin && [lindex $row 3] eq $delay ? [lindex $row 4] : [continue]}}] 0]
    puts [format "PARENT MODEL: clock-to-output %s %s %.1f ps at FF against %.1f at SS" $pin $delay $fast $slow]
    if {$fast >= 0.9 * $slow} {
      incr slower
    }
  }
  close $file
}

if {$missing || $slower || [llength $rows] != 6} {
  puts "PARENT TIMING FAIL: $missing arcs missing, $slower fast clock-to-output figures not below the slow ones, [llength $rows] of 6 interface figures"
  exit 1
}
puts "PARENT TIMING PASS: [llength $trial_pins] trial pins timed through the $mode model at $kit_corner"
