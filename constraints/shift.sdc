# Times in ps, loads in fF.

# CLOCKS
# In scan mode clk also clocks the APB domain through the test clock mux, and
# pclk reaches no register.
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan mode selects clk at the test clock mux and bypasses the SRAMs and the
# reset synchronizers. scan_en stays free, so both shift and capture are timed.
set_case_analysis 1 [get_ports scan_mode]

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
# Every port is on clk in this mode, at half the period.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$clk_outside -max 2500 $inputs
set_input_delay {*}$clk_outside -min 0 $inputs
set_output_delay {*}$clk_outside -max 2500 [all_outputs]
set_output_delay {*}$clk_outside -min 0 [all_outputs]
