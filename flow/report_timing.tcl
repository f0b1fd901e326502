# DESIGN AND CONSTRAINTS
source [file join [file dirname [info script]] views.tcl]
read_db $::env(ODB_FILE)
set mode $::env(TIMING_MODE)
set tree [expr {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)}]
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement"}]
if {$tree} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] rc.tcl]

# The wires come before the constraints, whose port budgets take the mean
# clock arrival on them, and again behind them.
proc wires {parasitics} {
  switch $parasitics {
    placement {estimate_parasitics -placement}
    global_routing {estimate_parasitics -global_routing}
    extract {
      # The timer takes extracted wires only from a SPEF file.
      set spef $::env(REPORT_DIR)/lorca_dfa_$::mode.spef
      if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
      }
      read_spef $spef
    }
    default {error "unknown parasitics $parasitics"}
  }
}
file delete $::env(REPORT_DIR)/lorca_dfa_$mode.spef
if {$tree} {
  wires $parasitics
}
# SDC_DIR holds the level's constraints by mode.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
puts "TIMING: reading $sdc_dir/$mode.sdc"
read_sdc $sdc_dir/$mode.sdc
puts "TIMING: constraints read"
if {$tree} {
  set_propagated_clock [all_clocks]
}
wires $parasitics

check_setup -verbose

# SLACK BY CORNER
set report $::env(REPORT_DIR)/timing_$mode.txt
set file [open $report w]
foreach corner {slow fast} {
  set line [format "mode %s corner %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps TNS %.1f ps" $mode $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts $file $line
  puts "TIMING: $line"
}
close $file
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 50 -sort_by_slack -format end -digits 1 >> $report
}
foreach corner {slow fast} {
  report_checks -path_delay min -scene $corner -group_path_count 50 -sort_by_slack -format end -digits 1 >> $report
}
report_checks -path_delay max -scene slow -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scene fast -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
