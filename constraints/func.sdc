# Times in ps, loads in fF.

# CLOCKS
# clk_period is the mission clock's period: 1000 ps unless a level's own
# constraints set it before reading these.
if {![info exists clk_period]} {
  set clk_period 1000
}
set clk_half [expr {$clk_period / 2}]
create_clock -name clk -period $clk_period -waveform [list 0 $clk_half] [get_ports clk]
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Mission mode: scan off, so the test clock mux passes pclk to the APB domain.
# The BIST select stays live, so both paths into the macros and the select's
# own switch are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays carry twice the margin.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_result_* m_match_*} -filter "direction == output"]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Ingress AXI4-Stream, west edge
set ingress_in [get_ports s_axis_* -filter "direction == input"]
set ingress_out [get_ports s_axis_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 450 $ingress_in
set_input_delay {*}$clk_outside -min 0 $ingress_in
set_output_delay {*}$clk_outside -max 450 $ingress_out
set_output_delay {*}$clk_outside -min 0 $ingress_out

# Result and match egress, east edge
set egress_in [get_ports {m_result_* m_match_*} -filter "direction == input"]
set egress_out [get_ports {m_result_* m_match_*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 500 $egress_in
set_input_delay {*}$clk_outside -min 0 $egress_in
set_output_delay {*}$clk_outside -max 500 $egress_out
set_output_delay {*}$clk_outside -min 0 $egress_out

# APB, north edge
set apb_in [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$pclk_outside -max 4000 $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max 4000 $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out
set_input_delay {*}$pclk_outside -max 5000 [get_ports presetn]
set_input_delay {*}$pclk_outside -min 0 [get_ports presetn]

# BIST, scan and core reset, north edge, at half the period
set test_in [get_ports {bist_start scan_en scan_mode scan_in* rst_n}]
set test_out [get_ports {bist_done bist_pass scan_out*}]
set_input_delay {*}$clk_outside -max $clk_half $test_in
set_input_delay {*}$clk_outside -min 0 $test_in
set_output_delay {*}$clk_outside -max $clk_half $test_out
set_output_delay {*}$clk_outside -min 0 $test_out

# CLOCK CROSSINGS
# The APB handshake passes through two-flop synchronizers, and the buses beside
# it are held stable until the other side has seen the request or the
# acknowledge. A bound of one clk period keeps the skew between them small, and
# the asynchronous clocks give no hold relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

