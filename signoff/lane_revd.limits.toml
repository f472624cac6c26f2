kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 1.5
fakeregfile_128x64 = 1.5

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 60.696 x 148.5 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 9014

# revision D: power and area recovery on a full-mask stepping with
# revision C's function; the layout's own cells at most half of
# revision A's (3782 at the release of revision A) and the workload's
# power no higher than revision A's
[[goal]]
figure = "physical_overhead_cells"
value = "placed_cells - synth_cells"
max = 1890

[[goal]]
figure = "power_mw"
max = 27.3
