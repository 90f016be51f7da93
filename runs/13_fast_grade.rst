Run 13: the faster grade at 833 ps
==================================

The faster grade, ``ginan_vs_fast``, is revision C's RTL built at 833 ps
(1.2 GHz) in the base's outline, pins and macro places (``doc/plan.rst``,
section Faster grade). This record holds the first run, each attempt that
followed with its cause and result, revision B's trials on the grade, and
the grade's figures beside the base's. Every layout was built in the
working build folder with ``make fast-final`` (eight threads); the figures
named "flow" come from the flow's own extraction, those named "sign-off"
from ``signoff run signoff/ginan_vs_fast.toml --only slack,electrical`` on
the same layout. The build (``make fast-src``, ``GRADE=fast``) came with
commit effe687, the settings of each attempt with the commit named in its
row. The grade's final layout is that of commit cf97733 (flow settings
and pins), with the bench patch of commit 781c514.

First run: the released RTL and flow at 833 ps
----------------------------------------------

Revision C's RTL, the flow of release 1.1, and constraints/func_fast.sdc.
Synthesis at 833 ps gave 57,606 cells with 9,705 registers and
22,328.9 um2, against the base's 56,949, 9,704 and 22,269.8 um2 at 952 ps.
Placement (ideal clocks, the placement's wire estimate, ``make
GRADE=fast stage-slack``):

.. code-block:: text

   stage slack: 3_place.def, clk 833 ps, placed
     group                    worst_ps failing    ends
     lane 0 scalar E2             14.3       0     401
     lane 1 scalar E3             15.0       0      90
     lane 0 vec4 E3               19.9       0     512
     lane 1 vec4 E3               21.6       0     512
     lane 1 scalar E2             22.7       0     401
     lane 1 vec4 E2               22.8       0     640
     lane 0 vec4 E1               24.1       0     892
     lane 1 vec4 E1               27.3       0     892
     lane 1 vec4 E4               45.0       0     128
     lane 0 vec4 E2               46.3       0     640
     lane 0 scalar E3             48.3       0      90
     lane 0 vec4 E4               57.7       0     128
     lane 1 other                 65.3       0    3104
     lane 0 other                 66.5       0    2306
     lane 1 scalar E1             73.4       0     170
     lane 0 collector             83.7       0    1056
     lane 0 scalar E4             84.2       0      64
     lane 0 scalar E1             85.5       0     170
     lane 1 scalar E4             90.7       0      64
     lane 1 collector             91.5       0    1056
     export port                  98.4       0    2888
     top other                   101.3       0    3193
     macro inputs                131.3       0    4904
     port scan_out               158.9       0      16
     port ld_ready               254.8       0       1
     port attr_ready             262.0       0       1
     start                    worst_ps failing    ends
     from macro read              87.2       0     576
     from port exp_ready          98.4       0     115
     from port scan_in           167.3       0      16
     from port ld_data           308.1       0     128
     from port attr_data         390.0       0     128
   stage slack total: worst 14.3 ps, 0 of 24319 endpoints on clk below zero
   stage slack area: standard cells 9240.7 um2, macros 14606.6 um2

