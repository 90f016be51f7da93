Release 1.1: spare cells, the VSS fix and revision C
=====================================================

The base was rebuilt with the halo straps of run 11 and 76 groups of spare
cells, revision B was rebuilt on it, and revision C was made on it in metal
alone. The layouts of this record were built in the working build folder
from the flow of commit 48cac1b. Revision C's layout needs only its RTL
patch, which is in that commit; its bench and model patches came with
commit c7b12fc, before its sign-off run. Each revision had a whole sign-off
run with ``--record``. The release runs from a clean checkout are at the
end.

Spare cells
-----------

``flow/spares.tcl`` placed 76 groups of ten RVT cells (SDFHx1, NAND2x1,
NOR2x1, two INVx1, AOI21x1, OAI21x1, AOI22x1, BUFx2 and a TIELOx1): 26 in
lines down the channels between register-file columns, 30 on the grid over
the open logic and 20 where rows were still out of reach. They are 760
cells, 1.2% of the placed standard cells, and 85.3 um2. The floorplan check
on the placed and on the routed layout:

.. code-block:: text

   ok   17 scan chains, 601 to 603 flops on clk and 145 on ring_clk
   ok   spares: 76 groups, 760 cells (76 AOI21x1, 76 AOI22x1, 76 BUFx2, 152 INVx1, 76 NAND2x1, 76 NOR2x1,
        76 OAI21x1, 76 SDFHx1, 76 TIELOx1), inputs tied, outputs open, flops chained, none in the corridor
   ok   spare reach: 65458 standard cells within 19 um of route of a spare group, farthest _064659_ at (118.1, 34.4)
   floorplan check: passed

``make check-cases`` shows the reach check failing on a floorplan whose
east channel has no spares:

.. code-block:: text

   FAIL spare reach: u_east at (67.6, 20.4) is 63 um of route from the nearest spare group, above 25 um

The scan shift simulation passed through all 17 chains of the base's and of
revision C's final netlists (18 passed, 0 failed each). The count is 1.2%
rather than about 1%, because the places aim at 20 um and keep 5 um of the
25 um for legalization and the width of a group.

Two settings keep the spares through the flow without dont_touch on their
cells. Each group's tie net is dont_touch, since repair otherwise gives
every tie load a tie cell of its own (864 more cells). Repair on the final
global routes changed the threshold of the spare flop that ends chain 9,
so the routing stage puts every spare back to its own cell before fill.

Base
----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - run 10 (4b87cbf)
     - this run (48cac1b)
   * - setup at SS, func
     - +41.8 ps
     - +36.2 ps
   * - hold at FF
     - +12.3 ps
     - +13.1 ps
   * - static drop, VDD and VSS
     - 1.32%, 2.15%
     - 0.73%, 0.60%
   * - power at the workload
     - 177.7 mW
     - 177.6 mW
   * - standard-cell area
     - 9,478.7 um2
     - 9,572.9 um2
   * - SLVT share, utilization routed
     - 8.7%, 62.7%
     - 7.4%, 62.9%
   * - clk insertion and skew, SS and FF
     - 359.3/32.7, 196.2/21.9 ps
     - 338.0/34.7, 185.9/28.4 ps
   * - mutants, coverage of lines and branches
     - 28 of 30, 98.7%, 97.9%
     - 28 of 30, 98.7%, 98.1%

The whole run with ``--record`` gave SIGNOFF PASS (28 passed, the record
written rather than compared). The worst VDD node is now rebuffer7066 at
(68.8, 120.2) um and the worst VSS node _076745_ at (74.2, 119.9) um, both
in lane 0's logic north of the constant RAM, away from any halo.

Worst path groups
~~~~~~~~~~~~~~~~~

``make path-groups`` on the base's layout with sign-off's extraction of the
record run. A group is a pair of start and end modules; "near" counts its
endpoints within 50 ps of its worst. Skew is the launch clock's latency
less the capture clock's, before and after pessimism removal.

Setup at SS (24,628 endpoints in 560 groups):

.. list-table::
   :header-rows: 1
   :widths: 34 8 6 8 14 30

   * - group
     - worst, ps
     - near
     - levels
     - skew, ps
     - what limits it
   * - lane 1 vec4 second component
     - +35.9
     - 14
     - 15
     - +41.3, +11.0
     - E3 leading-zero count into the normalizing shift (AO32 chain, AND4),
       841 ps of cells against 6 ps of wire
   * - lane 0 scalar slot
     - +40.6
     - 81
     - 14
     - +58.9, +21.9
     - the square-root digits into E3's value (four full adders, AO32),
       late launch
   * - lane 0 vec4 first component
     - +41.0
     - 12
     - 26
     - +59.0, +10.0
     - E2 carry-lookahead propagate into E3's leading-zero count (eleven
       AND3)
   * - lane 1 vec4 first component
     - +43.5
     - 8
     - 20
     - +50.6, +4.1
     - the same stage as the line above, in OA331 and AO21
   * - lane 0 vec4 second component
     - +45.7
     - 14
     - 18
     - +59.6, +11.2
     - E2 generate into E3's leading-zero count

