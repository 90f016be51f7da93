VSS drop beside the register-file halos
=======================================

The release layout met the 3% static drop on both rails, but VSS read
2.15% against 1.32% on VDD, which left the GPU's grid some 0.85% of the
limit. We rebuilt that layout from commit e9e3df7 with ``make final
THREADS=4`` (the flow's figures and the drop came out as in run 10) and ran
sign-off's drop check on it (``signoff run signoff/ginan_vs.toml --only
power,ir -j 4``, run ir_base). Its lines, and the items of its report:

.. code-block:: text

   PASS  power        4 of 4 items passed, 608 s
   PASS  ir           2 of 2 items passed, 806 s
   figures: power_mw=177.66

   drop/VDD  1.3156 % (at most 3), 9.21 mV at clk_macro_4 (183.6, 49.95)
   drop/VSS  2.1473 % (at most 3), 15 mV at clk_macro_4 (183.6, 49.68)

Cause
-----

clk_macro_4 sits with a cluster of repeaters and hold buffers at the east
end of a row in lane 1's second channel, where the row ends against the
halo of the register-file column at x = 185.3 um. That column's pin edge
faces the channel, so the macro clock buffers and the repeaters at its pins
gather at the row ends. The core straps stop at the halo, and the last VSS
strap crosses the row at x = 179.6 um. Along the VSS rail at y = 49.68 um
the node voltages of ir_base rise from 4.0 mV at that strap to 15.0 mV at
the buffer, so 11 mV of the 15 mV was the 4.6 um of M1 and M2 rail (about
28 ohm/um) with no via up.

The floorplan has the same at every macro. Its script now counts the rail
ends against a west or east halo edge before it adds any strap, and 1,649
of 3,999 lie farther than half the strap pitch from a strap of their net:

.. code-block:: text

   halo edges: 1649 of 3999 rail ends farther than 2.7 um from a strap, at most 5.625 um
   halo edge straps: 13, with 1809 via stacks

Above and below the macros the outer rail of the last row ran up to 27 um
without a via, because the macro grid's 1.08 um halo stopped the core
straps just short of it (pdngen reported 15 such rails).

Fix
---

``flow/floorplan.tcl`` now measures, after the grid is built, the distance
from each rail end at a halo edge to the nearest core strap of its net.
Where an edge has a rail end beyond 2.7 um, a 0.312 um strap of that net
runs along the edge over the last sites of those rows, kept 0.096 um from
every other M5 supply shape. Its vias are copies of the stacks that the grid
made at a core strap, to every rail and every M8 strap of the net, M6 patch
included. The macro grid's halo is 0.54 um above and below a macro, so that
the core straps reach the outer rail. This gave 13 straps (889 um of M5,
1,809 via stacks), seven along register-file pin edges, three along RAM pin
edges and three along RAM back edges, and every rail end now lies within
2.3 um of a strap. The M6 and M7 pads of the new stacks are those of the
core stacks, two tracks each.

Two tries failed on the way. Having the grid generator add the vias from a
second pass over the existing wires placed stray stacks over the macros'
own straps. The first copied stacks left out the M6 patch that fills the
gap between the V5 and V6 pads, and detailed routing then ended with 632
violations of the rectangle-only rule on M6, all on the new stacks.

Result
------

With the fix, the same drop check (run ir_grid) gave:

.. code-block:: text

   PASS  power        4 of 4 items passed, 560 s
   PASS  ir           2 of 2 items passed, 798 s
   figures: power_mw=177.27

   drop/VDD  0.77486 % (at most 3), 5.42 mV at lane_gen[0].u_lane.const_data_q[33]$_DFF_P_ (69.309, 120.15)
   drop/VSS  0.72914 % (at most 3), 5.1 mV at rebuffer5448 (68.715, 117.72)

and sign-off's timing on the same layout (``--only slack``, run
slack_grid) passed 39 of 39 items with setup_slack_ns=0.018182 and
hold_slack_ns=0.011714.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - release grid (ir_base)
     - halo edge straps (ir_grid)
   * - static drop on VDD, worst node
     - 1.32%, 9.2 mV at clk_macro_4 (183.6, 49.95)
     - 0.77%, 5.4 mV at lane_gen[0].u_lane.const_data_q[33] (69.3, 120.2)
   * - static drop on VSS, worst node
     - 2.15%, 15.0 mV at clk_macro_4 (183.6, 49.68)
     - 0.73%, 5.1 mV at rebuffer5448 (68.7, 117.7)
   * - drop at clk_macro_4, VDD and VSS
     - 9.2 mV, 15.0 mV
     - 2.1 mV, 2.4 mV
   * - power at the workload
     - 177.7 mW
     - 177.3 mW
   * - last global route: gcell edges over the adjusted capacity
     - 71, each with free tracks
     - 82, each with free tracks
   * - router violations
     - 0
     - 0
   * - flow's final setup at SS, hold at FF
     - +32.1 ps, +12.9 ps
     - +7.8 ps, +10.9 ps
   * - sign-off setup at SS, hold at FF
     - +41.8 ps, +12.3 ps (run 10)
     - +18.2 ps, +11.7 ps
   * - signal wire
     - 741,796 um
     - 736,371 um
   * - utilization over the L, routed
     - 62.7%
     - 62.4%

The drop maps in 2 um tiles, with bins of 0.25% up to 1% (scripts/drop_map.py
with ``steps=0,0.25,0.5,1,1.5,2``), are ``drop_vss_before.png`` and
``drop_vdd_halo_before.png`` for ir_base, ``drop_vss_after.png`` and
``drop_vdd_halo_after.png`` for ir_grid. Before, VSS is over 2% in one
tile at clk_macro_4 and over 1% in 14 tiles, about 6 by 10 um, around it.
After, no tile of either rail is over 0.8%, and the worst lie beside the
east edge of lane 0's constant RAM.

Setup lost about 24 ps, in the flow's report and at sign-off alike, on a
path inside the scalar slot of lane 1 (x = 124 to 136 um, y = 62 to 66 um)
that lies 5.8 um or more from the nearest new strap. Its cells sit within
1.5 um of their places in the release, but in other sizes and thresholds:
the release has the launch flop as SDFHx2, two more SLVT cells and one
cell fewer on the path. Each half of the change alone also lowered the
flow's figure: the edge straps alone gave +16.1 ps and +10.2 ps, the
smaller grid halo alone +20.0 ps and +7.7 ps (flow runs only). We read
this as the repair ending in another state whenever the grid changes,
rather than as a cost of the straps' wires, but it is not proven, and no
other draw was tried. Setup is still met, with 18.2 ps against the
release's 41.8 ps.

``make check-routed`` passed on the new layout (floorplan check: passed),
the supply lines included:

.. code-block:: text

   ok   supply: every shape and instance pin of VDD reaches its 29 M9 pin shapes
   ok   supply: every shape and instance pin of VSS reaches its 29 M9 pin shapes
   ok   signals up to M7, supply straps on M1 M2 M5 M6 M8 M9

The layout was built from commit fa4e4a8 on the synthesis of the release.
At commit d42d599 ``make final THREADS=4`` writes the same floorplan
database and reruns no later stage.
Not run on it: a whole sign-off run, sign-off's grid, routing, DRC and LVS
checks, the equivalence check of the final netlist, the scan shift
simulation, the clock report, revision B and the hand-off views. The README,
the integration notes and the table of runs still give the release's drop.
