# speed grade 1.15 GHz: the bank of the 1.06 GHz grade, in its outline, with its port budgets, at a 870 ps clock
kind = "block"
kit = "asap7"
cells = 100000

# static drop scales with current, so 3% at 1.25 times the workload's power is 2.4% at its own power
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# back-to-back masked writes to weak lines across all four data macros, every macro enabled every cycle;
# a macro's power at 1.06 GHz scaled by 0.943 / 0.870 for the 1.15 GHz grade
[power]
workload = "test=rmw_flagged"
macro_mw.fakeram7_256x256 = 8.67
macro_mw.fakeram7_64x256 = 4.34
macro_mw.fakeram_256x64 = 3.25
macro_mw.fakeram7_256x32 = 2.17

# throughput and latency from the testbench
[[goal]]
figure = "bench_clean_read_latency_cycles"
max = 7

[[goal]]
figure = "clean_cycles_per_sector"
value = "bench_clean_stream_cycles / bench_clean_stream_sectors"
max = 1.01

# a weak sector every 4/N cycles, N being BCH_LANES
[[goal]]
figure = "flagged_rate_against_lanes"
value = "bench_flagged_stream_cycles * bench_bch_lanes / (4.0 * bench_flagged_stream_sectors)"
max = 1.02

# outline fixed at RTL freeze: core 199.206 x 232.2 um at 53% utilization, die 203.526 x 236.52 um
[[goal]]
figure = "die_area_um2"
max = 48140
