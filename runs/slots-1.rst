Run slots-1: the layout of the RTL with the progress slots as registers
=======================================================================

``make handoff picture`` from a clean clone of ``3a6ed15`` on six threads.
The flow is that of run ``size-1`` but for the GDS script of ``d1c6103``,
which leaves the memories' cells empty. The RTL differs from ``size-1`` in
one unit, the row-progress queue, whose slots now keep registers of their
own (run ``mutants-slots``). Synthesis gives the same count, 210,226 cells
and 104,912 flops, but the placement starts from another netlist, so the
pin placer moved the west and east pins and every wire changed.

==================================  ===============  ===============
figure                              size-1           slots-1
==================================  ===============  ===============
synthesis cells / flops             210,226 /        210,226 /
                                    104,912          104,912
global route before repair,         -47.4 / -1,360   -81.2 / -3,288
WNS / TNS (ps)
global route after repair, WNS      not kept         +13.0
(ps)
overflowing gcell edges at the      87               106
last global route
extracted setup, SS / FF (ps)       +17.6 / +221.3   +14.1 / +198.2
extracted hold, FF / SS (ps)        +9.7 / +23.2     +8.3 / +25.9
router's markers, antennas and      0, 0, 0          0, 0, 0
unrouted nets
instances with fill                 682,060          683,265
design area (um2)                   80,651 (59%)     80,722 (59%)
==================================  ===============  ===============

The worst path at the slow corner runs from the transpose ring into the
horizontal deblocking's luma edge filter (``u_front.u_dbf_tbuf.luma_ring`` to
``u_front.u_dbf_hor.u_luma_edge.strong_raw2``), met by 14.1 ps. On
``size-1`` it ran inside the same filter. Global routing started further
behind than on ``size-1`` and the repair took it back, so we read the
difference as placement noise of the changed netlist, not as a fault of the
unit that changed.

The hand-off views of this layout are committed (``doc/integration.rst``),
and the GDS picture in the README is this layout's. Not run on it: the
sign-off command's layout checks, the size check and the own checks. The
whole run ``signoff-d1c6103`` judged the layout of ``size-1`` with the
empty memory cells.
