First synthesis at full size
============================

The first synthesis took the whole design, two lanes and all 36 macros, to
ASAP7 cells at the slow corner with LVT, RVT and SLVT cells, registers kept
by name and polarity, and DFFHQx4 barred (it has no scan twin).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - first run
     - after the RTL settled
   * - cells, macros included
     - 57,233
     - 56,831
   * - registers
     - 9,588
     - 9,704
   * - clock gates
     - 70
     - 70
   * - area, um2 (macros 14,607)
     - 22,280
     - 22,277

Per unit, from the lane's own synthesis: collector 6,926 cells, vec4 slot
9,144, scalar slot 9,511, address slot 370, rest of the lane 1,898, so
about 27,800 a lane against the plan's 38,000. The control and I/O units
take about 11,000.

Lane count
----------

The specification's planned size is about 85,000 placed cells, and the
sign-off level fits about 110,000 synthesized cells. Two lanes give about
57,000 synthesized cells and, after scan, taps and buffers, about 61,300
placed standard cells and 7,066 taps (run 03). One lane would give about
30,000. LANES = 2 comes nearest to the planned size and keeps the
throughput figure at 1.0, so LANES stays at 2 (design-review finding 11
does not arise).

The synthesis estimate of its own layout met 952 ps with 4 ps to spare.
Before any repair, with wires by fan-out alone, its worst path was in the
scalar slot's coefficient table (``e1_index`` to ``e2_linear_sum``), which
placement and repair then closed.
