# DESIGN AND CONSTRAINTS
source [file join [file dirname [info script]] views.tcl]
read_db $::env(ODB_FILE)
set mode $::env(TIMING_MODE)
puts "TIMING: reading constraints/$mode.sdc"
read_sdc constraints/$mode.sdc
puts "TIMING: constraints read"
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement

check_setup -verbose

set report $::env(REPORT_DIR)/timing_$mode.txt
set setup_slack [worst_slack -max -scene slow]
set setup_total [total_negative_slack -max -scene slow]
set file [open $report w]
puts $file [format "mode %s corner slow setup WNS %.1f ps TNS %.1f ps" $mode $setup_slack $setup_total]
close $file
report_checks -path_delay max -scene slow -group_path_count 50 -sort_by_slack -format end -digits 1 >> $report
report_checks -path_delay max -scene slow -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
puts [format "TIMING: mode %s slow setup WNS %.1f ps TNS %.1f ps" $mode $setup_slack $setup_total]
