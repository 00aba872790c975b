Back group
==========

The back (``ilf_back``) takes the deblocked footprint streams from the front
and turns them into the filtered output regions: SAO, ALF classification,
luma ALF, chroma ALF with CC-ALF, and the output stage that builds the 4x4
beats. It also owns the filter-set memory ``u_alf_sets``. This page explains
how the samples move through it, what it stores, and what was measured.

The tick grid
-------------

Everything in the back moves on one grid of *ticks*. A tick moves one luma
pair and one chroma sample through every stage, and a stage advances only on
a tick, so the whole back is one pipeline that a missing input sample can
hold. The sequencer (``ilf_back_seq``) makes the ticks.

A unit is processed as *tick rows* of ``w`` ticks each. Tick row ``T`` of
unit (r, c) takes deblocked luma row ``64r-5+T`` and chroma comp-row ``T``,
which is chroma row ``32r-3+T/2`` of Cb when ``T`` is even and of Cr when it
is odd. Inside a row, tick ``q`` takes the luma pair at column ``L+2q`` and
the chroma sample at ``L/2+q``, where ``L`` is the left edge of the deblocked
footprint (0 for c = 0, else ``64c-8``). Because chroma has two comp-rows for
every two luma rows and the footprint has 68 chroma comp-rows against 66
luma rows, a unit inside the picture takes 68 tick rows of 32 ticks, 2,176
ticks in all. That is the chroma sample count of the front, so the back keeps
pace with it.

Each stage works a fixed number of tick rows and pairs behind the input, and
every stage's own footprint lines up with the tick column:

============  =====================  ===============  ======================================
stage         column of tick q       row of tick row  window
============  =====================  ===============  ======================================
deblocked     ``L+2q``               ``64r-5+T``      input
SAO           ``L-2+2q``             ``64r-6+T``      3 rows, pairs q-2 to q
class         positions ``L-3+2q``   ``64r-7+T``      3 rows, pairs q-1 and q
luma ALF      ``L-8+2q``             ``64r-13+T``     7 rows, pairs q-5 to q-1
chroma ALF    ``L/2-4+q``            comp-row T-9     5 rows of one component
CC-ALF        as chroma ALF          as chroma ALF    luma window of the luma ALF
============  =====================  ===============  ======================================

So for an interior unit, SAO makes columns ``64c-10`` to ``64c+53`` and the
ALF stages make exactly the output region, ``64c-16`` to ``64c+47``. The
luma ALF of row ``j`` of the region (row ``64r-4+j``) runs in tick row
``j+9``, one row after the classification of its block row is final, and
the chroma ALF and CC-ALF of comp-row ``j`` run in the same tick as the luma
ALF of row ``j``, which puts the CC-ALF luma taps inside the luma window.

Rows and widths per unit:

===========================  ==============  ===================  ===========================
unit                         ticks per row   input tick rows       deblocked pairs per row
===========================  ==============  ===================  ===========================
first CTU column (c = 0)     28              see below             28
inside                       32              0 to 67 (68)          32
last CTU column              ``Wu/2+8``      see below             ``Wu/2+4``
first CTU row (r = 0)                        5 to 67 (63)
last CTU row                                 0 to ``Hu+7``
===========================  ==============  ===================  ===========================

In the last CTU column the last four ticks of a row take no input. They make
the region's right edge (``Wu+16`` columns from ``Wu+8`` deblocked ones). In
the last CTU row two tick rows past the last chroma input finish the chroma
SAO of the picture's bottom row.

Units in flight
---------------

The ALF and output stages still work on a unit for up to 13 tick rows after
its last input row. The sequencer therefore keeps two descriptor slots and
starts the next unit's rows while the previous one finishes, as long as both
have the same row width. Every stage picks the slot whose tick rows it is
working on from the position bus, so a stage never mixes two units. When the
widths differ (first and last column of a CTU row), the next unit waits
until the previous one has drained, and its deblocked samples wait in the
input queues meanwhile.

The columns left of a unit come from the previous unit through *lag stores*:
one entry per input tick row, holding the last pairs of the row, read back
by the next unit in the same tick row. An entry comes out after as many
shifts as a unit has input tick rows, so the store is a plain shift register
with a tap chosen by the unit's row count (63, 68, or ``Hu+8`` for the last
CTU row).

SAO
---

``ilf_sao`` keeps two luma and four chroma row lines of deblocked samples, so
that each tick has the full 3x3 neighbourhood of the two luma samples and
the chroma sample it corrects. The first two pairs of a row come from the
lag store. Each sample takes the SAO parameters of its own CTB, chosen by
position among the unit's four (current, left, above, above-left), and edge
offset is off where a neighbour lies outside the picture.

Classification
--------------

``ilf_alf_cls`` forms the four Laplacians at the two positions between the
newest SAO pairs and keeps the one on the subsampling checkerboard. Sums are
kept by column quarter, and a block's row sum (two quarters) goes into a
rotating store of block sums, one per block-row parity. On the last centre
row of a block row the sums become class and transpose index, which wait in
a double-buffered class store for the four ALF rows of that block row.

