kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.25

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# samples, south edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# detector interface, north edge
[[timing.port]]
name = ["llr_*", "row_ready"]
modes = ["func"]
input_ns = [0.0, 0.625]

# register port, west edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
output_ns = [0.0, 0.550]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency
[[goal]]
figure = "bench_subcarrier_cycles"
max = 20

[[goal]]
figure = "subcarrier_multiplier_cycles"
value = "bench_subcarrier_cycles * bench_gain_multipliers"
max = 120

[[goal]]
figure = "bench_gain_multipliers"
min = 6
max = 10

[[goal]]
figure = "bench_block_latency_cycles"
max = 64

# outline at RTL freeze: 367.092 x 184.14 um, about 2:1
[[goal]]
figure = "die_area_um2"
max = 67597

# revision D: power and area recovery on a full-mask stepping with
# revision C's function; the layout's own cells at most half of
# revision A's (8781 at the release of revision A) and the workload's
# power no higher than revision A's
[[goal]]
figure = "physical_overhead_cells"
value = "placed_cells - synth_cells"
max = 4390

[[goal]]
figure = "power_mw"
max = 161.6
