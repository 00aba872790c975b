Front
=====

The front takes the sample beats and side info of a unit, deblocks them and sends the
unit's deblocked footprint to the back, one luma pair and one chroma sample a cycle at
most. Everything between the ports and ``dbl_*``/``dbc_*`` moves as 4x4 blocks, which
are also the units of deblocking: a luma edge segment is the boundary between two
blocks, and a segment with its P and Q side fits in four blocks in a row.

Data path
---------

========================  ==================================================================
module                    job
========================  ==================================================================
``ilf_in_seq``            port intake, framing checks, edge-word FIFOs, header words,
                          ``u_side_above`` sequence, one tagged block at a time per lane
``ilf_dbf_ver``           vertical edges: a window of four luma blocks, two chroma blocks
``ilf_lag_store``         the last two luma blocks and the last chroma block of every stripe,
                          kept for the next unit's left edge
``ilf_dbf_tbuf``          one ring of block columns per lane (the transpose buffer)
``ilf_dbf_hor``           horizontal edges, one block column a step, line-buffer reads and
                          writes
``ilf_dbf_luma_edge``,    segment filters, shared by both directions (the horizontal stage
``ilf_dbf_chroma_edge``   feeds them transposed blocks)
``ilf_front_emit``        footprint emission, row by row
``ilf_lb_ctrl``           the eight line-buffer banks and ``u_side_above``
========================  ==================================================================

Each block carries a tag: its vertical and horizontal edge fields and the deblocking
offsets of its own CTB. The offsets of an edge are always those of its Q-side block, so
the lag blocks of the previous unit bring their own offsets with them.

Edges are filtered strictly in order, left to right in a row and top to bottom in a
column, and every edge sees the results of the one before it. This is the order of the
model and of the standard's in-place description.

Vertical stage
~~~~~~~~~~~~~~

A luma stripe starts with the two lag blocks of the previous unit in window positions 0
and 1 (zeros in the first CTU column). Block k's left edge is filtered when block k+1
has arrived, with positions 1 and 2 as the P and Q blocks. After the step position 0 is
final and goes to the horizontal stage, and the window moves on by one block. The last
edge of a stripe uses a zero block on the far Q side, which a valid edge never reads.
The two blocks left in the window go to the lag store, and in the last CTU column also
to the horizontal stage. Chroma works the same way with a window of two blocks.

For example, an interior unit hands on the stripe as columns 64c-8 to 64c+55, which is
exactly the deblocked footprint's width: the two lag blocks, then blocks 0 to 13.

The segment filter takes eight cycles (see Segment filters below) and reads the window
directly, so the window must not change until the filter is done. In the filter's last
cycle the four result blocks go back into the window shifted by one position, position 0
goes to a two-entry output queue, and the next block comes in from the lane FIFO if it
is there. When that block is already waiting, or the next step is the stripe's last,
the next step starts in that same cycle, so a luma step takes seven cycles. Its lines 0
and 3 cannot come from the window yet. Line 0 is shifted into the window one cycle
early, because the filter no longer reads it by then, and line 3 is taken from the
filter's result registers. The decision is made a cycle ahead, so the select is a flag
register.

A step starts as soon as its window is complete. If the output queue has no room when
the filter finishes, the results wait in the filter's registers, and the window moves on
once the horizontal stage has popped a block. Chroma steps take eight cycles and are not
chained, because chroma needs fewer steps than luma.

Horizontal stage
~~~~~~~~~~~~~~~~

The luma ring has 18 columns of three blocks (F0, F1, F2). Only F2 keeps its tag (the
horizontal edge and offsets), because every pass filters the edge at the top of F2.
Each stripe makes one pass of 18 steps, a real step for each of the stripe's block
columns and a one-cycle rotation for each unused column, so column j is at the head of
the ring on step j of every pass.

==============  ===================================================================
stripe          step on column j
==============  ===================================================================
0               F0 and F1 are loaded from the line buffer (rows 59 to 63 above the
                boundary), the new block goes to F2