Rows outside the picture are handled as the standard's padding gives them:
the centre rows above row 0 or below row H-1 add only their horizontal
Laplacian, computed on the edge row. At the virtual boundary the rows beyond
it are left out and the activity is scaled by 96 instead of 64. The quarters
left of a unit are recomputed at the start of each row from the SAO lag.

Luma ALF pipeline
-----------------

The 7x7 window is read from rows 4 to 10 of ten SAO row lines. Rows are
clamped at the picture edges and, for rows next to the virtual boundary, on
both sides as the standard's padding requires. Columns are clamped at the
picture's left and right edges. Two lanes filter the pair at the window
centre. Each lane is ``ilf_alf_filter``:

=====  ====================================================================
stage  work
=====  ====================================================================
0      window, class, filter set and CTB fields registered
1      coefficients and clip limits after the transposition, 24 clipped
       differences, 12 pair sums, operand isolation by the block's enable
2      12 products (12-bit sum by 8-bit coefficient) in groups of three
3      final sum, rounding by 7 bits (10 next to the virtual boundary), add
       to the centre and clip
=====  ====================================================================

The filter comes from the fixed table (sets 0 to 15, from
``ilf_alf_fixed_table.vh``) or from ``u_alf_sets`` (sets 16 to 23, entry
``25*set + class``). The memory is read once per block, at its first pair,
and the entry is held for the second pair. A commit from the register block
is written in the next cycle in which the filter does not read, which is at
most one cycle later because reads come at most every other cycle, and is
answered with a one-cycle ``alf_commit_done``. A read and a commit of the
same entry therefore see either the whole old or the whole new entry.

