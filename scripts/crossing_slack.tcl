# DESIGN AND CONSTRAINTS
source [file join [file dirname [info script]] ../flow/views.tcl]
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] ../flow/rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CROSSING_DIR)/crossings.spef
# The wires come before the constraints, whose port budgets take the mean
# clock arrival on them, and again behind them.
read_spef $::env(CROSSING_DIR)/crossings.spef
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CROSSING_DIR)/crossings.spef

# PATH GROUPS
# Each group runs from the clock pins of one set of registers, or from input
# ports, to the D pins of another set, or to output ports; "any" leaves a side
# open. The last lane is the one farthest from the dispatcher.
set last [expr {[llength [get_ports m_result_valid*]] - 1}]
proc registers {pattern} {
  get_pins -quiet -regexp "${pattern}.*/CLK"
}
proc data_pins {pattern} {
  get_pins -quiet -regexp "${pattern}.*/D"
}
set groups [list \
  "ingress to the dispatcher" [get_ports s_axis_*] [data_pins {u_dispatcher\.}] \
  "dispatcher to lane $last" [registers {u_dispatcher\.}] [data_pins "gen_lane\\\[$last\\\]\\."] \
  "lane 0 to its mid-die result register" [registers {gen_lane\[0\]\.}] [data_pins {u_result_egress\.gen_lane\[0\]\.middle_}] \
  "mid-die register to lane 0's FIFO" [registers {u_result_egress\.gen_lane\[0\]\.middle_}] \
    [data_pins {u_result_egress\.gen_lane\[0\]\.(head_|body_|gen_body)}] \
  "m_result_ready into the FIFOs" [get_ports m_result_ready*] any \
  "FIFOs to the result ports" any [get_ports {m_result_valid* m_result_data*}] \
  "credit return to lane 0" [registers {u_result_egress\.}] [data_pins {gen_lane\[0\]\.}] \
  "lane 0 to the match engine" [registers {gen_lane\[0\]\.}] [data_pins {u_match_engine\.}] \
  "m_match_ready into the match engine" [get_ports m_match_ready] any \
  "match engine to the match port" any [get_ports {m_match_valid m_match_data*}] \
  "control registers to the lanes" [registers {u_ctrl_regs\.}] [data_pins {gen_lane\[}] \
  "control registers to the match engine" [registers {u_ctrl_regs\.}] [data_pins {u_match_engine\.}] \
  "BIST controller to lane $last" [registers {u_mbist\.}] [data_pins "gen_lane\\\[$last\\\]\\."] \
]

# WORST PATH OF EACH GROUP
source [file join [file dirname [info script]] path_groups.tcl]
proc crossing_line {name path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  format "%-40s slack %7.1f ps  %s -> %s" $name [get_property $path slack] $start $end
}
set failures [worst_paths $groups CROSSING crossing_line]
if {$failures} {
  puts "CROSSING REPORT FAIL: $failures groups not timed"
  exit 1
}
puts "CROSSING REPORT DONE"
