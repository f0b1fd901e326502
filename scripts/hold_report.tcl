proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc value {table key default} {
  expr {[dict exists $table $key] ? [dict get $table $key] : $default}
}

# INPUTS
foreach name {HOLD_DEF HOLD_CHAINS HOLD_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {HOLD_DEF HOLD_CHAINS} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne "" && ![file readable $::env(HOLD_SPEF)]} {
  fail "HOLD_SPEF $::env(HOLD_SPEF) cannot be read"
}
# Func mode times every Q to SI hop too, as the SI hold check has no
# condition. In shift mode the scan bypass clock gates have ENA held at 1,
# and the timer then disables their clock arc, which leaves the flops behind
# them untimed.
set mode func
if {[info exists ::env(HOLD_MODE)] && $::env(HOLD_MODE) ne ""} {
  set mode $::env(HOLD_MODE)
}
set sdc_dir [file join [file dirname [info script]] .. constraints]
if {[info exists ::env(SDC_DIR)]} {
  set sdc_dir $::env(SDC_DIR)
}
set sdc [file join $sdc_dir $mode.sdc]
if {![file readable $sdc]} {
  fail "mode $mode has no constraints at $sdc"
}
set out $::env(HOLD_OUT)
file mkdir $out
set started [clock seconds]

# SCAN CHAINS
set chains {}
set chain_file [open $::env(HOLD_CHAINS)]
set line_number 0
while {[gets $chain_file line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$} $line -> index scan_in scan_out count]} {
    lappend chains [list $index $count {}]
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> flop] && [llength $chains] > 0} {
    lset chains end 2 end+1 [plain $flop]
  } else {
    fail "$::env(HOLD_CHAINS) line $line_number not parsed: $line"
  }
}
close $chain_file
if {[llength $chains] == 0} {
  fail "$::env(HOLD_CHAINS) lists no chain"
}
foreach chain $chains {
  lassign $chain index count flops
  if {[llength $flops] != $count} {
    fail "chain $index lists [llength $flops] flops, its header says $count"
  }
  if {[llength $flops] < 2} {
    fail "chain $index has no hop"
  }
}

# VIEWS AND LAYOUT
source [file join [file dirname [info script]] .. flow kit_views.tcl]
set corner fast
read_kit_lefs
read_kit_liberty $corner
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set micron [$block getDefUnits]

# The database keeps the DEF's escaped brackets in instance names.
set chain_insts {}
foreach chain $chains {
  lassign $chain index count flops
  set insts {}
  foreach flop $flops {
    set inst [$block findInst [escaped $flop]]
    if {$inst eq "NULL"} {
      fail "chain $index flop $flop is not in the layout"
    }
    lappend insts $inst
  }
  lappend chain_insts [list $index $insts]
}

# PARASITICS
# The wires come before the constraints, whose port budgets take the mean clock
# arrival. A SPEF from an earlier session of the same layout can be given in
# HOLD_SPEF, as the extraction does not depend on the mode.
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $out [file rootname [file tail $::env(HOLD_DEF)]]_$corner.spef]
  write_spef $spef
  read_spef $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min -format end > /dev/null
puts "HOLD mode $mode corner $corner timed after [expr {[clock seconds] - $started}] s"