even, 2 to 14   the 4-grid edge between F1 and F2, then F1 and F2 move to F0 and F1
                and the new block goes to F2
odd             the edge at the top of F2 with F0, F1 on the P side and F2 and the
                new block on the Q side; F0 and F1 are then final and go to emission,
                F2 and the new block become F1 and F2
flush           the 4-grid edge between F1 and F2 (row 60), then both go to emission
                and rows 59 to 63 go to the line buffer
==============  ===================================================================

The filter always sees F0, F1, F2 and the new block as its four blocks, so its input
needs no multiplexer. The even and flush passes limit both lengths to 3, and a short
filter never reads the far blocks. The edge on stripe 1 is the CTU-row boundary. Its P
side is at most three rows long, so the blocks above it only need rows 60 to 63, and
row 59 rides along as row 3 of F0 because SAO needs it.

The filter reads the ring's head and the new block at the head of the vertical stage's
queue, which both stay put until the filter is done. In its last cycle the ring turns,
the new block is popped and the emission slots shift, all at the same clock edge.
Columns do not depend on each other, so in the even and odd passes the next column
starts in that same cycle when its block is already queued. Its lines 0 and 3 then come
from the ring's second column and the queue's second entry. A column takes seven cycles
this way and eight otherwise. Stripe 0 reads its two line-buffer words in one request
instead of filtering, and each flush column writes its two words in one request. A
flush column starts only once the line buffer serves the previous column's write,
which ends within six cycles, so the flush passes are not chained.

The chroma ring has 9 columns of one Cb and one Cr block, without tags. Each chroma
stripe filters its top edge against the ring's block, sends the ring's block (the stripe
above) to emission and stores its own. On stripe 0 the ring's block comes from the line
buffer (rows 29 to 31). After the last Cr stripe a flush pass sends the last stripe of
both components to emission and writes rows 29 to 31 to the line buffer.

Segment filters
~~~~~~~~~~~~~~~

Each stage has its own luma and chroma segment filter, the same modules in both
directions. A segment takes
eight cycles from ``start`` to ``finish``, and every result leaves from a register. The
decisions take three cycles on lines 0 and 3 (luma) or all four lines (chroma): signed
differences, then magnitudes and sums, then the mode. The four lines follow one a cycle
through four stages.

=======  ==========================================  =====================================
stage    luma                                        chroma
=======  ==========================================  =====================================
1        prefix sums, weak-filter raw value          the line
2        long-filter middle value and references,    filter sums, weak-filter raw value
         strong sums, weak delta clipped to tC
3        strong clipping, weak results, long         clipping
         values
4        select by mode, long clipping, result       select, result register
         register
=======  ==========================================  =====================================

Stages 3 and 4 read the unchanged samples from ``lines_in`` again instead of carrying the
line along, so the caller must hold ``lines_in`` until ``finish``. The next segment may
start in the finish cycle, because nothing of the old segment is read after it. For
that, the luma filter takes lines 0 and 3 of its first cycle from a separate input,
``lines_first``, which the caller can feed from the results that are still being
written back. The tables for tC and beta are read
in the first two cycles, and the long filter's weights, limits and middle-value case are
registered per segment, so the line stages read no table. The long-filter values
are computed as ``(w * middle + (64 - w) * reference + 32) >> 6``, which equals the
standard's ``reference + ((middle - reference) * w + 32) >> 6`` because ``64 *
reference`` has no bits below the shift.

Emission
~~~~~~~~

A finished stripe is shifted into a slot of four row registers, one 40-bit position a
step, so after a pass its first column sits at the head of each row register. A row is
read from the head and shifted by one position per block. Luma has three slots filled
in pairs, which wrap round (slots 0 and 1, then 2 and 0, then 1 and 2). The next pair
can start only once the first stripe of the pair being read is out. A fourth slot
would save about 80 cycles a unit in CTU row 0 and 25 in the last CTU row for 2,880
bits, and with the chained steps the front stays within 5% of its earlier throughput
without it. Chroma has two sets of a Cb and a Cr slot, and each footprint row is sent
as its Cb row followed by its Cr row.

