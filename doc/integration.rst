Ginan-VS integration notes
==========================

``ginan_vs`` is a hard block of the GPU, placed twice. Both instances use
one GDS and one set of views, because the register ring addresses its nodes
by position and no strap pin tells them apart. We deliver the block in
four revisions. The base keeps the export pins on the east edge of the
south leg. Revision B moves them to the north edge of the west leg and
tightens the export and attribute budgets, for a top in which the primitive
assembler has moved. Revision C is the base with HALT added to CONTROL in
metal alone, on the base's spare cells, and revision D is revision B with
the same change in metal. The ports, their protocols and the registers are
specified in ``doc/interface.rst``.

Outline
-------

The outline is an L: a bounding box of 315.36 x 157.68 um less a north-east
notch of 126.14 x 78.84 um whose south-west corner is at (189.216, 78.84)
um. The notch belongs to the top and holds the tiler's buffers. Nothing of
the block lies in it on any layer: no row, cell, pin, supply strap, route or
obstruction.

LEF has no L-shaped macro, so the abstract's SIZE is the bounding box. Its
obstructions cover every layer from the wells to M9 and Pad over the L and
leave the notch open, so the top can route through the notch on every layer.
A placer that reserves a block's whole SIZE must be told that the notch's
rows belong to the top. Over the L the top routes nothing of its own.

Pins
----

Signal pins sit on the die edge, on M4 or M6 on the west and east edges and
on M5 or M7 on the south and north edges. The table gives the base's pins
with the spans of run 10, in coordinates from the die's south-west corner.
The floorplan script places clk and rst_n at fixed points.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - pins
     - edge
     - layers
     - span or place, um
   * - ``attr_*`` (131)
     - west
     - M4, M6
     - y = 33.7 to 67.5
   * - ``ld_*`` (141)
     - west
     - M4, M6
     - y = 80.8 to 88.5
   * - ``exp_*`` (131)
     - east, south leg
     - M6
     - y = 15.2 to 31.8, in bus order
   * - ``ring_*`` (22)
     - south
     - M5, M7
     - x = 49.5 to 50.7
   * - ``scan_*`` (36)
     - south
     - M5, M7
     - x = 50.8 to 51.4 and 118.4 to 120.0, scan_mode at 67.9
   * - ``clk``
     - south
     - M5
     - x = 134.028
   * - ``rst_n``
     - south
     - M5
     - x = 136.044

On the base's east edge the export pins run from south to north as
exp_valid, exp_ready, exp_last and then exp_data[0] to exp_data[127] at a
pitch of 0.128 um, so exp_data[127] is nearest the notch.

Revision B removes those pins and places the same 131 pins on M7 along the
north edge of the west leg, over the stretches of the top row that no macro
covers, at one pitch (0.589 um in the trial of
``runs/06_revision_b_trial.rst``). They keep the base's sequence and its
sense round the die: from the notch westward come exp_valid, exp_ready,
exp_last and then exp_data[0] to exp_data[127], so exp_data[0] is the data
bit nearest the notch. Every other pin stays where the base has it.

This order puts exp_ready beside the corridor that carries the export nets
from the export port, and exp_ready has the least slack of the
revision's ports (+40.3 ps at SS on run 12's layout, with sign-off's
extraction) because it drives the port's register enables without a
register of its own.
The opposite order, with exp_data[0] westmost, put exp_ready about 400 um of
route from the export registers and missed setup by 50.7 ps in the trial. If
the top needs that order, the export port must move toward the corridor's
bend (about x = 185, y = 70 um) in a new base. No RTL change helps, since
exp_ready must drive the enables directly.

Power
-----

The supply pins are the block's own mesh, VDD and VSS straps on M8 and M9
(29 pin shapes of each on M9 in run 12). The top's grid
lands on the M9 straps and adds no strap of its own across the L. The notch
has no supply shape of the block.

