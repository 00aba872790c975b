Stripe order with one lag store
===============================

In this order the samples move as 4x4 blocks in stripe order from the input
beats to the output beats. The horizontal-edge ring is the only place where
they are held as block columns, and every stage after it sweeps one stripe at
a time with a few row lines above it. The columns that the next unit still
needs wait in one lag store with a field for each stage that reads them. The
ports, the beat order, the output region, the CTB-tag rules of the interface
specification and ``L`` stay as they are.

By the estimate on this page the block would hold about 80,000 flops and
163,000 cells in the size check, against 104,912 flops and 209,819 cells now.
That was still about 13,000 cells above the size limit of 150,000 that held
before the planned size was corrected at RTL freeze (section Size against the
limit). The limit is now 1.5 times the corrected planned size of about
210,000 cells, which the present order meets, so this order stays a plan for
a smaller block and is not built.

In unit (r, c) we write ``X`` for a column relative to ``64c`` (chroma
``32c``) and count rows from ``64r`` (chroma ``32r``). Stripe ``s`` is rows
``4s`` to ``4s+3``.

Processing order
----------------

Input and vertical edges
~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer and the vertical stage work as now. Input stripe ``s`` is a
luma stripe with the Cb or Cr stripe of its band interleaved, and the vertical
stage filters its edges left to right. Its window starts with luma X = -8 to
-1 and chroma X = -4 to -1 of the same stripe, as the unit before left them
in the lag store before their edge at X = 0 was filtered. Luma X = 56 to 63
and chroma X = 28 to 31 go into the store for the next unit, because the edge
at X = 64 can still change them. The stage hands on X = -8 to 55 (chroma -4
to 27) to the ring.

Horizontal edges
~~~~~~~~~~~~~~~~

The ring keeps three luma blocks a column (F0, F1, F2, 18 columns) and one
Cb and one Cr block (9 columns), as the transpose buffer does now. The pass
of input stripe ``s`` filters the edge at row ``4s-4`` in every column with
the new block of stripe ``s``, then releases F0 and moves the column up by
one block.

=========  ===========================  ==========  =============  ==========
pass s     edge                         P side      Q side         released
=========  ===========================  ==========  =============  ==========
odd        row 4s-4, 8-grid, up to 7+7  F0, F1      F2, new block  stripe s-3
even       row 4s-4, 4-grid, up to 3+3  F1          F2             stripe s-3
flush      row 60, 4-grid, up to 3+3    F1          F2             13, 14, 15
=========  ===========================  ==========  =============  ==========

F0 is final after either pass. At an odd pass the edge just filtered was the
last one to reach it, and at an even pass the 4-grid edge lies too far
below. Stripe 0 below
the first CTU row loads F1 (rows -4 to -1) and the last row of F0 (row -5)
from the line buffer, and the flush after stripe 15 writes rows 59 to 63
back, both as now. The flush releases stripes 13 and 14 and row 60 of stripe
15, which SAO still needs for row 59. In the last CTU row the flush filters
row ``Hu-4`` and releases the last three stripes whole.

Chroma edges lie on every other chroma stripe. The pass of chroma stripe
``u`` filters its top edge against the ring's block when ``u`` is even and
then releases the ring's block (stripe ``u-1``), which no later edge can
change.

The ring is the one place where samples are kept as block columns. A pass
walks the columns left to right and releases one block of each, so what
leaves is a stripe again, and every later stage works on stripes.

Sweeps
~~~~~~

Everything after deblocking runs in sweeps. Sweep ``t`` takes the luma
stripe ``t`` that the ring releases and moves through the block columns left
to right, one column in 8 cycles (a luma pair and a chroma sample a cycle):

- SAO makes luma rows ``4t-1`` to ``4t+2`` and chroma rows ``2t`` and
  ``2t+1`` of both components,
- classification and luma ALF make rows ``4t-4`` to ``4t-1``, one block row,
  which is luma stripe ``t`` of the output region below the first CTU row
  (stripe ``t-1`` in the first CTU row),
