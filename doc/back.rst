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

Input queues and flow control
-----------------------------

Deblocked pairs and chroma samples wait in two queues (``ilf_back_fifo``) of
eight pairs and eight chroma samples until their tick takes them. The back
never refuses a sample, so the front has to stop on its own, and each queue
has a ready of its own that tells it when. ``back_luma_ready`` is low in
every cycle in which the luma queue has only four free entries or fewer
(four pairs queued), and ``back_chroma_ready`` the same for the chroma
queue. From the first cycle in which a ready is low, the front may still
send up to four samples of that stream. The four free entries take them even
while the back is stopped.

The depths follow from the loop between the queue and the front's emission.
The ready is a register loaded from the next count, and the front registers
the sample it sends, so exactly one sample can still arrive after a ready
falls (every run of the block testbench peaks at five entries). After a pop
the ready rises one cycle later and the next sample lands two cycles after
that, so four entries below the limit keep a stream moving at one sample a
cycle. A deeper queue only lets the front run further ahead of the ticks.
With queues of 128 and 256, and units that overlapped in the back, the block
took 2,567 cycles per interior unit in the workload run. With eight and eight
and no overlap it takes 2,976 (run ``tail-1``), well inside the 4,096 that
120 frames a second at 3840x2160 allow.

=====================  =====  ======================================================
port                   width  meaning
=====================  =====  ======================================================
``back_luma_ready``    1      the luma queue has more than four free entries
``back_chroma_ready``  1      the chroma queue has more than four free entries
``back_settled``       1      the back has caught up with the front (see below)
``back_overflow``      1      a sample was pushed into a full queue. Stays set until
                              ``core_reset``
=====================  =====  ======================================================

A full queue overwrites its oldest entry, so an overflow corrupts the output.
``back_overflow`` sets a STATUS bit, and it is the only sign of a front that
ignores its ready.

The readies are separate because the front's two streams drift apart. The
back takes a pair and a chroma sample in the same tick, but the front sends
its chroma up to about 120 samples ahead of its luma, and in the last unit of
a picture its luma about 50 pairs ahead of its chroma. Gaps in the input make
the drift larger. With a single ready for both queues, the queue of the
stream that was ahead reached its limit, the ready fell, and the front also
stopped the other stream, which the ticks were waiting for. The block's
stalls run stopped in this way after 551 output beats. Now only the stream
that is ahead is stopped, and the ticks go on as soon as the other one
arrives.

The back runs slower than the front in three places. The output stage holds
a region's last beat until its deadline and stops the ticks meanwhile (see
Output stage), a unit of the last CTU column takes four ticks per row more
than it has input pairs, and every unit waits for the one before it to
drain. In each case the queues fill and the readies fall. An interior unit
holds the back for 81 tick rows of 32 ticks (2,592 cycles), against the
front's 2,255 cycles, and a unit of a last CTU row of 64 lines for 85 tick
rows (2,720 cycles) against 2,272.

Catching up before the last beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front takes a unit's last beat only while ``back_settled`` is high. It
is a register, set in the cycle after the chroma queue is empty and the
output stage is not stopping the ticks. Without it, the back could start a
unit's tail with a backlog left by the hold of the previous region. The
backlog added to the tail, and in the last CTU row, where the back is the
slower one, it never went away. The bottom-right unit then missed
``LATENCY`` by up to 204 cycles (see Verification).

Only the chroma queue counts. The front does not wait for its luma emission
before it takes the last beat, so an empty luma queue can mean that the back
is still far behind on chroma. In the stalls run a take with the luma queue
empty and 36 chroma samples queued gave a tail 9 cycles longer. Waiting for
the chroma queue cannot stop the block, because the front holds back only
its final pair on luma, and that pair's tick comes after every chroma sample
that the front sends before the last beat. The output stage stops the ticks
only until a deadline passes or the ``fin_*`` write queue drains, and both
happen on their own.

Units in flight
---------------

