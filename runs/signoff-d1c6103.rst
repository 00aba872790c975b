Run signoff-d1c6103: make signoff from a clean checkout, to a verdict
=====================================================================

``make signoff`` on a fresh clone of ``d1c6103`` with an empty build folder,
six threads for the layout and eight jobs for the sign-off command, with a
24 GB swap file beside it. It rebuilt every stage from the RTL of
``cdf27c6`` in about five minutes, which gave the layout of run ``size-1``
again with the GDS of ``d1c6103`` (the memories' cells left empty), and then
ran the whole command in both modes at the three corners,
``signoff run signoff/ilf.toml -j 8 --record``. It reached its verdict after
3 h 8 min. The command's Python process held up to 43 GB, 19 GB of it in
swap, while the RTL check ran.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   OPEN  size         1 of 2 items passed, 45 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 85 s
   PASS  structure    6 of 6 items passed, 122 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 566 s
   OPEN  mutants      1 of 2 items passed, 788 s
   PASS  placement    4 of 4 items passed, 1720 s
   PASS  gatesim      24 of 24 items passed, 2367 s
   PASS  grid         7 of 7 items passed, 2662 s
   FAIL  drc          3 of 4 items passed, 3297 s
           fail pending/rule/M4.S.2: nothing fails under the pending row ilf:drc:rule/M4.S.2: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128, fakeram_256x64
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   PASS  crossings    6 of 6 items passed, 3419 s
   PASS  lvs          7 of 7 items passed, 3614 s
   PASS  macros       15 of 15 items passed, 4762 s
   PASS  electrical   13 of 13 items passed, 5345 s
   PASS  parasitics   3 of 3 items passed, 5349 s
   PASS  corners      11 of 11 items passed, 5364 s
   PASS  slack        36 of 36 items passed, 5378 s
   PASS  rtl          7 of 7 items passed, 8146 s
   PASS  exceptions   3 of 3 items passed, 9190 s
   PASS  clocks       16 of 16 items passed, 9192 s
   PASS  constrained  19 of 19 items passed, 9193 s
   PASS  sdc          23 of 23 items passed, 9193 s
   PASS  power        4 of 4 items passed, 9526 s
   PASS  ir           2 of 2 items passed, 10140 s
   PASS  routing      6 of 6 items passed, 11261 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ilf (not signed off): 26 passed; failed: drc; open: mutants, size; not applicable: frozen, antenna, levels, faults, record

The verdict is FAIL only because of a pending row that no longer had a
miss under it. The design rule check found no marker beyond the rules that
stock blocks break too, once the memories were black boxes, and the row
``ilf:drc:rule/M4.S.2`` was still in the checkout. It was taken out in
``062c068``, after this run started. The two open items are the size
(209,820 cells against 150,000) and the mutant check (19 of 30), whose
proof step could not model the RTL of ``cdf27c6``. The RTL of ``da372a1``
answers the second (run ``mutants-slots``).

Timing, on the command's own extraction:

======  ======  ===========  ===========
mode    corner  worst setup  worst hold
======  ======  ===========  ===========
func    SS      +22.6 ps     +22.7 ps
func    TT      +173.5 ps    +16.1 ps
func    FF      +228.2 ps    +10.0 ps
shift   SS      +647.6 ps    +22.7 ps
shift   TT      +748.9 ps    +16.1 ps
shift   FF      +802.5 ps    +10.0 ps
======  ======  ===========  ===========

The worst setup path at SS runs inside the horizontal deblocking's luma
edge filter (``u_dbf_hor.luma_chain_copy`` to ``u_luma_edge.sum_q1``), and
the worst hold path at FF is a scan input of the window. Other figures:

====================  ==================================================
item                  result
====================  ==================================================
routing               0 violations, 0 opens in 290,000 nets, 0 shorts
power                 104.4 mW over the full-load window at TT
IR drop               1.79% on VDD and 1.73% on VSS (limit 2%), both at
                      the filter-set SRAM on the east edge
RTL check             passes with the units listed as retimed; 2,561 of
                      7,320 compare points rest on random cycles
gate-level            24 of 24 runs on the synthesized and final netlists
====================  ==================================================

IR drop was 1.02% and 0.92% in run ``signoff-7924963`` on the larger
outline of that layout, with 18 straps of each supply on M9 instead of 17.
It now keeps only 0.2 points of margin, and we have not looked into the
difference beyond that.

``runs/signoff.csv`` holds the 25 figures that this run recorded; the
command writes it with ``--record``. ``make signoff`` then ran the project's
own checks on the same layout. Seven passed and the clock check failed at
the slow corner (423.7 ps against 313.7), with the figures of run
``checks-size-1`` again (idle 11.6% and half load 50.9% of full load,
utilization 53.94% at the start), so ``make signoff`` ended with an error.
