Run checks-seq-1: sign-off groups on the layout of the current RTL
==================================================================

The layout of run ``seq-1`` (RTL of ``0aaf8e8``, checkout ``00a5405``) was
judged by the sign-off command's layout groups in one run,
``signoff run signoff/ilf.toml --only structure,equiv,placement,gatesim,drc,lvs,electrical,slack,routing -j 6``,
beside the landing checks of ``f47b4de``. The checkout still held the
hand-off views of ``slots-1``, so the views' comparison was left out here
and run on its own with the views of ``seq-1`` committed (4 of 4 pass). The
size check ran on its own too.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 138 s
   PASS  placement    4 of 4 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 2537 s
   PASS  gatesim      24 of 24 items passed, 3130 s
   PASS  drc          3 of 3 items passed, 4192 s
   PASS  electrical   13 of 13 items passed, 4256 s
   PASS  slack        36 of 36 items passed, 4267 s
   PASS  routing      6 of 6 items passed, 5657 s
   SIGNOFF PARTIAL ilf (not signed off): 9 passed; not run: lock, design, bench, ...

The size check, run on its own:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 66 s
           fail cells: 2.0965e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

Routing found no rule violation, no open in 294,131 signal nets and no
short. Worst paths in the command's own timing sessions of the functional
mode.
In shift mode hold is the same and setup has more than 600 ps in hand.

======  ===========  ===========
corner  worst setup  worst hold
======  ===========  ===========
SS      +29.4 ps     +20.6 ps
TT      +173.3 ps    +15.2 ps
FF      +224.8 ps    +10.3 ps
======  ===========  ===========

The worst setup path is still inside the horizontal deblocking's luma edge
filter (``u_dbf_hor.luma_chain_copy`` to ``u_luma_edge.sum_q1``), and the
worst hold path at FF ends on a scan input of the classification's store.
The flow's extraction had read +23.9 ps and +6.9 ps.

Not run on this layout: the RTL check, crossings, the power grid and
macros, power, IR drop, parasitics and corners as groups of their own, the
constraint checks and the mutant, bench and coverage checks, which the
landing checks of ``f47b4de`` ran on the same RTL.
