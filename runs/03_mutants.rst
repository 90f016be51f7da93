Mutants and coverage of the testbench
=====================================

The sign-off tool draws 30 mutants over all modules and 20 more in control
logic, and requires 26 and 14 of them caught by the twelve testbench runs.
Coverage was measured on the same runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first run
     - after the new tests
     - bar
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
     - 26
   * - mutants caught, control logic
     - 17 of 20
     - 19 of 20
     - 14
   * - lines covered
     - 98.7%
     -
     - 90%
   * - branches covered
     - 97.9%
     -
     - 90%

The first run left five survivors. New tests caught two of them:

- 92, ``rtl/attr_input.sv:193``, the batch count's ``entry_closes``
  inverted: caught by batches of one attribute per vertex and by last
  vertices cut short, in the handover and stalls runs.
- 97, ``rtl/ring_node.sv:43``, the ring input's valid register stuck at 1:
  caught by random bytes and start flags on ``ring_in`` while
  ``ring_in_valid`` is low, in every run with an idle ring.

Three survive. We found no input that reaches them, and each reason is
below. The tool could not prove them equivalent within its time limit, so
they stay listed here.

- 5, ``rtl/leading_zero_count.sv:25``, one bit of the vec4 slot's
  leading-zero count inverted. It matters only when the sum's one set bit
  is the sticky bit below the product's last place, which needs
  0 < abs(a x b + c), below one unit of the product's last place. Operands are
  flushed, so a nonzero product is at least 2^46 such units, and a finer c
  is below 2^24 of them. The new cancellation tests reach leading-zero
  counts from 0 to 56 and never that case.
- 7, ``rtl/attr_input.sv:220``, the attribute port's idle flag ignoring its
  skid buffer. A beat waits in the skid buffer only while its half holds
  the batch two back, so the other half is full and the true idle flag is
  low anyway. A probe saw 384 cycles of waiting beats in the loads run and
  no difference in the flag.
- 108 (109 in the first draw), ``rtl/lane.sv:330``, the collector reloading
  operand C's source every cycle. Bundles enter a lane at most once every
  eight cycles, and the register it reloads from changes only then.
