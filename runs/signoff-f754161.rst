Run signoff-f754161: make signoff from a clean checkout on the current RTL
=========================================================================

``make signoff`` on a fresh clone of ``f754161`` with an empty build folder,
six threads for the layout and eight jobs for the sign-off command, with the
24 GB swap file beside it. It rebuilt every stage from the RTL of
``0aaf8e8`` (``rtl/`` unchanged since), and the final DEF came out the same,
byte for byte, as that of run ``seq-1``. The whole command then ran in both
modes at the three corners with ``--record`` and reached its verdict after
3 h 8 min, and the project's own checks ran after it.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   OPEN  size         1 of 2 items passed, 42 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 530 s
   PASS  crossings    6 of 6 items passed, 704 s
   PASS  lvs          7 of 7 items passed, 1816 s
   PASS  gatesim      24 of 24 items passed, 2588 s
   PASS  mutants      2 of 2 items passed, 3315 s
   PASS  drc          3 of 3 items passed, 3679 s
   PASS  slack        36 of 36 items passed, 5347 s
   FAIL  rtl          3 of 6 items passed, 8971 s
           fail outputs: 23 of 220 outputs differ from the RTL: reg_ack, flt_comp[0], ...
           fail registers: 199 of 1897 registers' next states differ from the RTL:
                u_core_reset_sync.stage2, u_reg_reset_sync.stage2, flt_last, flt_valid, ...
           fail macros: 2341 of 2350 macro inputs differ from the RTL
   PASS  power        4 of 4 items passed, 9719 s
   PASS  ir           2 of 2 items passed, 10351 s
   PASS  routing      6 of 6 items passed, 11254 s
   SIGNOFF FAIL ilf (not signed off): 27 passed; failed: rtl; open: size;
           not applicable: frozen, antenna, levels, faults, record

Lock, design, structure, placement, coverage, grid, electrical, parasitics,
corners, macros, exceptions, constrained paths, clocks, the constraints and
goals passed as well. The mutant check passes for the first time in a whole
run, and the design rule check finds no marker beyond the stock rules.

RTL check
---------

The check pairs registers by name and polarity. Of the 1,897 registers that
it compared (the four top-level units stand under ``[[retimed]]``), it found
two that differ, the second stages of the two reset synchronizers, and every
point that had rested on random cycles in run ``signoff-d1c6103`` (23
outputs, 197 registers, 2,341 macro inputs) was then reported as a
difference too. In the final netlist the second stage of each synchronizer
holds the complement of the RTL's register: its D pin takes the first
stage's inverted output, and its own inverted output drives the net that
carries the RTL's name. That is the same storage choice of synthesis that
the ``[[retimed]]`` entry already covers for the units, and the equivalence
check of this run proves the final netlist equal to the synthesized one.
The RTL of these synchronizers has not changed since ``signoff-d1c6103``, so
synthesis made a different choice for them on the changed netlist around
them. The fix, in ``aa9d1aa``, lists both synchronizers under ``[[retimed]]``
with the same reason.

Figures
-------

====================  ==================================================
item                  result
====================  ==================================================
setup, func SS        +29.4 ps (TT +173.3 ps, FF +224.8 ps)
hold, func FF         +10.3 ps (SS +20.6 ps, TT +15.2 ps)
setup, shift SS       +636.5 ps
size check            2.0965e+05 cells against 1.5e+05
power                 104.1 mW over the full-load window at TT
IR drop               1.77% on VDD and 1.72% on VSS (limit 2%), both at
                      the filter-set SRAM on the east edge
clock at SS           the command's figures give an arrival of
                      390.7 ps and a skew of 41.6 ps; the own clock
                      check reads 439.0 ps at the latest sink
utilization           59.04% at the end by the command
====================  ==================================================

``runs/signoff.csv`` holds the 25 figures that this run recorded.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout, with
the results of run ``seq-1``: seven pass (reset in four states on the RTL
and the routed netlist, scan flush through 16 chains, clock gating 97.80%
and SLVT 0%, latency constancy and margin, SRAM clocks, utilization 53.93%
at the start, idle 11.7% and half load 51.0% of full), and the clock check
fails at SS (439.0 ps against 313.7 ps). ``make signoff`` therefore ended
with an error, as it must while an own check fails.
