Release sign-off from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_JOBS=5`` ran in a clean clone of commit
4b87cbf: the RTL frozen at 09f93cf, synthesis that keeps array register
names, the power grid of run 07, the last slew repair on final global
routes and revision B through the fix stage. It rebuilt both revisions from
nothing, and other runs shared the machine throughout. Its lines:

.. code-block:: text

   pass  flow             worst setup slack at the slow corner: 32.1 ps; worst hold slack at the fast corner: 12.9 ps (4 min)
   pass  eco              revision adds 231 repeaters and moves 131 port buffers; worst setup slack at the slow corner: 31.1 ps; ... (91 s)
   pass  scan-shift       18 passed, 0 failed (12 s)
   pass  scan-shift-eco   18 passed, 0 failed (13 s)
   pass  reset-xprop      2 passed, 0 failed (1 s)
   pass  cell-figures     SLVT share 8.7% of standard cells, at most 25%; utilization 62.7% over the L, within 0% to 65% (8 s)
   pass  clock-SS         clock report SS: clk insertion 359.3 ps skew 32.7 ps, ring_clk insertion 100.0 ps skew 2.0 ps (4 min)
   pass  clock-FF         clock report FF: clk insertion 196.2 ps skew 21.9 ps, ring_clk insertion 50.8 ps skew 1.7 ps (4 min)
   pass  floorplan        utilization 61.6% over the L's core of 38764 um2, placed; floorplan check: passed (2 min)
   pass  floorplan-routed utilization 62.7% over the L's core of 38764 um2, routed; floorplan check: passed (3 min)
   pass  eco-report       any 897 1.24%; clock tree: 555 nets, 10880 connections, 10293 cells;  0 differences; ECO REPORT PASS (17 s)
   pass  signoff          SIGNOFF PASS ginan_vs: 29 passed;  not applicable: frozen, antenna, rebuilt, levels, faults (51 min)
   FAIL  signoff-eco      SIGNOFF FAIL ginan_vs-eco (not signed off): 29 passed; failed: record; ... (52 min, exit 1)
   12 passed, 1 failed

The command took 121 minutes.

Base
----

The base's whole run passed every check, the record among them (19 of 19
figures within 2% of the row recorded by run 08). Not applicable: frozen
(nothing frozen in the base), antenna (the kit has no antenna rules),
rebuilt, levels and faults (none listed).

Revision B
----------

The ECO moved the 131 export pins to the north edge of the west leg, added
231 repeaters, repaired in func_eco and rerouted 1,153 nets with no router
violations. Its fix stage found nothing left to repair. The ECO report
(``make eco-report``, scripts/eco_report.py, against the base's DEF):

.. code-block:: text

   base build/ginan_vs/6_final.def: 72467 instances without fill
   eco  build/ginan_vs_eco/eco.def: 72939 instances without fill

   change      instances    share
   added             484    0.67%
   removed            12    0.02%
   resized           321    0.44%
   moved             223    0.31%
   any               897    1.24%
   largest move 417.53 um

   clock tree: 555 nets, 10880 connections, 10293 cells; 0 differences

   pins changed: 131, of them 131 allowed to move

   ECO REPORT PASS

``make eco-equiv`` then proved revision B's netlist equal to the RTL, and
so to the base (the equivalence checker: EQUIVALENT, exit 0, with scan_en
held at 0 and the 36 macros compared at their pins). Sign-off's frozen check agreed: 5 of 5 items, logic, clock tree, outline and
pins kept, with the 131 export pins excepted. ``make eco-report-cases``
shows the report failing on tests/cases/eco_bad.def, which moves a clock
buffer and changes too many cells.

A first whole run of signoff/ginan_vs_eco.toml with ``--release`` (run
release_eco, ``-j 4``, 62 minutes) passed 29 checks and failed only the
record, since runs/signoff.csv had no row for revision B yet:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ginan_vs-eco: run once with --record, and commit it
   figures: ... power_mw=178.58 setup_slack_ns=0.041119 hold_slack_ns=0.012325 ...
   SIGNOFF FAIL ginan_vs-eco (not signed off): 29 passed; failed: record

The whole run of ``make signoff`` on revision B failed in the same way, with
the same 29 checks passed. A whole run with ``--record`` on the same layout
(run record_eco, ``-j 4``, 66 minutes) then gave SIGNOFF PASS, 29 passed and
the record not applicable while it records, and wrote revision B's 17
figures to runs/signoff.csv, which is committed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - revision B
   * - setup at SS (worst mode)
     - +41.8 ps
     - +41.1 ps, on exp_ready in func_eco
   * - hold at FF
     - +12.3 ps
     - +12.3 ps
   * - static drop, VDD and VSS
     - 1.32%, 2.15%
     - 1.33%, 2.17%
   * - power at the workload
     - 177.7 mW
     - 178.6 mW
   * - signal wire
     - 741,798 um
     - 785,559 um
   * - cell area
     - 9,479 um2
     - 9,578 um2
   * - scan chains shifted
     - 17 of 17
     - 17 of 17

The hand-off views of both revisions were built and read back in the same
clone (``make handoff-check-base``, ``make handoff-check-revision_b``):
nothing in the notch, 463 signal pins alike in the LEF and the three
Liberty views, parasitics for every net with two or more terminals, and
both modes' constraints read without a warning.

Release runs
------------

After the record, ``signoff run --release`` ran on both configurations in
the same clone. The base's (run release_base, ``-j 3``, 88 minutes beside
other runs):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ginan_vs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B's (run release_eco2, ``-j 5``, 53 minutes), with its record row
committed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ginan_vs-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The VSS drop map of the base (``drop_vss_release.png``) is under 1% but for
one spot of about 6 by 10 um around the macro clock buffer clk_macro_4,
which gives the 2.15%.
