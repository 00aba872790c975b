Clock tree and global route
===========================

The first run past detailed placement, on RTL ``46f3b61a721d`` (checked out at
``e950aef``). Synthesis made 318,900 cells with 109,302 registers, and
detailed placement ended at -133.1 ps, on a path into
``u_front.u_dbf_ver.u_luma_edge``. The tree, the global route and the repair
on the routed wires then took the block to within 47 ps of the period, with
hold met and 0.1% of the die over the router's capacity.

Figures by stage
----------------

=============================  =========  =========  ========  =========  =======
after                          WNS (ps)   TNS (ps)   hold      overflow   cells
=============================  =========  =========  ========  =========  =======
detailed placement             -133.1     -5,675     \-        \-         353,980
clock tree and repair          -140.9     -17,230    +4.5      \-         359,447
global route                   -311.8     -20,184    -4.0      288        359,447
repair on the routed wires     -47.2      -353       +13.7     422        368,571
=============================  =========  =========  ========  =========  =======

The slack and overflow after the global route are estimated from its wires.
The overflow counts gcell edges over the capacity that the route leaves for
detailed routing, and every one of them still has free tracks. Design area
after the last repair is 85,649 um2, 56% of the core.

Clock tree
----------

The ``clk`` tree has 107,942 sinks, a latency of 460 to 480 ps and 20 ps of
skew of its own (89 ps with the 5% derates). ``reg_clk`` has 82 sinks and
2.3 ps of skew. The clock gates are reached about 220 ps before the last
flops, which is what puts the clock-gate enables among the worst paths after
the route.

The first try of the script (on RTL ``c27afea0e116``) took all ten SRAM clock
pins off before the build and put the gated ones back on their gates. The
banks were then clocked 680 to 710 ps after the edge, some 270 ps behind the
flops that read them:

.. code-block:: text

   709.5 source latency u_front.u_lb_ctrl.u_lb_bank0.u_macro/clk ^
  -424.9 target latency u_front.u_lb_ctrl.read_register[202]$_DFFE_PP_/CLK ^
   302.5 setup skew

That cost 2,997 hold buffers after the tree and left the bank read paths
237 ps short after the global route. Leaving the gated SRAMs connected during
the build fixed it:

==========================  ===============  ==============
SRAM clock pins             first try        this run
==========================  ===============  ==============
eight banks                 680 to 710 ps    494 to 503 ps
``u_side_above``            not measured     504 ps
``u_alf_sets`` (no gate)    not measured     569 ps
hold buffers after tree     2,997            1,093
==========================  ===============  ==============

``u_alf_sets`` hangs on a leaf that also drives flops, and its clock pin load
slows that leaf, so it runs 90 ps behind the flops. It needs a leaf of its
own, which is still open.

Global route
------------

Before the repair the worst paths were the line-buffer read multiplexer, from
the bank select to ``read_register``, across the whole bank row:

.. code-block:: text

   Startpoint: u_front.u_lb_ctrl.macro_bank[1]$_DFF_P_
   Endpoint: u_front.u_lb_ctrl.read_register[171]$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
        1   23.0  294.9  180.2 1023.7 ^ _461615_/Y (AO332x1_ASAP7_75t_L)
        1   32.4  376.0  196.6 1220.2 v rebuffer16399/Y (INVx1_ASAP7_75t_L)
        1   28.9  229.4  250.4 1470.7 ^ rebuffer16400/Y (INVx4_ASAP7_75t_L)
                                 -311.8   slack (VIOLATED)

Placement had priced these wires as shorter than the router made them, and
the repair on the routed wires sized and buffered them (19,788 cells resized,
1,115 buffers) until the worst path was a port path, from ``side_valid`` to the
enable of ``u_front.u_in_seq.u_unit_queue_gate``, at -47.2 ps. That path meets
the clock gate at its early clock, about 220 ps before the flops.

The overflow sits over the banks of the first three pairs and in one patch of
logic near (470, 120) um (``reports/global_route.png``). Two thirds of it was
on M6 in the first route (193 of 288 edges), where the 0.288 um straps of the
grid at 5.4 um pitch cross the whole bank row, and the banks block M1 to M4
under them. Thinning the M6 straps over the banks, whose supply comes in on
M4 and M5, is the next thing to try.

Hold repair on the routed wires added 8,774 buffers, most of them at scan
inputs (SI) behind flops that the tree clocks late. That is 0.6% of area, and
the shift mode needs most of them anyway.

Decision
--------

Detailed routing did not run. The overflow is not zero and the worst slack is
at the edge of the 5% that placement is held to. Detailed routing of some
370,000 cells also takes longer than a landing run can spare.

What went unchecked
-------------------

The shift mode was not timed after the tree, and neither mode at the fast
corner. The stitched netlist of this run proved equal to the RTL, but the
netlist after the tree and the repairs has not been through the equivalence
check. Congestion was judged from the global route alone.
