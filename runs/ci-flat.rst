CI targets on the flat synthesis
================================

With the whole-design equivalence check settled (``units-kept.rst``),
synthesis went back to one flat netlist, and the three CI targets were timed
from an empty ``build/flow`` on six threads, while other jobs shared the
machine.

Timing
------

===========================  =======  =====================================
target                       time     result
===========================  =======  =====================================
``make ci-flow``             197 s    passed: constraints, supplies, macros
``make ci-equivalence``      161 s    EQUIVALENT
``make ci-floorplan-check``  20 s     187 rules passed, 0 failed
all three                    6.3 min
===========================  =======  =====================================

The early sign-off then ran on the DEF of ``make ci-flow`` (RTL
``46f3b61a721d``) and passed all five of its checks again:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2261 s
   PASS  constrained  19 of 19 items passed, 2266 s
   PASS  sdc          23 of 23 items passed, 2268 s
   figures: timed_endpoints=4.4232e+05 exceptions=10 excepted_endpoints=300 max_delays_ns=0.941
   SIGNOFF PARTIAL ilf (not signed off): 5 passed

On three cores it took 37.8 minutes, against 20.9 minutes with its default
core count in ``units-kept.rst``. Either is more than the 20 minutes that the
landing checks aim at, before the function checks (about 5 minutes) and these
6.3 minutes are counted. The sign-off's own audit of the 440,000 timed endpoints
in each mode makes up most of it, and none of its time is in the flow.

Flat against kept units
-----------------------

Both netlists come from the same RTL copy (``c27afea0e116``):

=====================  ==========  ========
figure                 units kept  flat
=====================  ==========  ========
cells after synthesis  335,037     331,422
registers              108,710     108,015
cell area (um2)        74,937.8    74,572.4
equivalence            5.1 min     3.6 min
=====================  ==========  ========

The flat netlist is smaller and proves quicker, so the flow keeps it.

Checks seen to fail
-------------------

Every check that this run added was run once on a bad input:

- equivalence, on the flat stitched netlist with one ``NAND2x1`` (the cell
  ``_443554_``, on ``rec_data[53]``) made a ``NOR2x1``: the checker gave no
  answer within its 900 s budget (exit 2), so the target failed without
  naming the difference,
- equivalence, on the stitched netlist of ``cts-route.rst`` with the inverter
  that drives ``flt_last`` (``_335237_``) made a buffer: NOT-EQUIVALENT at
  ``flt_last`` (exit 1) after 696 s on three threads,
- the macro rule of ``make ci-flow``, on the stitched database with bank 1
  moved 20 um west and released to ``PLACED``: the target failed with ``macro
  u_front.u_lb_ctrl.u_lb_bank1.u_macro is PLACED, not fixed`` and ``macros
  u_front.u_lb_ctrl.u_lb_bank1.u_macro and u_front.u_lb_ctrl.u_lb_bank0.u_macro
  overlap``. The floorplan check failed 321 rules on the DEF of the same
  database, among them the halos and the rows under the moved bank.

What went unchecked
-------------------

The RTL moved between ``make ci-equivalence`` and ``make ci-floorplan-check``,
so the third target ran the flow again (221 s in all), and its 20 s are from a
second call on the same DEF. The RTL hash of the first pass was lost with it.
The netlist of the second pass (RTL ``46f3b61a721d``) then passed
``make ci-equivalence`` as well (EQUIVALENT, 160 s).
