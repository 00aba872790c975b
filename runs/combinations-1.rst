Run combinations-1: latency across filter combinations
======================================================

The bench was built and its twelve runs made with ``scripts/run_bench.sh``
(four build threads, one run at a time) on commit ``7a1d220``, and the logs
were read with ``python3 tests/latency_combinations.py --logs build/tb
--table``. Every run passed, and every one of the 173 unit latencies was
1,001 cycles. The verification document gives the axes and the tables
(section Latency across filter combinations).

Cause. The bench checked that every unit met L but printed only the least
and greatest latency of a run, and nothing said which filter settings the
runs had driven. Judged per CTB, the vectors of ``d915a72`` drive 39 of the
576 combinations. Deblocking was off only in filters_off, in CTU (0, 0) of
long_edge and in one CTU of workload, so luma reached 9 of its 12 states
and each chroma component 15 of its 24.

Fix. The bench now prints one ``LATENCY`` line per timed unit
(``6f11b2b``), the script ties each line to the CTB of its unit
(``df6b1b6``), and the mixed picture of ctb_mix grew from 320x128 to
384x128 with twelve chosen settings, ten of them without deblocking
(``7a1d220``). From the script's report:

.. code-block:: text

   test=ctb_mix             case ctb_mix       14 combinations, latency 1001 to 1001 over 18 units
   union: 43 of 576 combinations driven, 533 driven by no run
   luma: 12 of 12 states reached
   Cb: 24 of 24 states reached
   Cr: 24 of 24 states reached
   PASS latency over the combinations: 43 combinations, 173 unit latencies, all 1001 cycles

The before column has the vectors of ``d915a72`` run by the bench of
``6f11b2b``, which differs from it only by the ``LATENCY`` lines. CPU time
is the sum of what the simulator reports for the twelve runs, from three
pairs of runs of one bench build with the old and the new vectors in turn,
on a machine with a load of four to five.

=========================  ==================  ==================
figure                     before              after
=========================  ==================  ==================
combinations driven        39 of 576           43 of 576
luma states                9 of 12             12 of 12
Cb and Cr states           15 of 24 each       24 of 24 each
unit latencies             171, all 1,001      173, all 1,001
ctb_mix cycles             62,486              67,655
ctb_mix CPU                1.23 to 1.25 s      1.31 to 1.39 s
twelve runs, cycles        698,019             703,188
twelve runs, CPU           13.07 to 13.27 s    13.18 to 13.28 s
=========================  ==================  ==================

The landing checks took 38.0 s for the twelve runs on ``f754161``. With
0.7% more cycles that would be about 38.3 s, so the margin to 40 s stays
thin. The landing checks were not repeated on ``7a1d220``.

Sign-off's function group (``--only lock,design,bench,coverage,mutants -j
4``) passed on ``7a1d220``. Coverage is unchanged at 98.53% of lines and
96.20% of branches, and the mutant check caught 27 of 30 and 18 of 20 with
the same survivors (1, 11 and 18, then 92 and 106). Its bench step noted
that the runs took 41 s in all. Sign-off builds the bench with other
options than ``scripts/run_bench.sh`` and runs about three times slower,
and this machine was shared with other layout and simulation jobs. Three
pairs of the twelve runs of sign-off's own bench build, one run at a time,
gave 41.2 to 44.6 s with the old vectors and 43.3 to 47.1 s with the new
ones. The unchanged workload run alone spread from 8.5 to 10.4 s, so these
pairs cannot resolve a 0.7% change, and the 40 s bar was already exceeded
here before it.

The script was seen to fail. In a copy of these logs with the line of unit
7 of ctb_mix changed to 1,002 cycles it printed
``FAIL test=ctb_mix: unit 7 latency 1002 cycles, expected 1001`` and the
disagreeing figures, and exited with 1. With the line of unit 3 of sizes
deleted it printed ``FAIL test=sizes: no latency for well-formed units [3]``
and the line count against the 16 units timed, and exited with 1.

The full product was tried once outside the runs. A case of four 1024x576
pictures, one CTB for each of the 576 combinations, was written under the
build folder with the case generator's functions and run as
``+test=ctb_mix +case=enable_sweep``. It passed in 1,527,204 cycles and
34.9 s of CPU, with all 576 latencies at 1,001 cycles. Its first version
missed one combination, because CTU (0, 0) of a picture held no segment
that its ``bs`` allowed to filter and so counted as deblocking off. Neither
that case nor its generator was kept, because it alone costs two and a half
times the twelve runs.
