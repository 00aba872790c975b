Apalis-ILF specification
========================

Apalis-ILF is the in-loop filter partition of one VVC Main 10 decode pipe.
It deblocks, applies SAO, and runs ALF with CC-ALF on 4:2:0 10-bit pictures
up to 4,096 samples wide, in 64x64 units, at 1.0625 GHz in ASAP7. What the
ports and registers show is in the interface specification. This page is the
plan behind it: the filters, the processing order, the memories, the clocks,
the floorplan and the timing.

Filters
-------

Every filter is bit-exact to the integer definitions of ITU-T H.266
(clause 8.8): deblocking in 8.8.3, SAO in 8.8.4, ALF with its fixed filter
sets, classification, clipping and virtual boundaries in 8.8.5, and CC-ALF
in 8.8.5.7. The reference model in ``model/`` implements them on whole
pictures, and the vectors under ``tests/cases/`` come from it.

The filter definitions, the CTU-boundary limits and the rules decided where
the side info leaves a choice are in the filter definitions document
(``doc/filters.rst``).

Lanes and throughput
--------------------

``LUMA_LANES`` is 2. Every stage moves two luma samples and one chroma sample
a cycle. An interior unit runs 68 tick rows of 32 ticks in the back, and 13
more for its tail before the next unit starts. It takes 2,976 cycles when
the input comes back to back (run ``tail-1``). With
one lane every tick row would hold 64 ticks, so an interior unit would need
4,352 ticks before any wait, more than the 4,096 cycles a unit that the
4K120 rating allows. The tail after a unit's last beat would grow with the
back's ticks too, from the 1,001 cycles measured with two lanes to between
about 1,375 and 2,000, over the latency limit of 1,024 (run ``lanes``).
One lane was first rejected on a count of about ten output stripes left
after the last beat (design review, finding D3). That count would rule out
two lanes as well, so it does not describe the pipeline as built, and the
figures above replace it.

Processing order
----------------

Samples move west to east through three groups of units.

========================  ======================================================
group                     units
========================  ======================================================
front (``ilf_front``)     ``ilf_in_seq``, ``ilf_dbf_ver``, ``ilf_dbf_tbuf``,
                          ``ilf_dbf_hor``, ``ilf_lb_ctrl``, the lag store and
                          ``u_side_above``
back (``ilf_back``)       ``ilf_sao``, ``ilf_alf_cls``, ``ilf_alf_luma``,
                          ``ilf_alf_chroma``, ``ilf_ccalf``, ``ilf_out`` and
                          ``u_alf_sets``
control                   ``ilf_regs``, ``ilf_progress``, reset synchronizers
========================  ======================================================

Each stage emits every sample it produces once, unit by unit. A stage's
footprint in a unit is the set of samples that become final there. It is the
unit's own area moved up and left by the reach of the stages before it, and
widened at the picture's right and bottom edges.

Deblocked footprint of unit (r, c), emitted by the front in row-major order:

========  =================================  =================================
          luma                               each chroma component
========  =================================  =================================
left      0 if c = 0, else 64c-8             0 if c = 0, else 32c-4
right     W-1 if c = C-1, else 64c+55        W/2-1 if c = C-1, else 32c+27
top       0 if r = 0, else 64r-5             0 if r = 0, else 32r-3
bottom    H-1 if r = R-1, else 64r+60        H/2-1 if r = R-1, else 32r+30
========  =================================  =================================

The left edge leaves the columns that the next unit's left edge can still
change (up to seven luma and three chroma) for the next unit. The top rows
(luma 64r-5 and 64r-4, chroma 32r-3 and 32r-2) were final in the CTU row
above and come back from the line buffer, because SAO needs them as upper
neighbours. They are therefore emitted twice, once in each CTU row. The
bottom row is the last one that the CTU-row boundary edge below cannot
change, since its P side moves at most three luma rows and one chroma row.

The back keeps its own lag of columns and rows and emits the output region
of the interface specification.

Front to back
-------------

=====================  =====  ==========================================================
signal                 width  meaning
=====================  =====  ==========================================================
unit_valid             1      one cycle per unit, no later than the unit's first
                              deblocked sample
unit_last_taken        1      one cycle, registered in the cycle after the unit's last
                              input beat is taken (the start of its latency)
