# LIBERTY OF ONE CORNER
# Each corner's model is written in a session of its own. With several
# corners loaded, the fast model was seen to take the slow clock-to-output.
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)
define_corners $corner
foreach vt {R L SL} {
  foreach group [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
                   OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SEQ_${vt}VT_${kit_corner}_nldm_220123.lib \
                   SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN AND CONSTRAINTS
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_propagated_clock [all_clocks]

# EXTRACTED WIRES
set spef $::env(HANDOFF_WORK)/lorca_dfa_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts [format "HANDOFF: corner %s setup WNS %.1f ps hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# TIMING MODEL
write_timing_model -corner $corner -library_name lorca_dfa_$corner -cell_name lorca_dfa \
  $::env(HANDOFF_DIR)/lorca_dfa_$corner.lib
