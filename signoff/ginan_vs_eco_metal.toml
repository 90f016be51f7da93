include = "signoff/ginan_vs.limits.toml"
design = "build/ginan_vs_metal/design.json"
name = "ginan_vs-eco-metal"

# The reference of the equivalence check is the patched RTL's own synthesis.
[files]
synth = "build/ginan_vs_metal/1_synth.v"
def = "build/ginan_vs_eco_metal/metal.def"
gds = "build/ginan_vs_eco_metal/metal.gds"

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

# FROZEN REVISION B
# Every cell, fill and tie cell stays where revision B has it, and only the changed nets are routed, on M2 to M5.
[frozen]
start = "build/ginan_vs_eco/eco.def"
keep = ["base_layers", "clock_tree", "outline", "pins"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_26_flop", "u_ring_node.u_registers.halt_q$_DFFE_PP_"]
reason = "revision D is revision C's metal-only change on revision B's spare cells, so the masks from V5 up are kept; the spare flop spare_26_flop that holds HALT takes the RTL register's name so that the equivalence checker pairs it, and keeps its cell, place and clock net (flow/metal.tcl prints the spare it takes)"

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

# POWER
[power]
mode = "func_eco"
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
