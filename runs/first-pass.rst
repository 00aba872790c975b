First pass to GDS
=================

RTL ``252083d7e340`` (commit ``9841249``), laid out with the flow scripts
committed together with this record (the synthesized netlist is byte for
byte that of run ``complement``), through every stage of the flow to a routed
block, its GDS and a whole run of the sign-off command. The layout stages
ran on six threads and took 16 minutes from the floorplan to the GDS, with a
peak of 6.2 GB.

Changes against ``complement``
------------------------------

- The bank pairs stand back to back from the west edge with 24 um channels
  (14 um before), and the rows left over lie together east of the last pair.
  In ``complement`` logic that talked to the channels filled the rows between
  pairs, and its nets crossed the banks on M6, the only free horizontal layer
  above an SRAM.
- The layout sessions load the slow and the fast corner, so that repair
  after the clock tree fixes setup at the slow corner and hold at the fast
  one.
- The filter-set SRAM's clock pin goes back on an ungated leaf after the
  tree (see ``complement.rst``).
- New stages: antenna repair and detailed routing on M2 to M7, fill, checks,
  extraction, timing at both corners, the final views, and the GDS merged
  from the routed DEF and the cells' layouts.

Figures by stage
----------------

==============================  ==========  ==========  =========  ==========
after                           WNS (ps)    TNS (ps)    hold (ps)  overflow
==============================  ==========  ==========  =========  ==========
detailed placement              -268.7      -2,051      \-         \-
clock tree and repair           -66.6       -4,851      +10.0      \-
global route                    -62.7       -4,640      -0.2       104
repair on the routed wires      +8.4        0           +10.1      78
detailed route, extracted       +11.6 (SS)  0           +5.8 (FF)  \-
==============================  ==========  ==========  =========  ==========

Hold before the detailed route is that of the slow corner. After extraction
the fast corner's setup slack is +197.7 ps and the slow corner's hold slack
+18.7 ps. The router left no rule markers, no antenna violation and no
unrouted net, and ran 85 s. The routed block has 742,016 instances with
fill, 82,797 um2 of cells (57% of the core).

The worst placed paths run from a bank's select flop to the line-buffer read
register, whose fan-out now spans the back-to-back pairs. The repair after
the tree fixes them:

.. code-block:: text

   -268.7  u_front.u_lb_ctrl.bank_selected[3] -> u_front.u_lb_ctrl.read_register[54]   placed
    +11.6  u_back.u_alf_chroma.u_filter.s4_partial[1] -> u_back.u_alf_chroma.u_filter.result[8]   routed, SS
     +5.8  u_front.u_dbf_ver.chroma_queue_block[0][31] -> u_front.u_lag_store.chroma_store[8][174]   routed, FF hold

The largest setup skew is still on clock-gate enables (247.6 ps into
``u_back.u_sao.u_in_gate``), and the repair meets it.

Open
----

The placed figure misses the -47 ps aimed at for placement, which run
``complement`` met on the earlier floorplan (-34.8 ps). Both extracted
corners meet timing here, so the placed figure was not chased further.

The whole sign-off run on this layout was stopped unfinished after 100
minutes (``signoff-first-pass.rst``). Its timing, routing, power and IR
figures, and its design rule check, are therefore not yet known.

Own checks
----------

``make own-checks`` on this layout: seven of eight pass.

======================  ============================================  ======
check                   figures                                       result
======================  ============================================  ======
reset, RTL and routed   no X on a control output in 436 cycles        pass
scan flush, routed      16 chains (15 of 7,392 or 7,393 flops, one    pass
                        of 82), 256 bits each, no error
gating and Vt           97.87% of flops gated, 0% SLVT                pass
latency                 1,001 cycles in every unit of 12 runs         pass
clock, slow corner      spread 95.3 ps (bar 94.1), last sink 478.7    fail
                        ps (bar 313.7)
clock, fast corner      spread 62.8 ps, last sink 304.3 ps            pass
utilization             53.97% at the start, 57.23% routed            pass
power, extracted        idle 12.7%, half load 52.0% of 66.5 mW        pass
======================  ============================================  ======