# NETLIST WALKS
# The driver of a net as {pin iterm}, {port bterm} or {}
proc driver {net} {
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_flop {master} {
  regexp {^(SDF|DFF|ASYNC_DFF)} $master
}

# Clock domain and first clock gate above a clock net, as {domain gate}. The
# walk passes buffers, inverters, clock gates and the test clock mux. At the mux
# the pclk leg wins, because the APB domain runs on pclk in mission mode.
set clock_memo [dict create]
proc clock_source {net} {
  global clock_memo
  if {$net eq "NULL" || $net eq ""} {
    return {{} none}
  }
  set key [$net getName]
  if {[dict exists $clock_memo $key]} {
    return [dict get $clock_memo $key]
  }
  dict set clock_memo $key {{} none}
  set result {{} none}
  lassign [driver $net] kind term
  if {$kind eq "port"} {
    if {[$term getName] in {clk pclk}} {
      set result [list [$term getName] none]
    }
  } elseif {$kind eq "pin"} {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result [list [lindex [clock_source [[$inst findITerm CLK] getNet]] 0] [plain [$inst getName]]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || [string match *clk_mux* [$inst getName]]} {
      foreach input [signal_inputs $inst] {
        set leg [clock_source [$input getNet]]
        set domain [lindex $leg 0]
        if {$domain eq "pclk" || ($domain eq "clk" && [lindex $result 0] eq "")} {
          set result $leg
        }
      }
    }
  }
  dict set clock_memo $key $result
  return $result
}

proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  if {$iterm eq "NULL"} {
    return {}
  }
  $iterm getNet
}

# Timing start or end point as {kind name pin domain}
proc timing_point {object} {
  if {[catch {sta::sta_to_db_pin $object} iterm] || $iterm eq "NULL"} {
    return [list port [get_full_name $object] {} {}]
  }
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[string match fakeram* $master]} {
    return [list macro $name $pin_name {}]
  }
  if {[is_flop $master]} {
    return [list flop $name $pin_name [lindex [clock_source [clock_net $inst]] 0]]
  }
  if {[string match ICG* $master]} {
    return [list gate $name $pin_name [lindex [clock_source [clock_net $inst]] 0]]
  }
  list other $name $pin_name {}
}

# FLOP DOMAINS
set domain_counts [dict create]
foreach inst [$block getInsts] {
  if {[is_flop [[$inst getMaster] getName]]} {
    set domain [lindex [clock_source [clock_net $inst]] 0]
    dict incr domain_counts [expr {$domain eq "" ? "unknown" : $domain}]
  }
}
puts "HOLD flops by clock domain: [join [lmap {domain count} $domain_counts {list $domain $count}] {, }]"

# HOLD CELLS
set holds {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend holds $inst
  }
}
puts "HOLD hold cells [llength $holds]"

# The top hold cell of a run, whose input the startpoints are found from
proc top_hold {inst} {
  set seen {}
  while {1} {
    lappend seen $inst
    lassign [driver [[lindex [signal_inputs $inst] 0] getNet]] kind term
    if {$kind ne "pin" || ![is_hold [$term getInst]] || [$term getInst] in $seen} {
      return $inst
    }
    set inst [$term getInst]
  }
}

set classes {{clock crossing} {macro pins} {input port} {output port} BIST {scan hop} {func reg to reg} other}
proc classify {starts ends} {
  set start_domains {}
  set end_domains {}
  set found {}
  foreach point $starts {
    lassign $point kind name pin domain
    switch $kind {
      flop {
        if {$domain ne ""} {
          lappend start_domains $domain
        }
        if {[regexp -nocase {bist|u_collar} $name]} {
          dict set found BIST 1
        }
      }
      macro {dict set found {macro pins} 1}
      port {dict set found {input port} 1}
    }
  }
  set flop_start [expr {[llength [lsearch -all -index 0 $starts flop]] > 0}]
  foreach point $ends {
    lassign $point kind name pin domain
    switch $kind {
      flop - gate {
        if {$domain ne ""} {
          lappend end_domains $domain
        }
        if {[regexp -nocase {bist|u_collar} $name]} {
          dict set found BIST 1
        }
        if {$flop_start && $kind eq "flop" && $pin eq "SI"} {
          dict set found {scan hop} 1
        } elseif {$flop_start && $domain in $start_domains} {
          dict set found {func reg to reg} 1
        }
      }
      macro {dict set found {macro pins} 1}
      port {dict set found {output port} 1}
    }
  }
  foreach start [lsort -unique $start_domains] {
    foreach end [lsort -unique $end_domains] {
      if {$start ne $end} {
        dict set found {clock crossing} 1
      }
    }
  }
  foreach class $::classes {
    if {[dict exists $found $class]} {
      return $class
    }
  }
  return other
}

