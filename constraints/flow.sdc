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

# TEST CLOCK MUX
# The mux passes pclk in mission mode and clk in scan mode. Behind the tree
# its two inputs are declared as clocks of their own at its output and made
# physically exclusive, so the APB ports are timed on pclk alone and shift
# paths into the APB domain still get hold repair. The tree builder stops on
# two generated clocks on one pin, so before the tree the mux's clk arc is
# disabled, and the APB domain is clocked by pclk alone.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set apb_clock_cell [get_cells u_pclk_mux.u_cell]
if {$tree_built} {
  unset_disable_timing -from B1 -to Y $apb_clock_cell
  set apb_clock_pin [get_pins u_pclk_mux.u_cell/Y]
  create_generated_clock -name apb_pclk -source [get_ports pclk] -master_clock pclk -combinational $apb_clock_pin
  create_generated_clock -name apb_clk -source [get_ports clk] -master_clock clk -combinational -add $apb_clock_pin
  # Only one of the two can clock the APB domain, as scan_mode selects it.
  set_clock_groups -physically_exclusive -group apb_pclk -group apb_clk
  set apb_mission_clock apb_pclk
} else {
  # clk reaches the APB registers only in scan mode, which the tree does not need to see yet.
  set_disable_timing -from B1 -to Y $apb_clock_cell
  set apb_mission_clock pclk
}

# UNCERTAINTY
# Set once the mux's generated clocks exist, so that the APB domain gets the
# same hold and setup margin as in the sign-off modes.
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE INPUTS
# scan_mode is held in every sign-off mode (0 in func and bist, 1 in shift), so
# none of its paths is ever timed there. It stays free here only so that both
# clocks pass the mux.
set_false_path -from [get_ports scan_mode]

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
# Behind the tree pclk itself reaches no register, so the APB ports count
# from the mean arrival of its copy behind the mux.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival $apb_mission_clock]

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
if {$tree_built} {
  # In scan mode these ports count from the mean arrival of clk, which reaches
  # the APB registers later, through the mux. A hold budget on clk gives
  # repair their shift-mode hold paths; setup stays on pclk alone.
  set_input_delay {*}$clk_outside -min 0 -add_delay [concat $apb_in [get_ports presetn]]
}

# BIST, scan mode and scan data, north edge, at half the period
set test_in [get_ports {bist_start scan_mode scan_in*}]
set test_out [get_ports {bist_done bist_pass scan_out*}]
set_input_delay {*}$clk_outside -max $clk_half $test_in
set_input_delay {*}$clk_outside -min 0 $test_in
set_output_delay {*}$clk_outside -max $clk_half $test_out
set_output_delay {*}$clk_outside -min 0 $test_out

# Scan enable and core reset, north edge, at half the shift period
set scan_controls [get_ports {scan_en rst_n}]
set_input_delay {*}$clk_outside -max 2500 $scan_controls
set_input_delay {*}$clk_outside -min 0 $scan_controls

# CLOCK CROSSINGS
# The APB handshake passes through two-flop synchronizers, and the buses beside
# it are held stable until the other side has seen the request or the
# acknowledge. A bound of one clk period keeps the skew between them small, and
# the asynchronous clocks give no hold relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks $apb_mission_clock]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks $apb_mission_clock] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks $apb_mission_clock]
set_false_path -hold -from [get_clocks $apb_mission_clock] -to [get_clocks clk]

# SCAN MODE PATHS
# scan_en acts only in scan mode, and rst_n drives the core registers straight
# (beside its synchronizer) only there, where clk runs at 5 ns. Their paths
# get the shift mode's five cycles, with hold checked at the launch edge.
set_multicycle_path 5 -setup -from $scan_controls
set_multicycle_path 4 -hold -from $scan_controls
# In scan mode the APB registers run on clk, so these inputs meet the APB
# domain on apb_clk alone, never on its mission clock.
set_false_path -from $scan_controls -to [get_clocks $apb_mission_clock]
if {$tree_built} {
  # apb_clk is clk at the APB registers, which runs only in scan mode, at 5 ns.
  set_multicycle_path 5 -setup -to [get_clocks apb_clk]
  set_multicycle_path 4 -hold -to [get_clocks apb_clk]
  set_multicycle_path 5 -setup -from [get_clocks apb_clk]
  set_multicycle_path 4 -hold -from [get_clocks apb_clk]
}