unit_width             13     picture width W
unit_height            13     picture height H
unit_row               6      CTU row r
unit_col               6      CTU column c
unit_ctb_cur           192    header words H2, H1, H0 of CTB (r, c), H0 in bits 63:0
unit_ctb_left          192    the same for CTB (r, c-1), zero if c = 0
unit_ctb_above         192    the same for CTB (r-1, c), zero if r = 0
unit_ctb_above_left    192    the same for CTB (r-1, c-1), zero if r = 0 or c = 0
dbl_valid              1      a pair of deblocked luma samples
dbl_data               20     samples x and x+1 (x even) in bits 9:0 and 19:10
dbl_last               1      last pair of the unit's luma footprint
dbc_valid              1      one deblocked chroma sample
dbc_data               10     the sample
dbc_last               1      last sample of the unit's chroma footprint
back_luma_ready        1      the back's luma queue can take what the front may
                              still send after this signal falls
back_chroma_ready      1      the same for the chroma queue
back_settled           1      the back's chroma queue is empty and its ticks run.
                              A unit's last beat is taken only while it is high
=====================  =====  ==========================================================

Luma pairs run through the footprint row by row, left to right. Chroma
samples run row by row too, each footprint row as a Cb row followed by the Cr
row of the same index. The back takes at most one pair and one chroma sample
in every cycle. It drives ``back_luma_ready`` or ``back_chroma_ready`` low while that input
queue could not take everything the front may still send, and the front
then stops that stream's emission, and through it ``rec_ready``. This happens while the output stage
holds a region's last beat to the fixed latency. ``back_overflow`` sets
STATUS bit 4 if a queue ever overflows, which a working block never does.

The back stores the finished Cb and Cr rows 28 and 29 of every CTU row in the
line buffer, and reads them back for the next CTU row's output region,
through this port of ``ilf_lb_ctrl``:

=====================  =====  ==========================================================
signal                 width  meaning
=====================  =====  ==========================================================
fin_req                1      request, held until fin_ack
fin_write              1      1 write, 0 read
fin_col                11     chroma column (0 to 2047)
fin_wdata              40     Cb row 28, Cb row 29, Cr row 28, Cr row 29, low bits first
fin_ack                1      one cycle, the access is done
fin_rdata              40     read data, valid with fin_ack
=====================  =====  ==========================================================

A write merges the 40 bits into the word and keeps its other fields.

The back also owns the write port of the filter-set memory, fed by
``ilf_regs``: ``alf_commit`` (one cycle), ``alf_commit_index`` (8 bits) and
``alf_commit_data`` (120 bits). It writes the entry in a cycle in which the
filter does not read and answers with ``alf_commit_done``. The chroma ALF
alternatives (8 x 64 bits) and CC-ALF filters (8 x 64 bits) reach it as
register buses, in the layout of the interface specification.

Line buffer
-----------

Eight fakeram7_256x256 banks hold the rows above the CTU-row boundary. A word
covers luma columns 2j and 2j+1 and chroma column j. Bank ``b`` holds words
256b to 256b+255, so a unit touches at most two banks, and the others are
neither clocked nor enabled.

The word layout, slot by slot, and the read and write schedule are in the
front group's document (section Line buffer). Every word is read before it
is written in the same unit, and written whole by read-modify-write.

Latency
-------

The front makes its part of a unit's tail deterministic: it takes the last
beat only when everything before it in the unit has been processed as far as
the input allows and the back has caught up (``back_settled``), and after
that beat it emits the rest of the unit's
footprint on a fixed schedule that depends only on the unit's place in the
picture. The back's output stage then sends the region's last beat exactly
``L`` cycles after ``unit_last_taken``, holding it (and any beats behind it)
if the region is ready earlier. ``L`` is the parameter ``LATENCY`` of
``ilf_back``, chosen above the longest natural tail, that of the bottom-right
unit or of an interior unit with a long edge.

``LATENCY`` is 1,000 cycles from the ``unit_last_taken`` pulse, which comes
one cycle after the beat is taken, so ``L`` at the ports is 1,001 cycles.
The bottom-right unit of a picture whose last column is 64 wide has the
longest tail: its last beat is ready 998 cycles after the pulse, one cycle
before it is due. The table gives the groups' own tails, measured in their
benches before the last-beat rule waited for the back.

==================  ==================  ==================
unit                front tail          back tail
==================  ==================  ==================
interior            417 to 472          209 to 297
last column         153 to 535          up to 297
last CTU row        473 to 536          265 to 301
bottom-right        169 to 607          125 to 377
==================  ==================  ==================

Every unit of every bench run ends exactly ``L`` after its last beat. The
margin of one cycle on the bottom-right unit is small, and a change that
lengthens that tail must move ``LATENCY`` toward the limit of 1,024.

