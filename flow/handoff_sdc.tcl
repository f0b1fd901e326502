# CONSTRAINTS OF ONE MODE
# The mode's SDC places the port delays at the mean clock arrival of the port
# registers, which only the built tree gives. The parent gets the constraints
# as the timer holds them after the tree, with every value resolved, and no
# script of the sign-off command to source.
set_thread_count $::env(HANDOFF_THREADS)
source [file join [file dirname [info script]] views.tcl]
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/$::env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(HANDOFF_DIR)/lorca_dfa_$::env(HANDOFF_MODE).sdc
puts "HANDOFF: constraints of mode $::env(HANDOFF_MODE) written"
