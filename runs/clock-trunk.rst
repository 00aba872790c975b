Run clock-trunk: a clock trunk of our own ahead of the tree builder (trial)
===========================================================================

With the SLVT clock cells of ``clock-slvt`` the clock still reaches its last
register 365.1 ps after the edge at SS, against the bar of 313.7 ps. The far
corners lie some 525 um from the clock pin, so we tried a trunk of our own on
top of the same SLVT change. A ``BUFx24`` at the pin drives a ``BUFx24`` in
the middle of the core, and from there an H puts one ``BUFx24`` in the middle
of each quarter of the core and, at the second level, in the middle of each
quarter of those (16 tap nets). Every sink of ``clk`` (2,476 pins, the 246
clock gates and the ungated flops) moves to the nearest tap net. The tree
builder then runs with ``-clk_nets`` on the tap nets, ``reg_clk`` and the
output of every clock gate. The trunk's buffers are swapped to SLVT with the
rest of the tree. The change is kept as ``runs/clock-trunk.patch``
(``git apply`` on ``9e97dc4``), which sets the trunk in ``flow/config.mk`` by
``CTS_TRUNK_BUFFER``, ``CTS_TRUNK_LEVELS`` (1 or 2) and
``CTS_TRUNK_TAP_TREES`` (0 leaves the tap nets without a tree).

The runs started from the synthesized netlist of ``clock-slvt`` (same RTL
copy) and were placed again with 4 threads, so the placement differs slightly
from that of ``clock-slvt``. For a fair baseline we ran the ``clock-slvt``
script on the same placement. All figures below come from the tree stage,
on wires estimated from the placement (``estimate_parasitics -placement``),
at SS, after the SLVT swap. The estimate runs some 35 to 45 ps over the
extracted arrival: the same script gives 372.8 to 401.4 ps here and 326.6 to
365.1 ps extracted in ``clock-slvt``.

==========================================  ==============  ==========  ==============
tree (all with SLVT clock cells)            clk at the      spread      clock gates'
                                            registers (ps)  (ps)        CLK pins (ps)
==========================================  ==============  ==========  ==============
builder alone (``clock-slvt`` script)       372.8 to 401.4  28.6        219.5 to 399.3
H of two levels, 16 tap nets with trees     334.6 to 646.6  312.0       334.7 to 433.5
the same, taps driving their sinks bare     297.6 to 892.6  595.0       301.1 to 736.5
H of one level, 4 tap nets with trees       331.1 to 609.2  278.1       331.1 to 409.7
==========================================  ==============  ==========  ==============

In the last two rows every H wider than 200 um was split by two arm buffers
in the middle of its left and right halves (at both levels in the third
row). That made the quarter buffers' clock only 2 ps earlier, so the arms
were dropped again.

Every variant is much worse than the builder alone, and the cause is plain
from the arrivals along the trunk of the first variant:

=====================================  ============
point on the trunk                     arrival (ps)
=====================================  ============
port buffer output                     37.9
middle buffer input / output           60.6 / 99.5
first-level buffers, input / output    180 / 231
tap nets (second-level outputs)        271 to 326
=====================================  ============

The H from the middle buffer carries some 530 um of wire to its four loads,
and its wire alone costs about 81 ps. By the time the clock leaves the taps
it is later than the builder's own tree reaches the first clock gates (219.5 ps).
Almost all of the 104,840 clock sinks sit behind the 246 clock gates, so the
trunk only feeds the gates and the few ungated flops. Each gate then drives a
tree of its own, and these trees are slower when the builder builds them
one net at a time under ``-clk_nets``. The gate of ``u_front.u_dbf_tbuf``
(9,036 registers) reaches its registers some 135 ps after its output with the
builder alone, and 205 to 224 ps after it (LVT, before the swap) in the first
variant. The builder does not balance the gated branches against the
taps, as expected, so the spread grows to 312 ps, far over the own bar of
94.1 ps. The SRAM clock pin of ``u_alf_sets`` still got its own buffer in
every variant, but 172 to 329 ps away from the mean register arrival,
because no net of the plain tree lies near that mean.

The first variant was also run through the whole tree stage with its repair
(``make cts``). Before the repair the setup slack at SS was -196.1 ps (TNS
-96,214 ps over 1,705 ends), against -83.0 ps (TNS -4,825 ps over 319 ends)
at the same point of ``clock-slvt``. Hold repair stopped at its buffer limit
after 48,367 buffers and left hold misses behind.

=====================================  ===============  ===============
end of the tree stage, estimated       clock-slvt       clock-trunk
=====================================  ===============  ===============
setup WNS at SS (ps)                   -48.3            -168.8
setup TNS at SS (ps)                   -1,814           -58,750
hold WNS (ps)                          +1.6             -125.9
cells, macros and taps included        281,503          291,449
cell area, macros and taps (um2)       80,070           81,410
=====================================  ===============  ===============

The trial does not meet the bar and makes timing much worse, so it was
stopped at the tree stage and not taken into the flow. Routing, extraction,
the final slack (``final_slack.txt``), the router's markers and the own
clock check were not run on any variant, and no figure at FF was taken. A
trunk can only help here if the clock gates are reached well before 220 ps
and their own trees stay as fast as the builder makes them. That would take
a faster trunk than these estimated wires allow (upper layers with
repeaters) and copies of the large clock gates near their registers,
and neither was tried.