========================  =======================  ======================================
stripe sent               luma rows                chroma rows
========================  =======================  ======================================
above the boundary        3 of stripe -2 (row      1 to 3 of stripe -1 (rows -3 to -1),
                          -5), all of stripe -1    only when r > 0
                          (rows -4 to -1), only
                          when r > 0
inside the unit           all four                 all four
last stripe of the unit   row 0 (row 60), or all   rows 0 to 2 (rows 28 to 30), or all
                          in the last CTU row      in the last CTU row
========================  =======================  ======================================

The last pair and the last chroma sample of a unit wait until the unit's last beat has
been taken, so ``dbl_last`` and ``dbc_last`` never come before ``unit_last_taken``.

A chroma set does not wait until it is filled. It starts on its first Cb row once the
Cb pass has made its nine shifts, and each Cr row waits for the ninth Cr shift. In a
unit's last chroma stripe this sends the Cb row of the first footprint row still in the
tail before the last beat is taken, because the last beat (the last Cr block) can
change only the Cr rows. The set's last sample still waits until the set is marked
filled, two or three cycles after the ninth Cr shift, because that sample frees the set,
and a set freed before it was marked filled would be sent a second time. For the
bottom-right unit of a picture with a 64-wide last CTU column this takes about 40 cycles
off the region's tail, which the back needs to meet the latency (see the back group
document, Latency and tails).

Each stream stops on its own ready from the back. The luma emission sends nothing while
``back_luma_ready`` is low and the chroma emission nothing while ``back_chroma_ready``
is low, from the same cycle on. Its sample is registered, so one more arrives after
the ready falls, inside the back's margin of four samples.
Why the two streams need separate readies is explained in the back group document
(Input queues and flow control).

``unit_valid`` is pulsed when the horizontal stage starts a unit's first stripe, which
is about 150 cycles before its first footprint sample. The outputs hold until the next
``unit_valid``. ``unit_ctb_left`` and ``unit_ctb_above_left`` are the previous unit's
``unit_ctb_cur`` and ``unit_ctb_above``, or zero in the first CTU column.

Sequencer
---------

The side stream is taken into FIFOs of 8 entries, one band's worth (E words of even and
odd stripes, and the Cb and Cr halves of the EC words). Sample beats of a band are
taken only once all edge words of that band are in, and each beat picks up its edge
fields on its way into the lane FIFO. The next band's words fill the entries as they
are popped. ``side_ready`` for EC words follows the Cr FIFO, which is popped half a band
after the Cb FIFO and is therefore the fuller one. The unit's geometry (last column and
row, width, height, word count) is registered in two steps after each new unit, and it
is settled before the unit's fifth word, the first that needs it.

After a unit's four header words the sequencer reads the three words of the CTU above
from ``u_side_above`` and writes the unit's own four words in their place. The unit's
above words travel in the header queue (two entries) to ``unit_ctb_above``, and the
previous unit's copy stays in ``unit_ctb_above`` until it has become
``unit_ctb_above_left``, which is the copy that the 16-column lag needs.

The last beat of a unit is taken only when the lane FIFOs are empty and, for three
cycles, the vertical stage (both lanes, with empty output queues), the chroma horizontal
stage and the chroma emission have had nothing to do (an emission that waits for Cr rows
still being filled counts as idle) and the back has shown ``back_settled``. The luma
horizontal stage and the luma emission are not waited for. Their work on the unit's last
stripes and flush pass then overlaps the chroma tail and the next unit's input. Waiting for them as well held the input for about 280 cycles a unit.
``rec_ready`` and ``side_ready`` are registers computed from the next cycle's state, and
``rec_ready`` drops for one cycle between units. Both are also gated by ``core_reset``
itself, because the registers clear only at the edge after the reset arrives.

Block-owner decisions
~~~~~~~~~~~~~~~~~~~~~

* A ``rec_first`` or ``side_first`` flag missing on a picture's first beat or word is
  not an error. Between pictures, side words without ``side_first`` are discarded, as
  after a reset.
