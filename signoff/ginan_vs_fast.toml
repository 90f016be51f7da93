include = "signoff/ginan_vs_fast.limits.toml"
design = "build/ginan_vs_fast/design.json"
name = "ginan_vs_fast"

# The faster grade: revision C's function with the grade's own modules (make fast-src writes the copy and its design
# description), built by make GRADE=fast in a folder of its own.
[files]
synth = "build/ginan_vs_fast/1_synth.v"
def = "build/ginan_vs_fast/6_final.def"
gds = "build/ginan_vs_fast/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# The workload's steady state, between the figures that its run prints.
[power]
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
modes = ["func"]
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