A stage's endpoints are the registers its logic ends in (E1 to E3 the
e1\_ to e3\_ registers of a slot, E4 its result register; the collector its
operand and select registers, the read-and-collect stage). No stage was
below zero: synthesis and repair at 833 ps had already spent SLVT on the
slower paths (17.2% of cells at placement, 8.6% in the base's placement),
and the standard cells grew by 115.6 um2 over the base's 9,125.1 um2 at
placement. The worst paths were the ones the plan named (scalar E2 and E3,
the FMA's E3), but 14 to 22 ps inside the period, not 83 ps outside it, so
no RTL cut was planned (design-review finding 20).

The rest of the flow ran on. After the tree the flow read +22.3 ps setup
and +5.8 ps hold; after routing -3.1 ps and +8.4 ps, with one endpoint below
zero, lane 1's collector register a_x[6] behind a register-file read; on
sign-off's extraction +4.6 ps setup and +8.7 ps hold. Routed stage slack
(flow):

.. code-block:: text

     lane 1 collector             -3.1       1    1056
     lane 1 vec4 E1               20.1       0     892
     lane 0 scalar E2             23.7       0     401
     lane 0 vec4 E2               23.9       0     640
     ...
     lane 0 collector             98.5       0    1056
     macro inputs                 99.6       0    4904

Sign-off's worst paths were all in lane 1's collector: a register-file
read into a_x[8] (+4.6 ps), into scalar_operand[29] (+16.3 ps), and the
select register select[3] into address_operand[25] (+26.3 ps). The read
path is 240 ps of macro read (with the 10% derate), then the collector's
AND-OR tree across lane 1's columns, 16 to 27 fF a stage; the macros' own
inputs kept +99.6 ps.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - #
     - change (commit)
     - cause it answers
     - result
   * - 1
     - the macros' clock leads the registers by 55 ps at FF, not 35
       (fast/flow.tcl, 0a14502): 49.6 ps with two delay buffers
     - the read-and-collect path short of time while the macro inputs
       keep 100 ps
     - flow -1.9 / +8.7 ps; sign-off +6.9 / +9.9 ps. The read paths moved
       clear; the worst became lane 1's select registers into
       address_operand and scalar_operand (+6.9, +12.8 ps), whose select
       bit drives 32 AND gates across the columns
   * - 2
     - the export port's 130 output registers as x4 scan flops at the
       scan swap, for revision B (below)
     - revision B's outputs at 150 ps of clock-to-output
     - no effect on the flops: global placement's timing-driven repair
       sized them back to x1 (117 x1, 9 x2, 4 x3 on the routed layout). The
       placement came out otherwise: flow +28.5 / +8.9 ps, sign-off
       +37.6 / +7.1 ps, with lane 1's collector at +77 ps. The layout's
       own scatter on these paths is thus some 70 ps from one netlist
       change to the next
   * - 3
     - the x4 drive set after global placement, and no setup repair of the
       grade sizes a cell down (0a14502)
     - attempt 2's flops sized back
     - 130 x4 output registers through to the routed layout; flow +20.0 /
       +7.4 ps, sign-off +27.1 / +8.9 ps; SLVT 20.3%, standard cells
       9,761.4 um2 (stage report)

Attempts 1 to 3 placed the pins as the released flow does, anew for the
grade's netlist. Reading back the grade's views of attempt 3 against the
base's (``make abstract-compare``) showed 429 of the 463 signal pins in
other places than the base's (every export and attribute pin among them),
which breaks the base's slot. That was a fault of the grade's build, not a
lever: from commit cf97733 the grade's floorplan places its pins from
fast/pins.txt, which scripts/pin_places.py wrote from the base's
floorplan, and ``make abstract-compare`` holds the two abstracts to each
other.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - #
     - change (commit)
     - cause it answers
     - result
   * - 4
     - attempt 3's settings with the base's pins (cf97733)
     - 429 pins away from the base's places
     - flow +23.2 / +11.6 ps, SLVT 15.2%. This is the grade's layout

No target missed, so no item of the grade stands in signoff/pending. The
threshold and sizing levers were left to synthesis and repair, within the
SLVT bound. Lane 1's crossbar under the notch was not moved.

Attempt 3, routed stage slack (flow), for the record of that layout:

.. code-block:: text

     lane 0 scalar E3             20.0       0      90
     lane 1 vec4 E3               41.5       0     512
     lane 0 scalar E2             44.4       0     401
     lane 0 vec4 E3               46.0       0     512
     lane 1 scalar E2             52.1       0     401
     lane 1 scalar E3             56.4       0      90
     lane 1 vec4 E1               60.2       0     892
     export port                  63.0       0    2888
     ...
     lane 0 collector             83.2       0    1056
     lane 1 collector            100.3       0    1056
     macro inputs                102.0       0    4904
     from port exp_ready          63.0       0     132
     from macro read             132.6       0     320
   stage slack total: worst 20.0 ps, 0 of 24319 endpoints on clk below zero

The final layout
----------------

Placement of the final layout, with ideal clocks (``make GRADE=fast
stage-slack``): the worst stage is lane 1's vec4 E3 at -39.1 ps (one
endpoint), as the base's own placement had its lane 1 collector at
-37.6 ps before the tree; every other stage is above +14.9 ps. After the
tree +21.2 ps. Routed (flow):

.. code-block:: text

   stage slack: 6_final.def, clk 833 ps, routed
     group                    worst_ps failing    ends
     lane 1 scalar E2             23.2       0     401
     export port                  25.7       0    2888
     lane 1 vec4 E3               30.8       0     512
     lane 0 scalar E2             31.6       0     401
     lane 0 scalar E3             34.2       0      90
     lane 1 scalar E3             35.7       0      90
     lane 0 vec4 E3               37.4       0     512
     lane 1 vec4 E1               48.2       0     892
     lane 1 other                 60.0       0    3104
     lane 1 vec4 E4               73.1       0     128
     lane 0 scalar E4             74.6       0      64
     lane 0 scalar E1             74.8       0     170
     lane 0 vec4 E1               75.6       0     892
     lane 1 scalar E1             76.0       0     170
     lane 1 vec4 E2               76.8       0     640
     lane 0 vec4 E4               78.9       0     128
     top other                    81.9       0    3193
     lane 1 collector             85.2       0    1056
     lane 0 vec4 E2               85.2       0     640
     lane 0 other                 86.8       0    2306
     lane 0 collector             90.4       0    1056
     lane 1 scalar E4             97.0       0      64
     port scan_out               107.0       0      16
     macro inputs                113.3       0    4904
     port ld_ready               219.7       0       1
     port attr_ready             237.1       0       1
     start                    worst_ps failing    ends
     from port exp_ready          25.7       0     133
     from port scan_in           106.4       0      16
     from macro read             132.5       0     273
     from port attr_data         175.7       0     128
     from port ld_data           181.2       0     128
   stage slack total: worst 23.2 ps, 0 of 24319 endpoints on clk below zero
   stage slack area: standard cells 9732.7 um2, macros 14606.6 um2

With the base's pins, exp_ready into the export port's enables is the
second group (+25.7 ps), as in the base, whose exp_ready pin sits beside
the export registers on the east edge.

Worst path groups
~~~~~~~~~~~~~~~~~

``make GRADE=fast path-groups`` with sign-off's extraction of the final
layout (from the record run below), setup at SS and hold at FF, each corner
in a session of its own, scan_en free as in the flow, so that the hold
groups are scan links:

.. code-block:: text

   path groups SS setup: 24631 endpoints with a setup check in 571 groups
   group worst_ps  near levels buf/inv  cell_ps  wire_ps   launch  capture    skew    crpr skew_rm  macro or port
   1        +28.8    51     15       6    718.6     18.8    428.1    363.6   +64.6    47.0   +17.5  none
   2        +35.9    12     22       4    732.6      6.8    424.4    362.4   +61.9    47.0   +14.9  none
   3        +35.9    99      2       7    287.1      9.3    803.3    363.5  +439.9     0.0  +439.9  input budget
   4        +39.8    69     17       2    725.2      9.6    423.5    362.0   +61.5    54.5    +7.0  none
   5        +42.5    15     21       3    726.0      5.0    432.2    366.5   +65.7    56.1    +9.6  none
   group 1: lane 1 scalar slot, e1_index[2] -> e2_linear_sum[13] (INV 5, XOR2 3, OR2 2, AND3 2)
   group 2: lane 1 vec4 second component, e2_block_generate[0] -> e3_leading_zeros[2] (OA21 5, OA331 3, OR2 3)
   group 3: port exp_ready -> u_export_port.out_end_q (BUF 6, OR2, INV, AO32)
   group 4: lane 0 scalar slot, e1_index[0] -> e2_linear_sum[13] (XOR2 4, OR2 2, AND2 2, AO32 2)
   group 5: lane 0 vec4 first component, e2_block_generate[0] -> e3_sign (OA21 6, AND2 4, INV 3, OA331 2)

   path groups FF hold: 34298 endpoints with a hold check in 651 groups
   1        +10.9     1      0       0     32.5      0.4    201.4    227.5   -26.1   -17.4    -8.7  none
   2        +11.0   666      0       0     36.7      0.1    207.2    240.7   -33.5   -21.8   -11.7  none
   3        +11.3     1      0       1     17.5      5.0     45.2     52.4    -7.2     0.0    -7.2  input budget
   4        +11.3    43      0       0     36.9      0.1    198.0    226.8   -28.8   -17.4   -11.5  none
   5        +11.5   534      0       0     40.6      0.2    201.9    239.4   -37.6   -21.8   -15.7  none
   group 1: lane 0 collector b_y[6] -> u_sequencer.bundle[31] (scan link)
   group 2: lane 1 vec4 e2_bypass[20] -> e3_bypass[1] (scan link)
   group 3: port ring_in_start -> u_ring_node.in_start_q
   group 4: lane 0 hold[96] -> lane 1 issue pipe data_out[4] (scan link)
   group 5: lane 1 collector one[1] -> select[7] (scan link)

What limits each: setup groups 1 and 4 are the scalar slot's table index
into the linear sum (E2), groups 2 and 5 the FMA's carry into the
leading-zero count and sign (E3), all cells (97 to 99% of the delay), each
launched some 62 ps late against its capture, of which 47 to 56 ps comes
back as reconvergence. Group 3 is exp_ready into the export registers'
enables, whose six buffers are mostly hold buffers (revision B below). The
hold groups are scan links from flop to flop with no logic between, at -26
to -38 ps of skew, and the ring's input port.

Clock tree
~~~~~~~~~~

``make GRADE=fast clock-report``, each corner in a session of its own:

.. code-block:: text

   clock clk      SS registers   9634 pins  arrival  353.5 to  445.8 ps  insertion  397.5 ps  skew  29.6 ps
   clock clk      SS macros        36 pins  arrival  229.6 to  319.4 ps  insertion  268.8 ps  skew  47.3 ps
   clock ring_clk SS registers    147 pins  arrival   86.8 to  109.2 ps  insertion   98.4 ps  skew   4.1 ps
   clock clk      FF registers   9634 pins  arrival  191.9 to  248.3 ps  insertion  216.8 ps  skew  24.3 ps
   clock clk      FF macros        36 pins  arrival  120.0 to  185.7 ps  insertion  150.0 ps  skew  42.8 ps
   clock ring_clk FF registers    147 pins  arrival   43.9 to   55.9 ps  insertion   50.2 ps  skew   3.5 ps

The macros lead the registers' mean by 128.7 ps at SS and 66.8 ps at FF.
The base (run 12): clk insertion 338.0 ps and skew 34.7 ps at SS, 185.9 ps
and 28.4 ps at FF. The grade's register tree is some 60 ps longer at SS,
since two delay buffers at its head set the macros' lead.

The bench at 833 ps
-------------------

Sign-off runs every run of the bench at the design description's clock,
``+period_ns=0.833``. Revision C's halt run then failed (CI, commit
f302dc0): "a write seen at I + 7 launched the next batch at I + 8". Its
sweep locks the ring clock to ten clk cycles, but the clocks step in
half periods rounded to whole ps, so at 0.833 ns the two drifted apart by
some 20 ps a ring cycle, and the write moved across a clk edge between
trials. At 0.952 ns the half periods are whole ps and the run passes. The
grade's bench patch (fast/tb.patch, applied after revision C's) measures
clk's period in the run and makes the ring's ten of it; sign-off's bench
check of the grade then passed 16 of 16, with halt_run_low_cycles 4 and
halt_earliest_launch_cycles 5, revision C's figures. The same run of
revision C's bench at 0.832 ns, whose half periods are whole ps, passed
without the patch.

