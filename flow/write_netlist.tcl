read_db $::env(ODB_FILE)
if {[info exists ::env(NETLIST_REMOVE_CELLS)]} {
  write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(NETLIST_FILE)
} else {
  write_verilog $::env(NETLIST_FILE)
}

# FUNCTIONAL COPY
# The RTL ties scan_out low and only the stitched chains drive it, so the copy
# for the equivalence check has these ports taken off. The session is not
# saved, and the database stays as placed.
if {[info exists ::env(FUNCTION_NETLIST_FILE)]} {
  set removed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
  if {$removed == 0} {
    error "no scan_out port in $::env(ODB_FILE)"
  }
  write_verilog $::env(FUNCTION_NETLIST_FILE)
  puts "NETLIST: $removed scan outputs taken off the functional copy"
}