The specification allows a static drop of 3% per rail from the top's supply
to every cell. The block's own grid, from its M9 pins to its cells, takes
the share below at the workload's power, and the top's grid must stay within
the rest of the 3%.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - power at the workload (estimate)
     - 177.6 mW (base and revision C), 178.6 mW (revision B), 79% in the
       macros (run 12); 178.6 mW (revision D, run 15)
   * - static drop in the block, VDD
     - 0.73% in every revision, 5.1 mV (runs 12 and 15)
   * - static drop in the block, VSS
     - 0.60% in every revision, 4.2 mV (runs 12 and 15)

Clocks
------

Both clocks enter on the south edge and each has a tree of its own inside
the block. The top delivers them at its pins and counts no latency for the
block, because the timing views measure from the clock pins and carry the
block's trees (min_clock_tree_path and max_clock_tree_path of the clock
pins). The ring needs clk to run at least four times as fast as ring_clk.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 22 14 12 12

   * - clock
     - period
     - corner
     - arrival at the registers, early to late
     - mean insertion
     - skew
     - macros' mean
   * - clk
     - 0.952 ns, 10 ns in shift
     - SS
     - 298.0 to 390.5 ps
     - 338.0 ps
     - 34.7 ps
     - 269.5 ps
   * - clk
     -
     - FF
     - 160.7 to 218.1 ps
     - 185.9 ps
     - 28.4 ps
     - 149.5 ps
   * - ring_clk
     - 10 ns, asynchronous to clk
     - SS
     - 90.4 to 111.1 ps
     - 100.8 ps
     - 1.9 ps
     -
   * - ring_clk
     -
     - FF
     - 45.9 to 56.3 ps
     - 51.1 ps
     - 1.7 ps
     -

The figures come from ``make clock-report`` on the base of run 12, one
corner a session. Arrivals carry the 5% derate of the constraints. Insertion
and skew take each pin's midpoint between its early and late arrival. The
macros' clock pins hang on an early branch of the clk tree, about 35 to 70 ps
ahead of the registers, for the macros' hold. Revisions B, C and D keep
the tree.

Resets
------

rst_n resets the core and ring_rst_n the register ring. Both are active low
and may be asserted at any time, because each enters a synchronizer that
clears at once and releases through two edges of its own clock. Each must be
held low for at least two cycles of its clock, with the clock running.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - effect at the ports
   * - rst_n falls
     - attr_ready, ld_ready and exp_valid are low after the second clk
       edge. The ring keeps running and refuses frames to this node.
   * - rst_n rises
     - ld_ready is high from the fifth clk edge, so the first state-load
       beat can be taken at the sixth. No batch is taken until the first
       load has ended.
   * - ring_rst_n falls
     - ring_out_valid and ring_out_start are low after the second ring_clk
       edge. The core's work goes on.
   * - ring_rst_n rises
     - the node takes frames whose start byte is sampled at the fifth
       ring_clk edge or later.

Either reset may be asserted and released without the other. In test
(scan_mode = 1) the synchronizers' asynchronous clears are held off and the
reset comes from the scan chains, so the tester controls it. The timing
views carry setup arcs on rst_n and ring_rst_n, because the block bounds
their delay to its synchronizers to one clk period. The top may time them
against those arcs or treat both resets as asynchronous.

Register ring
-------------

The two instances and the host form one ring: the host drives ring_in of the
first instance, ring_out of the first feeds ring_in of the second, and
ring_out of the second returns to the host. Both instances take the same
ring_clk and may share ring_rst_n. A node drives a byte sampled at
ring_clk edge t after edge t + 8, and the ports are registered at both ends,
so a byte that the host drives after edge h is sampled by the first instance
at edge h + 1, by the second at h + 10, and by the host at h + 19. The host addresses a node by position, with hop count 0 for the
first instance after it and 1 for the second. The ring ports are registered
at both ends, so the link between the instances is one flip-flop to
flip-flop path on ring_clk.

Scan
----

