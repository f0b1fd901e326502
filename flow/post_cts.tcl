set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER TREE
# Walk the tree of clk through its buffers and inverters, but not through
# clock gates, and note each cell that drives register clock pins, with the
# net that feeds it and the number of inversions above it.
set leaves {}
set inverted [dict create clk 0]
set nets [list [$block findNet clk]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set parity [expr {([dict get $inverted [$net getName]] + [string match INV* $master_name]) % 2}]
    dict set inverted [$output getName] $parity
    lappend nets $output
    set registers 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" &&
          [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && $parity == 0} {
      lappend leaves [list $inst $net]
    }
  }
}
if {[llength $leaves] == 0} {
  error "no cell of the clk tree drives registers"
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro gets a copy of the leaf cell nearest its clock pin, fed from the
# same net, so it sits at the registers' level of the tree and adds no load
# to their leaf.
set count 0
foreach name $::sram_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst net
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_inst feed_net
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] sram_clock_buffer_$count]
  set clock_net [odb::dbNet_create $block sram_clock_$count]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM CLOCK: %s from %s beside %s, %.1f um away" $name [$feed_net getName] [$leaf_inst getName] \
    [expr {$best_distance / double($dbu)}]]
  incr count
}
global_connect
source [file join [file dirname [info script]] scan_order.tcl]

# PORT BUDGETS BEHIND THE TREE
# The port delays count from the mean clock arrival, which exists only now,
# and the test clock mux gets its two generated clocks. The mean is taken on
# estimated wires, as sign-off takes it on extracted ones: taken without
# wires, it put the port paths 7 ps off at SS.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup first, then hold with the kit's delay cells freed and the port
# buffers held.
source [file join [file dirname [info script]] port_buffers.tcl]
puts "HOLD: [hold_spare_flops 1] spare flops held"
repair_timing_helper -setup
hold_spare_flops 0
puts "HOLD: [hold_ports 1] port buffers and their nets held"
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(HOLD_CELLS)
hold_ports 0
detailed_placement
check_placement -verbose
