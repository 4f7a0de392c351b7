# Apse-SLC slice top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "mesh_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "dat_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[goal]]
figure = "bench_dat_out_gbps"
min = 32.0

[[goal]]
figure = "bench_dat_in_gbps"
min = 32.0

[[goal]]
figure = "bench_req_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# Every bank within the bound and all four equal
[[goal]]
figure = "bench_hit_latency_bank0_cycles"
max = 11

[[goal]]
figure = "bench_hit_latency_bank1_cycles"
max = 11

[[goal]]
figure = "bench_hit_latency_bank2_cycles"
max = 11

[[goal]]
figure = "bench_hit_latency_bank3_cycles"
max = 11

[[goal]]
figure = "hit_latency_bank_spread_cycles"
value = "4 * bench_hit_latency_cycles - bench_hit_latency_bank0_cycles - bench_hit_latency_bank1_cycles - bench_hit_latency_bank2_cycles - bench_hit_latency_bank3_cycles"
max = 0

# Outline at RTL freeze: the L in a 548 by 396 um bounding box
[[goal]]
figure = "die_area_um2"
max = 217008
