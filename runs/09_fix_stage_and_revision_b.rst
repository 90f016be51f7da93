Slew repair after routing, and revision B on the second base
============================================================

The base of these runs is the routed layout that the flow of commit 60600af
builds from the frozen RTL (6_final, no router violations). Sign-off figures
come from ``signoff run ... --only`` on a copy of it, and each table names
its run.

The slew pin of the base
------------------------

Sign-off's electrical check (run eco_elec, ``--only electrical``) found one
pin over the limit at SS, in func and in shift::

    slew/func/SS: 1 pins over; worst load_slew11085/A 0.3229 ns (at most 0.32)

Capacitance and fanout passed. The flow's own extraction reads the same pin
at 320.8 ps, and no standard-cell pin of another net above 90% of its limit.

The pin is the load of net _048474_, from an OR4x1 to the slew buffer that
repair put in front of a collector register. Its ends lie 21.7 um apart,
but the net is routed over 153.9 um (27.4 fF) round the crowded gcells near
(185, 36) um, where the last global route asks for 131% of the tracks. We
replayed the global part of the routing stage and probed the net after each
round:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - point in flow/route.tcl
     - slew at the OR4x1, global routes
   * - round 1, before repair
     - 462.9 ps, no buffer yet
   * - round 1, after repair and reroute
     - 25.2 ps, buffer beside the driver
   * - round 2, timing repair has moved the buffer 21.7 um east
     - 214.8 ps
   * - round 3, after its reroute
     - 321.7 ps

Round 3's repair_design saw 214.8 ps, under the limit less its 10% margin.
The timing repair and reroute that followed it gave the net its detour, and
nothing repaired slew after that. No margin covers a wire that grows seven
times, so the routing stage now ends with one more repair_design on the final
global routes, which reroutes only the nets that it changes.

A second route from the same clock-tree database with that change (12.6
minutes for routing and extraction at 4 threads, no router violations)
passed sign-off's electrical and slack checks (run route_trial). Its last
repair found 25 pins over the limit less the margin, sized 41 cells and added
15 buffers. The flow's extraction then shows no standard-cell pin above 90% of
its limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base (eco_elec)
     - last repair added (route_trial)
   * - pins over the slew limit
     - 1
     - 0
   * - setup slack at SS, func
     - +41.4 ps
     - +39.7 ps
   * - hold slack at FF, func
     - +12.3 ps
     - +13.0 ps

Fix stage
---------

``make fix`` repairs a routed layout on sign-off's extraction. It reads the
SPEF of each corner from ``signoff run ... --only parasitics`` on 6_final,
repairs slew and capacitance with a 5% margin and timing only where it fails,
keeps the clock tree (every cell on a clock net, registers and macros
included) and the ports' nets, legalizes with every unchanged cell locked,
reroutes the nets of the changed cells and writes 7_fix with its own database,
DEF, netlist, SPEF and GDS. It prints every cell that it changed.

On the base it sized the OR4x1 to an RVT OR4x2, which legalization moved one
row down, and rerouted 5 nets with no router violations, in 47 s. The parasitics
run took 13.5 minutes, nearly all of it in the check's own timing sessions.
The ECO report of 7_fix against 6_final counts one changed instance, no
clock-tree difference and no moved pin. Sign-off on 7_fix (run fix_elec)
passed electrical, 13 of 13 items, and grid, 7 of 7.

Revision B
----------

The revision's script ran as committed on this base first, then with the
changes below. The frozen check passed on both (5 of 5 items). The name clash
that stopped it in the trial belonged to the first base, whose clock script
gave a buffer and its net one name (``clk_delay_0``). That script names nets
``*_net`` since commit 1269ad3, and in the current base no instance shares a
name with a net. The revision's own repeaters still took their instance and
net names from one stem (eco_export13373 beside net eco_export12489), so they
met only by the counts. Their nets are now ``eco_*_net``.

As committed, the revision left two pins over the slew limit by the flow's
extraction: load_slew11085/A at 349.7 ps and _077858_/B at 332.4 ps. Both nets
run near (181 to 209, 19) um, and the first is the base's own. Their lengths
hardly changed,
but the new wiring beside them raised their wire capacitance from 27.4 to
29.7 fF and from 28.7 to 34.4 fF. The script repairs only the export and
ready paths, on global routes. ``make eco`` now passes the routed revision
(eco_route) through the fix stage on its own extraction. That buffered one
net and sized one buffer, and rerouted 4 nets with no router violations.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - trial (run 06)
     - this base (eco_part)
   * - instances changed
     - 935 of 74,735 (1.25%)
     - 999 of 73,134 (1.37%)
   * - clock tree
     - no difference
     - no difference (511 nets, 10,792 connections, 10,249 cells)
   * - setup at SS, func_eco
     - +15.1 ps on exp_ready
     - +27.3 ps on exp_ready
   * - export outputs, attribute inputs, attr_ready
     - +56.5, +164.5, +243.7 ps
     - +62.4, +166.4, +237.5 ps
   * - hold at FF
     - -5.6 ps on 18 endpoints
     - +12.3 ps
   * - pins over the slew limit
     - 4
     - 0
   * - router violations
     - 0
     - 0

Run eco_part was ``signoff run signoff/ginan_vs_eco.toml --only
timing,electrical,logic`` (30 minutes at ``-j 4``). It passed size,
structure, crossings, frozen, equiv, parasitics, electrical, slack, corners,
clocks, constrained, exceptions and sdc. rtl failed::

    registers: 1502 of 9731 registers' next states differ from the RTL

Every one of those registers lies in a module that signoff/ginan_vs.toml
lists under [[retimed]], which the revision's configuration lacks. The
equivalence checker proves the revision's netlist equal to the RTL
(``make eco-equiv``, 29 s). ``make eco`` took 3.5 minutes. The pin order stays
as in the trial.

Not run on these layouts: DRC, LVS, routing, antenna, power, IR drop,
gate-level simulation and the bench. The fix stage's own timing figures come
from the flow's extraction, which reads setup about 11 ps lower than sign-off's.