- chroma ALF and CC-ALF make chroma rows ``2t-2`` and ``2t-1`` of both
  components.

A unit has sweeps -1 to 15 (17), 0 to 15 in the first CTU row and -1 to
``Hu/4`` in the last (18 for Hu = 64). A picture one CTU row high has sweeps
0 to ``Hu/4``. Sweep -1 only fills the lines.

Chroma goes two rows a sweep because of CC-ALF. Chroma row ``2t-2`` reads
luma rows ``4t-5`` to ``4t-2`` and row ``2t-1`` reads ``4t-3`` to ``4t``,
both inside the luma window of the same sweep (SAO rows ``4t-7`` to
``4t+2``). A whole chroma stripe ``k`` would read luma rows ``8k-9`` to
``8k``, and no window of the luma sweeps starts there.

In an interior unit every stage covers 16 block columns. The table gives
its columns, where it finds the columns left of them and where it finds the
rows above the stripe it works on.

===================  ============  ================  ============================
stage                X             X from the store  rows above
===================  ============  ================  ============================
vertical edges       0 to 63       -8 to -1          none
horizontal edges     -8 to 55      none              ring, line buffer for r > 0
luma SAO             -12 to 51     -13 to -9         deblocked line (2 rows)
class, luma ALF      -16 to 47     -19 to -13        SAO line (6 rows)
chroma SAO           -6 to 25      -7 to -5          chroma line (5 rows)
chroma ALF, CC-ALF   -8 to 23      -10 to -7         chroma SAO line (4 rows),
                                                     luma window of the sweep
===================  ============  ================  ============================

Chroma columns are in chroma samples. For chroma the vertical stage covers
X = 0 to 31 with -4 to -1 from the store, and the ring -4 to 27. In the last
CTU column every range runs on to the picture's right edge, so a sweep has
``Wu/4 + 4`` block columns there (20 for Wu = 64). In the first CTU column
every range starts at X = 0 and nothing is read from the store.

Columns to the right come from the stage's own window, which runs two block
columns ahead of the block being classified. The virtual boundaries (luma
rows -4 and 60, chroma rows -2 and 30) are handled in the windows by the
same clamps as now.

Output
~~~~~~

A luma output block is formed when the ALF has made its 16 samples and goes
out at once, so luma stripe ``t`` leaves during sweep ``t``. Chroma stripe
``k`` of the region (rows ``4k-4`` to ``4k-1``) is made in sweeps ``2k-1``
and ``2k``, but the beat order puts it after luma stripe ``2k+1``. A chroma
store holds it, together with the first two rows of stripe ``k+1`` made in
the meantime.

===================  =========================  ==============================
beats of band k      made in sweeps             sent
===================  =========================  ==============================
luma stripe 2k       2k                         during sweep 2k
luma stripe 2k+1     2k+1                       during sweep 2k+1
Cb and Cr stripe k   2k-1 and 2k                after the last luma beat of
                                                sweep 2k+1
===================  =========================  ==============================

For example, band 0 of an interior unit below the first CTU row sends luma
rows -4 to -1 (sweep 0), luma rows 0 to 3 (sweep 1), then Cb and Cr rows -4
to -1. Rows -4 and -3 are the finished rows 28 and 29 of the CTU row above,
read through ``fin_*`` at the unit's start into the chroma store, and rows -2
and -1 come from sweep 0. Sweep 15 makes chroma rows 28 and 29, which go to
the line buffer through ``fin_*`` as now. In the first CTU row chroma stripe
``k`` comes from sweeps ``2k+1`` and ``2k+2`` and is complete together with
luma stripe ``2k+1``. In the last CTU row the last band can hold a single
luma stripe (stripe 16 for Hu = 64, stripe 12 for Hu = 48), and its chroma
stripe follows that luma stripe.

Storage
-------

Lag store
~~~~~~~~~

