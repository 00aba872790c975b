Run ci-f754161: the landing checks stopped by a full disk, and again
=====================================================================

``.ci/run`` on ``f754161`` failed after 505 s with two steps in error and
none failing on the design:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 303 s
           error run: signoff itself failed (OSError(28, 'No space left on device'))
   equivalence: exit 2 after 406 s   (the proof could not write its certificate)
   ERROR sdc / exceptions / constrained   (early run: the timer exited with no output)

Cause: the machine's build cache held 91 GB of layouts from earlier trials
and whole sign-off runs, which left 2 GB free on the disk that the checks
write to. The function, coverage and bench steps had passed before the disk
filled.

Fix: the old layouts were deleted, and ``.ci/run`` now reads the free space
under ``build`` before any step and stops with that reason below 5 GB. A
whole landing run writes about 2.1 GB (the clone with its build folder
after the run below). The check was seen to stop the script with its
message when its bar was set above the free space.

After: ``.ci/run`` on a fresh clone of ``f754161`` with an empty build folder
and an empty ``HOME`` passed in 1,196 s, 6 passed and 0 failed. Figures of
that run: RTL simulation 38.0 s for the twelve bench runs, 98.53% of lines
and 96.20% of branches covered, mutants caught 90% overall and 90% in
control logic.
