Run 15: revision D
==================

Revision D is revision C's change, HALT in CONTROL, made in metal alone on
revision B's released routed layout: revision B's pins, constraints
(func_eco, shift_eco) and budgets at 952 ps, revision C's patched RTL,
bench and model. It is built by ``make eco-metal`` into
build/ginan_vs_eco_metal and signed off with
``signoff/ginan_vs_eco_metal.toml`` (sign-off name ginan_vs-eco-metal). The
flow is that of commit 5fff24e. Figures named "router" come from the
router's timer, those named "sign-off" from the sign-off run. The record
run's extraction of revision D and revision B's own (``signoff run --only
parasitics``) were read by ``make export-timing`` and ``make
path-groups``, one corner a session.

Released hashes first
---------------------

runs/released.sha256 held release 1.2's seven files. Before any other
change, release 1.3 (commit 22fa016) was cloned afresh and the grade's
revision B rebuilt there (``make fast-final``, then ``make fast-eco``):

.. code-block:: text

   0878ff627caaf41a7e7138b3c2cb48a540f22981728cd8a71f14d428a7e25f41  build/ginan_vs_fast_eco/eco.def
   359819ba08a2b14f9deef8771685e09d66e442c13d6434d4f801c49ccdabc501  build/ginan_vs_fast_eco/eco.v

Both equal the prefixes that release 1.3 states, and commit 0464383
appends them to the hash file and the Makefile's released files. The hash
file was not written again in this release. ``make released-check`` in
the working folder then passed on all nine files after each change to the
metal and ECO scripts (the ECO's log count in commit 5161c19, the metal
rules in 5fff24e), and after the layouts were built again at eight
threads.

The metal stage on revision B
-----------------------------

The stage found the same anchor nets as on the base, and every cell that
it taps came out with the base's cell type and nets:

.. code-block:: text

   before: worst setup slack at the slow corner 17.9 ps
   before: worst hold slack at the fast corner 13.0 ps
   tapped cells: 14
   ok   14 tapped cells with the base's cell types and nets
   changed nets: 22
   held nets: 71140
   router violations: 0

Revision B's ECO left the ring node's logic as the base has it, so the
cone mapped onto the same nets and took the same nine spares as revision
C: eight of group 26 beside the ring node and one NAND2 of group 62
(read_select, 20.1 um from the served logic). spare_26_flop takes the
name u_ring_node.u_registers.halt_q$_DFFE_PP_. 75 spares of each type
are left, 74 NAND2, 150 INV and all 76 BUFx2. The "before" line is
revision B's own worst path in the router, which lies in lane 1.

Spare reach on revision B's eco.def before the change (``make
check-eco``, export pins held to revision B's rule):

.. code-block:: text

   ok   465 pins on their interface's edge and layers, export on the north edge in bus order
   ok   spares: 76 groups, 760 cells (...), inputs tied, outputs open, flops chained, none in the corridor
   ok   spare reach: 66058 standard cells within 19 um of route of a spare group, farthest _064659_ at (118.1, 34.4)
   floorplan check: passed

Before the check took the rule, it failed on every export pin of
revision B (design-review finding 30). ``make check-cases`` now also shows
it rejecting an export pin left on the east edge under that rule:
``FAIL 1 pin faults: {exp_ready off the north edge}``.

Metal report
------------

``make eco-metal-report`` against revision B's eco.def:

.. code-block:: text

   cells       count
   added           0
   removed         0
   resized         0
   moved           0
   renamed         1
     spare_26_flop is now u_ring_node.u_registers.halt_q$_DFFE_PP_
   spares: 684 and 76 tie cells, used 9
   other cells with a pin on another net: 2 (_072910_ _086800_)
   nets with other pins: 22
   clock tree: 639 nets, 0 with other pins
   pins changed: 0
   METAL REPORT PASS