Each field holds what one stage of the next unit reads left of its own
columns. The vertical stage of unit c+1 filters its edge at X = 0, which
reads eight samples on the P side, so it needs X = 56 to 63 of unit c as
they were before that edge. The region starts 16 columns left of the unit.
The class of its first block and the ALF of its first column read SAO
output three columns further left, from X = -19. Unit c+1 makes SAO itself
only from X = -12 on, which needs deblocked samples from X = -13, and unit c
made deblocked samples up to its X = 55 (X = -9 of unit c+1). That gives 7
SAO, 5 deblocked and 8 vertical-stage columns, 20 in all. The same steps give
11 chroma columns (4 for the vertical edge, 3 deblocked, 4 SAO for the 5x5
diamond). CC-ALF of chroma column -8 reads luma SAO from X = -17, inside the
luma SAO field.

A field has one entry per input stripe (vertical field) or per sweep, and it
is sized for the most a unit has, 16 stripes and 18 sweeps. Every unit shifts
each field exactly that many times, with empty shifts after its last stripe
or sweep, so an entry always comes out at the same tap and no tap
multiplexer is needed. Sweep -1 also needs luma row -5 and chroma rows -3
and -2 of the deblocked columns. The store keeps them once per unit, because
unit c has rewritten those line-buffer words by the time unit c+1 starts.

======================  ===========================  =======
field                   size                         bits
======================  ===========================  =======
vertical, luma          16 x 2 blocks x (160 + 14)   5,568
vertical, chroma        8 x 2 blocks x (160 + 14)    2,784
deblocked, luma         18 x 4 rows x 5 x 10 + 50    3,650
deblocked, chroma       18 x 2 rows x 6 x 10 + 120   2,280
SAO, luma               18 x 4 rows x 7 x 10         5,040
SAO, chroma             18 x 2 rows x 8 x 10         2,880
total                                                22,202
======================  ===========================  =======

The 14 bits of a vertical-field block are its horizontal edge field. The
deblocking offsets and the SAO and ALF parameters of a lag column are those
of CTB (r, c-1), or (r-1, c-1) above row 0, which the sweep picks from the
unit's four header copies by position, as the back does now.

Lines, ring and chroma store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row lines hold what a stage reads above the stripe it works on. SAO
makes rows one above the released stripe, so it needs the two deblocked rows
above that stripe. Classification and ALF read SAO rows ``4t-7`` to
``4t+2``, of which the sweep makes the last four, so the SAO line has six
rows. Chroma is released a whole stripe every two passes and read two rows a
sweep, and a released stripe with the row above it must wait in a line of
five rows per component. The 5x5 diamond needs four chroma SAO rows. Every
line is as wide as the widest sweep (last CTU column, Wu = 64) and also
covers the store's columns, whose rows above come from the sweep before.
The lines are rings that turn by one block column a step, like the
transpose ring, so they are read at a fixed head.

=============================  ================================  =======
buffer                         size                              bits
=============================  ================================  =======
ring, luma                     18 x (3 x 160 + 22)               9,036
ring, chroma                   9 x 320                           2,880
deblocked line, luma           2 rows x 77 (X = -13 to 63)       1,540
SAO line, luma                 6 rows x 83 (X = -19 to 63)       4,980
deblocked line, chroma         5 rows x 39 (X = -7 to 31) x 2    3,900
SAO line, chroma               4 rows x 42 (X = -10 to 31) x 2   3,360
chroma output store            6 rows x 40 x 2                   4,800
=============================  ================================  =======

Together with the lag store these buffers hold 52,698 bits.

Cells by unit
~~~~~~~~~~~~~

For the logic we start from a synthesis of the present RTL (``e04a0fc``)
with the flow's settings and the units kept as modules (``make
synth-units``). It gave 218,004
cells and 104,979 flops, 3.7% more cells than the flat synthesis (210,226),
because a register's complement cannot be taken across a kept border. The
table adds up its counts by module, which differ from those totals by a few
dozen cells. Each flop is one cell, since its scan twin replaces it after
the floorplan. For the plan the table gives the storage above plus the
pipelines that stay.

