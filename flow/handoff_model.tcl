# LIBERTY OF ONE CORNER
# Each corner's model is written in a session of its own. With several
# corners loaded, the fast model was seen to take the slow clock-to-output.
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set name [expr {$mode eq "func" ? "lorca_dfa_$corner" : "lorca_dfa_${mode}_$corner"}]
source [file join [file dirname [info script]] kit_views.tcl]
define_corners $corner
read_kit_liberty $corner

# DESIGN AND CONSTRAINTS
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_propagated_clock [all_clocks]

# EXTRACTED WIRES
set spef $::env(HANDOFF_WORK)/$name.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts [format "HANDOFF: mode %s corner %s setup WNS %.1f ps hold WNS %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

# TIMING MODEL
write_timing_model -corner $corner -library_name $name -cell_name lorca_dfa $::env(HANDOFF_DIR)/$name.lib
