Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, from the requirements and the plan alone. They worked concrete cases
through it and reported only faults they could show. A second reading of
the plan added four cases that held (R1 to R4). A fifth, that the register
files cannot write one component of a pair, did not: the register file has
a write mask per bit. The release 1.1 section of the plan (spare cells
and revision C) was reviewed the same way, with its cases worked from the
RTL, the flow scripts and the run records (rows 13 to 17), and so was
the release 1.2 section (the faster grade, rows 18 to 22), the release
1.3 section (revision B of the grade, rows 23 to 27) and the release 1.4
section (revision D, rows 28 to 31). Each row gives
the failing case, its severity, the fix now in the specification, and the
test or run that covers it. Testbench runs are named by their plusargs in
design.json, revision C's in its patched copy.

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
       vertex_cycles_per_bundle); ``make throughput`` measures the
       shortfall below the condition, which stays open (2.44 cycles per
       vertex at N = A = E = 1)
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
   * - 13
     - With HALT at 1, batch k ends on a RETURN on an empty stack and RUN
       falls before the next launch decision, while batch k+1 already
       fills its input half. The host sees STACK_UNDERFLOW with BUSY low
       and starts a load of a corrected program, which is granted only
       with no full input half, so ``ld_ready`` never rises.
     - high
     - A halted block keeps the batches it has taken and a load waits for
       them. The recovery is a core reset (held batches dropped, memories
       kept, RUN 1, HALT 0), then the load, then HALT again
       (interface.rst, revision C).
     - revision C's bench run ``+test=halt_recovery``; the recovery rule
       in the specification
   * - 14
     - A detailed reroute of the changed nets on the routed database moves
       neighbouring M6 and M7 wiring, which carries the clock tree and the
       only east-west tracks over the register-file columns, so nets that
       revision C never touched change on masks it must keep.
     - high
     - The changed nets are routed on M2 to M5 in a scratch session from
       the base DEF with every other net fixed, and their wiring is
       spliced into the patched DEF. Existing nets are tapped at or below
       M5, and the held layers come from the frozen check's result.
     - the metal-only stage's scratch-session routing
       (flow/metal_route.tcl); sign-off's frozen check on
       signoff/ginan_vs_metal.toml, which held V5 to M9 in run 12
   * - 15
     - A regular grid of about 88 spare groups at a 14.5 um pitch can
       fall into the halos of lane 0's register-file columns and leave a
       12.8 um channel empty. A cell there is about 76 um of route from
       the nearest group with M6 unavailable, three times the 25 um aim.
     - medium
     - A line of groups at most 25 um apart down every channel between
       macro columns and in the pocket beside the instruction banks, then
       the grid in the open logic. Reach is route distance on M2 to M5
       around the macros (plan.rst, spare cells).
     - the channel lines; the floorplan check's spare reach limit of
       25 um (``make check``), failing on a floorplan with an empty
       channel (``make check-cases``)
   * - 16
     - The kit has no MUX2, so HALT's hold multiplexer, the RUN clear and
       the read-back of bit 1 take about ten cells, with three NAND2 and
       four INV among them, more than one spare group holds.
     - medium
     - Groups of x1 cells that the kit has (scan flip-flop, NAND2, NOR2,
       two INV, AOI21, OAI21, AOI22, BUF), and the change counted against
       the base netlist's own nets: one flop and eight gates, with two
       NAND2 and two INV, from two groups (plan.rst, revision C).
     - the group contents; revision C's ECO report (spares used by type)
       and the equivalence proof of its netlist
   * - 17
     - A spare scan flip-flop with every input tied has SE low, so in
       shift it loads its tied D and the chain that holds it stops
       shifting.
     - medium
     - Only D is tied. SE is on the scan_en tree, and the spares are
       placed before scan stitching, so each spare flip-flop sits on a
       chain.
     - the SE rule; the scan shift simulation through every chain
       (``make scan-shift``)
   * - 18
     - The Makefile reads every file in rtl/ and builds into
       build/ginan_vs, and func.sdc sets 952 ps outright. A grade copy of
       fma32 in rtl/ is a second module in the base's synthesis, a top
       parameter with the grade as default makes the base synthesize the
       grade's logic, and a wrapper that sets 833 ps and sources func.sdc
       is reset to 952 ps.
     - high
     - The grade has its own design description, file list and build
       folder: ``make fast-src`` writes revision C's patched copy with the
       grade's modules from fast/rtl/ laid over it, and ``make GRADE=fast``
       builds it in build/ginan_vs_fast with fast/grade.mk and
       fast/flow.tcl. func.sdc takes the period from a variable with a
       952 ps default, which constraints/func_fast.sdc sets to 833 ps. The
       flow scripts read a grade's settings only through FLOW_SETTINGS,
       which the base's build leaves empty.
     - the base's synthesis, final DEF and revision B's and C's DEFs and
       netlists rebuilt bit for bit as released after each change to the
       common flow scripts (run 13); ``make signoff`` over the four
       configurations with the record checks of the three released ones
   * - 19
     - An anticipator that is one place short, or a moved register, gives
       the grade registers with other next-state functions than the
       base's, so a register-by-register proof against the base's RTL
       reports counterexamples, and the plan's fallback never applies.
     - medium
     - The grade's netlist is proved against the grade's own RTL. A
       changed unit is compared with the base's at its result outputs
       across the same latency, by a sequential run where the checker
       decides and otherwise by aimed vectors and random runs against the
       model.
     - ``make fast-equiv`` on the grade's final netlist. The grade closed
       without an RTL change (run 13), so fast/rtl/ is empty and no unit
       needed the comparison
   * - 20
     - At 833 ps both the scalar slot's E2 and E3 paths were thought to
       need about 83 ps, with the scalar result due at edge 5, so moving
       work from E2 to E3 only moves the miss; an anticipator in the FMA
       needs a one-place correction in E4 that the plan did not charge.
     - medium
     - The cuts are planned from a report of every stage's slack at
       833 ps (``make stage-slack``), and scalar work moves only where E1
       or E4 have the slack.
     - the stage slack report of the grade's first placement in
       runs/13_fast_grade.rst: no stage below zero at placement (worst
       +14.3 ps, lane 0 scalar E2), so no stage was cut
   * - 21
     - Routed utilization is 62.9% of the L's core against a limit of 65%,
       about 815 um2, 8.5% of the standard-cell area, while anticipators in
       four FMAs, sizing within 119 ps of the worst and hold buffers after
       threshold swaps could pass that.
     - medium
     - A trial synthesis and placement at 833 ps gives the grade's area
       before levers are chosen, and RTL cuts come ahead of sizing.
     - the cell figures and the routed floorplan check of the grade
       (``make signoff``: cell-figures-fast, floorplan-routed-fast), and
       the area and threshold mix in runs/13_fast_grade.rst
   * - 22
     - Both pin placements may ship, but with 55% outside exp_ready keeps
       346 ps inside at 833 ps, and it cannot be registered (finding 6). A
       grade with the base's function also lacks revision C's HALT.
     - medium
     - The grade's function is revision C's, with revision C's bench and
       model patches on the locked bench (and fast/tb.patch, which locks
       the halt sweep's clocks at 833 ps). Revision B was tried on the
       grade's first routed layout at 833 ps: the outputs missed by 54 ps
       from x1 output registers, so the grade's output registers are x4,
       and exp_ready into the enables is left at -13.6 ps on the final
       layout, for the job that signs off revision B of the grade.
     - the grade's bench with ``+test=halt`` and
       ``+test=halt_recovery`` (sign-off's bench check of
       signoff/ginan_vs_fast.toml, 16 of 16); the three trials' timing in
       runs/13_fast_grade.rst. Revision B of the grade is not signed off
   * - 23
     - A lever that rebalances the export registers' clock branch in the
       grade's layout re-lays the released grade: its final DEF and its row
       (+29.3 ps, +10.9 ps) are no longer rebuilt, the frozen table and the
       ECO report compare against a tree that never shipped, and the grade
       with the base's pins changes masks in a release that keeps it.
     - high
     - Every lever runs inside the ECO, on the grade's released routed
       layout, which no ECO setting reaches. A re-laid grade would be a
       release of its own.
     - ``make released-check`` in ``make signoff``: the grade's final DEF
       and the other released netlists and DEFs against release 1.2's
       hashes (runs/released.sha256), and the grade's record check
   * - 24
     - The export registers' arrivals behind the levers (about 50 ps early
       at SS and late at FF) come from the grade's first layout. The final
       layout's sign-off clocks check holds port-path registers within
       41.7 ps of the mean, and the outputs launch from the same
       registers, so a change that helps exp_ready at SS can take it from
       the outputs.
     - medium
     - The arrivals are read on the final layout before a lever is chosen
       (``make export-timing``: -4.5 ps at SS and +1.8 ps at FF against
       the core's mean), and every trial row gives the outputs' worst
       slack beside exp_ready's.
     - the trial table of runs/14_fast_revision_b.rst
   * - 25
     - exp_ready loads 133 registers, not about 260, and misses by the same
       13.6 ps at exp_data[29] and exp_last in different groups, so
       splitting its tree by register group leaves the shared route and
       the enable gate's tree as they are.
     - medium
     - The load enable's gate (OR2, 383 load pins) and its tree of 15
       buffers and inverters give way to eight clones of the gate, each
       beside a cluster of its loads split by place and fed from the end of
       the route, and the route's repeaters are SLVT and kept from repair.
       The export registers take SLVT in place, and the base's hold buffers
       on exp_ready come out.
     - the ECO's timing on sign-off's extraction for each lever (trial
       table of runs/14_fast_revision_b.rst), sign-off's frozen check
       (cloned gates and sizes only) and the equivalence proof of the
       revision's netlist
   * - 26
     - ``make eco`` and the grade's ECO both run flow/eco.tcl and
       flow/fix.tcl with only the constraints differing, so a buffer
       removal or a tree split written there also runs for the base and
       moves revision B's eco.def and row, and editing a grade setting
       does not run the grade's ECO again.
     - medium
     - The levers are off unless the build names ECO settings
       (ECO_SETTINGS, fast/eco.tcl in fast/grade.mk), and the ECO's rule
       lists the ECO settings and the flow settings as inputs.
     - ``make released-check`` (revision B's eco.def and eco.v); the base's
       revision B was rebuilt after the change and came out as released
   * - 27
     - The hand-off script reads constraints/MODE.sdc unless the build names
       another file, so the grade's revision B views would carry
       func_eco.sdc at 952 ps and 523.6 ps outside for export, where
       833 ps leaves 458 ps, and the read-back passes because the
       constraints load.
     - medium
     - The grade's build names func_eco_fast.sdc and shift_eco.sdc for
       revision B's modes, and the read-back holds each written SDC's clk
       period to the configuration's (its design description in the
       functional modes, 10 ns in shift).
     - ``make handoff-check-cases`` (an SDC at 952 ps read where 833 ps is
       expected fails); the grade's revision B view written with the base's
       constraints failed the read-back once, and the proper view passes
       (runs/14_fast_revision_b.rst)
   * - 28
     - runs/released.sha256 and the Makefile's released files hold release
       1.2's seven files, and release 1.3 gave only the prefixes 0878ff62
       and 359819ba for the grade's revision B, so a comparison with
       release 1.3 has no reference for it. The only rule that adds lines
       writes every line from the current builds, and after a change to
       the metal scripts it would take a changed revision C as released.
     - high
     - The grade's revision B was rebuilt in a clean clone of release 1.3
       before any other change, its eco.def and eco.v came out equal to
       the two prefixes, and their full hashes were appended in a commit
       of their own. The hash file is not written from the working builds
       in this release.
     - ``make released-check`` in ``make signoff``, nine files
   * - 29
     - Revision C's metal rules take their constraints from the exported
       SDC_FILE, which every base stage stamp hashes. Set for revision D
       as a target-specific or command-line variable, it reaches the
       prerequisites too, so the base and revisions B and C would be
       synthesized and laid out again with the 50% and 55% budgets.
     - medium
     - The metal stages are one set of rules with the start and the
       constraints as arguments, revision C's being the base's final
       layout and constraints/func.sdc. The constraints reach the router
       only in the recipes' environment, and revision D's rules list
       func_eco.sdc and func.sdc, which it sources, as inputs.
     - ``make released-check`` after revision D was built in the same
       folder; revision C came out bit for bit
   * - 30
     - The floorplan and spare reach check holds exp_ pins to the east edge
       on M4 or M6. Revision B's 131 export pins are on M7 on the north
       edge of the west leg, so the check fails on every revision B layout
       whatever the reach.
     - medium
     - With EXPORT_PINS=north the check holds the export pins to M7 on the
       north edge of the west leg, in bus order along x. ``make check-eco``
       names it and reads spare reach on revision B's eco.def before the
       change.
     - ``make check-cases`` (an export pin off the north edge fails under
       that rule); ``make check-eco`` on revision B's layout
   * - 31
     - The plan named a 16-run bench (revision C's has 12, and sign-off
       allows twelve at most), compared the export paths with +35.8 ps
       (revision B's worst path, in the lanes) and the HALT paths with
       +36.2 ps (the base's worst). A loss of some 270 ps on the changed
       nets, or of the export margin, would pass unseen, and hold had no
       reference.
     - medium
     - Revision C's 12 runs; the export paths against +40.3 ps (exp_ready)
       and +56.8 ps (outputs, sign-off), and the changed nets against
       +310.7 ps setup and +28.9 ps hold.
     - the before-and-after table and the metal report of
       runs/15_revision_d.rst
