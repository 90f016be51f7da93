kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.5

# CLOCKS
# The faster grade: 1.2 GHz core clock at SS with OCV; every other limit is the base's.
[[timing.clock]]
name = ["clk"]
modes = ["func*"]
period_ns = 0.833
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

# attribute input and export bind in the grade's own mode only; its revision B states its own
[[timing.port]]
name = ["attr_*"]
modes = ["func"]
optional = true
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
optional = true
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
[[goal]]
figure = "bench_vertex_cycles_per_bundle"
max = 1.0

# OUTLINE
# The L's bounding box at RTL freeze: 315.36 x 157.68 um, from 62% utilization over the L.
[[goal]]
figure = "die_area_um2"
max = 49726.0