The layers are those of revision C: M1 to M5 and V1 to V4 change on the
22 nets, and V5 to M9 are kept. The two base cells with a moved pin are
RUN's next-state gate and the read data register's next-state gate. Sign-off's
frozen check on revision B's eco.def passed 13 of 13 (base layers, clock
tree, outline, pins, and V5 to M9 with 0 changes each), with the rename
as its one listed exception.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - path, corner
     - reference
     - revision B, this build
     - revision D
   * - exp_ready into the enables, SS (router, sign-off's extraction)
     - +40.3 ps (run 12)
     - +40.3 ps
     - +40.0 ps
   * - export outputs, SS (sign-off)
     - +56.8 ps (run 12)
     - +56.8 ps (release run)
     - +56.7 ps, exp_data[82]
   * - export outputs, SS (router, sign-off's extraction)
     -
     - +36.4 ps
     - +19.8 ps
   * - changed nets, setup at SS (stage's extraction)
     - +310.7 ps (revision C)
     -
     - +310.5 ps
   * - changed nets, hold at FF (stage's extraction)
     - +28.9 ps (revision C)
     -
     - +28.9 ps
   * - exp_ready, hold at FF (router, sign-off's extraction)
     -
     - +78.1 ps
     - +78.1 ps
   * - block, setup at SS and hold at FF (sign-off)
     - +35.8 ps, +13.1 ps (revision B's row)
     -
     - +35.8 ps, +13.1 ps

The router's export outputs lose 16.6 ps against revision B, and sign-off's
do not (-0.1 ps). The data path to exp_data[82] is the same in both, to
the picosecond. What differs is the register that the constraints take as
the reference of the port budgets, the one whose clock arrival is nearest
the mean: revision B's constraints pick
u_export_unit.u_buffer.entry[6][10] (308.7 ps, 36.0 ps of common path
with the export register), and revision D's pick a register of lane 0's
scalar slot (308.4 ps, 19.6 ps of common path). Many registers lie within
a fraction of a ps of the mean, and the rename of the spare flop is enough
to change the choice. Sign-off measures the budget from the mean arrival
itself and reads +56.7 ps. The hand-off constraints of each revision name
their own reference register, so a top that times revision D with its own
views sees the +19.8 ps that the router shows. It is still positive and
is listed in the README.

Path groups
-----------

``make path-groups`` with PATH_SCAN_EN=held on both layouts. At FF the
five worst groups are the same, within 0.1 ps (+13.1 ps, lane 0's scan
links). At SS only the export output group moved, for the reason above:

.. code-block:: text

   revision B
   1        +35.6    14     15       6    841.3      5.8    367.1    325.5   +41.6    30.3   +11.3  none
   2        +36.4    92      0      11    272.8     70.4    364.5    308.7   +55.7    36.0   +19.8  output budget
   4        +40.3   133      2       6    218.5     46.1    888.0    309.4  +578.6     0.0  +578.6  input budget
   revision D
   1        +19.8    93      0      11    272.8     70.4    364.5    308.4   +56.1    19.6   +36.5  output budget
   2        +35.6    14     15       6    841.3      5.8    367.1    325.5   +41.6    30.3   +11.3  none
   4        +40.0   133      2       6    218.5     46.1    888.3    309.4  +578.9     0.0  +578.9  input budget

Function and scan
-----------------

- Equivalence (``make eco-metal-equiv``): revision D's netlist against
  revision C's patched RTL, with the patched copy's synthesis as the hints,
  EQUIVALENT (exit 0) in 34 s. Sign-off's equiv check proved all 142
  outputs, 9,839 next states and 5,228 macro inputs against revision C's
  patched synthesis.
- Bench: sign-off ran revision C's twelve runs on revision D's design
  description (revision C's copy), halt and halt_recovery among them, and
  each gave BENCH PASS. The workload reads 1.0 cycle per vertex and
  bundle, and HALT stops RUN four cycles after the faulting issue.
- Scan shift through all 17 chains of revision D's netlist: 18 passed, 0
  failed. The HALT flop is a spare flop on its chain.
- SLVT share 8.1% of standard cells and utilization 63.2% over the L
  (``make cell-figures`` on revision D's DEF), the same as on revision
  B's eco.def in this build.

Hand-off
--------

``make handoff-check-revision_d`` wrote the views in func_eco and
shift_eco and read them back: no shape in the notch, 463 signal pins in the
abstract and in each corner's Liberty view, parasitics for every net of two
or more terminals, and both modes' constraints read with no warning, clk
at 952 ps in func_eco and 10 ns in shift_eco. ``make
abstract-compare-eco-metal`` found revision D's abstract equal to revision
B's (outline, 465 pins, layers, shapes and 40 obstruction shapes). The
comparison's messages call the first abstract the base's and the second
the grade's, since it was written for the grade.

The structure picture of revision D (``scripts/picture.py``) is revision
B's: the nine spares lie in one group's few microns beside the ring node,
which does not show at the picture's scale, so none is committed.

Sign-off
--------

A whole run of ``signoff/ginan_vs_eco_metal.toml`` with ``--record`` at
eight cores gave SIGNOFF PASS with 29 checks passed in 22 minutes and
wrote revision D's row of runs/signoff.csv (commit 2574c86). Beside
revision B's row:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision B
     - revision D
   * - setup at SS, hold at FF
     - +35.8 ps, +13.1 ps
     - +35.8 ps, +13.1 ps
   * - power at the workload
     - 178.6 mW
     - 178.6 mW
   * - drop VDD, VSS
     - 0.73%, 0.60% (run 12)
     - 0.73%, 0.60%
   * - synthesized cells (reference)
     - 56,913
     - 56,922 (revision C's synthesis)
   * - timed endpoints, excepted endpoints
     - 49,200, 132
     - 49,202, 136
   * - wire length
     - 786,049 um
     - 786,194 um
   * - frozen
     - 5 of 5
     - 13 of 13

The sign-off run notes that the design description names
constraints/func.sdc as the flow's constraints while the main mode is
func_eco, as revision B's run does.

The release run
---------------

``SIGNOFF_FLAGS=--release SIGNOFF_SIDE_BY_SIDE=2 make signoff`` in a clean
clone of commit 2574c86, with an empty home folder, passed 47 of 47 items
in 103 minutes. It built the six layouts there from committed files,
compared the nine released files with their hashes (all OK), ran the
project's checks, and ran the six whole sign-off runs two at a time with
five cores each, in the order base and revision C, revisions B and D,
the grade and its revision B. Each gave SIGNOFF PASS under the release
bars, with the lock passing in each and every record figure within its
bound of runs/signoff.csv:

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 12 34

   * - configuration
     - passed
     - record
     - frozen
     - setup, hold, outputs (sign-off)
   * - ginan_vs
     - 29
     - 19 of 19
     -
     - +36.2 ps, +13.1 ps
   * - ginan_vs-metal (C)
     - 30
     - 21 of 21
     - 13 of 13
     - +36.2 ps, +13.1 ps
   * - ginan_vs-eco (B)
     - 30
     - 19 of 19
     - 5 of 5
     - +35.8 ps, +13.1 ps, +56.8 ps
   * - ginan_vs-eco-metal (D)
     - 30
     - 21 of 21
     - 13 of 13
     - +35.8 ps, +13.1 ps, +56.7 ps
   * - ginan_vs_fast
     - 29
     - 21 of 21
     -
     - +29.3 ps, +10.9 ps
   * - ginan_vs_fast-eco
     - 30
     - 21 of 21
     - 5 of 5
     - +19.6 ps, +4.6 ps

Revision B's sign-off output figure in this run, +56.8 ps at exp_data[82],
completes the table above: revision D loses 0.1 ps there. The grade's
design description now names constraints/func_fast.sdc, and the grade's
run no longer notes it; the grade's record figures are unchanged. The
ECO's log line reads 231 repeaters for revision B. The equivalence lines
are shortened here to the verdict, and the whole runs' lines show 0 s,
since each is read from its own log once all have ended.

.. code-block:: text

   pass  flow             worst setup slack at the slow corner: 30.1 ps; worst hold slack at the fast corner: 13.0 ps (3 min)
   pass  eco              revision adds 231 repeaters and moves 131 port buffers; worst setup slack at the slow corner: 17.9 ps; worst hold slack at the 
   pass  metal            after: worst setup slack at the slow corner 30.1 ps; after: worst hold slack at the fast corner 13.0 ps (52 s)
   pass  eco-metal        after: worst setup slack at the slow corner 17.9 ps; after: worst hold slack at the fast corner 13.0 ps (43 s)
   pass  flow-fast        worst setup slack at the slow corner: 23.2 ps; worst hold slack at the fast corner: 11.6 ps (3 min)
   pass  eco-fast         after: worst setup slack at the slow corner 21.2 ps; after: worst hold slack at the fast corner 4.7 ps (62 s)
   pass  released         build/ginan_vs/1_synth.v: OK; build/ginan_vs/6_final.def: OK; build/ginan_vs_eco/eco.def: OK; build/ginan_vs_eco/eco.v: OK; bui
   pass  scan-shift       18 passed, 0 failed (8 s)
   pass  scan-shift-eco   18 passed, 0 failed (8 s)
   pass  reset-xprop      2 passed, 0 failed (0 s)
   pass  cell-figures     SLVT share 7.4% of standard cells, at most 25%; utilization 62.9% over the L, within 0% to 65% (5 s)
   pass  clock-SS         clock report SS: clk insertion 338.0 ps skew 34.7 ps, ring_clk insertion 100.8 ps skew 1.9 ps (3 min)
   pass  clock-FF         clock report FF: clk insertion 185.9 ps skew 28.4 ps, ring_clk insertion 51.1 ps skew 1.7 ps (3 min)
   pass  floorplan        utilization 61.8% over the L's core of 38764 um2, placed; floorplan check: passed (2 s)
   pass  floorplan-routed utilization 62.9% over the L's core of 38764 um2, routed; floorplan check: passed (6 s)
   pass  eco-report       any 1051 1.43%; clock tree: 639 nets, 11124 connections, 10453 cells;  0 differences; ECO REPORT PASS (9 s)
   pass  equiv            Verdict: EQUIVALENT (exit 0) (26 s)
   pass  eco-equiv        Verdict: EQUIVALENT (exit 0) (24 s)
   pass  scan-shift-metal 18 passed, 0 failed (7 s)
   pass  metal-report     spares: 684 and 76 tie cells, used 9; nets rerouted: 22; METAL REPORT PASS (37 s)
   pass  metal-equiv      Verdict: EQUIVALENT (exit 0) (20 s)
   pass  floorplan-eco    spare reach: 66058 standard cells within 19 um of route of a spare group, farthest _064659_ at (118.1, 34.4); floorplan check: 
   pass  scan-shift-eco-metal 18 passed, 0 failed (6 s)
   pass  eco-metal-report spares: 684 and 76 tie cells, used 9; nets rerouted: 22; METAL REPORT PASS (42 s)
   pass  eco-metal-equiv  Verdict: EQUIVALENT (exit 0) (27 s)
   pass  handoff-eco-metal none of 49 layers reaches into the notch; size: 315.360 x 157.680 um, notch from x 189.216 um and y 78.840 um; LEF signal pins
   pass  abstract-eco-metal the grade's abstract has the base's outline, pins, layers, shapes and obstructions (2 s)
   pass  scan-shift-fast  18 passed, 0 failed (9 s)
   pass  cell-figures-fast SLVT share 15.2% of standard cells, at most 25%; utilization 63.3% over the L, within 0% to 65% (7 s)
   pass  clock-SS-fast    clock report SS: clk insertion 397.5 ps skew 29.6 ps, ring_clk insertion 98.4 ps skew 4.1 ps (3 min)
   pass  clock-FF-fast    clock report FF: clk insertion 216.8 ps skew 24.3 ps, ring_clk insertion 50.2 ps skew 3.5 ps (3 min)
   pass  floorplan-fast   utilization 62.0% over the L's core of 38764 um2, placed; floorplan check: passed (2 s)
   pass  floorplan-routed-fast utilization 63.3% over the L's core of 38764 um2, routed; floorplan check: passed (5 s)
   pass  equiv-fast       Verdict: EQUIVALENT (exit 0) (23 s)
   pass  handoff-fast     none of 49 layers reaches into the notch; size: 315.360 x 157.680 um, notch from x 189.216 um and y 78.840 um; LEF signal pins:
   pass  abstract-fast    the grade's abstract has the base's outline, pins, layers, shapes and obstructions (2 s)
   pass  scan-shift-fast-eco 18 passed, 0 failed (7 s)
   pass  eco-report-fast  any 1034 1.40%; clock tree: 634 nets, 11115 connections, 10449 cells;  0 differences; ECO REPORT PASS (9 s)
   pass  eco-equiv-fast   Verdict: EQUIVALENT (exit 0) (28 s)
   pass  handoff-fast-eco none of 49 layers reaches into the notch; size: 315.360 x 157.680 um, notch from x 189.216 um and y 78.840 um; LEF signal pins:
   pass  abstract-fast-eco the grade's abstract has the base's outline, pins, layers, shapes and obstructions (0 s)
   pass  signoff          SIGNOFF PASS ginan_vs: 29 passed;  not applicable: frozen, antenna, rebuilt, levels, faults (0 s)
   pass  signoff-metal    SIGNOFF PASS ginan_vs-metal: 30 passed;  not applicable: antenna, rebuilt, levels, faults (0 s)
   pass  signoff-eco      SIGNOFF PASS ginan_vs-eco: 30 passed;  not applicable: antenna, rebuilt, levels, faults (0 s)
   pass  signoff-eco-metal SIGNOFF PASS ginan_vs-eco-metal: 30 passed;  not applicable: antenna, rebuilt, levels, faults (0 s)
   pass  signoff-fast     SIGNOFF PASS ginan_vs_fast: 29 passed;  not applicable: frozen, antenna, rebuilt, levels, faults (0 s)
   pass  signoff-fast-eco SIGNOFF PASS ginan_vs_fast-eco: 30 passed;  not applicable: antenna, rebuilt, levels, faults (0 s)
