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

A step takes seven cycles. The segment filter starts in the cycle in which the window is
complete and reads the window directly, so the window must not change until the filter
is done. In the filter's last cycle the four result blocks go back into the window shifted
by one position, position 0 goes to a two-entry output queue, and the next block comes in
from the lane FIFO if it is there. The next step then starts in the following cycle. A
step starts only when the output queue will have room for its block, counting the block
pushed in the cycle before and the block popped in the same cycle.

Horizontal stage
~~~~~~~~~~~~~~~~

The luma ring has 18 columns of three blocks (F0, F1, F2). Each stripe makes one pass of
18 steps, a real step for each of the stripe's block columns and a one-cycle rotation
for each unused column, so column j is at the head of the ring on step j of every pass.

==============  ===================================================================
stripe          step on column j
==============  ===================================================================
0               F0 and F1 are loaded from the line buffer (rows 59 to 63 above the
                boundary), the new block goes to F2
even, 2 to 14   the 4-grid edge between F0 and F1, new block to F2
odd             the edge at the top of F2 with F0, F1 on the P side and F2 and the
                new block on the Q side; F0 and F1 are then final and go to emission,
                F2 and the new block become F0 and F1
flush           the 4-grid edge between F0 and F1 (row 60), then both go to emission
                and rows 59 to 63 go to the line buffer
==============  ===================================================================

The edge on stripe 1 is the CTU-row boundary. Its P side is at most three rows long,
so the blocks above it only need rows 60 to 63, and row 59 rides along as row 3 of F0
because SAO needs it. The 4-grid edges run with both lengths limited to 3.

A column's step also takes seven cycles. The filter reads the ring's head and the new
block at the head of the vertical stage's queue, which both stay put until the filter is
done. In its last cycle the ring turns, the new block is popped and the emission slots
shift, all at the same clock edge, so the next column is at the head in the next cycle.
Stripe 0 reads its two line-buffer words in one request instead of filtering, and each
flush column writes its two words in one request. A flush write that the line buffer has
taken ends within six cycles, so the next column's filter may start at once.

The chroma ring has 9 columns of one Cb and one Cr block. Each chroma stripe filters
its top edge against the ring's block, sends the ring's block (the stripe above) to
emission and stores its own. On stripe 0 the ring's block comes from the line buffer
(rows 29 to 31). After the last Cr stripe a flush pass sends the last stripe of both
components to emission and writes rows 29 to 31 to the line buffer.

Emission
~~~~~~~~

A finished stripe is shifted into a slot of four row registers, one 40-bit position a
step, so after a pass its first column sits at the head of each row register. A row is
read from the head and shifted by one position per block. Luma has four slots used in
pairs, so an odd pass can fill one pair while the other pair is read. With three slots
the next pair could only start once the first stripe of the pair being read was out,
and the odd pass then met the end of the read with no margin. That cost about 80 cycles
a unit. Chroma has two sets of a Cb and a Cr slot, and each footprint row is sent as
its Cb row followed by its Cr row.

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

``unit_valid`` is pulsed when the horizontal stage starts a unit's first stripe, which
is about 150 cycles before its first footprint sample. The outputs hold until the next
``unit_valid``. ``unit_ctb_left`` and ``unit_ctb_above_left`` are the previous unit's
``unit_ctb_cur`` and ``unit_ctb_above``, or zero in the first CTU column.

Sequencer
---------

The side stream is taken into three FIFOs of 16 entries (E words of even and odd
stripes, and the Cb and Cr halves of the EC words), so it can run a whole band ahead.
Sample beats of a band are taken only once all edge words of that band are in, and each
beat picks up its edge fields on its way into the lane FIFO.

After a unit's four header words the sequencer reads the three words of the CTU above
from ``u_side_above`` and writes the unit's own four words in their place. The unit's
above words travel in the header queue (two entries) to ``unit_ctb_above``, and the
previous unit's copy stays in ``unit_ctb_above`` until it has become
``unit_ctb_above_left``, which is the copy that the 16-column lag needs.

The last beat of a unit is taken only when the lane FIFOs are empty and, for three
cycles, the vertical stage (both lanes, with empty output queues), the chroma horizontal
stage and the chroma emission have had nothing to do. The luma horizontal stage and
the luma emission are not waited for. Their work on the unit's last stripes and flush
pass then overlaps the chroma tail, which is longer, and the next unit's input. Waiting
for them as well held the input for about 280 cycles a unit. ``rec_ready`` and
``side_ready`` are registers computed from the next cycle's state, and ``rec_ready``
drops for one cycle between units.

Block-owner decisions
~~~~~~~~~~~~~~~~~~~~~

* A ``rec_first`` or ``side_first`` flag missing on a picture's first beat or word is
  not an error. Between pictures, side words without ``side_first`` are discarded, as
  after a reset.
* A chroma segment is filtered when ``bs`` is 2, or when ``bs`` is 1 and ``len_q`` is at
  least 3, as the model and the standard's reference software do. The interface text
  mentions ``bs`` 2 only.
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

All bits are flops except the line buffer and ``u_side_above``.

=========================================  ======  =======================================
buffer                                       bits  size
=========================================  ======  =======================================
lag store, luma                             5,824  32 blocks with 22-bit tags
lag store, chroma                           2,912  16 blocks with tags
transpose buffer, luma ring                 9,432  18 columns of 524 bits
transpose buffer, chroma ring               3,276  9 columns of 364 bits
emission, luma slots                       11,520  4 slots x 4 rows x 18 positions x 40
emission, chroma sets                       5,760  2 sets x 8 rows x 9 positions x 40
edge-word FIFOs                             2,688  2 x 16 x 56 + 2 x 16 x 28
lane FIFOs and header queue                 1,870
vertical windows and output queues          2,330  windows 1,148, queues 2 x 2 x 204,
                                                   push registers 364