Storage and size
----------------

Nearly all storage is in flops, because the ten SRAMs are taken by the line
buffer, the side-above words and the filter sets. The groups' own documents
keep the tables buffer by buffer. Counted by synthesis:

==================  =============  ==============================================
group               flop bits      largest buffers
==================  =============  ==============================================
front               51,427         emission slots (14.4 kbit), transpose rings
                                   (11.9 kbit), lag store (8.7 kbit)
back                53,765         luma window lines (8.0 kbit), luma lag store
                                   (8.1 kbit), output chroma lines (5.5 kbit),
                                   chroma lag store (4.0 kbit)
control             about 1,600    register file, progress queue
total               about 107,000
==================  =============  ==============================================

The first estimate of the block was about 50,000 placed cells. It assumed
30 to 45 kbit of storage in one shared lag store. Our processing order keeps
a footprint and a lag of its own in every stage, and converts between block
columns and rows twice, so the stores hold about 105,000 bits, nearly all of
them as flops. The planned size was therefore corrected at RTL freeze to that
of the complete design with two luma lanes, about 210,000 cells, and the
size limit of the sign-off configuration is 1.5 times that figure. The
storage itself is what the table above lists. No logic was added to reach
the figure and none was taken out to meet it.

Each flop of the kit has only an inverted output, so a register held at its
written polarity costs a flop and an inverter wherever it is copied into the
next register, as in every line and lag store. Synthesis therefore may store
a register's complement, and neighbours in a chain alternate their polarity.
That takes the design from 329,115 cells to 233,496 (110,969 flops) and
69,269 um2 with the macros (run ``complement``). The back's input queues
and finished-row write queue were then cut to the depths that their flow
control needs (back group document, section Input queues and flow control).
The frozen design synthesizes to 210,039 cells, 104,912 of them flops, and
65,885 um2 (run ``seq-1``). The sign-off size check counts 209,650 cells,
because it leaves buffers and ties aside. About 105,000 of the cells are
logic other than flops.

The floorplan counts the cells by their layout outlines, which are larger
than the library areas that synthesis reports: 49,454 um2 of standard cells
with scan flops, which with the macros' 24,451 um2 at 54% give the fixed
outline of 527.58 x 266.22 um (physical design document, section Outline).

Two ways to a smaller block were studied and not built. Moving the back's
lag stores and the front's emission slots into spare SRAM words would reach
about 183,000 cells, but it changes what the requirements assign to the
memories, so it was not taken (design review, section Storage in the SRAMs).
A processing order with one shared lag store and one conversion between
block columns and rows would reach about 163,000 to 168,000 cells (document
Stripe order with one lag store, and its design review). It keeps the ports,
the beat order and ``L``, and is a change of the architecture.

``LUMA_LANES`` is 2, and only that setting is built. One lane was rejected on
latency before any RTL was written (section Lanes and throughput), and run
``lanes`` estimates its size from the RTL, unit by unit. One lane would drop
the second luma ALF filter, one SAO sample filter and the pair-wide parts of
the window, classification, luma lines and input queue, about 8,800 cells.
The lines, lag stores, rings and emission slots hold the same region with
either setting, so one lane would come to about 208,600 cells against the
217,360 that a synthesis with the units kept counts for two. No synthesis
made that figure. The same run checks the latency argument on the measured
tails.

Clock gating
------------

Every pipeline stage has its own clock gate, instantiated through
``ilf_clock_gate``. Its enable is decoded in one cycle from registered
flags, the stage's load condition and, in the filters, the enables in the
tag of the block the stage is working on. Where a gate covers flops with a
synchronous reset, the enable is ORed with the synchronized core reset, so
that the reset reaches them behind a closed gate. The test enable of every
gate is ``scan_en``.

Resets
------

``rst_n`` and ``reg_rst_n`` each pass through an ``ilf_sync`` two-flop
synchronizer of their own clock. All flops use synchronous resets. The
synchronized core reset is active high inside the block (``core_reset``).

Control signals between groups
------------------------------

``picture_start`` is a one-cycle pulse from ``ilf_front``. In that cycle and
after it, ``cur_width``, ``cur_height`` and ``cur_reach`` hold the values
copied from the next-picture registers, and ``ilf_regs`` clears NEXT_VALID.
``picture_done`` is a one-cycle pulse from ``ilf_back`` with the last beat of
a picture's last unit. The error outputs of ``ilf_front`` are one-cycle
pulses that set the STATUS bits.