# Arcs are traced whatever the case analysis, so a cell gets the same class in
# every mode.
set start_memo [dict create]
set class_count [dict create]
set class_si [dict create]
set class_area [dict create]
set master_count [dict create]
set master_area [dict create]
set cells_file [open [file join $out hold_cells_$mode.tsv] w]
puts $cells_file [join {cell master area_um2 class startpoints endpoints first_startpoint first_endpoint} \t]
foreach inst $holds {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $micron / $micron}]
  set top [top_hold $inst]
  set top_name [$top getName]
  if {![dict exists $start_memo $top_name]} {
    set pin [get_pins $top_name/[[[lindex [signal_inputs $top] 0] getMTerm] getName]]
    dict set start_memo $top_name [lmap object [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {timing_point $object}]
  }
  set starts [dict get $start_memo $top_name]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set ends [lmap object [get_fanout -from [get_pins $name/[[$output getMTerm] getName]] -endpoints_only -flat \
    -trace_arcs all] {timing_point $object}]
  set class [classify $starts $ends]
  dict incr class_count $class
  if {[lsearch -exact -index 2 $ends SI] >= 0} {
    dict incr class_si $class
  }
  dict set class_area $class [expr {[value $class_area $class 0.0] + $area}]
  dict incr master_count $master
  dict set master_area $master [expr {[value $master_area $master 0.0] + $area}]
  set first_start [join [lrange [lindex $starts 0] 1 2] /]
  set first_end [join [lrange [lindex $ends 0] 1 2] /]
  puts $cells_file [join [list $name $master [format %.4f $area] $class [llength $starts] [llength $ends] $first_start $first_end] \t]
}
close $cells_file

set total_area [tcl::mathop::+ 0.0 {*}[dict values $class_area]]
set class_file [open [file join $out hold_classes_$mode.tsv] w]
puts $class_file [join {class cells area_um2 reaching_si} \t]
foreach class $classes {
  set count [value $class_count $class 0]
  set area [value $class_area $class 0.0]
  set si [value $class_si $class 0]
  puts $class_file [join [list $class $count [format %.2f $area] $si] \t]
  puts [format "HOLD class %-16s %6d cells %9.2f um2, %d reach an SI pin" $class $count $area $si]
}
set si [tcl::mathop::+ 0 {*}[dict values $class_si]]
puts $class_file [join [list total [llength $holds] [format %.2f $total_area] $si] \t]
close $class_file
puts [format "HOLD class %-16s %6d cells %9.2f um2, %d reach an SI pin" total [llength $holds] $total_area $si]
foreach master [lsort [dict keys $master_count]] {
  puts [format "HOLD master %-20s %6d cells %9.2f um2" $master [dict get $master_count $master] [dict get $master_area $master]]
}
puts "HOLD classes done after [expr {[clock seconds] - $started}] s"

# CHAIN CLOCKS
# Every chain flop must see a rising edge at CLK. In shift mode
# case analysis ties ENA of the bypass clock gates, and OpenSTA then disables
# their CLK to GCLK rise arc, so the flops below those gates stop the run here.
set arrivals [dict create]
set unclocked {}
foreach chain $chain_insts {
  lassign $chain index insts
  foreach inst $insts {
    set pin [get_pins [$inst getName]/CLK]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6} {
      dict set arrivals [$inst getName] [list $early $late]
    } else {
      lappend unclocked [list $index [plain [$inst getName]] [lindex [clock_source [clock_net $inst]] 1]]
    }
  }
}
if {[llength $unclocked] > 0} {
  set unclocked_file [open [file join $out unclocked_$mode.tsv] w]
  puts $unclocked_file [join {chain flop clock_gate} \t]
  set by_gate [dict create]
  foreach entry $unclocked {
    puts $unclocked_file [join $entry \t]
    dict incr by_gate [lindex $entry 2]
  }
  close $unclocked_file
  dict for {gate count} $by_gate {
    puts "HOLD no clock arrival at $count chain flops below $gate"
  }
  fail "[llength $unclocked] chain flops have no rising clock arrival at CLK in mode $mode, see [file join $out unclocked_$mode.tsv]"
}