A block whose CTB has ALF off still passes its samples through all four
stages. Its products and partial sums are not clocked (the arithmetic gate
opens only with the block's enable) and the output takes the centre sample.

Chroma ALF and CC-ALF
---------------------

``ilf_alf_chroma`` keeps nine comp-row lines of SAO chroma. The two
components alternate by tick row, so the five rows of one component are on
the odd lines. The 5x5 window is clamped for the chroma virtual boundary (2
rows above the CTU-row boundary) and the picture edges and filtered with the
alternative of its CTB from ``chroma_alt``. ``ilf_ccalf`` takes its eight
luma samples from the luma window of the same tick, so it needs no storage
of its own, and its four stages end together with the chroma filter's. The
correction is limited to -512 to 511 and added with a final clip.

Output stage
------------

``ilf_out`` sends a 4x4 block in the tick in which its last sample arrives,
with the three rows above it taken from short row lines. To give the order of
the interface (luma stripes ``2k`` and ``2k+1``, then Cb and Cr stripe
``k``), chroma passes six more comp-row lines before it is placed, two in the
first CTU row where the chroma region starts four luma rows later relative to
luma. Output band ``k`` then comes out in four consecutive groups of tick
rows, and no beat needs a buffer.

Chroma rows 28 and 29 of a CTU row are written through the ``fin_*`` port
as soon as the Cr row 29 sample of a column arrives, and the ticks wait for
each write to be acknowledged. A unit of a later CTU row reads its top two
chroma rows back at its start into two small shift registers, which give up
one column per tick while the first chroma stripe is placed.

The last beat of a region (Cr of the last band, or luma for a unit of the
first CTU row, which has no chroma in its last band) goes out exactly
``LATENCY`` cycles after the unit's ``unit_last_taken``. A two-entry queue
counts the cycles since each pulse. A last beat that is ready earlier is held,
and while it is held the ticks stop before the next block would be placed.
``picture_done`` goes with the last beat of a picture's last unit.

Storage
-------

Bits per buffer, all flops. The lines are 40 entries long, the width of the
widest unit (last CTU column with ``Wu = 64``).

================================  =====================  =======
buffer                            size                   bits
================================  =====================  =======
input queues                      64 x 20, 64 x 10       1,920
unit descriptors                  3 x 524                1,572
SAO luma lines                    2 x 40 x 20            1,600
SAO chroma lines                  4 x 40 x 10            1,600
SAO lag stores                    72 x 40, 72 x 20       4,320
luma window lines                 10 x 40 x 20           8,000
luma lag store and copies         72 x 100, 10 x 100     8,200
luma window pairs                 11 x 5 x 20            1,100
chroma lines                      9 x 40 x 10            3,600
chroma lag store and copies       72 x 50, 9 x 50        4,050
chroma window samples             10 x 5 x 10            500
class sums and class store        2 x 20 x 64, 2 x 20 x 7  2,840
classification pipeline                                  1,500
luma ALF window register                                 560
filter pipelines (3 filters, CC)                         1,600
output luma lines                 3 x 40 x 20            2,400
output chroma lines               12 x 40 x 13           6,240
top-row shift registers           2 x 40 x 20            1,600
other registers                                          about 800
total                                                    about 52,000
================================  =====================  =======

Synthesis of ``ilf_back`` alone gives 51,373 registers and 147,512 cells.
This is above what the block's 50,000 placed cells allow for the back, and
the lines and lag stores are most of it. The options we see are in the
section on open points.

Clock gates
-----------

Every pipeline stage has its own ``ilf_clock_gate``, with ``scan_en`` as test
enable and ``core_reset`` ORed into the enable.

====================================  ========================================
stage                                 enable
====================================  ========================================
input queue storage (2)               push
descriptor capture, slot A, slot B    ``unit_valid``, slot load
SAO input and output registers        tick
row lines (41 in all)                 tick
lag stores (4)                        tick at the end of an input tick row
window and lag-copy registers         tick, tick at a row end
classification stages                 tick
block-sum stores                      tick with a block sum pushed
class store                           tick with a class written
ALF stage 0, lane stages 1 and 3      tick
ALF lane stage 2 (products)           tick with the block's ALF enable
filter-set entry register             cycle after a memory read
CC-ALF stages 1, 2, 3                 tick with the CC-ALF enable of the
                                      sample, then of the stage before
output top-row shift registers        fin read data, placement of row 3
held last beat                        last beat formed
====================================  ========================================

Latency and tails
-----------------

The tail of a unit is the number of cycles from its last deblocked sample to
its region's last beat when nothing is held. It was measured with the unit
testbench feeding the model's deblocked streams with at most four samples
queued, so that the back takes every sample as soon as it may.

=============================  ======================  ======
unit                           picture                 tail
=============================  ======================  ======
first row, first column        200x176                 149
first row, inside              200x176                 169
first row, last column Wu=8    200x176                 73
first row, last column Wu=64   128x128                 213
inside, first column           200x176                 206
inside                         200x176                 234
inside, last column Wu=8       200x176                 98
last row Hu=48, first column   200x176                 374
last row Hu=48, inside         200x176                 426
bottom-right, Hu=48, Wu=8      200x176                 170
last row Hu=64, first column   128x128                 374
bottom-right, Hu=64, Wu=64     128x128                 534
=============================  ======================  ======

The longest tail is that of the bottom-right unit of a picture whose height
and width are multiples of 64 (534 cycles). ``LATENCY`` must cover the
front's part of the tail plus this figure. It is 800 for now.

A unit whose next unit follows in the same grid finishes with the next
unit's first tick rows, so its tail assumes that the next unit's deblocked
samples keep coming at the front's rate during those rows.

Decisions the specification leaves open
----------------------------------------

* The back queues up to 64 luma pairs and 64 chroma samples. A unit of the
  last CTU column needs four more ticks per row than it has input pairs, and
  a unit that starts after a drain waits up to 13 tick rows, so the front
  must not run more than the queue depth ahead of the back there. A queue
  overflow sets a flag that the testbench checks.
* Data registers (lines, lag stores, windows) have no reset; the control
  flags of every stage do.
* The lag stores also shift on the two tick rows after a last-row unit's
  last input, so that the chroma SAO of the picture's bottom row has its left
  columns.

Open points
-----------

* Size. The lines are sized for the 40-tick rows of the last CTU column, and
  the output stage spends 6,240 bits on chroma ordering. Shorter rows for
  the last column (processing its right edge as a separate pass) and
  ordering chroma in the line buffer's spare slots would each save several
  thousand bits.
* A unit's tail depends on the next unit's samples arriving, as said above.
  If the input stops right after a unit's last beat while the next unit is
  already joined, the region's last beat comes late.

Verification
------------

The unit testbench (``tests/unit/back``) feeds the model's deblocked
footprint streams and unit descriptors into ``ilf_back``, programs the
filter sets and coefficient buses per picture, models the line-buffer port,
and compares every output beat with the model's output. With ``LATENCY``
above the tails it also checks that every region's last beat comes exactly
``LATENCY`` cycles after its ``unit_last_taken``. ``check_trace.py`` compares
the SAO, classification, luma ALF, chroma ALF and CC-ALF outputs of a run
with the model stage by stage.

===========  ==========================  ======  =====================
case         pictures                    units   result
===========  ==========================  ======  =====================
basic        128x128                     4       1,536 beats, all equal
filters_off  128x128                     4       1,536 beats, all equal
edges        200x176                     12      3,300 beats, all equal
ctb_mix      256x128, 512x256            40      15,360 beats, all equal
workload     512x128, 512x128            32      12,288 beats, all equal
sizes        256x128, 128x192, 200x176   26      8,676 beats, all equal
framing      128x128                     4       1,536 beats, all equal
===========  ==========================  ======  =====================

Run it with ``tests/unit/back/run_back.sh CASE ...``. The simulation models
of the clock gate and the SRAM are in ``tests/unit/back/cell_models.v``.
