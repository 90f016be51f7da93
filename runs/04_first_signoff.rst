First whole sign-off run
========================

The first routed layout (clock tree with the early macro branch, global
and detailed routing with no router violations, fill and GDS) went through
every check of ``signoff run signoff/ginan_vs.toml``. It ran on the flow's
scripts as they stood before commit 1269ad3 and on the RTL of commit
b2548db, and took 62 minutes at ``-j 4`` beside other runs. Verdict:
SIGNOFF FAIL, 17 checks passed.

Passed: lock, design, bench, coverage, mutants, size, placement, macros,
grid, routing, lvs, corners, clocks, sdc, constrained, exceptions, goals.
Setup met in every mode and corner: +10.5 ps on clk at SS in func.

Misses, their causes and what followed:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - report
     - cause and fix
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final)
     - ``ERROR: Cannot add cell `\clk_delay_0' because a signal with the
       same name was already created``
     - the clock script named a new buffer and its net alike; nets are now
       ``*_net`` (commit 1269ad3)
   * - parasitics
     - 11 of 72,770 loaded nets without parasitics: ``clk_delay_0,
       clk_macro, clk_macro_0`` and 8 more
     - the same name clash in the extraction
   * - slack
     - ``hold/func/FF: -0.005465 ns ... lane_gen[0].u_lane.export_data[73]
       to lane_gen[1]...e1_row2[40]/SI; 17 of 24503 endpoints miss``
     - scan hops between the lanes; hold margin at routing raised to 15 ps
   * - electrical
     - ``slew/func/SS: 2 pins over; worst _101071_/B 0.332 ns (at most
       0.32)``
     - slew margin at routing raised to 10%
   * - drc
     - ``rule/M6.W.2: 78 of 'Max. vertical width of M6 : 640nm'``;
       ``rule/V7.M7.EN.1: 8 of 'Min. enclosure of V7 by M7'``
     - the power grid's M5-to-M8 via stacks; being fixed in the grid
   * - record
     - runs/signoff.csv has no row
     - recorded at the first run that is worth keeping

Figures: synth_cells 59,326, cell area 9,758.7 um2, die 49,726 um2 (the L's
bounding box), wire length 754,790 um, setup slack +10.5 ps, hold slack
-5.5 ps, 49,345 timed endpoints, 20 exceptions covering 2,094 endpoints.
The crossings check also found rst_n reaching 392 logic pins through the
reset synchronizers' scan-mode bypass in mode func; commit 09f93cf holds
the asynchronous clear off in scan mode instead.

Not run: power and IR drop, because the netlist did not load.
