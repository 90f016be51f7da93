Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, from the requirements and the plan alone. They worked concrete cases
through it and reported only faults they could show. A second reading of
the plan added four cases that held (R1 to R4). A fifth, that the register
files cannot write one component of a pair, did not: the register file has
a write mask per bit. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that
covers it. Testbench runs are named by their plusargs in design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With read, collect, four execute stages and a write, the z,w half
       is written at edge 8, when the next bundle already reads the same
       vertex; ``mul r0, r1, r2`` then ``mad r3, c0, r0.wzyx, r3`` reads a
       stale r0.zw.
     - high
     - Read and collect share one cycle; x,y and the z/w scalar write at
       edge 6, z,w and the x/y scalar at edge 7 (plan.rst, the eight-cycle
       loop).
     - bench run ``+test=hazard``; lane assertion that no register-file
       read and write meet on one address at one edge
   * - 2
     - Vertex fetch sends the next draw's first batch in the middle of a
       768-beat state load; the batch runs a mix of old and new bundles.
       After reset a batch can run an unloaded program.
     - high
     - A load is a transaction ending with ld_last; the ports are served
       in the order of their first taken beat; no batch after a core reset
       until the first load ends (interface.rst).
     - bench run ``+test=loads``; ``+test=core_reset``
   * - 3
     - With N = 4 and exp_ready low for 64 cycles, batch b+2 overwrites
       batch b's unexported outputs; an input half freed at batch start is
       overwritten while lane 1 still reads it; N = A = E = 2 runs at 19
       cycles per vertex pair instead of 16.
     - high
     - A batch starts only with its input half complete and its output
       half exported; an input half is freed after both lanes' last read;
       the rate condition 8 max(A, E) + 24 <= 8N is stated.
     - bench runs ``+test=handover``, ``+test=workload`` (FIGURE
       vertex_cycles_per_bundle)
   * - 4
     - The south leg under the notch (about 10,240 um2) cannot take lane 1
       (about 9,500 um2 before halos and hold buffers) while the south-west
       sits near 35%.
     - high
     - Regions sized from their contents at about 62%; lane 1 reaches west
       to about x = 100 um (plan.rst, floorplan).
     - floorplan check's region density on the placed design
       (scripts/check_floorplan.tcl); runs/02_first_placement.rst;
       congestion map in runs/05_clock_tree_and_signoff.rst
   * - 5
     - Macro Liberty power of 1.345 pJ per clock edge per clock pin plus
       the stated estimates gives about 290 mW ungated, against a grid
       sized for 96 mW.
     - high
     - Every macro clock pin is gated by its own clock gate; the grid is
       sized from the current that sign-off counts.
     - sign-off power and ir checks, runs/05_clock_tree_and_signoff.rst:
       178.4 mW with 79% in the macros; the drop is still open
   * - 6
     - A registered exp_ready makes the port move on one vector late: the
       held vector is lost and a taken one is sent again.
     - medium
     - exp_ready drives the export port's register enables directly.
     - bench runs ``+test=exp_ready``, ``+test=stalls``
   * - 7
     - A frame arriving in the two ring_clk edges after ring_rst_n rises is
       lost; with control registers on ring_clk a ring reset changes the
       core's controls.
     - medium
     - Control registers on clk, reset by rst_n alone; requests masked
       during a ring reset; the first frame taken is stated in edges.
     - bench runs ``+test=ring_reset``, ``+test=core_reset``
   * - 8
     - A 50 ps early macro clock at SS is about 25 ps at FF, so hold at the
       macros' 50 ps hold figure fails by about 9 ps at some 5,000 inputs.
     - medium
     - The early branch is sized at FF (about 35 ps there).
     - the clock-tree hold report at FF, runs/05_clock_tree_and_signoff.rst
   * - 9
     - Revision B's export margin assumed 340 um of wire; the farthest new
       pin is about 430 um away and weak repeaters miss by about 180 ps.
     - medium
     - Budget derived from the farthest pin with strong repeaters.
     - runs/06_revision_b_trial.rst
   * - 10
     - The locked attr\_ and exp\_ budgets name mode func, which the
       revision's configuration lacks.
     - medium
     - Those entries are optional in the limits; all others name func*
       and shift*.
     - ``signoff run --early`` on the revision's configuration, which
       passed (runs/06_revision_b_trial.rst)
   * - 11
     - With LANES = 1 the throughput figure is 2.0 against the limit of
       1.0.
     - medium
     - None while two lanes fit; the first synthesis decides.
     - runs/01_first_synthesis.rst
   * - 12
     - The vec4 result writes x,y before z,w and the scalar result the
       other way round, so which one lands last depends on the component.
     - low
     - The scalar result wins on every component both slots write: the
       decoder removes it from the vec4 mask.
     - bench run ``+test=hazard``
   * - R1
     - With a load waiting and batches arriving back to back, the first
       beat of batch k+1 is taken before attr_last of batch k is seen, so
       the load is starved or hangs.
     - high
     - While a load waits, attribute beats are taken one at a time.
     - bench run ``+test=loads``
   * - R2
     - An asynchronous reset assertion reaches the D logic of
       synchronous-reset flip-flops and memory write controls in mid-cycle,
       so a kept memory can be corrupted.
     - high
     - Each reset passes two plain flip-flops after its synchronizer, so
       both edges are synchronous; the minimum pulse is two cycles.
     - bench run ``+test=core_reset``; tests/unit/reset_xprop_tb.sv
       with a two-cycle reset; the reset paths are timed as data; the
       sign-off crossings check of the reset scheme at the first full run
   * - R3
     - Ring accesses that meet a core reset are lost, repeated or never
       answered, and a request still high after release repeats a write.
     - medium
     - The node refuses frames while the synchronized core reset is
       asserted, cancels the pending request, and starts a new one only
       with both handshake sides idle.
     - bench run ``+test=core_reset``
   * - R4
     - Two instances of one GDS with a constant ring address both take the
       same frames.
     - medium
     - Addressing by position: each node decrements the hop count and the
       node that sees zero takes the frame.
     - tests/unit/ring_chain_tb.sv (two chained instances)
