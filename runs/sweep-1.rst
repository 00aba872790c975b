Run sweep-1: latency over every filter combination
==================================================

The own check ``make -f tools/own_checks.mk own-latency-sweep`` was run once
on the files of commit ``d7480b8``, with the simulator on three threads, and
then its bad input once with ``own-latency-sweep-bad``. The check passed,
and both bad logs failed it as they should.

Cause. Judged per CTB, the twelve sign-off runs drive 43 of the 576
combinations of deblocking, SAO types and ALF and CC-ALF enables (run
``combinations-1``). A case with all 576 had passed once, but neither it nor
its generator was kept, and it costs more than twice the twelve runs, so it
cannot join them under the 40 s limit.

Fix. The generator writes a case ``enable_sweep`` of four 1024x576 pictures
whose 576 CTBs take each combination once, with the expected output from the
model (``7816f55``). Deblocking goes to 288 CTBs whose partition has a
filtered segment, and the other 288 have every segment at ``bs`` 0. The
generator fails unless the received pictures hold each combination exactly
once. The combination script reads a run that no sign-off run names
(``--run``) and fails unless every combination is driven and timed
(``--all``) (``7266fee``). The make target runs the bench on the case as
ctb_mix and then the script (``d7480b8``), and is one of the own checks that
``make signoff`` runs. Regenerating every case changed no file of the ten
other cases.

From the log and the script's report:

.. code-block:: text

   NOTE  0.0 ns cycle 0: case tests/cases/enable_sweep: 221184 sample beats, 112896 side words, 221184 output beats, 294 register lines, 576 units
   SUMMARY test ctb_mix case tests/cases/enable_sweep: 1538728 cycles, 221184 output beats, 576 units timed, 36 row-progress pulses, 340 register accesses, 0 errors
   BENCH PASS
   union: 576 of 576 combinations driven, 0 driven by no run
   PASS latency over the combinations: 576 combinations, 576 unit latencies, all 1001 cycles

===========================  ======================  ======================
figure                       twelve sign-off runs    own check
                             (``combinations-1``)    (``sweep-1``)
===========================  ======================  ======================
combinations driven          43 of 576               576 of 576
unit latencies               173, all 1,001          576, all 1,001
cycles                       703,188                 1,538,728
case files                   5.3 MB, nine cases      20.6 MB
===========================  ======================  ======================

The whole target took 7.6 s of wall time and 19.3 s of user CPU, the bench's
build included. The case is larger than the trial of ``combinations-1``
(1,527,204 cycles), because its pictures and partitions are drawn anew. Its
files are ``rec.hex`` and ``flt.hex`` with 9.3 MB each, ``side.hex`` with
2.0 MB, and ``regs.hex`` and ``units.hex``. Writing all eleven cases took
9.3 s. The model checks' test that every case is current now also rebuilds
this one, which took it from 2.0 to 8.9 s, and the model checks took 21.3 s
in all.

Bad inputs. On a copy of the log with unit 287 at 1,003 cycles the script
printed ``FAIL test=ctb_mix,case=enable_sweep: unit 287 latency 1003 cycles,
expected 1001`` and the disagreeing figures, and exited with 1. On a copy
without the line of unit 100 it printed ``FAIL
test=ctb_mix,case=enable_sweep: no latency for well-formed units [100]``,
the line count against the 576 units timed and ``FAIL 575 of 576
combinations driven and timed``, and exited with 1.

Not run: ``make signoff`` and the whole set of own checks, the landing checks
and sign-off's function group. The twelve runs and their cases are unchanged,
so their run time is too. The sweep ran only in the simulator of the own
checks, not in the bench build that sign-off uses.
