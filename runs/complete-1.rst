First run on the complete RTL
=============================

This was the first run with every group's own RTL, through detailed placement.
Its worst setup slack after detailed placement was -764.8 ps, on a path into
``u_back.u_cls`` (the ALF classification).

Synthesis
---------

Synthesis made 309,497 cells, 107,306 of them registers, with 72,010 um2 of
cell area, and estimated from the layout that the clock would be missed by
829 ps. Its latest path ran from ``u_back.u_sao.sao_position[23]`` to
``u_back.u_cls.f1_sum[45]``, into the classification sums. The log lines are
in ``tools/log_excerpts.rst``.

The floorplan sized the core from 55,753 um2 of cells (flops counted as scan
flops) and 24,451 um2 of macros, which at 54% gives 545.076 x 272.700 um. The
scan stitch made 15 ``clk`` chains of 7,148 or 7,149 flops and a ``reg_clk``
chain of 82.

Diagnosis
---------

A path that misses by 80% of the period is logic depth, which placement and
repair cannot recover, so the fix had to come from the RTL of the
classification. What changed between this run and the next one
(``complete-2.rst``) was not recorded. In that run the worst path is in the
ALF filters, and the classification no longer leads.

What went unchecked
-------------------

The RTL of this run was not copied or hashed, and its placement reports were
not kept, so TNS, hold, area and the flop count by group are unknown. The
equivalence check did not run on it.