Revision B on the grade
-----------------------

Revision B's ECO (``make GRADE=fast eco``: export pins to the north edge of
the west leg, export 55% and attribute input 50% of 833 ps,
constraints/func_eco_fast.sdc), with the fix stage on its own extraction,
as a trial. Not signed off.

.. list-table::
   :header-rows: 1
   :widths: 26 16 18 40

   * - layout
     - after the ECO
     - after the fix stage
     - worst paths
   * - first run (x1 output registers, the grade's own pins)
     - -66.7 ps
     - -54.0 ps, hold +7.3 ps
     - the export outputs (exp_data[85] -66.8 ps before the fix: 150 ps of
       clock-to-output from an x1 flop into 9 fF, then 225 ps of
       repeaters), and exp_ready into the data registers' enables
       (-40.3 ps)
   * - attempt 3 (x4 output registers, the grade's own pins)
     - -31.4 ps
     - -7.3 ps, hold +7.3 ps
     - exp_ready into the data registers' enables only; the outputs pass
   * - final layout (x4 output registers, the base's pins)
     - -37.9 ps
     - -13.6 ps, hold +10.8 ps
     - exp_ready into the data registers' enables only (exp_data[29]
       -13.6 ps, exp_last -13.5 ps); the outputs pass

exp_ready's path into the enables carries hold buffers from the grade's
base layout. On the first run's layout the export registers' clock arrived
about 50 ps before the port budgets' reference register at SS and about
50 ps after it at FF (355 against 405 ps, 237 against 186 ps), so at FF
exp_ready needs about 65 ps of hold delay, and the five hold buffers that
gave it cost some 180 ps at SS. Revision B's longer route gives part of
that delay by itself, but the ECO keeps the base's buffers. The plan's
estimate for the path was -13 ps; the trial on the final layout gives
-13.6 ps, which is where signing off revision B of the grade, a later job,
starts. The x4 output registers took the outputs from -54 ps to passing.

The released revisions
----------------------

func.sdc, flow/setup.tcl, flow/floorplan.tcl, flow/place.tcl,
flow/clock.tcl, flow/route.tcl and flow/handoff.tcl changed for the grade.
After each change the base was rebuilt in the working build folder (eight
threads), and after the last ones revisions B and C too, and each file was
compared by its SHA-256 with the builds of release 1.1:

.. code-block:: text

   build/ginan_vs/1_synth.v          d73388fc6bb3cabd  same
   build/ginan_vs/2_floorplan.def    cd2614a6f9fbc781  same
   build/ginan_vs/6_final.def        ceed1151155bb306  same
   build/ginan_vs_eco/eco.def        cdc96909771ee12a  same
   build/ginan_vs_eco/eco.v          4888cbedbf135030  same
   build/ginan_vs_metal/1_synth.v    5dc8a2dfa3f22c86  same
   build/ginan_vs_metal/metal.def    a786998b4284f48b  same
   build/ginan_vs_metal/metal.v      4deaf9fe943dbc28  same

Sign-off of the grade
---------------------

``signoff run signoff/ginan_vs_fast.toml --record -j 8`` on the final
layout (commit cf97733, bench and design description of commit 9aed8e7):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=57570 cell_area_um2=9732.7 power_mw=189.96 period_ns=0.833
            setup_slack_ns=0.029252 hold_slack_ns=0.0109 timed_endpoints=49204
   SIGNOFF PASS ginan_vs_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power check notes that the workload ran clk at 0.834 ns (the bench's
half periods round to whole ps) against the 0.833 ns that mode func signs
off. The first whole run on this layout stopped at the power check: the
workload run's name carried ``period_ns=0.833`` from the design
description and no longer matched the power check's workload; commit
9aed8e7 leaves the period to sign-off, which gives it to every run.

Other checks of the final layout, in the working build folder:
``make fast-equiv`` EQUIVALENT (registers free, scan_en held at 0, 36
boxes compared at their pins); ``make GRADE=fast handoff-check`` (no layer
in the notch, 463 LEF signal pins and the same 463 in each of the SS, FF
and TT views, parasitics for every net, both modes' constraints read with
no warning, +23.2 / +11.6 ps in the timer on the flow's extraction); ``make
abstract-compare`` (the grade's abstract has the base's outline, 465 pins
with the same layers and shapes, and the same 40 obstruction shapes);
``make fast-cell-figures`` (SLVT 15.2%, 63.3% over the L).

Figures beside the base
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base (run 12, 952 ps)
     - grade (run 13, 833 ps)
   * - setup at SS, sign-off
     - +36.2 ps
     - +29.3 ps
   * - hold at FF, sign-off
     - +13.1 ps
     - +10.9 ps
   * - synthesized cells (sign-off)
     - 56,913
     - 57,570
   * - threshold mix (routed standard cells)
     - LVT 12.9%, RVT 79.6%, SLVT 7.4%
     - LVT 16.1%, RVT 68.7%, SLVT 15.2%
   * - standard-cell area; utilization over the L
     - 9,572.9 um2; 62.9%
     - 9,732.7 um2 (+159.8); 63.3%
   * - power at the workload (TT), of it leakage
     - 177.6 mW, 4.71 mW
     - 190.0 mW, 4.77 mW
   * - energy of the workload window
     - 135.1 nJ over 760.6 ns
     - 126.4 nJ over 665.5 ns
   * - static drop, VDD and VSS
     - 0.73%, 0.60%
     - 0.94%, 1.06%
   * - clk insertion and skew at SS (FF)
     - 338.0, 34.7 ps (185.9, 28.4)
     - 397.5, 29.6 ps (216.8, 24.3)
   * - macros' lead on the registers at SS (FF)
     - 68.5 ps (36.4)
     - 128.7 ps (66.8)
   * - mutants; coverage of lines and branches
     - 28 of 30, 19 of 20; 98.7%, 98.1%
     - 28 of 30, 20 of 20; 98.7%, 98.1%
   * - wire length
     - 742,129 um
     - 777,467 um

Release run
-----------

``SIGNOFF_FLAGS=--release SIGNOFF_SIDE_BY_SIDE=2 make signoff`` in a clean
clone of commit 9aed8e7, with the lock copied in; commit d2e3974 (the
grade's record row and this record, nothing else) was pulled into the
clone while its project checks ran, before the whole runs started. It took
153 minutes:

.. code-block:: text

   pass  flow             worst setup slack at the slow corner: 30.1 ps; worst hold slack at the fast corner: 13.0 ps (7 min)
   pass  eco              revision adds 231 repeaters and moves 131 port buffers; worst setup slack at the slow corner: 17.9 ps; ...
   pass  metal            after: worst setup slack at the slow corner 30.1 ps; after: worst hold slack at the fast corner 13.0 ps
   pass  flow-fast        worst setup slack at the slow corner: 23.2 ps; worst hold slack at the fast corner: 11.6 ps (6 min)
   pass  scan-shift-fast  18 passed, 0 failed
   pass  cell-figures-fast SLVT share 15.2% of standard cells, at most 25%; utilization 63.3% over the L, within 0% to 65%
   pass  clock-SS-fast    clock report SS: clk insertion 397.5 ps skew 29.6 ps, ring_clk insertion 98.4 ps skew 4.1 ps
   pass  clock-FF-fast    clock report FF: clk insertion 216.8 ps skew 24.3 ps, ring_clk insertion 50.2 ps skew 3.5 ps
   pass  floorplan-fast   utilization 62.0% over the L's core of 38764 um2, placed; floorplan check: passed
   FAIL  floorplan-routed-fast utilization 63.3% over the L's core of 38764 um2, routed; floorplan check: 1 failures
   pass  equiv-fast       Verdict: EQUIVALENT (exit 0)
   pass  handoff-fast     none of 49 layers reaches into the notch; ... LEF signal pins: 463; ...
   pass  abstract-fast    the grade's abstract has the base's outline, pins, layers, shapes and obstructions
   pass  signoff          SIGNOFF PASS ginan_vs: 29 passed;  not applicable: frozen, antenna, rebuilt, levels, faults
   pass  signoff-metal    SIGNOFF PASS ginan_vs-metal: 30 passed;  not applicable: antenna, rebuilt, levels, faults
   pass  signoff-eco      SIGNOFF PASS ginan_vs-eco: 30 passed;  not applicable: antenna, rebuilt, levels, faults
   pass  signoff-fast     SIGNOFF PASS ginan_vs_fast: 29 passed;  not applicable: frozen, antenna, rebuilt, levels, faults
   30 passed, 1 failed

The other items of the base, revision B and revision C passed with the
figures of run 12. The clone's final DEFs of all four equal the working
builds' by hash, and every figure that the four whole runs report equals
its row in runs/signoff.csv. The failed item was the grade's routed
floorplan check: "chain 4 branches or breaks after
lane_gen[1].u_lane.u_vec4_slot.first_component.e3_base_exponent[3]". That
flop's QN drives a CKINVDCx20 that setup repair put on the scan link, and
the check's chain trace passed buffers and inverters named BUF, HB and INV
only; the scan shift simulation of the same netlist shifted all 17 chains.
Commit 9fcdb53 lets the trace pass CKINVDC too; pulled into the same
clone, ``make fast-check-routed`` then passed (17 chains, 601 to 603 flops
on clk and 145 on ring_clk), and ``make check-cases`` still fails every bad
floorplan.