=======================  ==========  ==========  ==========  ==========
group                    flops now   other now   flops plan  other plan
=======================  ==========  ==========  ==========  ==========
input and deblocking     15,020      55,530      13,062      40,649
rings, stores, lines     72,574      11,936      53,058      4,408
SAO, ALF, output         15,800      42,626      12,272      38,748
registers, progress      1,589       2,986       1,589       2,986
total                    104,983     113,078     79,981      86,791
=======================  ==========  ==========  ==========  ==========

What changes in each group:

- Input and deblocking. The vertical and horizontal stages share one luma
  and one chroma segment filter. A luma segment takes 4 cycles when the
  decisions of the next segment overlap the lines of this one, and a pass
  then needs 16 vertical and 16 horizontal segments, 128 cycles, the same as
  a sweep. A horizontal segment of block column ``j`` reads what the
  vertical segment at X = 4j+8 writes, and its decisions and lines are taken
  while the segment before it is filtered. The vertical segments therefore
  run three columns ahead (V0, V1, H-2, V2, H-1, V3, H0 and so on to V15,
  H12, H13), so that one segment lies between a write and its read. Chroma
  needs at most 13 segments of 8 cycles a pass. The luma filter gains a
  second set of input lines and decisions (about 900 flops and 900 cells of
  select), the chroma filter a select of about 300 cells, and one filter of
  each pair goes (1,873 flops and 11,482 other cells luma, 1,131 and 4,639
  chroma).
- Rings, stores, lines. The emission slots, the back's 46 lines, the four
  back lag stores and the front lag store go, and the lag store, lines and
  chroma store above come in. The rings stay. Rings and fixed-tap shift
  registers need about 5% extra cells (clock gates, a few inverters), and
  the chroma store's read select about 1,100 cells.
- SAO, ALF, output. The class is worked out per block from the window, so the
  block-sum and class stores go (about 2,100 flops and 1,500 cells). The
  sequencer is taken at its present size, and the output stage loses its
  top-row shift registers (1,600 flops). The filters, SAO and CC-ALF stay.

Clock gates count with the other cells (246 now, about 100 more in the plan).
Scaled to the flat synthesis, the plan comes to 79,981 flops and about 83,700
other cells, about 163,700 cells in all, or about 163,300 in the size check
with buffers and ties left aside. The shared filter and the classification are
the least certain estimates, by about 5,000 cells either way.

Size against the limit
~~~~~~~~~~~~~~~~~~~~~~

With the other logic at its present 105,000 cells, the earlier limit of 150,000 would leave room
for 45,000 flops. With the plan's 83,700 it leaves room for about 66,000
flops. The plan needs about 80,000, so it misses the limit by about
13,000 cells (9%). We found no order that does better, for these reasons:

- The lag store (22 kbit) is set by the region's offset of 16 columns and
  the filters' reach, and any order keeps it somewhere.
- The ring (12 kbit) is what a 7+7 edge needs when stripes arrive four rows
  at a time, because its P side waits for the second stripe of its Q side.
- The lines and the chroma store (18.6 kbit) follow from the vertical reach
  of SAO, classification and ALF, and from the beat order, which sends a
  chroma stripe after the luma stripe below it.
- The filters' own pipelines, the sequencer and the register block hold
  about 27 kbit, and they do not depend on the order.

The remaining 13,000 cells would have to come from logic that the order
does not touch, such as the input sequencer (12,947 cells now) and the
vertical and horizontal stages (15,432), or from storage outside flops, which
the memories' assigned use rules out (design review, R12).

Latency and throughput
----------------------

The sequencer keeps the rule it has now. It takes a unit's last beat only when
the pipeline can go no further without it, and the output stage sends the
region's last beat exactly ``LATENCY`` cycles after the ``unit_last_taken``
pulse. The tail of a unit is then the work that still depends on the last
beat. The last beat is the rightmost Cr block of the last chroma stripe (rows
28 to 31 in a full unit), and a sweep ``t`` reads chroma rows up to ``2t+2``,
so sweeps 13 to 15 depend on it (the last four sweeps in the last CTU row). We
count them in full, although the first of them can run most of its columns
before the beat. The luma flush does not depend on it.

