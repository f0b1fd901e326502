# A routed database, given as routed_db, with the flow's constraints behind
# the tree
source [file join [file dirname [info script]] views.tcl]
read_db $routed_db
source [file join [file dirname [info script]] rc.tcl]
set ::clock_tree_built 1
set ::constraints_read 0

# Extracted wires for both corners, which share the kit's one set of rules.
# The port budgets count from the registers' mean clock arrival when the
# constraints are read, so they are read behind the first extraction, as in
# sign-off, and the wires again behind them.
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  if {!$::constraints_read} {
    read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/flow.sdc
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set ::constraints_read 1
  }
}
