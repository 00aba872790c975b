Second pass: repair after legalizing, and the clock at the slow corner
======================================================================

RTL ``252083d7e340`` (checked out at ``ccb9b15``), laid out again with the
changes below, which commit ``2f9fc79`` holds. Synthesis ran again, because the thread count was then part of its
key, and its netlist is byte for byte that of ``first-pass`` (the key no
longer holds the thread count). The layout
stages ran on four threads, so global placement is not that of
``first-pass``. From the floorplan to the GDS the flow took 22 minutes on the
loaded machine, with a peak of 6.2 GB. The figures below are from the last of
three runs, which shared everything up to detailed placement and reran the
later stages as the settings changed.

Changes against ``first-pass``
------------------------------

- The layout sessions bar the weak cells that synthesis bars
  (``LAYOUT_DONT_USE_CELLS``, every ``xp`` and ``x1p`` size).
- Detailed placement estimates the wires again on the legal places and
  repairs setup a second time.
- The filter-set SRAM gets a clock buffer of its own, fed from the net of
  the plain tree that brings it nearest the mean register arrival, in place
  of a shared leaf.
- Hold repair keeps 16 ps in hand (10 before).
- The setup repair on the routed wires aims 10 ps past zero
  (``ROUTE_SETUP_SLACK_MARGIN``, 0 before).

Figures
-------

==================================  ===============  ===============
after                               first-pass       second-pass
==================================  ===============  ===============
detailed placement, WNS / TNS (ps)  -268.7 / -2,051  -19.2 / -249
clock tree and repair, WNS / TNS    -66.6 / -4,851   -51.8 / -2,508
hold after the tree (ps)            +10.0            +1.6
hold buffers after the tree         32,862           46,359
global route, WNS / TNS             -62.7 / -4,640   -58.7 / -1,060
overflowing gcell edges             104              143
repair on the routed wires          +8.4 / 0         -1.8 / -2.1
hold after that repair              +10.1            +16.0
edges after that repair             78               135
extracted setup, SS / FF            +11.6 / +197.7   +9.1 / +201.2
extracted hold, FF / SS             +5.8 / +18.7     +4.7 / +24.2
rule markers, antennas, opens       0, 0, 0          0, 0, 0
instances with fill                 742,016          746,817
design area (um2)                   82,797 (57%)     84,735 (59%)
==================================  ===============  ===============

All setup is at the slow corner with OCV, uncertainty, scan flops and clock
gates in, on estimated wires up to the routed block. The last two changes
came from two runs that ended short. With 10 ps of hold margin the extracted
block had +3.9 ps of setup and -0.2 ps of hold, into ``u_lb_bank7``
``wd_in[160]``, where extraction came out 10.2 ps faster than the estimate.
With 16 ps of hold margin and no setup margin on the routed wires, the repair
stopped at -3.1 ps and extraction left the same path at -2.6 ps. It runs from
the transpose ring into the horizontal luma edge filter, 24 cells deep, with
the capture flop clocked 56 ps before the launch flop:

.. code-block:: text

   437.6  clock network delay (propagated)   launch u_front.u_dbf_tbuf.luma_ring[0][301]
   381.3  clock network delay (propagated)   capture u_front.u_dbf_hor.u_luma_edge.sum_p1[7][11]
    -2.6  slack (VIOLATED)

The routed repair with 10 ps of margin stopped at -1.8 ps, on the enable of
``u_front.u_in_seq.u_unit_queue_gate``, and extraction gave +9.1 ps.

Placed slack
------------

In ``first-pass`` the worst placed path ran from a bank's select flop to the
line-buffer read register, through an ``INVxp33`` that repair had put there
and that drove 14 fF in 345 ps. Repair's own table, however, had ended at
-0.9 ps, and the report after legalizing read -268.7 ps. Legalizing had moved
cells up to 38 um out of the read multiplexer, which is the densest logic in
the strip, and left long wires behind them.

The weak cells were tried alone first, on the placement of ``first-pass``.
The same path then had an ``INVx1`` on the same 14 fF (134 ps) and ended at
-122.1 ps. The second repair on the legal places took that placement to
+16.2 ps. In this run the detailed placement log shows the same pattern:

.. code-block:: text

   repair, final            -40.6 ps   u_front.u_dbf_hor.u_luma_edge.long_p3[1][9]
   legalized, max displacement 39.1 um
   second repair, start    -405.4 ps   u_front.u_lb_ctrl.read_register[179]
   second repair, final     -19.2 ps   u_front.u_dbf_ver.u_luma_edge.long_q3[1][8]
   legalized, max displacement 0.0 um

