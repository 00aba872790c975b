Back group
==========

The back (``ilf_back``) turns the deblocked footprint streams from the front
into the filtered output regions: SAO, ALF classification, luma ALF, chroma
ALF with CC-ALF, and the output stage that builds the 4x4 beats. It also owns
the filter-set memory ``u_alf_sets``. This page explains how the samples move
through it, what it stores, and what was measured on it.

The tick grid
-------------

Everything in the back moves on one grid of *ticks*. A tick moves one luma
pair and one chroma sample through every stage, and a stage register advances
only on a tick, so the whole back is one pipeline that a missing input sample
holds. The sequencer (``ilf_back_seq``) makes the ticks.

A unit is processed as *tick rows* of ``w`` ticks each. Tick row ``T`` of
unit (r, c) takes deblocked luma row ``64r-5+T`` and chroma comp-row ``T``,
which is chroma row ``32r-3+T/2`` of Cb for even ``T`` and of Cr for odd
``T``. Tick ``q`` of a row takes the luma pair at column ``L+2q`` and the
chroma sample at ``L/2+q``, where ``L`` is the left edge of the deblocked
footprint (0 for c = 0, else ``64c-8``). Inside the picture a unit has 68
chroma comp-rows against 66 luma rows, so it takes 68 tick rows of 32 ticks,
2,176 ticks in all. That is the chroma sample count of the front, and the
back keeps pace with it.

Every stage works a fixed number of tick rows and ticks behind the input, and
its own footprint lines up with the tick column:

============  ========================  ================  ====================================
stage         column of tick q          row of tick row   window
============  ========================  ================  ====================================
deblocked     ``L+2q``                  ``64r-5+T``       input
SAO           ``L-2+2q``                ``64r-6+T``       3 rows, pairs q-2 to q
class         positions ``L-3+2q``      ``64r-7+T``       3 rows, pairs q-1 and q
luma ALF      ``L-8+2q``                ``64r-13+T``      7 rows, pairs q-5 to q-1
chroma ALF    ``L/2-4+q``               comp-row ``T-9``  5 rows of one component
CC-ALF        as chroma ALF             as chroma ALF     the luma ALF window
============  ========================  ================  ====================================

For an interior unit SAO therefore makes columns ``64c-10`` to ``64c+53``,
and the ALF stages make exactly the output region, ``64c-16`` to
``64c+47``. Row ``j`` of the region (row ``64r-4+j``) is filtered in tick
row ``j+9``, one row after the classification of its block row is final.
The chroma ALF and CC-ALF of comp-row ``j`` run in the same tick as the luma
ALF of row ``j``, which puts the CC-ALF luma taps inside the luma window.

===========================  ================  ===================  =====================
unit                         ticks per row     input tick rows      deblocked pairs a row
===========================  ================  ===================  =====================
first CTU column (c = 0)     28                                     28
inside                       32                0 to 67 (68)         32
last CTU column              ``Wu/2+8``                             ``Wu/2+4``
first CTU row (r = 0)                          5 to 67 (63)
last CTU row                                   0 to ``Hu+7``
===========================  ================  ===================  =====================

In the last CTU column the last four ticks of a row take no input and make
the region's right edge (``Wu+16`` columns from ``Wu+8`` deblocked ones). In
the last CTU row two tick rows after the last chroma input finish the chroma
SAO of the picture's bottom row.

Units in flight
---------------

The filters and the output stage still work on a unit for up to 13 tick rows
after its last input row. The sequencer keeps two descriptor slots, and two
more places for units announced ahead. It starts the next unit's rows while
the previous one finishes, provided both units have the same row width and
the next unit's first samples are already queued. Every stage picks its slot
from the position bus, one tick ahead, so a stage never mixes two units.
When the widths differ (first and last column of a CTU row), the next unit
waits until the previous one has drained, and its samples wait in the input
queues.