* A chroma segment is filtered when ``bs`` is 2, or when ``bs`` is 1 and ``len_q`` is at
  least 3, as the model and the standard's reference software do.
* At the CTU-row boundary the luma P length is limited to 3 and the chroma P length to
  1, whatever the side info says. Chroma edges off the 8-sample grid are never filtered.
* Luma edges on the 4-grid but not the 8-grid are filtered with both lengths limited to 3.

Line buffer
-----------

Word j of the line buffer (bank j/256, address j mod 256) covers luma columns 2j and
2j+1 and chroma column j. It is written whole, after a read of the same word, so the
back's fields survive the front's writes and the other way round.

=========  ========  ===========================================
slots      bits      contents
=========  ========  ===========================================
0, 1       19:0      luma row 59, columns 2j and 2j+1
2, 3       39:20     luma row 60
4, 5       59:40     luma row 61
6, 7       79:60     luma row 62
8, 9       99:80     luma row 63
10 to 12   129:100   Cb rows 29, 30, 31
13 to 15   159:130   Cr rows 29, 30, 31
16 to 19   199:160   back: Cb row 28, Cb row 29, Cr row 28, Cr row 29
20 to 24   249:200   spare
--         255:250   spare
=========  ========  ===========================================

Luma rows 61 to 63 and chroma row 31 are stored after vertical deblocking only, since
the boundary edge below still changes them. The others are final.

A unit reads the words of its footprint columns on stripe 0 (luma, 2 per block column)
and on its Cb and Cr stripes 0 (4 per block column), and writes the same words in the
luma and chroma flush passes. A request covers one block column: two words for luma,
four for chroma and one for ``fin_*``. ``ilf_lb_ctrl`` serves chroma first, then luma,
then ``fin_*``, one request at a time. The staging register drives all banks, the macro
reads at the next edge, and the bank select goes into the read register at the edge
after that. Reads of a request are issued one a cycle, and each word is handed to its
client with an index as it reaches the read register. The write of a word uses the
staging register three cycles after its read, and the next read waits while a write
has the slot.

==============  =====  =========  ================================
request         words  cycles     port order
==============  =====  =========  ================================
luma read       2      4          R0 R1, data 2 and 3 cycles later
chroma read     4      6          R0 R1 R2 R3
luma write      2      5          R0 R1 . W0 W1
chroma write    4      10         R0 R1 R2 W0 W1 W2 R3 . . W3
``fin_*``       1      3 or 4
==============  =====  =========  ================================

Side-above memory
-----------------

``u_side_above`` holds four words per CTU column, at address 4c + i for header word Hi
of the last unit taken in column c. Only H0 to H2 are read back.

Storage
-------

All bits are flops except the line buffer and ``u_side_above``. The figures are the
declared bits, which a generic synthesis of ``ilf_front`` with its hierarchy kept
(``proc``, ``memory``, ``techmap``) counts to the bit.

=========================================  ======  =======================================
buffer                                       bits  size
=========================================  ======  =======================================
emission, luma slots                        8,640  3 slots x 4 rows x 18 positions x 40
emission, chroma sets                       5,760  2 sets x 8 rows x 9 positions x 40
transpose buffer, luma ring                 9,036  18 columns of 502 bits (F2 tagged)
transpose buffer, chroma ring               2,880  9 columns of 320 bits
lag store, luma                             5,824  32 blocks with 22-bit tags
lag store, chroma                           2,912  16 blocks with tags
edge filters, luma (two)                    3,742  1,871 each
edge filters, chroma (two)                  2,244  1,122 each
sequencer                                   3,883  edge-word FIFOs 1,344, lane FIFOs,
                                                   header queue and header words
vertical stage                              2,766  windows, output queues, push and lag
                                                   registers
horizontal stage                            1,733  line-buffer words, flush operands,
                                                   emission operands
unit outputs                                  807
line-buffer staging and read register         565
emission control                              153
total                                      50,945
=========================================  ======  =======================================

