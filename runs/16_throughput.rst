Run 16: throughput of short programs
====================================

The statement of work asks that an N-bundle program sustain one vertex per
N cycles, with no condition. The specification promises it only where
8 max(A, E) + 24 <= 8N, and the workload program (N = 8, A = E = 4) lies
inside that condition, so the testbench's figure of 1.000 could not show
what happens below it. This run measures it, with the bench, scripts and
RTL of commit efd6070.

``make throughput`` (``tests/run_throughput.sh``) builds
``tests/unit/throughput_tb.sv`` with Verilator on the RTL and runs the
rows of ``tests/cases/throughput.rows.hex``, which
``tests/unit/gen_throughput_case.py`` writes with their loads. Each row is
a straight program of N bundles, bundle i moving v[min(i, A - 1)] to
o[min(i, E - 1)], with END in the last bundle. The bench loads it and
offers twelve batches of eight vertices back to back with ``attr_valid``
high and ``exp_ready`` high, checks every exported vector, and takes the
mean spacing of the last export beats of batches 3 to 11. The RTL is the
released base's (revision B has the same RTL). The same bench on revision
C's patched copy (build/ginan_vs_metal/src/rtl, also revision D's RTL) and
on the faster grade's sources (build/ginan_vs_fast/src/rtl) gave the same
thirteen lines to the digit.

Result
------

.. code-block:: text

   row A=1 E=1 N=1: 19.50 cycles per batch (at most 8), 2.438 cycles per vertex, 2.438 per bundle: MISS
   row A=1 E=1 N=2: 23.50 cycles per batch (at most 16), 2.938 cycles per vertex, 1.469 per bundle: MISS
   row A=1 E=1 N=3: 27.50 cycles per batch (at most 24), 3.438 cycles per vertex, 1.146 per bundle: MISS
   row A=4 E=4 N=4: 43.50 cycles per batch (at most 32), 5.438 cycles per vertex, 1.359 per bundle: MISS
   row A=4 E=4 N=6: 51.50 cycles per batch (at most 48), 6.438 cycles per vertex, 1.073 per bundle: MISS
   row A=8 E=8 N=10: 83.50 cycles per batch (at most 80), 10.438 cycles per vertex, 1.044 per bundle: MISS
   row A=1 E=4 N=4: 43.50 cycles per batch (at most 32), 5.438 cycles per vertex, 1.359 per bundle: MISS
   row A=4 E=1 N=4: 37.00 cycles per batch (at most 32), 4.625 cycles per vertex, 1.156 per bundle: MISS
   row A=4 E=8 N=8: 75.50 cycles per batch (at most 64), 9.438 cycles per vertex, 1.180 per bundle: MISS
   row A=8 E=1 N=9: 73.00 cycles per batch (at most 72), 9.125 cycles per vertex, 1.014 per bundle: MISS
   row A=1 E=1 N=4: 32.00 cycles per batch (at most 32), 4.000 cycles per vertex, 1.000 per bundle: met
   row A=4 E=4 N=7: 56.00 cycles per batch (at most 56), 7.000 cycles per vertex, 1.000 per bundle: met
   row A=8 E=8 N=11: 88.00 cycles per batch (at most 88), 11.000 cycles per vertex, 1.000 per bundle: met
   BENCH MISS (10 of 13 rows below one vertex per N cycles)

Every row inside the condition gives exactly 8N cycles per batch, as the
specification says. Every row below it misses, though the ports could
carry 8 max(A, E) beats in 8N cycles. The worst is the one-bundle copy
program, N = A = E = 1, at 2.44 cycles per vertex where 1 is required.

Cause
-----

The measured intervals T fit T = max(8N, 4 (N + E) + 11.5,
4 (N + A) + 5) in all thirteen rows. The second term is the output
buffer: batch k + 1 can start only once batch k - 1's output half has been
exported, so over two intervals that half holds a batch through its 8N
cycles of run, a tail of 23 cycles (lane 1 runs behind lane 0, the last
write, and the export read pipeline) and 8E export beats,
2T >= 8N + 23 + 8E. The third term is the input half, freed after lane 1's
last attribute read, in the same way. Rows with A != E separate the two:
A = 1, E = 4 gives the same 43.5 cycles as A = E = 4, and A = 4, E = 1
gives 37. The 24 cycles of the specification's condition are this tail
rounded up to a multiple of eight, since N and E are whole numbers.

Hiding the handover takes a third half in the output buffers (and in the
input buffers where A > N - 2), at least two more 128x64 register files in
each lane's output buffer, or export that starts before the whole batch
has finished. Both
change the memory plan (36 macros), the lane clusters and the batch start
rule, so the block as laid out keeps the shortfall, and the specification
and the README state it.

The check
---------

The bench ends with BENCH PASS when every row meets 8N, BENCH MISS when
rows miss with every vector right, and BENCH FAIL on any data error or a
missing export. ``tests/run_throughput.sh`` exits 0 on a pass with no
pending row, 3 on a miss that signoff/pending lists under the key
throughput_short_programs, and 1 otherwise. It was seen to fail in each
way:

- before the row was listed, the miss failed the script (exit 1, "rows
  miss one vertex per N cycles and signoff/pending does not list
  throughput_short_programs");
- ``tests/cases/throughput_bad.rows.hex`` claims A = 2 for a program
  loaded with A = 1, and the bench rejects it with 165 data errors on
  every run of the script;
- the three rows on the condition alone (``+rows=`` with the last three
  lines) gave BENCH PASS, which with the row still listed fails the script.

The test command runs the script beside the unit benches and counts a
listed miss apart from passes and failures; ``make signoff`` runs it as
its first item, and a listed miss there fails the run's result, since the
block is not signed off at this target. No layout or sign-off run was made
for this record: the RTL, constraints and layouts are unchanged.