The columns left of a unit come from the previous unit through *lag stores*:
one entry per input tick row, holding the last pairs of the row, read back by
the next unit in the same tick row. An entry comes out after as many shifts
as a unit has input tick rows, so the store is a plain shift register with a
tap chosen by the row count (63, 68, or ``Hu+8`` in the last CTU row). The
copies of the lag that travel beside the SAO lines give every window row its
left columns at the start of a row.

Row lines and lag stores end in a register that takes, at each shift, the
entry that the shift moves to the tap. The tap multiplexer then sits before
a register, and every window starts from registers.

SAO
---

``ilf_sao`` keeps two luma and four chroma row lines of deblocked samples, so
that each tick has the 3x3 neighbourhood of its two luma samples and its
chroma sample. Each sample takes the SAO parameters of its own CTB, chosen by
position among the unit's four (current, left, above, above-left), and edge
offset is off where a neighbour lies outside the picture. The CTB and the
picture-edge flags are worked out one tick ahead and registered with the
input sample.

Classification
--------------

``ilf_alf_cls`` forms the four Laplacians at the two positions between the
newest SAO pairs and keeps the one on the subsampling checkerboard. Sums are
kept by column quarter, and a block's row sum (two quarters) goes into a
rotating store of block sums, one store per block-row parity. On the last
centre row of a block row the sums become class and transpose index, which
wait in a double-buffered class store for the four ALF rows of that block
row. The work takes four tick stages (Laplacians, row contributions, quarter
sums, block-row sums) and six more for the class (sums, direction sums, half
products, products, direction, class).

Centre rows outside the picture add only their horizontal Laplacian,
computed on the edge row, which is what the picture padding gives. At the
virtual boundary the rows beyond it are left out and the activity is scaled
by 96 instead of 64. The quarters left of a unit are recomputed at the start
of each row from the SAO lag.

Luma ALF pipeline
-----------------

The 7x7 window is read from rows 4 to 10 of ten SAO row lines. Rows are
clamped at the picture edges and, next to the virtual boundary, on both
sides as the standard's padding requires. Columns are clamped at the
picture's left and right edges. The clamps are worked out one tick ahead.
Two lanes filter the pair at the window centre:

=====  ======================================================================
stage  work
=====  ======================================================================
0      window, coefficients and clip indices after the transposition, CTB
       fields and rounding shift registered
1      24 clipped differences and 12 pair sums per lane
2      12 products (12-bit sum by 8-bit coefficient) added in pairs, with both
       inputs ANDed with the block's enable
3      final sum, rounding by 7 bits (10 next to the virtual boundary), add to
       the centre, clip
=====  ======================================================================

The filter comes from the fixed table (sets 0 to 15, from
``ilf_alf_fixed_table.vh``) or from ``u_alf_sets`` (sets 16 to 23, entry
``25*set + class``). Both are looked up in the tick before a block's first
pair: the fixed filter index is registered, and the memory is read and its
entry held for the block's two pairs. Reads come at most every other cycle.
A commit from the register block is written in the next cycle without a
read, which is at most one cycle later, and answered with a one-cycle
``alf_commit_done``. A read and a commit of the same entry therefore see
either the whole old or the whole new entry.

