global block buffer_master apb_clock
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAIN_COUNT)
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

# Centre of an instance, in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# A synchronizer's first stage drives the second stage's D pin alone, at most
# through one inverter. No chain may end on one, because the scan output
# would then carry a value that can still be settling.
proc first_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set hop 0} {$hop < 2} {incr hop} {
    if {$net eq "NULL"} {
      return 0
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[string match SDF* [$master getName]] && [[$load getMTerm] getName] eq "D"} {
      return 1
    }
    if {![regexp {^(INV|BUF)} [$master getName]]} {
      return 0
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return 0
}

# In functional mode scan_out is timed on clk, so a chain that ends on a
# register of the APB domain would make a crossing from pclk. Those registers
# are clocked from the test clock mux, before any clock buffer.
set apb_clock [[[$block findInst u_pclk_mux.u_cell] findITerm Y] getNet]
proc apb_domain {inst} {
  global apb_clock
  expr {[[$inst findITerm CLK] getNet] eq $apb_clock}
}
set apb_flops [llength [lmap flop $flops {expr {[apb_domain [lindex $flop 2]] ? 1 : [continue]}}]]
if {$apb_flops == 0} {
  error "no scan flop is clocked from u_pclk_mux.u_cell"
}
puts "SCAN: $apb_flops flops on the APB clock"

# CHAIN ORDER
# The flops are cut into equal slices from west to east, one a chain, so the
# chains differ by one flop at most. Each chain runs south through the west
# half of its slice and back north through the east half, in bands of rows
# crossed back and forth, so both of its ends lie at the north edge beside its
# ports.
set band [expr {2 * $dbu}]
set by_x [lsort -integer -index 0 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $slice] / 2}]
  set chain_order {}
  foreach part [list [lrange $slice 0 [expr {$half - 1}]] [lrange $slice $half end]] direction {down up} {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend chain_order {*}[lmap flop $row {lindex $flop 2}]
      set east [expr {!$east}]
    }
  }
  # The flop nearest the end that is neither a first stage nor on the APB
  # clock moves to the end. The north rows hold runs of synchronizers and APB
  # registers, so swapping neighbours is not enough.
  set last [expr {[llength $chain_order] - 1}]
  set index $last
  while {[first_stage [lindex $chain_order $index]] || [apb_domain [lindex $chain_order $index]]} {
    if {[incr index -1] < $last - 64} {
      error "chain $chain ends on synchronizer stages or APB registers only"
    }
  }
  set flop [lindex $chain_order $index]
  set chain_order [linsert [lreplace $chain_order $index $index] end $flop]
  # With SCAN_START_ON_CLK, the flop nearest the start that is not on the APB
  # clock moves to the start too. In functional mode scan_in is timed on clk,
  # so a chain that starts on an APB register makes a crossing into pclk from
  # the port, which the crossing bound of one clk period then times from the
  # port's input delay.
  if {$::env(SCAN_START_ON_CLK)} {
    set index 0
    while {[apb_domain [lindex $chain_order $index]]} {
      if {[incr index] > 64} {
        error "chain $chain starts on APB registers only"
      }
    }
    set flop [lindex $chain_order $index]
    set chain_order [linsert [lreplace $chain_order $index $index] 0 $flop]
  }
  lappend order $chain_order
}

# STITCHING
# Each port gets a buffer of its own at its pin. SI of the first flop hangs on
# the scan input's buffer, each later SI on the QN of the flop before it, and
# the scan output's buffer on the QN of the last flop. SDFH stores the
# inverse of what it takes in, so a chain inverts once for every flop.
proc port_buffer {bterm name} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {min([$box yMin], [[$block getCoreArea] yMax] - 270)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_order [lindex $order $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_in\[$chain\] already drives logic"
  }
  set in_buffer [port_buffer $scan_in "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $shift_net

  foreach flop $chain_order {
    [$flop findITerm SI] connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $shift_net
    }
  }

  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]] &&
        [llength [lmap other [$tie getITerms] {expr {[$other getNet] eq "NULL" || [$other isSpecial] ? [continue] : $other}}]] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  set out_buffer [port_buffer $scan_out "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $shift_net
  [$out_buffer findITerm Y] connect $out_net

  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $chain_order]"
  foreach flop $chain_order {
    puts $record "  [$flop getName]"
  }
}
close $record

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Timing-driven placement has
# mostly buffered it by now; whatever the port's net still drives directly is
# split by place into groups of at most 24, each behind a buffer at its
# centre, and the buffers again, until the port's net drives few enough.
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
proc groups {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [groups [lrange $sorted 0 $half-1] $limit] [groups [lrange $sorted $half end] $limit]
}
set level 0
while {1} {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getName] {*}[centre [$iterm getInst]]]
    }
  }
  if {[llength $loads] <= 24} {
    break
  }
  set index 0
  foreach group [groups $loads 24] {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap pin $group {get_pins [lindex $pin 0]}] \
      -location [list $x $y] -buffer_name scan_enable_buffer_${level}_$index -net_name scan_enable_${level}_$index
    incr index
  }
  puts "SCAN: scan_en level $level with $index buffers"
  incr level
}

global_connect
set lengths [lmap chain_order $order {llength $chain_order}]
puts "SCAN: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
