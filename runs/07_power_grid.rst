Power grid redesign
===================

Sign-off's IR check on the layout of run 05, rebuilt from commit 60600af
(``signoff run --only power,ir``, run ir0), measured the first grid at the
workload:

.. code-block:: text

   FAIL  ir  0 of 2 items passed
     fail drop/VDD: 21.492 % (at most 3), 150 mV at
       lane_gen[0].u_lane.copy_gen[0].bank_gen[1].column_gen[1].u_temp.u_macro (120.367, 139.92)
     fail drop/VSS: 13.696 % (at most 3), 95.9 mV at
       lane_gen[0].u_lane.copy_gen[0].bank_gen[1].column_gen[0].u_temp.u_macro (120.367, 105.936)
   figures: power_mw=178.38 macro_power_mw=140.48

The drop map (``drop_vdd_before.png``, from scripts/drop_map.py) is worst
over the register-file columns, above 12% under the north edge of lane 0,
and banded at the 21.6 um pitch of the M8 straps in the logic. The new
floorplan check traced every supply pin of both nets to the M9 pins, so
nothing was open. The cause was the path's resistance. A macro's M5 straps
reached the mesh only through the core's M6 straps and through M5 runs of up
to 10.8 um to a stack at a 21.6 um M8 strap, while a register file draws up
to 6.9 mA (its Liberty clock-pin energy plus the specification's 2.5 mW).

Diagnosis
---------

We judged each grid with the flow's own analysis on the placed design of
run 05, with sign-off's instance powers from ir0 (the macros' added power
included), and routability by a global route of the clock-tree database.
On the first grid that analysis read 22.6% and 15.3%, within 1.6 points of
sign-off. The grids tried, each from a cause found in the one before:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - grid
     - drop, flow's default activity
     - overflow at global route
     - what it showed
   * - first grid
     - 10.9%
     - 67 (12 on M6)
     - the base
   * - M5 at 5.4 um, M8 at 5.4 um, M9 at 10.8 um, no M6 straps, macro
       straps stacked to M8, eight rows of cuts
     - 0.8%
     - 1,021 (741 on M6)
     - stack pads on M6 block ten tracks each
   * - the same with M5 at 10.8 um in the logic
     - 2.0%
     - not routed
     - the logic needs the 5.4 um M5 pitch
   * - eight rows reduced to two
     - 1.2%
     - 218 (175 on M6)
     - the pads take two tracks
   * - two rows, M5 widened to 0.312 um (logic) and 0.216 um (macros)
     - 0.6%
     - 202 (150 on M6)
     - adopted

The remaining overflow was over lane 1's columns at x = 180 to 220 um,
before placement had seen the new grid. In the flow with the grid from the
floorplan (run grid1), repair on global routes cleared it: the last global
route had 103 edges over the adjusted capacity, all with free tracks, and
detailed routing ended with no violations.

Result
------

Sign-off on that layout (``--only power,ir,grid,routing,slack,electrical``,
run grid1, commit b33ea1f's grid on the earlier synthesis):

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
     note: static, with ideal supplies: VDD over its 29 pin shapes on M9; VSS over its 29 pin shapes on M9
   figures: power_mw=178.07 ir_drop_pct=1.027 setup_slack_ns=0.042706 hold_slack_ns=0.01114

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first grid (ir0)
     - new grid (grid1)
   * - drop on VDD
     - 21.49%
     - 0.81%
   * - drop on VSS
     - 13.70%
     - 1.03%
   * - power at the workload
     - 178.4 mW
     - 178.1 mW
   * - setup at SS, hold at FF
     - +41.4 ps, +12.4 ps (run 05)
     - +42.7 ps, +11.1 ps
   * - slew limit
     - one pin 0.9% over
     - met
   * - signal wire
     - 799,061 um
     - 802,978 um

``drop_vdd_after.png`` shows every tile under 1%. The slew pin of run 05
was met without an ECO in this layout. Not run on grid1: the other checks
of a whole run, which follow in the next record.
