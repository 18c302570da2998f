# Skipjack-KLE launch engine, 1.0 GHz grade of clk_fab, flat block on the
# seven-layer ASAP7 stack

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3.0                   # per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"                       # the targets' corner
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 3.0, fakeram7_256x32 = 3.0 }

# Clocks, functional mode
[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["clk_se"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# Port budgets, functional mode: the clk_fab interfaces keep the shares of
# the period that they have at 800 MHz, the clk_se interfaces their times
[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_pct = [0.0, 40.0]             # 500 ps of 1.25 ns
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["axi_r*"]
modes = ["func"]
input_pct = [0.0, 40.0]             # 500 ps of 1.25 ns
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["axi_ar*"]
modes = ["func"]
input_pct = [0.0, 44.0]             # 550 ps of 1.25 ns
output_pct = [0.0, 44.0]

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cmpl_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0.0, 54.4]             # 680 ps of 1.25 ns
output_pct = [0.0, 54.4]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput, completion rate and chase latency, from the bench
[[goal]]
figure = "launch_rate_ratio"
value = "bench_launch_interval_cycles / max(4, 128 / bench_read_tags)"
max = 1.0

# The same rate at this grade's read round trip: an 80 ns memory trip is
# 80 clk_fab cycles at 1.0 GHz (the bench's workload_trip80 step)
[[goal]]
figure = "launch_rate_ratio_trip80"
value = "bench_launch_interval_trip80_cycles / max(4, 160 / bench_read_tags)"
max = 1.0

[[goal]]
figure = "bench_completion_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_chase_latency_cycles"
max = 3.0

# Outline, fixed at RTL freeze: 1.2:1 die from 50% utilization of the frozen
# synthesized area (9,809.8 um2 cells, 11,917 um2 macros) on the row, site,
# M5-track and macro grids: 233.28 x 194.40 um, 45,349.6 um2, 49.9%
[[goal]]
figure = "die_area_um2"
min = 45345.0
max = 45355.0