The second pass costs about two minutes of the stage's time.

Clock tree at the slow corner
-----------------------------

The own clock check on the tree with estimated wires (``make own-clock-cts``)
and on the final layout with extracted ones, in ps:

=========================  ============  ============  ============
``clk``                    first-pass,   second-pass,  second-pass,
                           extracted     tree          extracted
=========================  ============  ============  ============
registers, slow            383.4-448.8   469.7-498.5   416.9-459.6
``u_alf_sets``, slow       478.7         509.0         447.4
spread, slow (bar 94.1)    95.3          39.3          42.7
latest, slow (bar 313.7)   478.7         509.0         459.6
registers, fast            241.5-276.1   288.6-320.2   251.1-281.0
``u_alf_sets``, fast       304.3         324.1         273.9
spread, fast               62.8          35.5          29.9
latest, fast               304.3         324.1         281.0
=========================  ============  ============  ============

The spread now passes at both corners, and on the extracted wires the fast
corner passes in full. The slow corner still misses the insertion bar, by 146
ps. On the tree's estimated wires the SRAM ends 10 ps behind the last
register, and extraction puts it inside the register range.

On the leaf that ``u_alf_sets`` shared with 20 flops, its clock pin (25 fF)
and the wire up the macro's edge put it 30 ps behind the last register. The
nearest leaf of plain flops stands about 90 um from the pin, so a fixed rule
for its feed missed either way: a copy of that leaf's buffer at the pin came
39 ps after the last register, and a buffer fed from a net at least 40 ps
ahead of the first register came 72 ps before it. The script now times up to
eight nets within 100 um in place and keeps the one that lands the SRAM
nearest the mean register arrival.

The latest arrival is another matter. Between the port and a register stand
12 to 14 cells, each about 35 ps at SS. The builder branches in twos to fours,
and on this tree its first three levels do little more than carry the clock
111 um north and 304 um across, which takes 166 ps. A gate and the two or
three levels below it take 100 to 135 ps of the rest. We tried the builder's
settings on the placement of the first trial above (the tree alone, without
repair), with the latency as the builder reports it, before derates:

========================================  ===============  ==========
setting                                   latency (ps)     cells deep
========================================  ===============  ==========
as committed                              425.9-452.8      11-14
clusters of 64 sinks                      459.2-480.5      12-18
slew aim 70 ps                            465.0-491.2      8-11
slew aim 25 ps                            421.9-445.7      12-17
buffers every 150 um at most              425.9-452.8      11-14
buffers every 60 um at most               461.3-481.0      15-20
skew limit 80 ps                          423.1-452.8      11-14
``BUFx12f`` to ``BUFx24``                 416.9-448.6      10-13
the same, wide rules on every level       416.9-448.6      10-13
cloned clock gates                        420.9-453.5      10-12
cloned gates, ``BUFx12f`` to ``BUFx24``   402.3-431.7      9-12
``CKINVDC`` inverters                     581.2-607.3      16-27
========================================  ===============  ==========

The best setting gains about 20 ps and costs 1,163 gate copies and some
13,000 more hold buffers, so none of them was taken. The tree stands as
before, and the slow corner stays 146 ps over the bar.

Own checks
----------

``make own-checks`` on this layout: seven of eight pass, as on ``first-pass``.

======================  ============================================  ======
check                   figures                                       result
======================  ============================================  ======
reset, RTL and routed   no X on a control output in 436 cycles        pass
scan flush, routed      16 chains, 256 bits each, no error            pass
gating and Vt           97.87% of flops gated, 0% SLVT                pass
latency                 1,001 cycles in every unit of 12 runs         pass
clock, slow corner      spread 42.7 ps (bar 94.1), last sink 459.6    fail
                        ps (bar 313.7)
clock, fast corner      spread 29.9 ps, last sink 281.0 ps            pass
utilization             53.97% at the start, 58.58% routed            pass
power, extracted        idle 10.9%, half load 50.8% of 67.9 mW        pass
======================  ============================================  ======

What went unchecked
-------------------

The sign-off command was not run on this layout. The stitched netlist is that
of ``first-pass`` and was not proved again. The extra hold margin is paid at
every end, though only the SRAM data inputs came out faster than estimated,
and the tree's repair added some 15,600 more hold buffers than at 10 ps. The
shift mode was not timed.
