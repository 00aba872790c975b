Run models-d915a72: the hand-off models against the routed block
=================================================================

We ran the own model check once on the routed build of commit ``d915a72``,
whose final database, netlist, SPEF files and models were in a build folder
of their own. The models there are the same files, byte for byte, as those
committed in ``handoff/``. The check read them through the make variables:

.. code-block:: text

   make -f tools/own_checks.mk own-models OWN_FINAL=<build>/final MODEL_LIBS=<build>/handoff/ilf_top_%.lib
   make -f tools/own_checks.mk own-models MODEL_DERATE=block MODEL_DIR=build/own/models_derate \
       OWN_FINAL=<build>/final MODEL_LIBS=<build>/handoff/ilf_top_%.lib
   make -f tools/own_checks.mk own-models-bad OWN_FINAL=<build>/final MODEL_LIBS=<build>/handoff/ilf_top_%.lib

Each of the first two took 27 s for the three corners. Both fail at every
corner. The lines of the slow corner, with the model kept out of the derate:

.. code-block:: text

   group    direction ports             setup              hold              late             early
   rec_     input       163    +54.2 to +54.4    +56.5 to +56.7                 -                 -
   flt_     output      164    +71.9 to +76.5    +68.3 to +72.8    -31.6 to -27.0    +25.6 to +30.1
   reg_     input        43    +17.5 to +18.8      +5.7 to +7.3                 -                 -
   FIGURE model_slow_clk_block_arrival_ps 336.9 to 439.0
   FIGURE model_slow_clk_model_tree_ps 348.8 to 437.0 (slew 24.6 ps)
   FIGURE model_slow_worst_difference_ps +76.9 (side_ready setup, block 75.4, model 152.3)
   FAIL models (slow): 1482 problems

The clock-to-output times show the first cause. Without the derate they are
short of the block's late arrival and long of its early one by about 5% of
the path. With the block's derate kept on the model they agree within 1.3 ps,
so the models' arcs are nominal and the integration notes' advice to keep
the model out of the top's derate was wrong. The notes now say the opposite.

The second cause is the edge from which the port budgets count. The block's
constraints set every port delay against one reference register, which at
SS the clock reaches at 355.0 ps early and 414.0 ps late (the register
nearest the mean). A timer that uses the model with ideal clocks puts the
``clk`` pin ahead of the edge by the model's clock tree paths instead, and
these span 348.8 to 437.0 ps at the block's clock slew. We have not split
this part further by port.

=======  ===================  ===================  ====================
corner   slack, model out     slack, model under   clock to output,
         of the derate        the derate           under the derate
=======  ===================  ===================  ====================
SS       +5.7 to +76.9 ps     -13.1 to +59.3 ps    -0.5 to +1.3 ps
TT       +5.7 to +53.6 ps     -11.7 to +42.2 ps    -0.3 to +1.2 ps
FF       +5.6 to +44.7 ps     -8.0 to +35.3 ps     -0.3 to +1.2 ps
=======  ===================  ===================  ====================

Both bad inputs failed with a line that names the changed port:

.. code-block:: text

   bad model: 2 clock-to-output groups of flt_valid scaled by 1.5 in build/own/bad/models/scale_slow.lib
   FIGURE model_slow_worst_difference_ps +361.5 (flt_valid hold, block 146.3, model 507.8)
   scale: exit 2
   bad model: the setup_rising group of rec_valid taken out in build/own/bad/models/remove_slow.lib
   FAIL models (slow): rec_valid setup is timed on the block (78.0 ps) and not in the model
   remove: exit 2

Not checked: the shift mode, which has no model, the typical corner with a
SPEF of its own (the kit has one set of extraction rules), and the models
in a top whose own tree is built, where the result depends on the insertion
that the top balances for. No model was rebuilt or changed.

The second cause lay in the check rather than in the models. The check was
changed to count every budget from the edge at the block's clock pins on
both sides and to keep the top's derate on the model, and with that the
models pass at every corner (Run models-2).
