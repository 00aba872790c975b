Run tail-1: a unit's tail without the next unit's input
======================================================

The bench was built with ``scripts/run_bench.sh`` (two build threads) and
its thirteen runs made one at a time, on the RTL of ``5787c0e`` and, for the
before column, on the same bench with the back sequencer of ``6a0847f``.

Cause. The back ran the next unit's first tick rows beside the last 13 tick
rows of the unit before it, on the same ticks. A tick waits for every sample
it needs, so once the next unit had joined, the older unit's tail moved only
as fast as the next unit's input arrived. Legal gaps on either stream then
made the older region late. The new run slow_next sends the first 150 sample
beats of unit (1,2) of the 384x128 picture of ctb_mix one every nine cycles
and holds back the side info of band 1 of unit (1,4) for 5,000 cycles. On
``6a0847f`` it fails:

.. code-block:: text

   LATENCY unit 13 picture 1 row 1 column 1 cycles 1069
   ERROR 52034.9 ns cycle 55297: unit 13 latency 1069 cycles, expected 1001
   LATENCY unit 15 picture 1 row 1 column 3 cycles 5356
   ERROR 60974.4 ns cycle 64797: unit 15 latency 5356 cycles, expected 1001

Fix. The sequencer starts a unit only on an idle back (``5787c0e``), so the
tail ticks of a unit take no input and run on their own. Both descriptor
slots stay, because the stages decode the drained unit's last position
against its slot in the new unit's first tick. Raising ``LATENCY`` was not
needed. The slow_next run now passes with every unit at 1,001 cycles, and so
do the other twelve runs:

.. code-block:: text

   test=slow_next               pass   3.1 s
   13 runs, 0 failed, 29.0 s in all
   FIGURE unit_cycles 2976
   FIGURE row_end_cycles 446

The cost is throughput. During the 13 tail rows of an interior unit (416
cycles) the back takes no input, the eight-entry queues fill and the front
and the ports stop. The frame rate follows from fps = 1062.5e6 / (34 x (60
x ``unit_cycles`` + ``row_end_cycles``)).

================================  ==================  ==================
figure                            before              after
================================  ==================  ==================
interior unit, back to back       2,643 cycles        2,976 cycles
row end                           250 cycles          446 cycles
frames a second at 3840x2160      196.8               174.6
latency, every unit of every run  1,001               1,001
slow_next, units (1,1) and (1,3)  1,069 and 5,356     1,001 and 1,001
workload run                      203,073 cycles      207,056 cycles
thirteen runs, CPU                \-                  28.4 s
================================  ==================  ==================

The limits are 4,096 cycles a unit, 120 frames a second and one latency of
at most 1,024 cycles. The CPU time is the sum of what the simulator reports,
on a machine shared with other jobs, so it runs high (the workload run took
5.7 s against 3.4 s on the old RTL in a quieter moment).

Not checked here: synthesis, the layout and sign-off were not run on the
new RTL, so its timing, area and the equivalence and mutant checks are
open. The change removes logic from the sequencer only. The gate-level runs
of sign-off were not repeated.

The case of the own check ``own-latency-sweep`` (``enable_sweep`` as
ctb_mix) was run once with the bench's build instead of the check's own
simulator, and its log read by the combination script:

.. code-block:: text

   SUMMARY test ctb_mix case tests/cases/enable_sweep: 1796752 cycles, 221184 output beats, 576 units timed, 36 row-progress pulses, 340 register accesses, 0 errors
   PASS latency over the combinations: 576 combinations, 576 unit latencies, all 1001 cycles

That run grew from 1,538,728 to 1,796,752 cycles and now has 10% left to
the testbench's limit of 2,000,000 cycles.

Later change. The sign-off bench takes twelve runs at most, so the pacing of
slow_next became part of the ctb_mix run (on the ctb_mix case only, so the
sweep of the own check stays back to back). On the RTL of ``6a0847f`` that
run fails with the same first line, unit 13 at 1,069 cycles.
