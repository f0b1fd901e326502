# A routed database, given as routed_db, with the flow's constraints behind
# the tree
source [file join [file dirname [info script]] views.tcl]
read_db $routed_db
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source [file join [file dirname [info script]] rc.tcl]
set_propagated_clock [all_clocks]

# Extracted wires for both corners, which share the kit's one set of rules
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