Emission control includes the four 4-bit counters of Cb and Cr shifts into the chroma
sets. Before they were added, synthesis of ``ilf_front`` alone counted 51,427 registers,
against 54,261 for the previous front. The savings are the third luma slot that was
dropped (2,880), the tags that the rings never read (396 luma and 396 chroma), and the
edge-word FIFOs cut to one band (1,344). The filters grew by about 1,800 bits with their
pipeline, and the front is still far above the 35 kbit that the block was planned to
hold. The large items are unchanged in kind: the emission slots hold copies of stripes
that the ring held a pass earlier, and the lag store keeps whole blocks with their tags
for every stripe.

Clock gating
------------

Every stage's data registers sit behind their own ``ilf_clock_gate``, with ``scan_en``
as the test enable. The enable is the stage's load condition, decoded in one cycle from
registered state: the window, push, lag and queue loads of the vertical stage, the
line-buffer, flush and emission operands of the horizontal stage, every line stage and
decision stage of the segment filters, the edge-word and lane FIFOs, the header queue,
the line-buffer staging and read registers, the rings, the lag store and the emission
rows. None of these registers has a reset, so the enables do not include ``core_reset``.
The state machines, counters and flags keep the plain clock and their synchronous reset,
and so do a few small words (the header words of the unit being taken in, the emission
descriptors and the line-buffer addresses). The lane FIFO gates follow the port
handshake, since a beat must be written in the cycle in which it is taken.

Timing
------

The front alone is synthesized at the slow corner with the block's settings (941 ps,
28 ps setup uncertainty, derates as in the functional constraints). Synthesis reports
two figures: the slack with ideal clocks and wires estimated by fanout only, before any
buffering, and its own estimate with the layout (wires, clock tree, buffers).

=================================  ===================  ===================
figure                             previous front       this front
=================================  ===================  ===================
slack, layout estimate             -68 ps               +4 ps
slack, ideal clocks, no buffers    -302 ps              -139 ps
endpoints below zero, ideal        3,709                1,602
longest path, two-input gates      63 levels            40 levels
cells                              165,115              145,407
=================================  ===================  ===================

The worst path of the previous front ran from the step counter of the vertical chroma
filter through the line select, the chroma line filter, its clipping and the result
select into the window. The luma filter's last stage, with the long filter's limit
multiplication, clipping and mode select, was almost as long. Now every filter result is
a register, the line selects are registered one-hot copies, and the step counters'
decodes are registers too. The line-buffer read still goes through the bank select into
the read register.

The worst paths left are inside the filters' line stages, which arrive at about 894 ps
against 898 ps by the layout estimate: the prefix sums of the luma filter's stage 1 and
the strong sums of its stage 2, behind the one-hot line selects, and the chroma sums of
stage 2. The front therefore meets 941 ps with only a few picoseconds to spare, well
short of the 25 gate levels (about 800 ps) that would leave room for the layout. The
generic gate count (ripple adders, no buffers) finds its 40 levels in the same place,
from the ring's head through the weak-filter raw value of the horizontal luma filter's
stage 1. The unbuffered figure is led by selects with a fanout of several hundred (the
line selects, the chroma pass decode in front of the decisions), which the layout
buffers. Shortening these paths further means moving the sums of stage 1 into stage 2
and the long filter's products over stages 2 to 4.

Schedule and tails
------------------

A luma step takes seven cycles when chained and eight otherwise, a chroma step eight,
and a stripe-0 column about six. The figures below come from the front testbench with
back-to-back input on the workload and ctb_mix cases, measured from one unit's
``unit_last_taken`` to the next.

===================================  ================  ================
unit                                 previous front    this front
===================================  ================  ================
interior, CTU row 0                  2,209             2,298
interior, lower CTU rows             2,255             2,338
last CTU row                         2,272             2,312
last column                          2,427 to 2,500    2,525 to 2,582
first column after a row end         2,030 to 2,173    2,187 to 2,242
===================================  ================  ================

Most of the loss is the third luma slot. With four slots the same front takes 2,217 in
CTU row 0 and 2,287 in the last CTU row. Over whole cases the front takes 3% to 4% more
cycles than before (ctb_mix 2,337 against 2,263, basic 2,412 against 2,344).