Every group is logic inside one execute stage, with cell delay over 98% of
the path and no macro or port on it. Each launch runs 41 to 60 ps behind its
capture before pessimism removal and 4 to 22 ps after, since launch and
capture share most of the tree. The scalar slot's path of release 1.0
(e1_index to e2_linear_sum) is now second in its lane at +40.6 ps.

Hold at FF (24,594 endpoints in 517 groups, scan_en held at 0):

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 14 28

   * - group
     - worst, ps
     - near
     - skew, ps
     - what limits it
   * - lane 0 vec4 second component
     - +13.1
     - 703
     - -28.5, -11.3
     - QN to the next flop's SI, no logic
   * - lane 0 vec4 first component
     - +13.6
     - 714
     - -29.6, -9.4
     - the same
   * - lane 1 scalar slot
     - +13.7
     - 449
     - -26.0, -2.4
     - the same
   * - lane 0 (constant data)
     - +13.7
     - 754
     - -32.4, -8.7
     - the same
   * - lane 0 into lane 1's write pipe
     - +13.9
     - 52
     - -33.6, -9.6
     - the same, between lanes

The kit's scan flop checks SI against the clock whatever SE holds, so the
chain links, a flop's QN wired straight to the next SI with 30 to 38 ps of
cell delay, set hold in every group. Repair's hold margin keeps each at
+13 to +14 ps, and thousands of links sit within 50 ps of the worst.

Revision B
----------

``make eco`` on the new base added 231 repeaters, moved the 131 export
pins and their port buffers, and went through the fix stage with nothing
left to repair. The ECO report:

.. code-block:: text

   base build/ginan_vs/6_final.def: 73320 instances without fill
   eco  build/ginan_vs_eco/eco.def: 73920 instances without fill

   change      instances    share
   added             640    0.87%
   removed            40    0.05%
   resized           283    0.39%
   moved             213    0.29%
   any              1051    1.43%
   largest move 417.47 um

   clock tree: 639 nets, 11124 connections, 10453 cells; 0 differences
   pins changed: 131, of them 131 allowed to move
   ECO REPORT PASS

The spares are part of the base, and the ECO left all 760 in place. The
equivalence checker proved revision B's netlist equal to the RTL.

Revision C
----------

The change adds CONTROL bit 1 HALT (``doc/interface.rst``, ``doc/plan.rst``
section Revision C). The RTL patch adds one register and its gates to
``control_registers.sv``; synthesis of the patched copy gave 56,922 cells
against the base's 56,913. Against the base netlist's own nets the change
is one flip-flop and eight gates, and two pins of base cells move.

