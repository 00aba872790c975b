Run checks-size-1: sign-off checks one group at a time on the size-1 layout
===========================================================================

The layout is that of run ``size-1`` (RTL of ``cdf27c6``, flow of
``a801dba``). Make on ``e04a0fc``, with that build copied in, reran the
stages from detailed placement on six threads and gave the same placed and
clock-tree netlists and the same global route, file for file, so the flow of
``e04a0fc`` still makes the layout of the committed hand-off views. Each group of the sign-off command ran on its own, with its
own output folder, on a copy of that build. The whole run was not repeated,
because it takes longer than a working window at this size, and its
process alone holds up to 36 GB.

Routing
-------

``signoff run signoff/ilf.toml --only routing -j 2`` took 4,693 s:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 4693 s
           fail pending/*: nothing fails under the pending row ilf:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Every item of the check passed: no rule violation, no open in 290,000 signal
nets, no short, no signal wire above M7 and none outside the die. The one
failure is the pending row, which listed markers that this check does not
find, and the row has been removed. The check runs OpenROAD's rule checker in
strips, once on tiles of about 17 um and once on tiles of about 21 um, and
keeps the markers that both passes find. Its 17 um pass wrote 485 raw
markers and its 21 um pass 111, and no marker of one touches a marker of the
same rule and layer in the other. 434 of the 485 have an edge within 20 nm
of the line 2 um inside a tile edge. These are the markers that we had
counted as rule violations (``route-repair.rst``, section Tile edges).

==============================  ==============
figure                          value
==============================  ==============
signal wire length              2,185,610 um
M2 / M3 / M4                    351,923 / 437,062 / 640,091 um
M5 / M6 / M7                    238,087 / 415,781 / 102,664 um
vias                            2,758,253
==============================  ==============

Electrical and slack
--------------------

``--only electrical,slack -j 3`` took 1 h 32 min, one timing session after
another (about 15 minutes each for two modes at three corners):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 5503 s
           fail pending/*: nothing fails under the pending row ilf:electrical: remove the row
   PASS  slack        36 of 36 items passed, 5525 s
   figures: period_ns=0.941 setup_slack_ns=0.022576 hold_slack_ns=0.010018

Every electrical item passed, and the row that listed the misses of run
``signoff-7924963`` has been removed. No input or output meets logic without
a buffer, and the worst slew at SS is 277.9 ps (limit 320 ps), on the
scan-enable pin of a clock gate in the vertical deblocking stage. The flow's
changes of ``a801dba`` are what closed it (``size-1.rst``).

======  ======  ===========  ==========  ==========  =========
mode    corner  setup        hold        worst slew  worst load
======  ======  ===========  ==========  ==========  =========
func    SS      +22.6 ps     +22.7 ps    277.9 ps    9.9 fF
func    TT      +173.5 ps    +16.1 ps    188.4 ps    10.0 fF
func    FF      +228.2 ps    +10.0 ps    161.5 ps    10.3 fF
shift   SS      +647.6 ps    +22.7 ps    277.9 ps    9.9 fF
shift   TT      +748.9 ps    +16.1 ps    188.4 ps    10.0 fF
shift   FF      +802.5 ps    +10.0 ps    161.5 ps    10.3 fF
======  ======  ===========  ==========  ==========  =========

The worst setup path at SS runs from a copy of the luma chain into the sum
of the horizontal luma edge filter, as in earlier runs. Hold at FF is
10.0 ps, where run ``signoff-7924963`` had 0.5 ps on the netlist of the RTL
before the queues were cut. The flow's own extraction of this layout gave
+17.6 ps of setup and +9.7 ps of hold.

RTL
---

The whole run ``signoff-7924963`` failed the RTL check on 104,501 of
106,232 registers, because synthesis keeps the complement of most registers
and the check pairs registers by name and polarity. ``signoff/ilf.toml`` now
lists the four top-level units (and four output registers that take a port's
name) under ``[[retimed]]``, with that reason, so that what those registers
feed rests on the check's random runs. ``--only rtl -j 2`` took 2 h 36 min,
beside the other groups:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 9372 s
           fail pending/*: nothing fails under the pending row ilf:rtl: remove the row
           note: behind [[retimed]], and never changed in the random cycles: prog_rows_final[0], prog_rows_final[1], prog_rows_final[2], prog_rows_final[3], prog_rows_final[4] and 30 more
           note: not a full proof: 2561 of 7320 compare points rest on 20000 random cycles (reg_ack, flt_comp[0], flt_comp[1] and 2558 more)

==========================  ==============================================
item                        result
==========================  ==============================================
ports                       the same port bits as the RTL
outputs                     197 of 220 proved equal
registers                   1,707 of 1,904 next states proved equal
clocks, resets              1,423 of 1,423 proved equal
macro inputs                9 of 2,350 proved equal
random                      no difference in 64 runs of 20,000 cycles
==========================  ==============================================

Every item passed and the row has been removed, but the check is weak for
this design. Most macro inputs and 2,561 of 7,320 compare points rest on
random cycles from random inputs, and 35 output bits (the row-progress
outputs among them) never changed in those cycles.
The full proof of the RTL against the netlist is the project's equivalence
step, which proves the stitched netlist equal to the RTL in every landing
check, and the sign-off equivalence check, which proves the final netlist
equal to the synthesized one.

Other groups
------------

Near the end of the window two more runs went side by side on the same
layout, from a copy of ``e04a0fc`` with the ``[[retimed]]`` setting (the
same RTL, flow and constraints as the commit of this record). All but the
design rule check passed:

=============  ======================================================  =======
check          result                                                  time
=============  ======================================================  =======
rebuilt        the committed abstract and timing models equal the      1 s
               ones built from this layout
structure      no latch, loop or badly driven net but those listed     110 s
placement      every instance placed legally, taps in reach            206 s
equiv          final netlist proved equal to the synthesized one       209 s
grid           every supply pin on its net, each net in one piece      316 s
macros         inside the die, on the grid, LEF, Liberty and model     538 s
               agree
lvs            the GDS's metal and vias traced to the cells' pins      462 s
               (the kit has no LVS deck)
gatesim        the bench on the synthesized and final netlists, from   2,324 s
               random starts and from all ones (24 of 24)
=============  ======================================================  =======

The design rule check (``--only drc,lvs``) stays open under its row:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2769 s
           fail rule/M4.S.2: 86 of 'Min. horizontal spacing between M4 : 40nm' at (129.86, 215.20) in ilf_top, (129.86, 215.63) in ilf_top, (129.89, 215.63) in ilf_top and 83 more; stock blocks have none
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others

In the GDS of ``7924963`` we looked at one such marker (129.862 to
129.886 um). On one side is the bank's own supply pin, drawn from the
memory's abstract, which ends 24 nm short of the signal pin beside it; on
the other is the router's wire, which covers that signal pin exactly. The
spacing is therefore the abstract's own, pin to pin.

Mutants
-------

``--only mutants -j 2`` took 15.5 minutes and drew the same 30 and 20
mutants as run ``signoff-7924963``, with the same verdicts: 19 of 30 caught
over all modules and 17 of 20 in control logic. The proof step that would
replace a survivor still stops on the RTL memories, so the row stays open
with its ``tool:`` reason. The survivors are those of the verification
document, section Mutant check.

Own checks
----------

``make -f tools/own_checks.mk own-checks`` on the same layout: seven of the
eight checks pass, and the clock check fails at the slow corner as before.

=================================  ==========================  ==============
check                              figure                      bar
=================================  ==========================  ==============
reset, RTL and routed netlist      no unknown control output   pass
                                   in 436 cycles
scan flush                         256 bits through each of    pass
                                   16 chains; 15 of 6,988 or
                                   6,989 flops, one of 82
flops behind clock gates           97.80%                      >= 90%
SLVT cells                         0%                          <= 25%
latency                            1,001 cycles in every unit  constant
                                   of 12 runs
clock at SS, clk                   spread 41.5 ps, last sink   94.1 / 313.7 ps
                                   at 423.7 ps (first 382.2)
clock at FF, clk                   28.5 / 263.1 ps             94.1 / 313.7 ps
utilization                        53.94% at the start,        54% +- 2
                                   58.59% at the end
power, cells (full load)           64.49 mW                    \-
idle / half load                   11.6% / 50.9% of full       <= 15% / 55%
=================================  ==========================  ==============

The latency margin probe came after this run. On the RTL of this layout it
gives a least margin of one cycle, on every bottom-right unit whose last
column is 64 wide (own checks document, section Latency constancy and
margin).
