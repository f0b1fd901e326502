# DESIGN AND CONSTRAINTS
set routed_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] routed_session.tcl]
set_dont_use $::env(ECO_DONT_USE)
set block [ord::get_db_block]
set spef $::env(ECO_DIR)/lorca_dfa.spef

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "ECO: %s corner %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Pins of each net with their places, to find the nets that an edit touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

extract_wires $spef
report_slack before

# REPAIR ON EXTRACTED WIRES
# Placement estimates and global routes read hold up to 40 ps better at the
# fast corner than the extracted wires, most of it at the macro inputs, so
# hold is repaired again here with the margin of the tree step. The tool
# layer may give its own hold repair as a script.
set before [net_pins $block]
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
hold_spare_flops 1
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
hold_spare_flops 0
puts "HOLD: [hold_ports 1] port buffers and their nets held"
unset_dont_use $::env(ECO_HOLD_CELLS)
if {[info exists ::env(ECO_HOLD_REPAIR)] && $::env(ECO_HOLD_REPAIR) ne ""} {
  source $::env(ECO_HOLD_REPAIR)
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
set_dont_use $::env(ECO_HOLD_CELLS)
hold_ports 0
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved are rerouted.
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

extract_wires $spef
report_slack after
write_db $::env(ECO_OUTPUT)
