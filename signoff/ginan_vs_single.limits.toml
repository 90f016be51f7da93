kind = "block"
kit = "asap7"
cells = 93500

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.5

# CLOCKS
# The single-lane derivative: the base's clocks, budgets and targets in its own outline.
[[timing.clock]]
name = ["clk"]
modes = ["func*"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["clk"]
modes = ["shift*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func*", "shift*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["attr_*"]
modes = ["func*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["exp_*"]
modes = ["func*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["ld_*"]
modes = ["func*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func*", "shift*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func*", "shift*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# THROUGHPUT
# One lane: an N-bundle program sustains one vertex per 2N cycles.
[[goal]]
figure = "bench_vertex_cycles_per_bundle"
max = 2.0

# OUTLINE
# A ceiling on the L that 62% utilization gives for 19 macros and up to about 43,000 synthesized cells.
[[goal]]
figure = "die_area_um2"
max = 33000.0