Scan is full scan in 17 chains, stitched by location. Chains 0 to 15 run on
clk and chain 16 on ring_clk, each from scan_in[n] to scan_out[n]. The
chains shift at 10 ns with scan_en = 1 and scan_mode = 1. scan_en opens
every clock gate. The four flip-flops with an asynchronous clear, the first
two stages of each reset synchronizer, stay outside the chains. Every scan
flip-flop has only an inverting output, so a chain of odd length inverts its
data from end to end.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains
     - clock
     - flip-flops each
     - end to end
   * - 0 to 7, 9, 11 to 14
     - clk
     - 602
     - not inverting
   * - 8, 15
     - clk
     - 601
     - inverting
   * - 10
     - clk
     - 603
     - inverting
   * - 16
     - ring_clk
     - 145
     - inverting

The lengths come from the final netlist of run 12, 9,776 scan flip-flops in
all with the 76 spare flops, and revisions B, C and D keep them.

Budgets
-------

A budget is the share of its clock's period that the top may use outside the
block: the largest input delay before an input, or output delay after an
output. It counts from the mean clock arrival at the block's registers,
which the written constraints name as a reference register clock pin. The
smallest delays are 0, so an input must hold until that arrival. The block's
own sign-off assumes a BUFx2_ASAP7_75t_R driving every input and 4 fF on
every output.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 14 14

   * - interface
     - ports
     - base and C (func)
     - B and D (func_eco)
     - shift, shift_eco
   * - attribute input
     - attr_valid, attr_data, attr_last in, attr_ready out, on clk
     - 40%
     - 50%
     - 40%
   * - state load
     - ld_valid, ld_addr, ld_data, ld_last in, ld_ready out, on clk
     - 40%
     - 40%
     - 40%
   * - export
     - exp_ready in, exp_valid, exp_data, exp_last out, on clk
     - 45%
     - 55%
     - 40%
   * - register ring
     - ring_in*, ring_out*, on ring_clk
     - 40%
     - 40%
     - 40%
   * - scan
     - scan_en, scan_mode, scan_in and scan_out on their chain's clock
     - 40%
     - 40%
     - 40%

Every port but exp_ready meets a flip-flop at the edge. exp_ready drives the
enables of the export port's output and skid registers (about 260
flip-flops) directly.

Timing views
------------

The top times the block with its Liberty views, one file per corner, each
written from the revision's routed database and SPEF with that corner alone.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - view
     - corner
     - use
   * - ``ginan_vs_SS.lib``
     - SS, 0.63 V, 100 C
     - setup
   * - ``ginan_vs_FF.lib``
     - FF, 0.77 V, 0 C
     - hold
   * - ``ginan_vs_TT.lib``
     - TT, 0.70 V, 25 C
     - typical timing

The views model mode func (func_eco for revisions B and D), with scan_en and
scan_mode held at 0, and are written without the ports' driving cell, so
that the top's own drivers are not counted twice. Shift mode has no view. At
the top it is held to the shift budgets above, against the shift constraints
of the revision. For flat timing, the revision's netlist, SPEF and
constraints of both modes go together.

Estimates
---------

The macros have typical-only views, which the block derates by 10% at every
corner, and stated power. These figures rest on them and are estimates:

- the block's internal setup and hold at the macros, and so the minimum
  clk period that the timing views state,
- the early clock branch of the macros and the hold margin at their
  inputs,
- the power at the workload and the static drop in the block.

The port arcs of the timing views run through standard cells alone, since
every port is registered at the edge, so they do not rest on the macros.

View sets
---------

``make handoff`` writes one folder of views for each revision, and ``make
handoff-check`` reads each folder back. A revision's views are one set and
must not be mixed with the other's.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - revision
     - folder
     - for a top
   * - base
     - ``build/ginan_vs/handoff/base``, constraints ``ginan_vs_func.sdc``
       and ``ginan_vs_shift.sdc``
     - with the primitive assembler east of the south leg
   * - B
     - ``build/ginan_vs/handoff/revision_b``, constraints
       ``ginan_vs_func_eco.sdc`` and ``ginan_vs_shift_eco.sdc``
     - with the primitive assembler north of the west leg
   * - C
     - ``build/ginan_vs/handoff/revision_c``, constraints
       ``ginan_vs_func.sdc`` and ``ginan_vs_shift.sdc``
     - as the base, with HALT in CONTROL
   * - D
     - ``build/ginan_vs/handoff/revision_d``, constraints
       ``ginan_vs_func_eco.sdc`` and ``ginan_vs_shift_eco.sdc``
     - as revision B, with HALT in CONTROL