The filters and the output stage still work on a unit for up to 13 tick rows
after its last input row. The sequencer starts the next unit only once the
previous one has drained, and the next unit's samples wait in the input
queues meanwhile. The tail ticks of a unit take no input, so the tail is
the same whatever input follows the unit's last beat. The ctb_mix run of
the top-level testbench checks this with slow sample beats at the start of
one unit and a side stream held back for 5,000 cycles in another. The price is throughput. The 13 tail rows of an
interior unit cost 416 cycles in which the back takes no input, and the
block takes 2,976 cycles per interior unit back to back (run ``tail-1``).

The sequencer keeps two descriptor slots, and two more places for units
announced ahead. Every stage picks its slot from the position bus, one tick
ahead, so a stage never mixes two units. A new unit goes into the slot
other than the newest. In the new unit's first tick the stages still decode
the last position of the unit that has drained (its end row, last column)
against that unit's slot, so that descriptor has to stay for one more tick. A
unit that started on an idle back used to go into slot A every time. When the
drained unit was also in slot A, the luma window read its end row against the
new descriptor, and where that row fell inside the new unit's filtered rows
the output stage sent one extra luma beat. A last CTU row of 48 lines ends in
tick row 68, which the window took as filtered row 59 of the next picture's
first unit (case ``short_last_row``). Last CTU rows of 56 and 64 lines end
beyond tick row 72 and were not hit.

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
Two lanes (``ilf_alf_filter``) filter the pair at the window centre:

=====  ======================================================================
stage  work
=====  ======================================================================
0      window, coefficients and clip indices after the transposition, CTB
       fields and rounding shift registered
1      24 differences from the centre per lane
2      clipping and 12 pair sums, zeroed with the coefficients when the
       block has ALF off
3      12 products (12-bit sum by 8-bit coefficient)
4      three sums of four products
5      final sum, rounding by 7 bits (10 next to the virtual boundary), add
       to the centre, clip
=====  ======================================================================

The operands of the products are zeroed one stage early, so that stage 3
reads nothing but flops.

The filter comes from the fixed table (sets 0 to 15, from
``ilf_alf_fixed_table.vh``) or from ``u_alf_sets`` (sets 16 to 23, entry
``25*set + class``). Both are looked up in the tick before a block's first
pair: the fixed filter index is registered, and the memory is read and its
entry held for the block's two pairs. Reads come at most every other cycle.
A commit from the register block is written in the next cycle without a
read, which is at most one cycle later, and answered with a one-cycle
``alf_commit_done``. A read and a commit of the same entry therefore see
either the whole old or the whole new entry.

