First placements
================

Both runs took the full netlist through the floorplan of the plan (the L
outline, regions, macros placed by query, pins on their edges, taps, power
grid), the scan-flop swap, and timing-driven global and detailed placement.
Timing is at SS in mode func with ideal clocks, 29 ps of setup
uncertainty, 5% derates (10% on the macros) and scan flip-flops in.

Run 02: the estimated outline
-----------------------------

The first run used the plan's estimate of 320 x 160 um. Without a timing
repair at placement its worst path missed by 86 ps: lane 0's operand
collector into the vec4 slot, a weak scan flip-flop driving seven loads
across a register-file channel. A ``repair_timing -setup`` pass after
global placement sized that driver and its neighbours, and the run closed
at +14.4 ps, TNS 0. The worst paths were then inside the scalar slot's
table stage.

The west band came out 61.6 um wide, against the plan's 30 um, because the
two bundle banks faced separate channels. That left lane 0's north channels
12.7 um wide, and the quick global route found the tightest spot at 123%
of capacity at a lane 1 register-file pin edge.

Run 03: the derived outline
---------------------------

The outline was then derived from the placed area (23,930 um2 of cells,
taps and macros) at 62% over the L with W = 2H and the notch 0.4W by H/2:
315.36 x 157.68 um, rounded to four rows. The two banks now face one 14 um
channel and the north bank stands mirrored flush with the west edge, which
narrowed the west band to 50.7 um and widened lane 0's north channels to
14.9 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 02 (no repair)
     - run 02
     - run 03
   * - outline, um
     - 320 x 160
     - 320 x 160
     - 315.36 x 157.68
   * - WNS at SS, func, ps
     - -86
     - +14.4
     - +24.5
   * - TNS, ps
     - 
     - 0
     - 0
   * - utilization over the L
     - 
     - 59.9%
     - 61.7%
   * - global route overflow
     - 
     - 0
     - 0
   * - SLVT share of cells
     - 
     - 7.5%
     - 7.7%

From run 03's report (worst path, then the first rows by module)::

    lane_gen[1].u_lane.u_vec4_slot.second_component.e3_leading_zeros[0]/D (SDFHx1_ASAP7_75t_R)
                                857.68   data arrival time
                                882.18   data required time
                                 24.50   slack (MET)

      slack_ps  start                                         end
          24.5  lane_gen[1].u_lane.u_vec4_slot.second_component  (same)
          25.6  lane_gen[0].u_lane.u_vec4_slot.first_component   (same)
          28.2  lane_gen[1].u_lane.u_scalar_slot                 (same)

The placed design of run 03 has 61,341 standard cells (9,700 scan
flip-flops and the 4 asynchronous-clear stages of the reset synchronizers,
70 clock gates), 7,066 taps and 36 macros. The quick global
route found no overflow; its tightest spot is still 123% of what detailed
routing can fill, at a lane 1 register-file pin edge, and 6.8% of the die
is above 100%. Hold before the clock tree is not judged.

Run 04: the committed RTL
-------------------------

Run 03 used the RTL as it stood just before commit b2548db. Run 04 repeated
it on the committed RTL (b2548db, flow d6f56da), whose only change in the
datapath's reach was the export port's ``exp_last`` qualification. Global
placement landed differently, and the worst path moved into the scalar
slot's third stage, a carry-save tree ending in a ripple of full adders:
+3.2 ps, TNS 0, 23,882 um2, 7.1% of the die above 100% in the quick global
route, no overflow. That run is the one this commit stands on::

    lane_gen[1].u_lane.u_scalar_slot.e2_square_digits[8]$_DFF_P_/CLK
    ...  _096034_/SN (FAx1_ASAP7_75t_L)  _096037_/SN (FAx1_ASAP7_75t_L) ...
    lane_gen[1].u_lane.u_scalar_slot.e3_value[21]$_DFF_P_/D
                                890.19   data arrival time
                                893.39   data required time
                                  3.20   slack (MET)

The placed target (worst slack no worse than -48 ps) is met, but the
scalar slot's stages have almost no margin for the clock tree. Its third
stage is the next RTL change.

Not run here: the clock tree, routing, and every sign-off check but the
early one, which passed (lock, placement, constrained, exceptions, sdc in
both modes).