Each folder holds the GDS, the abstract LEF, the three Liberty views, the
netlist, the SPEF and the constraints of both modes. Revision B keeps the
base's clock trees, macros, scan chains and every pin but the export pins,
so everything in these notes but the export pins and budgets holds for both.

The read-back requires that no shape of the GDS and no pin or obstruction of
the abstract reaches into the notch. It reads the abstract and every
corner's Liberty view into the router and requires the same 463 signal pins
with the same directions in each. It requires parasitics in the SPEF for
every net of the netlist with two or more terminals, and no parasitics for a
net that the netlist lacks. It reads each mode's constraints into the timer
with the netlist and SPEF, and fails on any warning while the constraints
are read. On the three revisions of run 12 it passed. Each netlist has 33
single-terminal nets without parasitics (unused outputs), and the timer,
with the flow's own extraction, gave a worst setup slack of +30.1 ps at SS
and a worst hold slack of +13.0 ps at FF for the base and revision C in
mode func, and +29.5 ps and +13.0 ps for revision B in mode func_eco.
Sign-off's own extraction gives the figures of the README.

Spare cells and revision C
--------------------------

From release 1.1 the base carries 76 groups of spare cells for changes in
metal alone, 760 RVT cells in all (1.2% of the placed standard cells,
85.3 um2). Every standard cell lies within 25 um of route on M2 to M5 of a
group, which the floorplan check measures on each layout. Groups run down
every channel between facing register-file columns and the pocket between
the instruction banks, and a grid covers the open logic, clear of the
macro halos and revision B's export corridor. ``doc/plan.rst`` derives
their places.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - cell (RVT)
     - count
     - as delivered
   * - SDFHx1
     - 76
     - D tied low, SE on scan_en, CLK on the core clock tree, in a scan
       chain
   * - NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, BUFx2
     - 76 each
     - inputs tied low, output open
   * - INVx1
     - 152
     - inputs tied low, output open
   * - TIELOx1
     - 76
     - one a group, holding its 18 inputs

The spare flops lengthen the scan chains to 601 to 603 flops on clk, and
the chain on ring_clk keeps its 145. A top's test program must use the
chain lengths of the revision it tests.

Revision C uses nine spares near the ring node (two NAND2, two INV, one
each of NOR2, AOI21, OAI21, AOI22 and the flop) and moves two pins of base
cells to new nets. It changes M1 to M5 and the vias V1 to V4 only. V5 to M9,
every cell and its place, the clock tree, the scan chains, the pins and the
abstract's outline are the base's, so its abstract matches the base's,
while its GDS, netlist, SPEF and timing views are its own. Revision C's ECO report
(``make metal-report``, runs/12_revision_c.rst) lists the spares used and
left.

Revision D makes revision C's change on revision B's routed layout
(``make eco-metal``, runs/15_revision_d.rst). Revision B's ECO left the
spares and the ring node's logic as the base has them, so it takes the
same nine spares, changes the same 22 nets on M1 to M5, and keeps every
cell, V5 to M9, the clock tree, the scan chains and revision B's pins. Its
abstract matches revision B's, and its GDS, netlist, SPEF, timing views
and constraints are its own. Its constraints name another register as the
reference of the port budgets than revision B's do, one with less common
clock path with the export registers, so a top that times revision D with
its views reads the export outputs at +19.8 ps where revision B's read
+36.4 ps (sign-off, from the mean arrival, +56.7 ps for both).

Speed grades
------------

