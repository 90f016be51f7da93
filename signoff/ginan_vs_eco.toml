include = "signoff/ginan_vs.limits.toml"
design = "design.json"
name = "ginan_vs-eco"

[files]
synth = "build/ginan_vs/1_synth.v"
def = "build/ginan_vs_eco/eco.def"
gds = "build/ginan_vs_eco/eco.gds"

# MODES
[[mode]]
name = "func_eco"
sdc = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift_eco"
sdc = ["constraints/shift_eco.sdc"]

# REVISION B BUDGETS
[[timing.port]]
name = ["attr_*"]
modes = ["func_eco"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["exp_*"]
modes = ["func_eco"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# FROZEN BASE
[frozen]
start = "build/ginan_vs/6_final.def"
keep = ["logic", "clock_tree", "outline", "pins"]
except = ["exp_*"]
reason = "revision B moves the export pins to the north edge of the west leg; every other pin stays"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func_eco"]
reason = "each reset passes its own two-flop synchronizer with asynchronous clear"
