Run clock-root: larger leaf clusters and SLVT clock cells (trial)
=================================================================

On the layout of ``seq-1`` the clock reaches its last register 439.0 ps after
the edge at SS, against the bar of a third of the period (313.7 ps). Before
changing anything we read the path to the latest register of that layout's
tree stage (``build/flow/results/cts.odb`` of ``seq-1``, wires estimated from
the placement, SS), one cell at a time. These are some of its lines, from the
port down. The hop is the way from the cell before, and the net is the one
that the cell drives.

.. code-block:: text

   cell                 master   hop (um)  net hpwl (um)  output (ps)
   clkbuf_0_clk         BUFx24   at pin    98.8           42.1
   clkbuf_1_0_0_clk     BUFx12f  98.8      125.0          88.7
   clkbuf_2_1_0_clk     BUFx12f  69.8      120.2          134.3
   clkbuf_4_5_0_clk     BUFx12f  59.0      132.0          213.9
   clkbuf_leaf_28_clk   BUFx12f  23.6      76.1           308.7
   clkbuf_8_40_0_clk    BUFx4    33.2      0.1            349.2
   clkbuf_9_44_0_clk    BUFx4    0.1       0.5            375.6
   clkbuf_10_32_0_clk   BUFx8    0.5       0.8            401.2
   clkbuf_11_27__f_clk  BUFx12f  0.8       117.0          426.0
   clkbuf_leaf_311_clk  BUFx4    7.4       9.0            476.7
   register CLK                                           477.2

Each stage costs 25 to 46 ps, and of that only 4 to 14 ps is wire, even on the
hops of 60 to 100 um. So the latency lies in the count of stages rather than
in the wires. The three buffers in a row near the end are padding. They hold
this branch back to the slowest one, which is the clock gate of
``u_front.u_dbf_tbuf`` (9,036 registers). That gate stands at (182, 115), some
200 um from the pin along the wires, but the tree's top levels reach its clock
input only after seven cells (265.0 ps), and its own tree of 328 buffers takes
another 197 ps to the registers. The other large gates (7,200 and 5,824
registers) look the same. A faster tree therefore needs fewer stages above the
large gates and below them.

We tried the settings that bear on those stages on the tree alone: the tree
stage's script up to the build and the SRAM buffer, without repair, on the
placement of ``seq-1``, with arrivals at the registers (SRAMs left out)
estimated at SS.

======================================================  ==============  ==================
tree                                                    registers (ps)  dbf_tbuf gate, CLK
                                                                        to last register
                                                                        (ps)
======================================================  ==============  ==================
flow of ``seq-1`` (clusters of 30, BUFx4 to BUFx12f)    442.7 to 477.2  265.0 to 462.2
buffers BUFx8 to BUFx24                                 449.2 to 479.6  262.1 to 469.3
the same, clusters of 48 within 60 um                   427.2 to 463.2  249.3 to 443.7
the same, clusters of 64 within 80 um                   420.2 to 460.1  235.9 to 439.3
clusters of 64, INVx8 to INVx13 added to the list       482.6 to 504.2  292.3 to 499.9
clusters of 64, own BUFx24 root in the middle           451.3 to 492.8  263.4 to 472.8
======================================================  ==============  ==================

Clusters of 64 within 80 um halve the buffers under the ``dbf_tbuf`` gate (328
to 165) and take one level off the path depth (10 to 13 in place of 11 to 14).
A root buffer of our own in the middle of the core, with every sink of ``clk``
moved to its output, did not help. The tree builder still put its root buffer
at the pin, drove the 131 um to ours, and built a tree of the same depth below
it, behind a root buffer of its own. Our buffer's output came at 105.2 ps,
against 124.6 ps for the builder's own buffer in the middle in the row above,
and the tree ended 33 ps later. The port-to-middle wire costs 22 ps on the
estimate, and a wide route on the upper layers could save at most that, so the
non-default rule was not tried. Pricing the clock wires on M6 (``set_wire_rc
-clock -layer M6``) and ``-distance_between_buffers 150`` each left the tree
the same to the picosecond.

Clusters of 64 within 80 um with BUFx8 to BUFx24 (run ``clock-root-a``), and
the same with the SLVT clock cells of ``clock-slvt`` (run ``clock-root-b``),
went through the whole layout from the current flow at ``d915a72`` (RTL copy
``61497de77c6a``), six threads. In ``clock-root-b`` the libraries change for
every layout stage, so its placement differs from that of ``seq-1``. Its GDS
merge first failed on the SLVT clock cells ("gds: no layout for
ICGx4DC_ASAP7_75t_SL"), so the SLVT cell layouts were added to ``GDS_FILES``
and only the merge was run again. The figures at the tree stage are from
``make -f tools/own_checks.mk own-clock-cts`` and the end of ``cts.log``, and
the others from the final extraction, ``final_slack.txt`` and
``make -f tools/own_checks.mk own-clock``.

=====================================  ===============  ===============  ===============
figure                                 seq-1            clock-root-a     clock-root-b
=====================================  ===============  ===============  ===============
clk at SS, tree stage, estimated (ps)  442.7 to 485.0   411.5 to 460.1   354.8 to 395.4
                                       (no repair)
setup / hold WNS, end of tree stage    -72.0 / -7.7     -61.9 / -23.0    -70.9 / +2.6
clk at SS, extracted (ps)              390.5 to 439.0   356.8 to 418.4   312.5 to 353.4
clk spread at SS (ps)                  48.5             61.6             40.9
clk at FF, extracted (ps)              238.4 to 264.3   228.6 to 262.3   213.1 to 236.6
clk spread at FF (ps)                  25.9             33.7             23.4
setup at SS / hold at FF (ps)          +23.9 / +6.9     +8.8 / +6.2      +8.4 / +4.1
clock buffers                          \-               3,315            3,370
instances with fill                    683,787          682,072          685,997
design area (um2)                      80,916           80,824           80,454
router's markers, antennas, unrouted   0, 0, 0          0, 0, 0          0, 0, 0
=====================================  ===============  ===============  ===============

The ``seq-1`` arrivals at the tree stage were timed on its tree before repair,
and its earliest extracted arrivals are the last sink less the spread. In
``clock-root-a`` the earliest sink at SS is the SRAM of ``u_alf_sets`` (356.8
ps, the registers from 369.0 ps), because the net that feeds its buffer now
lands it early. The spread still passes. As before, the estimate runs 42 ps
over the extraction in both runs.

Neither run meets the bar. The clusters alone take 20.6 ps off the last sink,
and together with the SLVT clock cells 85.6 ps, which leaves ``clock-root-b``
39.7 ps over. Setup at SS fell from +23.9 to about +8.5 ps in both runs, and
hold at FF to +4.1 ps with SLVT. The trial was not taken into the flow.
``runs/clock-root.patch`` is the change of ``clock-root-b`` (``git apply`` on
``d915a72``), with ``CTS_CLUSTER_DIAMETER`` as a new tree setting. The
settings are not converging on the bar. What is left is 10 to 13 stages of
about 30 ps, and the large gates are still reached only after 208 to 241 ps
(``clock-root-b``, tree stage, estimated). Closing the last 40 ps would take a
short path from the root to the large gates, or copies of those gates near
their registers, with the builder balancing the rest against them. Neither was
tried.

The other own checks, the gating and Vt check among them (3,617 SLVT clock
cells in ``clock-root-b``, 1.3% of the 288,263 instances other than fill),
the equivalence check and the sign-off run were not run on either layout.
No figure at FF was taken from the tree-only trials.