From release 1.2 the block comes in two speed grades. The base grade runs
the core clock at 952 ps (1.05 GHz); the faster grade, ``ginan_vs_fast``,
at 833 ps (1.2 GHz), both at SS with the same derates. The faster grade has
revision C's function (HALT in CONTROL) and the base's outline, pins,
layers, macro places and spare cells, so its abstract drops into the base's
slot. Its masks are its own: a new mask set, not a metal change.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 18 22 24 10

   * - revision
     - grade
     - function
     - slot
     - configuration, modes
     - views (make target, folder)
     - state
   * - base
     - 952 ps
     - base
     - primitive assembler east of the south leg
     - ``signoff/ginan_vs.toml``, func and shift
     - ``handoff-base``, build/ginan_vs/handoff/base
     - released 1.0, 1.1
   * - B
     - 952 ps
     - base
     - primitive assembler north of the west leg
     - ``signoff/ginan_vs_eco.toml``, func_eco and shift_eco
     - ``handoff-revision_b``, build/ginan_vs/handoff/revision_b
     - released 1.0, 1.1
   * - C
     - 952 ps
     - HALT
     - as the base
     - ``signoff/ginan_vs_metal.toml``, func and shift
     - ``handoff-revision_c``, build/ginan_vs/handoff/revision_c
     - released 1.1
   * - D
     - 952 ps
     - HALT
     - as revision B
     - ``signoff/ginan_vs_eco_metal.toml``, func_eco and shift_eco
     - ``handoff-revision_d``, build/ginan_vs/handoff/revision_d
     - release 1.4
   * - fast
     - 833 ps
     - HALT
     - as the base
     - ``signoff/ginan_vs_fast.toml``, func and shift
     - ``fast-handoff-fast``, build/ginan_vs_fast/handoff/fast
     - released 1.2
   * - B of the faster grade
     - 833 ps
     - HALT
     - as revision B
     - ``signoff/ginan_vs_fast_eco.toml``, func_eco and shift_eco
     - ``fast-handoff-revision_b``, build/ginan_vs_fast/handoff/revision_b
     - released 1.3

The faster grade has no revision with the base's function: its function is
revision C's in both pin placements. At 952 ps HALT is in revisions C and
D, one for each pin placement. Each set holds the GDS, the abstract
(LEF), the netlist, the SPEF, Liberty views at SS, FF and TT and the
constraints of both modes, and ``make handoff-check-REVISION`` (with the
``fast-`` prefix in the grade) reads it back. The read-back holds each
mode's clk period to the configuration's: 952 ps or 833 ps in the
functional modes, 10 ns in shift.

The faster grade's views are one set of their own, in
``build/ginan_vs_fast/handoff/fast`` (``make fast-handoff``, read back by
``make fast-handoff-check``), with the constraints ``ginan_vs_func.sdc``
at 833 ps and ``ginan_vs_shift.sdc``. Its port budgets are the base's shares
of the shorter period: attribute input and state load 333 ps, export
375 ps, each counted from the block's mean clock arrival as in the base.
A top that takes the faster grade must time it with the faster grade's
views and budgets, and its scan chains are its own (the chain lengths of
the grade's floorplan check).

Revision B of the faster grade is revision B's ECO on the grade's released
layout: the export pins in the places of the base's revision B, in the same
order, and every other pin, the outline, the macros and the clock tree as
in the grade, so its abstract drops into revision B's slot (``make
abstract-compare-eco`` holds the two abstracts to each other). Its
functional mode is func_eco at 833 ps, with revision B's shares of the
shorter period: export in and out 458 ps outside the block (55%),
attribute input 417 ps (50%), state load 333 ps (40%), and the ring 40% of
10 ns. Its views carry these constraints (``ginan_vs_func_eco.sdc`` and
``ginan_vs_shift_eco.sdc``). The ECO swaps the export port's 133 registers
to SLVT in place and clones the load enable's gate into eight, so the
grade's revision B and the grade differ in the export port's cells as
well as its pins, with the same function.
Its worst hold slack in the block is +4.6 ps at FF (run 14, sign-off's
extraction), on scan links that start at the SLVT export registers; the
grade has +10.9 ps. Hold inside a block can read a few ps worse in flat
timing at a top than in the block alone, so a top that takes the grade's
revision B should time those links flat at FF, with the revision's
netlist and SPEF.