The metal-only stage (``make metal``) took about a minute. Its ECO report
(``make metal-report``, scripts/metal_report.py, against the base's DEF):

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
   nets rerouted: 22
   clock tree: 639 nets, 0 with other pins
   pins changed: 0
   METAL REPORT PASS

Spares used, with the Manhattan distance from the centre of the logic they
serve (the CONTROL registers' cells, at (21.6, 16.2) um) and the routed
length of the net that joins each to that logic:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 16 10 20

   * - gate
     - cell
     - instance
     - place, um
     - distance, um
     - routed, um
   * - halt_select
     - AOI22x1
     - spare_26_aoi22
     - 12.96, 11.74
     - 13.1
     - write enable 8.9, data bit 1 7.6
   * - halt_next
     - NOR2x1
     - spare_26_nor2
     - 11.34, 11.74
     - 14.7
     - reset 60.6 (whole net)
   * - halt_flop
     - SDFHx1
     - spare_26_flop
     - 10.18, 11.74
     - 15.8
     - D 0.9, QN 15.6
   * - halt_invert
     - INVx1
     - spare_26_inv_1
     - 11.74, 11.74
     - 14.3
     - 1.0
   * - stack_event
     - NAND2x1
     - spare_26_nand2
     - 11.02, 11.74
     - 15.0
     - status pipe 15.8, 14.9
   * - run_hold
     - AOI21x1
     - spare_26_aoi21
     - 12.04, 11.74
     - 14.0
     - RUN 10.7, to RUN's gate 9.5
   * - read_select
     - NAND2x1
     - spare_62_nand2
     - 27.81, 2.29
     - 20.1
     - perform 22.5, decode 16.1, out 25.1
   * - read_halt
     - OAI21x1
     - spare_26_oai21
     - 12.47, 11.74
     - 13.6
     - old read value 10.3
   * - read_value
     - INVx1
     - spare_26_inv_0
     - 11.58, 11.74
     - 14.4
     - to the read register's gate 11.2

Group 26 has one NAND2, so the second came from group 62, 20 um away.
Spares left: 75 SDFHx1, 74 NAND2x1, 75 NOR2x1, 150 INVx1, 75 AOI21x1,
75 OAI21x1, 75 AOI22x1 and 76 BUFx2. The reset net is the one tapped net
that spans more than a few um; its base wiring lay on M1 to M5, so it was
routed again whole on M2 to M5.

Masks, from the report's piece count and sign-off's frozen check (a trial
run that held every layer):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - layers
     - changed nets
     - mask
   * - M1, V1, M2
     - 22
     - changed (pin access and the new wires)
   * - V2, M3, V3, M4
     - 21
     - changed
   * - V4, M5
     - 15
     - changed
   * - V5, M6, V6, M7, V7, M8, V8, M9
     - 0
     - kept; held in signoff/ginan_vs_metal.toml

The spare flop that holds HALT takes the RTL register's name: with the
spare's own name the equivalence checker found no partner for the new
register and gave no answer (exit 2, INCONCLUSIVE), and with the
register's name it proved the netlist equal to the patched RTL in 34 s.
The frozen check counts the rename as a flop removed from and one added to
the clock tree, so the configuration lists both names under except, with
the reason. The clock net, the cell and its place are the base's.

Timing before and after, from the stage's own extraction:

.. code-block:: text

   before: worst setup slack at the slow corner 30.1 ps
   before: worst hold slack at the fast corner 13.0 ps
   after: worst setup slack at the slow corner 30.1 ps
   after: worst hold slack at the fast corner 13.0 ps
   after: 0 slew, 0 capacitance, 0 fanout violations
   after: changed nets' worst setup slack at the slow corner 310.7 ps
   after: changed nets' worst hold slack at the fast corner 28.9 ps

No spare buffer was needed. ``make metal-report-cases`` shows the report
failing on a layout with a new cell and on one with a moved cell:

.. code-block:: text

   FAIL 1 cells added: patch_gate
   FAIL 1 cells moved: data_gate

Revision C's bench (the patched copy's twelve runs, among them
``+test=halt`` and ``+test=halt_recovery``) passed 12 of 12 in the
four-state simulator; three of them fail on the base RTL. The measured
figure is the specified one: RUN is low at the launch decision four cycles
after the faulting issue, against the earliest launch at five. To stay
within sign-off's twelve runs, the patched bench joins four of the base's
runs into two (``+test=ops,hazard`` and ``+test=core_reset,ring_reset``).
The hand-off views of revision C were written and read back
(``make handoff-check-revision_c``): no shape in the notch, 463 pins in the
abstract and in each Liberty view, and both modes' constraints read with no
warning.

Commits: the spares 3e521f7 to b9bb315, the grid fa4e4a8 and d42d599, the
stage e3fc901 to 3dbcc02, the RTL patch 81f858e, the bench and model
patches 0f1b5d8 to 9b7c6b2.

Sign-off runs
-------------

Each revision had a whole run with ``--record`` on the layouts above, at
5 cores, two of them side by side. Each gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - base
     - revision B
     - revision C
   * - verdict
     - PASS, 28 passed
     - PASS, 29 passed
     - PASS, 29 passed
   * - setup at SS, hold at FF
     - +36.2 ps, +13.1 ps
     - +35.8 ps, +13.1 ps
     - +36.2 ps, +13.1 ps
   * - drop VDD, VSS
     - 0.73%, 0.60%
     - 0.73%, 0.60%
     - 0.73%, 0.60%
   * - power
     - 177.6 mW
     - 178.6 mW
     - 177.6 mW
   * - mutants (all, control)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - coverage (lines, branches)
     - 98.7%, 98.1%
     - 98.7%, 98.1%
     - 98.7%, 98.1%
   * - frozen
     - not applicable
     - 5 of 5 (131 export pins excepted)
     - 13 of 13 (one flop's rename excepted)

Revision C's worst setup path is the base's (lane 1's vec4 slot), and its
figures equal the base's but for the synthesized cell count (56,922) and
the mutants, drawn from the patched copy. Its rtl check leaves 12 points
(the scalar slot's square-root digits) to random runs, as the base's does;
the equivalence checker proved all three netlists equal to their RTL.
Revision B's export outputs met their 55% budget with 56.8 ps to spare
(sign-off, exp_data[82]). exp_ready's path into the port's enables had
+40.3 ps in the router's timer on sign-off's extraction (SS, func_eco).

The rows are in runs/signoff.csv (commits 4b9406c and 2d061e3).

Test command
------------

``.ci/run`` in a clean clone of commit 4b9406c, with an empty home folder,
passed 28 of 28 steps in 16 min 8 s, package installation included. A whole
sign-off run of revision C (5 cores) shared the machine throughout. The
flow took 5 min 40 s to GDS (synthesis 22 s, placement 66 s, clock tree
57 s, routing 157 s, final 34 s), revision C's stage 113 s and its
equivalence check 138 s, and the early sign-off (783 s) and the sign-off
checks of the routed layout (619 s) set the end. Run 10's figure was
15 min 18 s, with 23 steps.

Hand-off views
--------------

``make handoff-check-base``, ``handoff-check-revision_b`` and
``handoff-check-revision_c`` wrote and read back every revision's views on
the layouts above. Each passed: no shape in the notch, 463 pins in the
abstract and in each corner's Liberty view, parasitics for every net with
two or more terminals (33 single-terminal nets without), and both modes'
constraints read with no warning. The timer on the flow's extraction gave
+30.1 ps and +13.0 ps for the base and revision C (func) and +29.5 ps and
+13.0 ps for revision B (func_eco).

Release runs from a clean checkout
----------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_SIDE_BY_SIDE=2
SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 2d061e3, which
holds the three rows. It rebuilt the three revisions from nothing, and
their figures equal those above to the last digit. Its lines:

.. code-block:: text

   pass  flow             worst setup slack at the slow corner: 30.1 ps; worst hold slack at the fast corner: 13.0 ps (5 min)
   pass  eco              revision adds 231 repeaters and moves 131 port buffers; worst setup slack at the slow corner: 17.9 ps; ... (2 min)
   pass  metal            after: worst setup slack at the slow corner 30.1 ps; after: worst hold slack at the fast corner 13.0 ps (95 s)
   pass  scan-shift       18 passed, 0 failed (14 s)
   pass  scan-shift-eco   18 passed, 0 failed (14 s)
   pass  reset-xprop      2 passed, 0 failed (0 s)
   pass  cell-figures     SLVT share 7.4% of standard cells, at most 25%; utilization 62.9% over the L, within 0% to 65% (14 s)
   pass  clock-SS         clock report SS: clk insertion 338.0 ps skew 34.7 ps, ring_clk insertion 100.8 ps skew 1.9 ps (5 min)
   pass  clock-FF         clock report FF: clk insertion 185.9 ps skew 28.4 ps, ring_clk insertion 51.1 ps skew 1.7 ps (5 min)
   pass  floorplan        utilization 61.8% over the L's core of 38764 um2, placed; floorplan check: passed (3 s)
   pass  floorplan-routed utilization 62.9% over the L's core of 38764 um2, routed; floorplan check: passed (11 s)
   pass  eco-report       any 1051 1.43%; clock tree: 639 nets, 11124 connections, 10453 cells;  0 differences; ECO REPORT PASS (16 s)
   pass  equiv            ... Verdict: EQUIVALENT (exit 0) ... (46 s)
   pass  eco-equiv        ... Verdict: EQUIVALENT (exit 0) ... (44 s)
   pass  scan-shift-metal 18 passed, 0 failed (15 s)
   pass  metal-report     spares: 684 and 76 tie cells, used 9; nets rerouted: 22; METAL REPORT PASS (79 s)
   pass  metal-equiv      ... Verdict: EQUIVALENT (exit 0) ... (38 s)
   pass  signoff          SIGNOFF PASS ginan_vs: 29 passed;  not applicable: frozen, antenna, rebuilt, levels, faults (0 s)
   pass  signoff-metal    SIGNOFF PASS ginan_vs-metal: 30 passed;  not applicable: antenna, rebuilt, levels, faults (0 s)
   pass  signoff-eco      SIGNOFF PASS ginan_vs-eco: 30 passed;  not applicable: antenna, rebuilt, levels, faults (0 s)
   20 passed, 0 failed

The command took 130 minutes: 8 for the three layouts, 14 for the
project's checks, and 56 and 57 minutes for the base's and revision C's
whole runs side by side at 5 cores each (34 GB at the most), then 53 for
revision B's. The whole runs' lines show 0 s, because each is read from
its own log once all have ended. Every run applied the release bars, so
nothing could stand open, and each record check compared the run's figures
with runs/signoff.csv: 19 of 19 for the base and for revision B, and 21 of
21 for revision C. Not applicable in every run: antenna (the
kit has no antenna rules), rebuilt, levels and faults (none listed), and
frozen in the base.