Tails are counted from ``unit_last_taken`` to ``dbl_last`` and ``dbc_last``. A unit is
interior when it is neither in the last CTU column nor in the last CTU row. A range
covers the first CTU column (a footprint 8 luma columns narrower) and the others. The
last-column figures in the ranges of the edges case are for its 8-column last units.

===================  ======================  ======================
place                luma tail (cycles)      chroma tail (cycles)
===================  ======================  ======================
interior             392 to 463              386 to 437
last column          149 to 518              142 to 496
last CTU row         461 to 531              442 to 501
both                 161 to 595              158 to 568
===================  ======================  ======================

The chroma tail is the last Cr column's step, the emission of the last full chroma
stripe (4 rows) and of the flush pass (3 rows, or 4 in the last CTU row). It depends
only on the unit's width and height, because the last beat waits until the chroma
emission has caught up. The luma tail is the rest of the last luma stripe's pass, the
flush pass and the emission of up to four stripes. The chroma tail takes two values for
each place in every case: 386 in the first CTU column and 437 elsewhere for interior
units, 442 and 501 in the last CTU row. These are 31 to 39 cycles less than when a
chroma set waited until it was filled (417, 472, 473 and 536), because the first Cb
row of the tail now goes out before the last beat. In the interior and in the last
column the luma tail can now be the longer one. Those units have well over 100 cycles of
latency margin in the block, so their regions are still held to the fixed latency.

Verification
------------

``tests/unit/front/make_vectors.py`` runs the model on one of the cases in
``tests/cases`` and writes the expected deblocked footprint streams of every unit, in
the order of the front. ``tests/unit/front/run.sh NAME [PARAMETER=VALUE ...]`` builds
the testbench with the simulator, compares every luma pair and chroma sample with its
last flag, and logs the tails and the cycles between units. The log and the received
streams go to ``build/front/runs/``, one folder per run. ``tests/unit/front/run_all.sh``
writes every case's vectors first and then runs every line of the table below, two at a
time. The clock gate and macro models for simulation are in
``tests/unit/front/cells.v``. The testbench has no back behind the front, so it ties
``back_luma_ready``, ``back_chroma_ready`` and ``back_settled`` high, and the tails
below are those of the front alone. The effect of the back on the tails is described
in the back group document (Latency and tails).

``tests/unit/front/run_in_seq.sh`` runs a directed bench of ``ilf_in_seq``
alone, in which the side info ends early just before an even band word, so
that the padded words must enter their FIFOs under the same room rule as
port words. ``run_all.sh`` runs it after the table's lines.

Three parameters of the testbench vary the traffic. ``STALL`` drops ``rec_valid`` and
``side_valid`` independently with probability ``STALL/16`` in every cycle. ``RESET_AT``
asserts ``core_reset`` for four cycles at that cycle, in the middle of traffic.
``GAP_AT`` stops both streams at that cycle and asserts the reset 3,000 cycles later,
during the gap. After either reset the testbench sends the case again from its first
beat and expects the whole footprint stream again from its start, and it counts a run
without exactly one reset as a failure.

===========  ================================================  ======
case         runs                                              result
===========  ================================================  ======
basic        plain, STALL 4, STALL 10, RESET_AT 5000,          pass
             GAP_AT 4000
filters_off  plain                                             pass
edges        plain, STALL 4, STALL 10, RESET_AT 7777           pass
sizes        plain                                             pass
workload     plain, GAP_AT 30000                               pass
ctb_mix      plain, STALL 4, STALL 10, RESET_AT 20011          pass
framing      plain, STALL 4, STALL 10, RESET_AT 6000           pass
long_edge    plain                                             pass
first_flags  plain                                             pass
===========  ================================================  ======

A copy of basic with one expected chroma sample changed fails with one mismatch. The
framing case shows the five STATUS pulses it is built for (three ``rec_last`` errors and
two ``side_last`` errors). The testbench does not check the error pulses themselves, nor
the ``fin_*`` port, which it leaves idle.
