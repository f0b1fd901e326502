set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# ABSTRACT
# Each layer that the block uses is blocked whole, so the parent routes
# nothing over the block. Obstructions grown around the shapes leave gaps
# between the block's own wires on M5 to M9 that the parent's router would thread.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/lorca_dfa.lef

# PORTS
set file [open $::env(HANDOFF_PORTS) w]
foreach bterm [$block getBTerms] {
  puts $file "[$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}
close $file

# NETLIST without fill, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/lorca_dfa.v
puts "HANDOFF: [llength [$block getBTerms]] ports, [expr {[llength [$block getInsts]] - $removed}] cells in the netlist,\
  $removed physical-only cells left out"
