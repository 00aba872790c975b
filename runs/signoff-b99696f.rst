Sign-off excerpts, commit b99696f
=================================

Lines of the sign-off command's reports from the landing checks on commit
``b99696f``, run in a fresh clone. Only the lock, design and bench checks,
and the early checks on the placed DEF, were run. Everything else is listed
as not run.

Function checks (``--only lock,design,bench``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 52 s
   figures: bench_unit_cycles=2567 bench_row_end_cycles=550
            bench_latency_min_cycles=1001 bench_latency_max_cycles=1001
   SIGNOFF PARTIAL ilf (not signed off): 3 passed

Early checks on the placed DEF (``--early``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 107 s
   PASS  exceptions   3 of 3 items passed, 1373 s
   PASS  constrained  19 of 19 items passed, 1378 s
   PASS  sdc          23 of 23 items passed, 1379 s
   figures: timed_endpoints=4.5353e+05 exceptions=10 excepted_endpoints=300 max_delays_ns=0.941
   SIGNOFF PARTIAL ilf (not signed off): 5 passed

The bench runs took 41 to 52 seconds together on a loaded machine, above
the 40 seconds that the command advises for gate-level and mutant runs.