# SCAN HOPS
# Skew is the capture minus the launch latency, each midway between the early
# and late rising arrival at the CLK pin. The hold view column takes the late
# capture against the early launch, before pessimism removal.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set hops {}
set mismatches 0
set hops_file [open [file join $out scan_hops_$mode.tsv] w]
puts $hops_file [join {chain position launch capture launch_clk_ps capture_clk_ps skew_ps hold_view_skew_ps
  launch_domain capture_domain same_leaf launch_gate capture_gate same_gate distance_um hold_cells buffers_inverters si_hold_slack_ps si_driver} \t]
foreach chain $chain_insts {
  lassign $chain index insts
  for {set position 1} {$position < [llength $insts]} {incr position} {
    set launch [lindex $insts $position-1]
    set capture [lindex $insts $position]

    # Path from the launch output to the capture SI
    set hold_cells 0
    set buffers 0
    set si [$capture findITerm SI]
    if {$si eq "NULL"} {
      fail "chain $index flop [plain [$capture getName]] has no SI pin"
    }
    set net [$si getNet]
    set source {}
    while {1} {
      lassign [driver $net] kind term
      if {$kind ne "pin"} {
        set source [expr {$kind eq "port" ? [$term getName] : "undriven"}]
        break
      }
      set inst [$term getInst]
      if {[is_hold $inst]} {
        incr hold_cells
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        incr buffers
      } else {
        set source [plain [$inst getName]]/[[$term getMTerm] getName]
        break
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    if {[$term getInst] ne $launch} {
      incr mismatches
      if {$mismatches <= 5} {
        puts "HOLD warning: chain $index SI of [plain [$capture getName]] is driven from $source, not [plain [$launch getName]]"
      }
    }

    lassign [dict get $arrivals [$launch getName]] launch_early launch_late
    lassign [dict get $arrivals [$capture getName]] capture_early capture_late
    set launch_time [expr {($launch_early + $launch_late) / 2.0}]
    set capture_time [expr {($capture_early + $capture_late) / 2.0}]
    set skew [expr {$capture_time - $launch_time}]
    set view_skew [expr {$capture_late - $launch_early}]

    set launch_net [clock_net $launch]
    set capture_net [clock_net $capture]
    set same_leaf [expr {[$launch_net getName] eq [$capture_net getName]}]
    lassign [clock_source $launch_net] launch_domain launch_gate
    lassign [clock_source $capture_net] capture_domain capture_gate
    set same_gate [expr {$launch_gate eq $capture_gate}]

    lassign [center $launch] x1 y1
    lassign [center $capture] x2 y2
    set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $micron}]

    set slack [get_property [get_pins [$capture getName]/SI] slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set slack [format %.1f $slack]
    } else {
      set slack none
    }

    set relation [expr {$same_leaf ? "same leaf" : ($same_gate ? "other leaf" : "other gate")}]
    lappend hops [list $skew $distance $hold_cells $relation $slack $same_leaf $same_gate \
      [expr {$launch_domain ne $capture_domain}]]
    puts $hops_file [join [list $index $position [plain [$launch getName]] [plain [$capture getName]] \
      [format %.1f $launch_time] [format %.1f $capture_time] [format %.1f $skew] [format %.1f $view_skew] \
      $launch_domain $capture_domain $same_leaf $launch_gate $capture_gate $same_gate [format %.2f $distance] $hold_cells $buffers $slack $source] \t]
  }
}
close $hops_file
set hop_count [llength $hops]
if {$hop_count == 0} {
  fail "the chains give no hop"
}
puts "HOLD scan hops $hop_count, $mismatches with another SI driver than the chain's previous flop"

