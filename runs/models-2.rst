Run models-2: the hand-off models against the routed block, budgets from the clock pins
=======================================================================================

The own model check failed at every corner in run ``models-d915a72``. We
changed what it compares (commit ``20de3e7`` for the timing session, ``27cf792``
for the make include) and ran it again on the same routed build of
``d915a72``. The block's clock slews and latencies come out as in that run to
0.1 ps, and the models are the files committed in ``handoff/``, byte for byte.

.. code-block:: text

   make -f tools/own_checks.mk own-models OWN_FINAL=<build>/final MODEL_LIBS=<build>/handoff/ilf_top_%.lib
   make -f tools/own_checks.mk own-models MODEL_DERATE=0 MODEL_DIR=build/own/models_nominal \
       OWN_FINAL=<build>/final MODEL_LIBS=<build>/handoff/ilf_top_%.lib
   make -f tools/own_checks.mk own-models-bad OWN_FINAL=<build>/final MODEL_LIBS=<build>/handoff/ilf_top_%.lib

The first run took 19 s for the three corners and passes at every corner.

Cause and fix
-------------

The first version compared two different things. On the block it read the
functional constraints with the tree counted as built, so every port budget
counted from the clock arrival at one reference register near the mean. On
the model there is no such register, and the budgets counted from an edge
that the timer derived from the model's tree paths with ideal clocks. The
difference of these two edges, up to 59 ps at SS, was not an error of the
model.

The chip uses the model differently. The top gives its port delays against
its own clock at the block's ``clk`` and ``reg_clk`` pins, propagates its
clocks into the model's clock pins and applies its own 5% OCV derate to
every cell, the model cell included. The check now does the same on both
sides. The block session reads the functional constraints with the tree not
counted as built, so each budget takes a plain ``-clock`` and counts from the
edge at the clock port, and it propagates the clocks through the routed
tree. The model session reads the same constraints, propagates the clocks
and puts the 5% derate on the model cell (``MODEL_DERATE=0.05``, the new
default, because the model's arcs are nominal). The bar stays at 9.4 ps.

Note that the slacks of this check are not the block's sign-off slacks. With
the budgets counted from the clock port, the late tree takes about 400 ps of
them at SS, so many outputs show negative setup slack and many inputs
negative hold slack on both sides (``side_data[40]`` hold -290.6 ps on the
block at SS). The comparison only needs both sides to count from the same
edge.

The slow corner of the first run:

.. code-block:: text

   model derate: early 0.95, late 1.05
   group    direction ports             setup              hold              late             early
   rec_     input       163      -0.2 to +0.0      -0.1 to +0.1                 -                 -
   side_    input        67      -3.2 to +0.0      -0.1 to +2.7                 -                 -
   flt_     output      164      -0.6 to -0.2      -0.4 to +0.1      +0.2 to +0.6      -0.4 to +0.1
   reg_     input        43      -1.1 to +0.2      -0.6 to +1.1                 -                 -
   reg_     output       33      -1.3 to -0.8      -0.2 to +0.3      +0.8 to +1.3      -0.2 to +0.3
   FIGURE model_slow_worst_difference_ps -3.2 (side_data[40] setup, block 585.1, model 581.9)
   PASS models (slow): every port within 9.4 ps

Results
-------

All 527 timed ports are within the bar at every corner (``scan_en`` is held
at 0 and has no figure on either side). The figures are the model less the
block, setup and hold slack together, and the clock-to-output times apart.

========  ======================  ======================  ======================  ===================
corner    models-d915a72, model   models-d915a72, model   models-2, slack         models-2, clock
          out of the derate       under the derate                                to output
========  ======================  ======================  ======================  ===================
SS        +5.7 to +76.9 ps        -13.1 to +59.3 ps       -3.2 to +2.7 ps         -0.5 to +1.3 ps
TT        +5.7 to +53.6 ps        -11.7 to +42.2 ps       -3.5 to +3.7 ps         -0.3 to +1.2 ps
FF        +5.6 to +44.7 ps        -8.0 to +35.3 ps        -3.7 to +3.5 ps         -0.3 to +1.2 ps
========  ======================  ======================  ======================  ===================

The worst port is ``side_data[40]`` at every corner (setup -3.2 ps at SS,
-3.7 ps at FF, hold +3.7 ps at TT). Its input carries 11.7 fF and sees 96 ps
of slew at SS behind the constraints' ``BUFx2``. We did not trace the
remaining 3 ps further, since it is well inside the bar.

The second run keeps the model out of the derate with the new budgets. It
fails at every corner, and the 236 ports over the bar are exactly the
outputs. The model is optimistic by up to 32.0 ps at SS (``side_ready``
setup), 23.5 ps at TT (``scan_out[0]`` setup) and 19.2 ps at FF
(``scan_out[0]`` late arrival). The inputs give the same figures in both
runs, because a cell-delay derate does not act on setup and hold arcs. The
derate on the model cell is therefore needed for the outputs, and with it
nothing is left above 3.7 ps.

Both bad inputs still fail with a line that names the changed port:

.. code-block:: text

   bad model: 2 clock-to-output groups of flt_valid scaled by 1.5 in build/own/bad/models/scale_slow.lib
   FIGURE model_slow_worst_difference_ps -317.2 (flt_valid setup, block -154.7, model -471.9)
   scale: exit 2
   bad model: the setup_rising group of rec_valid taken out in build/own/bad/models/remove_slow.lib
   FAIL models (slow): rec_valid setup is timed on the block (492.0 ps) and not in the model
   remove: exit 2

Not checked: the shift mode, which has no model, a typical SPEF of its own
(the kit has one set of extraction rules), and the models in a top whose own
tree is built. The check does not compare the block's sign-off slacks with
anything, so it says nothing about the mean-arrival budgets. No model was
rebuilt or changed.
