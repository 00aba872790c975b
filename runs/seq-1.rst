Run seq-1: the layout of the RTL with the back sequencer fixed
==============================================================

``make handoff picture`` from a clean clone of ``00a5405`` on six threads,
with the flow of run ``slots-1``. The RTL differs from ``slots-1`` in the
back sequencer (``0aaf8e8``). A unit that starts while the back is idle now
takes the sequencer slot other than the newest, as every other unit does.
Before, it could take the slot of the unit that had just drained while the
window, classification and chroma stages still decoded that unit's last
position against the new descriptor. A picture whose last CTU row has 8 to
48 lines, followed by another picture, then got one extra luma beat
(verification plan, section Mutant check). The testbench case that showed
it came from the mutant work, and the sizes run now holds the same sequence.

==================================  ===============  ===============
figure                              slots-1          seq-1
==================================  ===============  ===============
synthesis cells / flops             210,226 /        210,039 /
                                    104,912          104,912
global route before repair,         -81.2 / -3,288   -70.7 / -4,379
WNS / TNS (ps)
global route after repair, WNS      +13.0            +18.8
(ps)
overflowing gcell edges at the      106              135
last global route
extracted setup, SS / FF (ps)       +14.1 / +198.2   +23.9 / +223.2
extracted hold, FF / SS (ps)        +8.3 / +25.9     +6.9 / +17.0
router's markers, antennas and      0, 0, 0          0, 0, 0
unrouted nets
instances with fill                 683,265          683,787
design area (um2)                   80,722 (59%)     80,916 (59%)
==================================  ===============  ===============

The worst setup path at SS is in the vertical deblocking's chroma edge
filter (``u_dbf_ver.u_chroma_edge.line_entry`` to ``two_p0``). Hold at FF
is the smallest margin of the recent layouts, and the session that writes
the fast timing model, which has no input drivers, reads +5.7 ps. The
committed hand-off views are this layout's (``doc/integration.rst``).

The project's own checks on this layout (``make -f tools/own_checks.mk
own-checks``): seven pass and the clock check fails at the slow corner, as
on every layout so far.

=====================================  ==================  ==================
figure                                 limit               seq-1
=====================================  ==================  ==================
clk at SS, spread / last sink          94.1 / 313.7 ps     48.5 / 439.0 ps,
                                                           fail
clk at FF, spread / last sink          94.1 / 313.7 ps     25.9 / 264.3 ps
flops behind clock gates               >= 90%              102,600 of 104,912
                                                           (97.80%)
SLVT cells                             <= 25%              0
utilization, start / end               54%                 53.93% / 58.79%
idle / half-load power                 <= 15% / <= 55%     11.7% / 51.0% of
                                                           64.8 mW
latency                                constant            1,001 in every unit
                                                           of the 12 runs
=====================================  ==================  ==================