=================================  ==========  ==========  ==========  ==========
term (cycles)                      interior    last        last CTU    bottom-
                                               column      row         right
=================================  ==========  ==========  ==========  ==========
last Cr block to the chroma line   16          16          16          16
sweeps after the take              3 x 128     3 x 160     4 x 128     4 x 160
last block of the last sweep       40          40          40          40
chroma beats after the last luma   16          20          16          20
``unit_last_taken`` pulse          1           1           1           1
tail                               457         557         585         717
=================================  ==========  ==========  ==========  ==========

The last Cr block takes a lane FIFO slot, a chroma segment (8 cycles) and
the release into the chroma line, about 16 cycles. A block column's last
output block comes 34 cycles after the column enters its sweep (SAO 2, the
window's lead of 14 because a class reads six columns to the right, class
10, ALF 6, beat 2), counted as 40. The last column and the bottom-right unit
are taken with Wu = 64 and the last CTU row with Hu = 64. A last CTU row of
48 lines also has four dependent sweeps, so its tail is the same. The ring's
schedule does not depend on the edges, because every odd pass waits for the
whole Q side of a 7+7 edge whether the side info has one or not. An interior
unit with long edges (the long_edge case) therefore has the tail of any
interior unit, 457 cycles.

``LATENCY`` stays 1,000, so ``L`` at the ports stays 1,001. The bottom-right
unit then has 284 cycles of margin against one cycle now, and its tail is
307 cycles below the limit of 1,024. ``L`` could come down to about 750, but
keeping it means that nothing changes at the ports.

An interior unit's sweeps take 17 x 128 = 2,176 cycles. The output holds a
region's last beat until its deadline, and the next unit's sweeps stop once
its first block is ready behind it, about 384 + 128 + 40 = 552 cycles after
the take (the last sweeps, sweep -1 and the first block). The hold stops the
sweeps for about 450 cycles, and a unit comes about every 1,001 + 13 x 128 =
2,665 cycles, less the 40 cycles of the first block, about 2,625. The last
unit of a row has sweeps of 160 cycles and comes about 416 cycles later than
an interior unit. A 3840x2160 picture (60 by 34 units) then takes about 34 x
(60 x 2,625 + 416) = 5.37 million cycles, or 198 pictures a second. The 4K120
rating needs 120, which allows about 4,340 cycles a unit. The present design
takes 2,976 cycles a unit (run tail-1).

Timing
------

The order adds selects in four places, and each is put in front of a
register so that no stage gains a gate level behind a register.

- The shared segment filters take their lines from the vertical window or
  from the ring's head. The select (2:1 on 640 bits for luma) loads the new
  register of carried lines, so stage 1 still starts from flops. This
  matters, because the front's worst paths are in the filters' stages 1 and
  2, at 894 ps against 898 ps by the layout estimate of synthesis.
- A stage's window takes its first columns of a sweep from the lag store and
  the rest from the line head and the released stripe. The 3:1 select loads
  the stage's input register, as the back's tap select does now.
- The chroma store is read by a 20:1 select of 160-bit blocks into the beat
  register, about five levels of AO222 (near 200 ps).
- Classification sums the gradients of a block from column sums of the
  window. The column sums take one stage and the running sum of eight
  columns another (adding the newest, dropping the oldest), ahead of the six
  class stages that stay. No stage holds more than one carry chain. The
  column-sum and running-sum stages clock on stage valid for every column,
  whatever the ALF enable in the tag, because the sum for the first block of
  a CTB with ALF on holds columns of its left neighbour. Only the class
  stages after them follow the tag.

The lag store and the lines have no read multiplexer, since the store's tap
is fixed and the lines are read at their head. Their clock gates are split by
groups of block columns, so that a gate drives a few hundred flops, and each
enable is decoded in one cycle from registered sweep state. The line-buffer
read path and the ALF product stages do not change.

RTL changes, in build order
---------------------------

