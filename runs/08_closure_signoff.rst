Whole sign-off on the new grid
==============================

The layout of commit db4b75a: synthesis that keeps the RTL reader's names
for the bits of array registers (no [[retimed]] entry), and the power grid
of run 07. The flow ran from synthesis to GDS at 8 threads. The whole
sign-off ran with ``--record`` (run full3, ``-j 5``, 49 minutes):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
     note: not a full proof: 11 of 34586 compare points rest on 20000 random cycles
           (lane_gen[0].u_lane.u_scalar_slot.e2_square_digits[0] ...)
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       0 of 1 items passed
     fail pending/*: nothing fails under the pending row ginan_vs:record: remove the row
     note: 17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=56913 die_area_um2=49726 power_mw=177.67 setup_slack_ns=0.04523 hold_slack_ns=0.009275
   SIGNOFF FAIL ginan_vs (not signed off): 28 passed; failed: record

Every check but record passed. The record check failed only because its
pending row had nothing left to hold, so the row was removed with the
recorded runs/signoff.csv committed beside it. The slew pin of run 05 and
the drop of run 07 no longer stand in signoff/pending, which is now empty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 05
     - this run
   * - setup at SS, hold at FF
     - +41.4 ps, +12.4 ps
     - +45.2 ps, +9.3 ps
   * - static drop, VDD and VSS
     - 21.5%, 13.7%
     - 1.31%, 2.14%
   * - power at the workload
     - 178.4 mW
     - 177.7 mW
   * - compare points on random runs (rtl)
     - 1,264
     - 11
   * - synthesized cells
     - 57,222
     - 56,913
   * - signal wire
     - 799,061 um
     - 741,815 um
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The drop is twice that of run 07 on the earlier synthesis. Its worst node is
the macro clock buffer clk_macro_4 at (183.6, 49.9) um, at the east end of a
row against a register file's halo, where the M5 straps stop and the rails
carry the buffer's current to the last strap. The 2.14% leaves 0.86% of the
3% for the GPU's grid; doc/integration.rst gives both figures. A strap along
each macro halo would lower it, and was not tried.

The 11 points on random runs are the scalar slot's square-root digit
registers, which the solver does not decide; they were never under the
retimed entry. The three mutant survivors are those of run 03.