horizontal stage operands                   1,400  line-buffer words, flush operands
edge filters (two luma, two chroma)         4,200  decisions, line pipelines, held lines
line-buffer staging and read register       1,060
unit outputs                                  806
total                                      53,100
=========================================  ======  =======================================

The filters no longer copy their input window, and the horizontal stage feeds the filter
straight from the ring. That saved about 2,700 bits, but the fourth luma slot (2,880)
and the output queues of the vertical stage (about 1,200) take more than that back. The
total is therefore about the same as before and still above what the block was planned
to hold. The large items that could shrink are unchanged: the luma emission slots hold
copies of stripes that the ring held one pass earlier, and the lag store keeps whole
blocks with their tags for every stripe.

Schedule and tails
------------------

A luma step takes seven cycles in both stages, a chroma step six, and a stripe-0
column about six. In a steady stream the front is then held by its own emission: an
interior unit emits 66 luma rows of 32 pairs and 34 chroma rows of 64 samples (61 and
31 in CTU row 0). The figures below come from the front testbench with back-to-back
input on the workload and ctb_mix cases, measured from one unit's ``unit_last_taken``
to the next.

===================================  ================
unit                                 cycles
===================================  ================
interior, CTU row 0                  2,209
interior, lower CTU rows             2,255
last CTU row                         2,272
last column                          2,427 to 2,500
first column after a row end         2,030 to 2,173
===================================  ================

The floor is 2,048 cycles (input) in CTU row 0 and 2,176 (chroma emission) below it,
so the front is about 160 and 80 cycles above it. The remaining loss comes from the
set handover of the chroma emission: a set is filled by the Cb and the Cr pass of a band,
the Cr pass ends with the band's last input beat, and two sets leave no slack. The row
end costs about 250 cycles on the last column, because its footprint is 16 luma columns
wider.

A generic-gate synthesis of ``ilf_front`` counts 53,916 flop bits, close to the table
above, and a longest path of 63 two-input gate levels against an aim of about 25 at
941 ps. The path starts at the step counter of the vertical chroma filter, selects the
line, and runs through the chroma line filter, its clipping and the result select into
the window. The chroma line stage and the last stage of the luma filter must be split
before the front meets timing.

Tails are counted from ``unit_last_taken`` to ``dbl_last`` and ``dbc_last``. A unit is
interior when it is neither in the last CTU column nor in the last CTU row. A range
covers the first CTU column (a footprint 8 luma columns narrower) and the others. The
last-column figures in the ranges of the edges case are for its 8-column last units.

===================  ======================  ======================
place                luma tail (cycles)      chroma tail (cycles)
===================  ======================  ======================
interior             370 to 440              413 to 468
last column          120 to 499              147 to 529
last CTU row         452 to 523              469 to 532
both                 144 to 581              163 to 601
===================  ======================  ======================

The chroma tail is the last Cr column's step, the emission of the last full chroma
stripe (4 rows) and of the flush pass (3 rows, or 4 in the last CTU row). It depends
only on the unit's width and height, because the last beat waits until the chroma
emission has caught up. The luma tail is the rest of the last luma stripe's pass, the
flush pass and the emission of up to four stripes. It is now shorter than the chroma
tail of the same unit, so the region's last beat still follows the chroma.

The chroma tail of the earlier front varied by up to 87 cycles among interior units of
the edges case, and the cause was not traced. In the present front the last beat waits
for the chroma emission, and the interior chroma tail takes exactly two values in every
case (413 in the first CTU column and 468 elsewhere in CTU row 0, 469 and 532 below).

Verification
------------

``tests/unit/front/make_vectors.py`` runs the model on one of the cases in
``tests/cases`` and writes the expected deblocked footprint streams of every unit, in
the order of the front. ``tests/unit/front/run.sh NAME`` builds the testbench with the
simulator and compares every luma pair and chroma sample, with its last flag, and
prints the tails and the cycles between units. The clock gate and macro models for
simulation are in ``tests/unit/front/cells.v``.

Three parameters of the testbench vary the traffic. ``STALL`` drops ``rec_valid`` and
``side_valid`` independently with probability ``STALL/16`` in every cycle. ``RESET_AT``
asserts ``core_reset`` for four cycles at that cycle, in the middle of traffic.
``GAP_AT`` stops both streams at that cycle and asserts the reset 3,000 cycles later,
during the gap. After either reset the testbench sends the case again from its first
beat and expects the whole footprint stream again from its start, and it counts a run
without exactly one reset as a failure.

==========  ================================================  ======
case        runs                                              result
==========  ================================================  ======
basic       plain, STALL 4, STALL 10, RESET_AT 5000,          pass
            GAP_AT 4000
filters_off plain                                             pass
edges       plain, STALL 4, STALL 10, RESET_AT 7777           pass
sizes       plain                                             pass
workload    plain, GAP_AT 30000                               pass
ctb_mix     plain, STALL 4, STALL 10, RESET_AT 20011          pass
framing     plain, STALL 4, STALL 10, RESET_AT 6000           pass
long_edge   plain                                             pass
first_flags plain                                             pass
==========  ================================================  ======

A copy of basic with one expected chroma sample changed fails with one mismatch. The
framing case shows the three STATUS pulses it is built for (two ``rec_last`` errors and
one ``side_last`` error). The testbench does not check the error pulses themselves, nor
the ``fin_*`` port, which it leaves idle.
