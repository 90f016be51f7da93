Revision B trial on the first routed base
=========================================

Before RTL freeze the revision's ECO script (flow/eco.tcl) ran on the first
routed base (the layout of run 04), to find whatever the RTL or the base
would need. Timing is in mode func_eco (50% attribute and 55% export
budgets), from sign-off's own timing run on the ECO's layout.

What the script does: it moves the 131 export pins to the north edge of
the west leg on M7 at a 0.589 um pitch, over the stretches of the top row
between macros, and removes their M6 shapes on the east edge. It places 229
BUFx12f repeaters in the corridor the floorplan keeps, repairs in func_eco,
legalizes with the base's cells locked, reroutes the 1,188 touched nets and
writes the database, netlist and GDS. No flip-flop moves.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - instances added
     - 513 (229 repeaters, 284 from repair)
   * - instances removed, resized
     - 37, 377
   * - instances moved
     - 205 (131 port buffers under their pins, 74 repaired cells)
   * - instances changed in all
     - 935 of 74,735 (1.25%, limit 2%)
   * - clock tree
     - 580 nets, 11,002 connections, 10,390 cells: no difference
   * - setup at SS, func_eco
     - +15.1 ps, on exp_ready; export outputs +56.5 ps; attribute inputs
       +164.5 ps; attr_ready +243.7 ps
   * - hold at FF
     - -5.6 ps on 18 endpoints, the base's own scan-path miss of run 04
   * - router violations after the ECO
     - 0
   * - equivalence of the ECO netlist to the base's
     - proved
   * - early sign-off on the ECO's DEF
     - all five checks pass

Pin order. The bus keeps its order with exp_data[0] nearest the notch and
exp_data[127] westmost, exp_valid, exp_ready and exp_last at the notch end,
so that exp_ready lands beside the corridor's riser. With the other
direction (exp_data[0] westmost) exp_ready sits about 400 um of route from
the export registers and missed by 50.7 ps in sign-off: about 225 ps of
repeated wire, then about 100 ps through the enable tree into 133 register
enables, against a reference clock that arrives 65 ps after the export
registers' capture clock. If the GPU top needs that direction, the base
must move the export port toward the corridor's bend (about x = 185,
y = 70 um); no RTL change helps, since exp_ready must drive the enables
directly (design-review finding 6). The trial therefore asks nothing of the
RTL, which froze after it.

Open: electrical (4 pins over the slew limit against the base's 2, worst
load_slew10315/A at 344.6 ps, near new wiring in lane 1), the base's hold
miss, and the frozen check, which could not load the base's netlist for the
name clash of run 04. The script must run again on the current base.
