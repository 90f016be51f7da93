include = "signoff/ginan_vs_fast.limits.toml"
design = "build/ginan_vs_fast/design.json"
name = "ginan_vs_fast-eco"

# Revision B of the faster grade: revision B's export pins and budgets on the grade's routed layout, at the grade's
# period. The netlist and function are the grade's (make fast-src writes the copy and its design description).
[files]
synth = "build/ginan_vs_fast/1_synth.v"
def = "build/ginan_vs_fast_eco/eco.def"
gds = "build/ginan_vs_fast_eco/eco.gds"

# MODES
# The grade's constraints: the core clock at 833 ps in func_eco; scan shift at 10 ns, as in every configuration.
[[mode]]
name = "func_eco"
sdc = ["constraints/func_eco_fast.sdc"]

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

# FROZEN GRADE
[frozen]
start = "build/ginan_vs_fast/6_final.def"
keep = ["logic", "clock_tree", "outline", "pins"]
except = ["exp_*"]
reason = "revision B moves the export pins to the north edge of the west leg; every other pin stays"

# POWER
# The workload's steady state, between the figures that its run prints.
[power]
mode = "func_eco"
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# MACROS
# The kit's register-file model has other ports than its LEF, so both macros use our own models.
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

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q", "u_ring_node.u_registers.acknowledge", "u_core_reset.reset_stage[1]"]
reason = "the ring handshake's request and acknowledge levels and the core reset each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_data_q", "u_ring_node.access_write_q", "u_ring_node.access_address_q"]
reason = "held from before the request rises until the acknowledge; the core acts on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_registers.read_data"]
reason = "held from the acknowledge until the request falls; the node captures it on the synchronized acknowledge"
