kind = "block"
kit = "asap7"
cells = 111000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.75
macro_mw.fakeram_256x64 = 1.875
macro_mw.fakeram7_256x32 = 1.875

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["m_result_*", "m_match_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_lanes"
min = 4
max = 4

[[goal]]
figure = "bytes_per_lane_cycle"
value = "bench_bytes_per_cycle / bench_lanes"
min = 1.0

[[goal]]
figure = "bench_max_port_latency_cycles"
max = 11

[[goal]]
figure = "bench_max_state_loop_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
min = 35700
max = 36900
