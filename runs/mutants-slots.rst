Run mutants-slots: the mutant check with the progress slots as registers
========================================================================

The sign-off mutant check had stayed at 19 of 30 mutants caught over all
modules (bar 85%) since the first whole run, because its proof step never
replaced a survivor. The step maps the RTL's memories to registers before it
proves anything, and five arrays of the row-progress queue in
``ilf_progress`` (last beat, height, reach, last CTU row and last block row
of each of four pictures) were not mapped:

.. code-block:: text

   Not mapping memory \u_progress.entry_last_beat in module \proof (write clock 2 is incompatible with other clocks).
   ...
   Line 1707274: Cannot find the model for subcircuit $mem_v2.

Each slot of the queue is loaded through a clock gate of its own, so the
array had four write clocks. We had listed this as a fault of the command.
It is the way the RTL was written, so commit ``da372a1`` gives each slot its
own registers inside the slot's generate block and reads the head slot from
a packed vector. The logic is the same: four registers per field, one gate
per slot and a four-way read multiplexer.

``signoff run signoff/ilf.toml --only lock,design,bench`` and then
``--only mutants -j 2`` on a clean worktree of ``da372a1``, beside the whole
run ``signoff-d1c6103``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 39 s
   figures: bench_unit_cycles=2643 ... bench_latency_min_cycles=1001 bench_latency_max_cycles=1001
   PASS  mutants      2 of 2 items passed, 2075 s
           note: nothing fails under the pending row ilf:mutants in signoff 1.6d: remove the row if its fault is mended

==========================  ===============  ===============
                            before           after
==========================  ===============  ===============
caught over all modules     19 of 30         26 of 30 (86.7%)
caught in control logic     17 of 20         18 of 20 (90%)
proved equivalent           0                9 and 1
survivors                   14               4 and 2
==========================  ===============  ===============

The ten mutants proved equivalent were replaced by new draws. The six
survivors left are mutants 1, 11, 18 and 33 of the draw over all modules and
92 and 106 of the draw in control logic (``doc/verification.rst``, section
Mutant check). The row ``ilf:mutants`` was taken out of ``signoff/pending``.

Not run on this RTL: the layout and every check that reads it. The whole
run ``signoff-d1c6103`` judged the RTL before this change.
