kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk_mc"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_mesh"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# mesh link, north
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# memory controller, south
[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ahb-lite configuration, west
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained workload
[[goal]]
figure = "bench_misses_per_kcycle"
min = 1000

[[goal]]
figure = "bench_prefetches_per_kcycle"
min = 1000

[[goal]]
figure = "bench_metadata_gap_min_cycles"
min = 4

# frozen outline, fixed at RTL freeze: core 154.60 x 247.32 um from the 53%
# starting utilization at aspect 1.6, die 158.92 x 251.64 um
[[goal]]
figure = "die_area_um2"
min = 39980
max = 40000
