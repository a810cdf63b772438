# Freeport-BCID sign-off limits for the parity change ECO, equal to the block's own
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# crossings and asynchronous inputs: one core period
max_delay_ns = 0.941

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# sample inputs from the adjacent link deserializer
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.380]

# results to the merger logic across the die
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.420]

# register port on ctl_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# one result for every accepted sample at the peak legal rate
[[goal]]
figure = "bench_lane_throughput_permille"
min = 1000

# result at most 9 cycles after the sample that follows the peak
[[goal]]
figure = "bench_result_latency_cycles"
max = 9

# outline at RTL freeze: 202.5 x 135.0 um (3:2), the routed block at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 27337.5