A block whose CTB has ALF off still passes its samples through all four
stages. Its products are not clocked (the stage-2 gate opens only with the
block's enable) and the output takes the centre sample.

Chroma ALF and CC-ALF
---------------------

``ilf_alf_chroma`` keeps nine comp-row lines of SAO chroma. The components
alternate by tick row, so the five rows of one component are on the odd
lines. The 5x5 window is clamped for the chroma virtual boundary (2 rows
above the CTU-row boundary) and the picture edges and filtered with the
alternative of its CTB. ``ilf_ccalf`` takes its eight luma samples from the
luma window of the same tick, so it stores nothing of its own, and its
stages end together with the chroma filter's. The correction is limited to
-512 to 511 and added with a final clip.

Output stage
------------

``ilf_out`` sends a 4x4 block in the tick in which its last sample arrives,
with the three rows above it taken from short row lines. To keep the order
of the interface (luma stripes ``2k`` and ``2k+1``, then Cb and Cr stripe
``k``), chroma passes six more comp-row lines before it is placed, two in the
first CTU row, where the chroma region starts four luma rows later relative
to luma. Output band ``k`` then comes out in four separate tick rows, and no
beat needs a buffer. The valid, slot and first-sample flags travel in their
own lines, which the reset clears.

Chroma rows 28 and 29 of a CTU row are written through the ``fin_*`` port
when the Cr row 29 sample of a column arrives, and the ticks wait for each
write to be acknowledged. A unit of a later CTU row reads its top two chroma
rows back at its start into two shift registers, which give up one column
per tick while its first chroma stripe is placed.

The last beat of a region (Cr of the last band, or luma for a unit of the
first CTU row, whose last band has no chroma) goes out exactly ``LATENCY``
cycles after the unit's ``unit_last_taken``. A two-entry queue counts the
cycles since each pulse. A last beat that is ready earlier is held. While it
is held, the ticks stop once the next unit reaches the rows that place
blocks (tick row 12). ``picture_done`` goes with the last beat of a picture's
last unit.

Storage
-------

Bits per buffer, all flops. The lines are 40 entries long, the row of the
widest unit (last CTU column with ``Wu = 64``).

==================================  ========================  =======
buffer                              size                      bits
==================================  ========================  =======
input queues                        64 x 20, 64 x 10          1,920
unit descriptors                    4 x 524                   2,096
SAO lines                           2 x 40 x 20, 4 x 40 x 10  3,200
SAO lag stores                      72 x 40, 72 x 20          4,320
luma window lines                   10 x 40 x 20              8,000
luma lag store and copies           72 x 100, 10 x 100        8,200
luma window pairs and context                                 1,250
chroma lines                        9 x 40 x 10               3,600
chroma lag store and copies         72 x 50, 9 x 50           4,050
chroma window samples and context                             550
classification                                                4,700
luma ALF stages and entry                                     1,550
chroma ALF and CC-ALF stages                                  750
output luma lines                   3 x 40 x 20               2,400
output chroma lines and flags       12 x 40 x 13              6,240
top-row shift registers             2 x 40 x 20               1,600
other registers (SAO stage, out)                              about 900
total                                                         about 53,500
==================================  ========================  =======

A trial synthesis of ``ilf_back`` alone against a plain 941 ps clock gives
53,426 registers and 94 clock gates. The library's flops have only an
inverted output, and with the polarity of stored data kept, every flop takes
an inverter as well, so the back alone comes to about 163,000 cells and
26,500 um2. That is well above what a 50,000-cell block allows. The lines
and lag stores are most of it (see Open points).

Clock gates
-----------

Every pipeline stage has its own ``ilf_clock_gate``, with ``scan_en`` as
test enable and ``core_reset`` ORed into the enable.

=======================================  =========================================
stage                                    enable
=======================================  =========================================
input queue storage (2)                  push
descriptor capture, slot A, slot B       ``unit_valid``, slot load
SAO input and output registers           tick
row lines (52 in all)                    tick
lag stores (4)                           tick at the end of an input tick row
unit selectors (3), windows, lag copies  tick, tick at a row end
classification stages                    tick
block-sum stores                         tick with a block sum pushed
class store                              tick with a class written
ALF stage 0, lane stages 1 and 3         tick
ALF lane stage 2 (products)              tick with the block's ALF enable
filter-set entry register                cycle after a memory read
CC-ALF stages 1, 2, 3                    tick with the sample's CC-ALF enable,
                                         then with the stage before
output top-row shift registers           read data, placement of a stripe's row 3
held last beat                           last beat formed
=======================================  =========================================

Latency and tails
-----------------

The tail of a unit is the number of cycles from its last deblocked sample to
its region's last beat when nothing is held. It was measured with the unit
testbench feeding the model's deblocked streams with at most four samples
queued, so that the back takes every sample as soon as it may. Units of the
same kind in a picture give the same tail.

===================================  ======================  ======
unit                                 picture                 tail
===================================  ======================  ======
first row, first column              200x176                 149
first row, inside                    200x176, 512x128        169
first row, last column Wu=8          200x176                 73
first row, last column Wu=64         128x128, 512x128        213
inside, first column                 200x176, 192x192        206
inside                               200x176, 192x192        234
inside, last column Wu=8             200x176                 98
inside, last column Wu=64            192x192                 294
last row, first column               200x176, 512x128        374
last row Hu=48 or 64, inside         200x176, 512x128        426
bottom-right, Hu=48, Wu=8            200x176                 170
bottom-right, Hu=64, Wu=64           128x128, 512x128        534
===================================  ======================  ======

The longest tail is that of the bottom-right unit of a picture whose height
and width are multiples of 64 (534 cycles). ``LATENCY`` must cover the
front's part of the tail plus this figure. It is 800 for now.

A unit that the next unit joins finishes with the next unit's first tick
rows, so its tail holds only while the next unit's deblocked samples keep
coming at the front's rate during those rows.

Decisions the specification leaves open
----------------------------------------

* The back queues up to 64 luma pairs and 64 chroma samples. A unit of the
  last CTU column needs four more ticks per row than it has input pairs, and
  a unit that follows a unit of another width waits up to 13 tick rows, so
  the front must not run more than the queue depth ahead of the back there.
  An overflow sets a flag in the queue, which the testbench checks.
* ``dbl_last`` and ``dbc_last`` are not used. The sequencer counts the
  footprint from the unit's geometry.
* Data registers (lines, lag stores, windows) have no reset. Control flags
  and the flag lines of the output stage do.
* The lag stores also shift on the two tick rows after a last-row unit's
  last input, so that the chroma SAO of the picture's bottom row has its left
  columns.

Open points
-----------

* Size. The lines are sized for the 40-tick rows of the last CTU column, and
  the output stage spends 6,240 bits on chroma order. Shorter rows for the
  last column (its right edge as a pass of its own) and chroma order kept in
  the line buffer's spare slots would each save several thousand bits.
* A unit's tail depends on the next unit's samples once that unit has
  joined, as said above. If the input stops in the next unit's first rows,
  the region's last beat comes late.
* In the trial synthesis, before placement and repair, a few hundred
  endpoints miss by up to 100 to 150 ps (the figure moves from run to run),
  nearly all in the clip-and-add stage of the filter lanes and in the
  output beat selection.

Verification
------------

The unit testbench (``tests/unit/back``) feeds the model's deblocked
footprint streams and unit descriptors into ``ilf_back``, programs the filter
sets and coefficient buses per picture, models the line-buffer port, and
compares every output beat with the model's output. It also checks that no
control output is unknown after reset and, when ``LATENCY`` is above the
tails, that every region's last beat comes exactly ``LATENCY`` cycles after
its ``unit_last_taken``. ``check_trace.py`` compares the SAO, luma ALF,
chroma ALF and CC-ALF outputs of a run with the model stage by stage.

===========  ==========================  ======  ==============================
case         pictures                    units   result
===========  ==========================  ======  ==============================
basic        128x128                     4       1,536 beats equal
filters_off  128x128                     4       1,536 beats equal
edges        200x176                     12      3,300 beats equal
ctb_mix      256x128, 512x256            40      15,360 beats equal
workload     512x128, 512x128            32      12,288 beats equal
sizes        256x128, 128x192, 200x176   26      8,676 beats equal
framing      128x128                     4       1,536 beats equal
first_flags  128x128, 128x128            8       3,072 beats equal
long_edge    192x192                     9       3,456 beats equal
===========  ==========================  ======  ==============================

All nine cases pass in Verilator and in the four-state simulator, and the
latency check passes with ``LATENCY`` = 700 on basic, edges, workload and
sizes. With ``+early`` the testbench announces every unit together with the
one before it, and all nine cases pass that way too. The checks were seen to
fail on a changed expected beat, on ``LATENCY`` = 400 (below the longest
tail) and, in the four-state simulator, on a design whose held-beat flag has
no reset.

Run it with ``tests/unit/back/run_back.sh CASE ...`` (Verilator). The
simulation models of the clock gate and the SRAM are in
``tests/unit/back/cell_models.v``.