A block whose CTB has ALF off still passes its samples through all stages.
Its products and sums are not clocked (those stage gates open only with the
block's enable) and the output takes the centre sample.

Chroma ALF and CC-ALF
---------------------

``ilf_alf_chroma`` keeps nine comp-row lines of SAO chroma. The components
alternate by tick row, so the five rows of one component are on the odd
lines. The 5x5 window is clamped for the chroma virtual boundary (2 rows
above the CTU-row boundary) and the picture edges and filtered with the
alternative of its CTB, by the same five-stage filter with six taps (two sums
of products in stage 4). ``ilf_ccalf`` takes its eight luma samples from the
luma window of the same tick, so it stores nothing of its own. Its six
stages (isolated samples, differences, products, sums of four and three
products, sum, rounding and range) end together with the chroma filter's.
The correction is limited to -512 to 511 and added with a final clip.

Output stage
------------

``ilf_out`` forms a 4x4 block in the tick in which its last sample arrives,
with the three rows above it taken from short row lines, and registers it.
The beat goes out from that register in the next cycle. To keep the order of
the interface (luma stripes ``2k`` and ``2k+1``, then Cb and Cr stripe
``k``), chroma passes six more comp-row lines before it is placed, two in the
first CTU row, where the chroma region starts four luma rows later relative
to luma. Output band ``k`` then comes out in four separate tick rows, and no
beat needs a buffer. The valid, slot and first-sample flags travel in their
own lines, which the reset clears.

The last band of a unit in the last CTU row has no second luma stripe, so its
chroma can go out four comp-rows earlier. When the first Cb sample of the
last chroma stripe's top row reaches the long tap, the output switches to the
short tap (the one of the first CTU row) and skips the four comp-rows in
between, which place no blocks. It switches back with the region's last
beat. This takes four tick rows off the tail of every last-row unit.

The last beat of a region (Cr of the last band, or luma for a unit of the
first CTU row, whose last band has no chroma) goes out exactly ``LATENCY``
cycles after the unit's ``unit_last_taken``. A two-entry queue counts the
cycles since each pulse. A last beat that is ready earlier is held. While it
is registered or held, the ticks stop once the next unit reaches the rows
that place blocks (tick row 12). ``picture_done`` goes with the last beat of
a picture's last unit.

Finished chroma rows
~~~~~~~~~~~~~~~~~~~~

Chroma rows 28 and 29 of a CTU row are written through the ``fin_*`` port
when the Cr row 29 sample of a column is placed. The 40 bits of a column go
into a write queue of four entries, and the ticks stop while it is full,
because a whole row of them comes at one a tick and the port needs three
cycles or more for each. The columns of a row
are consecutive and follow on from the region to the left, so only the
column of the queue's head is kept. A write is issued only when the port is
idle, so that the data register loads from the queue alone.

The queue was 32 entries deep, enough for a whole row. In the block the
back waits for the front's input for most of every unit, so the row of writes
fits into those waits, and cutting the queue to four entries moved no unit's
last beat relative to its deadline in any run of the block testbench. In the
unit testbench, whose front model sends as fast as the queues allow, an
interior unit below CTU row 0 takes 2,306 cycles in the back with a port
that answers four cycles after a request, against 2,304 with 32 entries, and
one of CTU row 0 takes 2,220 against 2,016. Both stay below the front's
2,298 to 2,338 cycles.

A unit of a later CTU row reads its top two chroma rows back at its start
into two shift registers, which give up one column per tick while its first
chroma stripe is placed. The column to be placed next sits at the entry given
by the region's width in chroma columns. Reads go ahead of queued writes, and
a read may follow an acknowledge in the same cycle. The ticks stop only when
the write queue is full, or when the newest unit reaches tick row 12 before
its reads are done.

The two units in flight share these registers. A new unit's reads wait
while the unit ahead still has top rows to place (until the last Cr sample
of its first chroma stripe), and the entry of the next column follows the
new unit's width only from the start of its reads. Because a unit starts
only on a drained back, the unit ahead has placed those rows by then. Case
``sizes`` checks the output where this is closest, in last CTU rows of 8
lines, whose units have only 16 input tick rows.

Storage
-------

Bits per buffer, all flops, as counted in a synthesis of ``ilf_back`` alone.
The lines are 40 entries long, the row of the widest unit (last CTU column
with ``Wu = 64``).

==================================  ========================  =======
buffer                              size                      bits
==================================  ========================  =======
input queues                        8 x 20, 8 x 10            240
unit descriptors                    4 places                  2,078
SAO lines                           2 x 40 x 20, 4 x 40 x 10  3,200
SAO lag stores                      luma and chroma           3,690
luma window lines                   10 x 40 x 20              8,000
luma lag store and copies                                     8,100
luma window pairs and context                                 956
chroma lines                        9 x 40 x 10               3,600
chroma lag store and copies                                   4,000
chroma window samples and context                             571
classification                                                4,679
luma ALF stages and entry                                     2,639
chroma ALF and CC-ALF stages        534 and 476               1,010
output luma lines                   3 x 40 x 20               2,400
output chroma lines and flags       12 lines                  5,520
top-row shift registers             2 x 40 x 20               1,600
finished-row write queue            4 x 40                    160
other registers                     output control, SAO       1,323
                                    stage, sequencer,
                                    queue pointers,
                                    ``back_settled``
total                                                         53,766
==================================  ========================  =======

The synthesis count predates ``back_settled`` and the two flags that hold
a unit's top-row reads, which add three bits, and the
input and write queues, whose rows give their declared bits after they were
cut from 128, 256 and 32 entries (6,000 bits fewer). The library's flops
have only an inverted output, so with the polarity of stored data kept,
every flop took an inverter as well and the back alone came to about
178,000 cells. The lines and lag stores are most of it (see Open points).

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
ALF stage 0, filter stages 1, 2 and 5    tick
filter stages 3 and 4 (products, sums)   tick with the block's ALF enable one and
                                         two stages back
filter-set entry register                cycle after a memory read
CC-ALF stages 1 to 5                     tick with the sample's CC-ALF enable,
                                         then with the stage before
output beat register                     block formed
output top-row shift registers           read data, placement of a stripe's row 3
finished-row write queue                 push
``fin_wdata``                            write issued
held last beat                           last beat registered
=======================================  =========================================

Latency and tails
-----------------

The tail of a unit is the number of cycles from its last deblocked sample to
its region's last beat when nothing is held. It was measured with the unit
testbench feeding the model's deblocked streams with at most four samples
queued, so that the back takes every sample as soon as it may. Units of the
same kind in a picture give the same tail.

===================================  ======================  ===========  ======
unit                                 picture                 before       tail
===================================  ======================  ===========  ======
first row, first column              200x176                 149          152
first row, inside                    200x176, 512x128        169          172
first row, last column Wu=8          200x176                 73           76
first row, last column Wu=64         128x128, 512x128        213          216
inside, first column                 200x176, 192x192        206          209
inside                               200x176, 192x192        234          237
inside, last column Wu=8             200x176                 98           101
inside, last column Wu=64            192x192                 294          297
last row, first column               200x176, 512x128        374          265
last row Hu=48 or 64, inside         200x176, 512x128        426          301
bottom-right, Hu=48, Wu=8            200x176                 170          125
bottom-right, Hu=64, Wu=64           128x128, 512x128        534          377
===================================  ======================  ===========  ======

The short chroma tap saves four tick rows in the last CTU row (112 cycles in
the first column, 128 inside and 160 with ``Wu = 64``). The two filter
stages and the output beat register add three cycles to every tail.

``LATENCY`` must cover the front's part of the tail plus the back's. The
longest sum is that of the bottom-right unit, 601 + 377 = 978 cycles, so
``LATENCY`` is 1,000. That is 22 cycles above the longest tail and 24 below
the limit of 1,024.

The sum holds only where the back keeps up with the front's emission, and in
the last CTU column it does not. After the last beat of a unit there, the
front still sends most of 16 chroma comp-rows (the four rows of the last
full stripe and the four of the flush pass, each as Cb and Cr) at about one
sample a cycle, and the back needs ``Wu/2+8`` ticks for the ``Wu/2+4``
samples of each row. For the bottom-right unit with ``Wu = 64`` the back
waits about 28 cycles after the take for the first Cr sample and then ticks
in every cycle until the region's last beat is formed. With all 16
comp-rows sent after the take, that beat was formed 1,041 cycles after it,
which no ``LATENCY`` within the limit covers. The front now sends the Cb row
of the first of these comp-rows before the last beat and the Cr rows as soon
as they are in, and the beat is formed 998 cycles after the take in every
case with a 64-wide last column. That leaves one cycle to ``LATENCY`` (see
Open points).

Timing
------

The filter stages were split so that no arithmetic stage holds more than one
carry chain: the clip moved out of the difference stage, the multiply away
from the pair sums and the sum of the products, and the final sum lost a
level of adders. The output beat selection got a register of its own, the
tap select of the chroma lines became a single flop, and the write data of
the ``fin_*`` port loads from the queue alone.

The table gives the worst slack by path group in a synthesis of ``ilf_back``
alone at the slow corner (941 ps, 28 ps uncertainty, 200 ps at the ports,
ideal clocks, wires by fan-out and no repair), before and after, with the
same script. A change anywhere in the text moves these figures by up to
about 40 ps, because synthesis then places the gates anew.

=========================================  ========  =======
path group                                 before    after
=========================================  ========  =======
chroma ALF clip-and-add                    -197      -2
luma ALF clip-and-add                      -147      -14
CC-ALF differences and products            -124      -44
luma ALF products (stage 2, now 3)         -55       -62
chroma ALF products (stage 2, now 3)       -44       -50
luma ALF final sums and clip               -55       -34
chroma ALF final sums and clip             -51       10
output beat selection and deadline         -22       62
worst of the back                          -197      -142
endpoints below zero                       796       432
=========================================  ========  =======

The worst path after the change runs from the SAO position to the pairs
behind the luma window, and the second from the fixed filter index to the
coefficients of stage 0. Neither was changed. In an earlier run of the same
design with 64-entry queues both were above -33 ps, the worst path was the
geometry decode of ``unit_width`` at -93 ps, and 237 endpoints were below
zero. The figures outside the filters therefore say more about the spread of
synthesis than about the design. By the synthesis estimate of the
layout the back meets 941 ps with 39 ps to spare (17 before). The raw
figures above are the ones that missed after placement, and most groups
are still short of the aim of 100 ps (see Open points).

Decisions the specification leaves open
----------------------------------------

* Each queue has its own ready with a margin of four entries. The front must
  stop a stream within four samples once it sees that stream's ready low.
* ``back_settled`` looks at the chroma queue only (see Catching up before
  the last beat).
* The queues keep eight pairs and eight chroma samples, and the finished-row
  write queue four columns.
* ``dbl_last`` and ``dbc_last`` are not used. The sequencer counts the
  footprint from the unit's geometry.
* Data registers (lines, lag stores, windows, queue storage, ``fin_col``
  and ``fin_wdata``) have no reset. Control flags and the flag lines of the
  output stage do.
* The lag stores also shift on the two tick rows after a last-row unit's
  last input, so that the chroma SAO of the picture's bottom row has its left
  columns.
* ``LATENCY`` is 1,000 cycles.

Open points
-----------

* Size. The back holds 53,766 flop bits. The lines are sized for the
  40-tick rows of the last CTU column, the lag stores keep five luma pairs
  and five chroma samples of every tick row, and the output stage spends
  5,520 bits on chroma order. Shorter rows for the last column (its right
  edge as a pass of its own) and chroma order kept in the line buffer's
  spare slots would each save several thousand bits. The five lag pairs are
  all read by the next unit's window, so the luma lag cannot be narrowed.
* Timing. The products and the final sums of the filters, the
  classification (Laplacians, quarter sums and direction, down to about
  -50 ps), the descriptor decode and the SAO parameter select still miss the
  aim of 100 ps. Products split by coefficient halves were tried and gave
  no gain here, for 12 more flop bits per tap.
* Throughput. Units do not overlap in the back, so an interior unit takes
  2,976 cycles back to back and a 3840x2160 picture allows 174.6 frames a
  second. Overlap would win back about 330 cycles a unit, but only with
  stages that advance per unit, or with input queues deep enough to hold
  the next unit's first 13 tick rows (416 pairs and 416 chroma samples)
  before it joins.
* Latency margin. The bottom-right unit of a picture with a 64-wide last
  CTU column forms its region's last beat one cycle before the deadline, so
  a change of a single cycle anywhere in its tail breaks it. Raising
  ``LATENCY`` towards the limit of 1,024 would give room. So would a back
  that spends fewer ticks on the tail rows of the last column, whose four
  right-edge ticks per row cost about 64 cycles after the last beat.

Verification
------------

The unit testbench (``tests/unit/back``) feeds the model's deblocked
footprint streams and unit descriptors into ``ilf_back``, programs the filter
sets and coefficient buses per picture, models the line-buffer port, and
compares every output beat with the model's output. Its front model sends
as fast as the queue limit allows and sees each ready a number of cycles
late (``+ready_delay``, 4 by default), and its line-buffer model answers a
request after a number of cycles (``+fin_wait``, 1 by default). It checks
that no control output is unknown after reset, that ``back_overflow`` never
rises and, when ``LATENCY`` is above the tails, that every region's last
beat comes exactly ``LATENCY`` cycles after its ``unit_last_taken``.
``check_trace.py`` compares the SAO, luma ALF, chroma ALF and CC-ALF outputs
of a run with the model stage by stage.

===========  ==========================  ======  ==============================
case         pictures                    units   result
===========  ==========================  ======  ==============================
basic        128x128                     4       1,536 beats equal
filters_off  128x128                     4       1,536 beats equal
edges        200x176                     12      3,300 beats equal
ctb_mix      256x128, 512x256            40      15,360 beats equal
workload     512x128, 256x128, 256x128   32      12,288 beats equal
sizes        256x128, 128x192, 200x176   26      8,676 beats equal
framing      128x128                     4       1,536 beats equal
first_flags  128x128, 128x128            8       3,072 beats equal
long_edge    192x192                     9       3,456 beats equal
===========  ==========================  ======  ==============================

The pictures in this table are those of the vectors at the time of the
runs. The edges, ctb_mix, sizes and long_edge cases were later cut to
smaller pictures to shorten the top-level runs (``doc/verification.rst``,
section Run time). On the RTL of 0aaf8e8 the unit testbench was run on the
current vectors of all nine cases and of ``short_last_row``, with
``LATENCY`` = 1 and 1,000, and every beat was equal. On the RTL before it,
``short_last_row`` fails with 1,536 of its 3,648 beats wrong at ``LATENCY``
= 1,000.

All nine cases pass in Verilator with ``LATENCY`` = 1 (no holds) and 1,000
(latency checked, with the readies throttling the front model), with
``+early +fin_wait=4`` as well, and in the four-state simulator with
``LATENCY`` = 1,000. With no queue limit, a front that stops 16 samples
after its ready falls never overflowed the queues of 128 and 256, and one
that stops after 17 did (basic, overflow at cycle 2,275). With the queues of
eight, basic and edges pass with ``+ready_delay=4`` and ``LATENCY`` = 1,000,
and basic overflows at cycle 417 with ``+ready_delay=5``. ``check_trace.py`` finds
every stage equal on basic and edges. It reads the model of one picture
only, so it does not apply to the cases with several pictures.

In the top-level testbench (``scripts/run_bench.sh``) the runs give the
latencies below, as the testbench counts them (``LATENCY`` + 1 for a region
on time). Before is a shared ``back_ready`` and a last-beat rule without
``back_settled``, after is the design described here.

===========================  ===========================  ===========================
run                          worst latency, before        worst latency, after
===========================  ===========================  ===========================
edges, framing               1,001                        1,001
basic, filters_off,          1,107                        1,001
first_flags, core_reset,
reg_reset, sizes
long_edge                    1,078                        1,001
ctb_mix                      1,117                        1,001
workload                     1,205                        1,001
stalls, seed 1               stops after 551 of 1,536     1,001
                             output beats
===========================  ===========================  ===========================

Eleven runs pass. Every output beat of every run is equal to the model's,
and no run overflows a queue. The reg_reset run fails only because register
0x33 reads 00000003 instead of a0000003 after a register-port reset in its
third phase. That error comes from the register block and shows up in the
same way before the change. The stalls run now delivers all 1,536 beats,
and it also passes with seeds 2, 3 and 4.

Run it with ``tests/unit/back/run_back.sh CASE ...`` (Verilator). The
simulation models of the clock gate and the SRAM are in
``tests/unit/back/cell_models.v``.