# HOP DISTRIBUTIONS
proc bin {skew} {
  expr {5 * int(floor($skew / 5.0))}
}

proc cells_label {count} {
  expr {$count >= 4 ? "4+" : $count}
}

set skew_bins [dict create]
set leaf_hops 0
set gate_hops 0
set hop_holds 0
set crossing_hops 0
set crossing_holds 0
set cross_skew [dict create]
set cross_relation [dict create]
foreach hop $hops {
  lassign $hop skew distance hold_cells relation slack same_leaf same_gate crossing
  if {$crossing} {
    incr crossing_hops
    incr crossing_holds $hold_cells
  }
  dict incr skew_bins [bin $skew]
  incr leaf_hops $same_leaf
  incr gate_hops $same_gate
  incr hop_holds $hold_cells
  dict incr cross_skew [list [cells_label $hold_cells] [bin $skew]]
  dict incr cross_relation [list [cells_label $hold_cells] $relation]
}
puts "HOLD hold cells on scan hops $hop_holds, $crossing_holds of them on $crossing_hops hops between clk and pclk flops"
foreach low [lsort -integer [dict keys $skew_bins]] {
  puts [format "HOLD skew %4d to %4d ps %6d hops" $low [expr {$low + 5}] [dict get $skew_bins $low]]
}
puts [format "HOLD same leaf %d of %d hops (%.1f%%), same gate %d (%.1f%%)" $leaf_hops $hop_count \
  [expr {100.0 * $leaf_hops / $hop_count}] $gate_hops [expr {100.0 * $gate_hops / $hop_count}]]

set distances [lsort -real [lmap hop $hops {lindex $hop 1}]]
set quantiles {}
foreach share {0.5 0.9 0.99} {
  set at [expr {max(0, int(ceil($share * $hop_count)) - 1)}]
  lappend quantiles [format %.1f [lindex $distances $at]]
}
puts "HOLD distance um p50 [lindex $quantiles 0] p90 [lindex $quantiles 1] p99 [lindex $quantiles 2] max [format %.1f [lindex $distances end]]"

set slacks [lsort -real [lmap hop $hops {expr {[lindex $hop 4] eq "none" ? [continue] : [lindex $hop 4]}}]]
if {[llength $slacks] > 0} {
  puts "HOLD SI hold slack ps worst [lindex $slacks 0] median [lindex $slacks [expr {[llength $slacks] / 2}]] over [llength $slacks] hops"
}

# Hops by hold cells on the hop, against skew bin and clock relation
set rows {0 1 2 3 4+}
set bins [lsort -integer [dict keys $skew_bins]]
set table_file [open [file join $out hop_tables_$mode.tsv] w]
puts $table_file [join [concat hold_cells_per_hop [lmap low $bins {format "%d..%d" $low [expr {$low + 5}]}]] \t]
foreach row $rows {
  set counts [lmap low $bins {value $cross_skew [list $row $low] 0}]
  puts $table_file [join [concat $row $counts] \t]
  puts "HOLD hops with $row hold cells by skew bin: [join [lmap low $bins count $counts {expr {$count ? "$low:$count" : [continue]}}] { }]"
}
puts $table_file ""
set relations {{same leaf} {other leaf} {other gate}}
puts $table_file [join [concat hold_cells_per_hop [lmap relation $relations {string map {{ } _} $relation}]] \t]
foreach row $rows {
  set counts [lmap relation $relations {value $cross_relation [list $row $relation] 0}]
  puts $table_file [join [concat $row $counts] \t]
  puts "HOLD hops with $row hold cells: same leaf [lindex $counts 0], other leaf same gate [lindex $counts 1], other gate [lindex $counts 2]"
}
close $table_file
puts "HOLD done in [expr {[clock seconds] - $started}] s"