====  ==========================================  ================================
step  units                                       test
====  ==========================================  ================================
1     ``model/dump_stages.py`` also writes the    model self-check
      released stripes and each sweep's rows
2     ``ilf_dbf_luma_edge`` and                   front bench, each stage still
      ``ilf_dbf_chroma_edge`` changed (a luma      with its own filters
      segment every 4 cycles, lines carried)
3     ``ilf_dbf_ver`` and ``ilf_dbf_hor`` share   front bench against the released
      the filters (new ``ilf_dbf_slots``), the    stripes
      ring releases a stripe a pass,
      ``ilf_front_emit`` and ``ilf_lag_store``
      go
4     new ``ilf_lag``, ``ilf_sweep`` (sequencer,  sweep bench, SAO only
      descriptors, CTB select) and
      ``ilf_row_line``, the back's sequencer,
      lags, lines and queues go
5     ``ilf_sao`` changed, ``ilf_alf_cls`` and    sweep bench against each sweep's
      ``ilf_alf_window`` rewritten                output blocks
6     ``ilf_out`` rewritten (stripe order,        sweep bench with beat order and
      chroma store, held last beat, ``fin_*``)    ``LATENCY``
7     ``ilf_top``, ``ilf_front``, ``ilf_back``    top-level bench on every case,
      rewired                                     synthesis, layout
====  ==========================================  ================================

These stay as they are: ``ilf_in_seq``, ``ilf_dbf_tbuf``, ``ilf_lb_ctrl``,
``ilf_sao_sample``, ``ilf_alf_cls_lap``, ``ilf_alf_filter``,
``ilf_alf_fixed``, ``ilf_alf_luma``, ``ilf_alf_chroma``, ``ilf_ccalf``, the
register block, ``ilf_progress`` and the wrappers.

The top-level testbench, the vectors and the model's filters need nothing,
because the ports, the beat order, the region, the CTB-tag rules and ``L``
stay the same. Only the value of ``FIGURE unit_cycles`` changes. The unit
benches of the front and back compare internal streams (the deblocked
footprint and the tick rows) that the new order does not have, so they are
replaced by the front bench and the sweep bench of the table.

Risks and cases to check
------------------------

The main risks are these:

- The shared luma filter has no slack in an interior pass (32 segments in
  128 cycles), so a stripe-0 pass with its line-buffer reads stretches the
  pass and the unit.
- Overlapping decisions with lines is safe only because segments of one
  direction never write what another reads. Correct side info guarantees
  it and the model refuses side info that breaks it, but the present filter
  never relied on it. Between the directions the segment order keeps it.
- The cell estimate rests on two new designs (shared filter, classification
  per block) and may be off by about 5,000 cells, on top of the 13,000 by
  which the order would have missed the earlier size limit.

The design review of this change should work these cases through:

1. Bottom-right unit of a 512x128 picture (Wu = 64, Hu = 64). Count the tail
   term by term against ``LATENCY``, check which columns of sweep 13 can run
   before the take, and check that the chroma of band 8 (rows 28 to 31) is
   formed within sweep 16.
2. A 200x176 picture (Wu = 8, Hu = 48). The last unit of a row has a vertical
   stage of 2 block columns and an ALF of 6, and the last CTU row has 14
   sweeps and 4 empty shifts of the store. Check that the first unit of the
   next CTU row reads no entry of the row before.
3. The long_edge case, CTU (1, 1) with 7+7 edges at X = 0 and row 32, the
   latter filtered in pass 9 with stripes 6 to 9. Check that pass 9 releases
   stripe 6 and pass 10 stripe 7, and that the shared filter's vertical
   segments stay three ahead of the horizontal column that reads them.
4. Sweep 15 of an interior unit makes chroma rows 28 and 29 with CC-ALF taps
   on luma rows 55 to 59 (the tap on row 60 is pulled back at the virtual
   boundary) and writes them through ``fin_*``. The next CTU row reads them
   back as output rows -4 and -3 while sweep 0 makes rows -2 and -1. Check
   that each line-buffer word is still read before it is written.
