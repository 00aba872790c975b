Final RTL through global route
==============================

This run takes the RTL of commit ``35f3844``, the first that passes all
twelve runs of the testbench, through the same flow and settings as
``cts-route``. The cell count is that of synthesis (329,115 cells, 112,103
flops), and the area that of the design after the last repair.

=============================  =========  =========  ========  =========
after                          WNS (ps)   TNS (ps)   hold      overflow
=============================  =========  =========  ========  =========
clock tree and repair          -115.2     -13,523    +3.1      \-
global route                   -236.6     -17,463    -5.4      885
repair on the routed wires     -80.8      -481       +14.0     774
=============================  =========  =========  ========  =========

The worst paths after the repair are the line-buffer reads, from the bank
select register through the read multiplexer to ``read_register`` across
the bank row:

.. code-block:: text

   -80.8  u_front.u_lb_ctrl.macro_bank[1] -> u_front.u_lb_ctrl.read_register[221]
   -79.3  u_front.u_lb_ctrl.macro_bank[0] -> u_front.u_lb_ctrl.read_register[117]
   -47.5  u_front.u_lb_ctrl.macro_bank[1] -> u_front.u_lb_ctrl.read_register[128]

Against ``cts-route`` (-47.2 ps, 422 edges) the block is 34 ps worse and the
overflow nearly doubles, with the RTL 3,000 flops larger (the back's deeper
queues and filter stages, the front's filter pipelines). The read multiplexer
spans all eight banks, so its select and data wires cross 266 um of the bank
row. The next step is a register after a per-pair select, close to each
bank pair, which moves one level of the multiplexer into its own stage. The
clock-tree skew into the output stage's clock gate (280 ps of setup skew on
the gate's enable path) also needs the gates clocked from a later point of
the tree.

Detailed routing was not run, since the overflow is not zero. Hold is met at
the slow corner only; the fast corner was not timed.
