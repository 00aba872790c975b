Registers stored as their complement
====================================

RTL ``6de8d12e999c`` (commit ``37523f2``), the first run with the free register
policy in synthesis and with one select flop per line-buffer bank.

Cause
-----

Every flop of the kit has only an inverted output. With registers held at
their written polarity, each register that is copied into the next (line and
lag stores, transpose rings, emission slots) needed an inverter between the
two flops. In the netlist of ``final-rtl``, 72,526 of the 103,686 single
inverters had a flop output at the input and only flop data pins at the
output. Once synthesis may store a register's complement, two neighbours
of a chain simply alternate their polarity.

The worst path of ``final-rtl`` ran from the three-bit bank number through an
eight-way multiplexer to the line-buffer read register. Each bank now has its
own one-hot select flop, and the read is an AND-OR of the banks.

Figures
-------

==============================  ============  ============  ========
                                final-rtl     complement    change
==============================  ============  ============  ========
synthesis cells                 329,115       233,496       -29%
registers                       112,103       110,969       -1,134
synthesis area (um2)            75,452        69,269        -8%
placed cells, taps included     \-            264,791
cells after the last repair     \-            277,680
placed WNS (ps)                 \-            -34.8
clock tree WNS / hold (ps)      -115.2/+3.1   -41.0/+5.0
global route WNS (ps)           -236.6        -115.9
after repair WNS / TNS (ps)     -80.8/-481    0.0/0.0
hold after repair (ps)          +14.0         +15.5
overflowing gcell edges         774           814
design area (um2)               87,087        80,758
==============================  ============  ============  ========

All timing is at the slow corner with OCV, uncertainty, scan flops and clock
gates in. The stitched netlist was proved equal to the RTL in 183 s (the
same synthesis, from a separate stitch of it).

Placed worst paths run from the transpose ring into the horizontal luma
edge filter:

.. code-block:: text

   -34.8  u_front.u_dbf_tbuf.luma_ring[0][320] -> u_front.u_dbf_hor.u_luma_edge.sum_q1[7][11]
   -31.4  u_front.u_dbf_tbuf.luma_ring[0][320] -> u_front.u_dbf_hor.u_luma_edge.sum_q1[7][10]

After the repair on the routed wires every clk path meets setup. The largest
setup skew is on clock-gate enables (248.1 ps into
``u_front.u_in_seq.u_unit_queue_gate``), where the gate's clock pin sits high in
the tree and the launching flop at a leaf.

Open
----

The overflow is over the banks (picture ``complement-congestion.png``), mostly
over the fourth bank and the pairs to its right: the 14 um channels between
facing banks cannot take the pins of both, and the router escapes over the
macros on M5 to M7. Detailed routing was not started. The fast corner was not
loaded, so hold is known only at the slow corner.

In this run, and in every earlier run with a clock tree, the clock pin of the
filter-set SRAM was put back on the nearest leaf of the register tree, which
could lie behind a clock gate (here ``u_back.u_out.u_beat_gate``), so the SRAM
was clocked only while that gate was open. The clock-tree stage now takes
only leaves of flops that shared the SRAM's clock net before the build. With
that fix the same netlist ends the global route and repair at -0.4 ps (TNS
-0.4 ps) and hold +16.4 ps, and every SRAM is behind the same gate, or none,
as in synthesis.
