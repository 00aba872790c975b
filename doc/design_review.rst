Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below is a concrete case that broke
the plan, with the change that answers it and the test or run that covers
it. Findings D1 to D5 come from a second reading of the plan, taken up after
the interface was fixed. Findings F1 to F7 come from a review of the plan as
built, after the first synthesis, with two of them shown in simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The unit's last beat queues behind earlier beats when input is back to
       back, but is used on arrival after a 600-cycle gap, so the time to
       ``flt_last`` moves with the queueing.
     - high
     - The sequencer takes a unit's last beat only when everything before it
       has been processed, and the output stage sends the region's last beat
       exactly L cycles after it.
     - Latency check on every unit in every run, and the 600-cycle gap in
       ``test=stalls``.
   * - R2
     - 32 luma beats then 16 chroma beats per band starve one lane with
       two-beat FIFOs (7,072 cycles a unit).
     - high
     - Beats come at the lanes' ratio, two luma to one chroma.
     - ``FIGURE unit_cycles`` of ``test=workload`` against the limit.
   * - R3
     - Right-edge columns and bottom rows flushed in separate regions give
       those regions their own latency.
     - high
     - The last unit of a row and the units of the last CTU row carry them.
       L is chosen above the longest tail.
     - ``test=edges`` (width 136, last CTU row of 48 lines) with the latency
       check.
   * - R4
     - Deblocked columns 44 to 63 and the above-side parameters of CTU (r, c)
       are needed one unit after the plan dropped them.
     - high
     - Lag store, one extra unit of above-side words, line-buffer words
       written after their last read.
     - Bit-exact comparison over every unit and CTU-row edge in every run.
   * - R5
     - Unit-wide filter flags filter samples of CTB (r+1, c) with the
       settings of CTB (r+1, c+1).
     - high
     - Each 4x4 block carries its CTB's parameters. Decisions, gates and
       isolation follow the tag.
     - ``test=ctb_mix``.
   * - R6
     - A two-row chroma lag makes half blocks at the picture's top and bottom.
     - high
     - Chroma lags four rows. Finished rows 28 and 29 wait in the line buffer.
     - ``test=edges``, first and last rows of each component.
   * - R7
     - Size, reach and ALF sets have no switch point between back-to-back
       pictures, and a four-word set write can be read half old.
     - high
     - Next-picture registers copied at a picture start, per-picture copies
       in row progress, ALF entries staged and written in one cycle.
     - ``test=sizes``.
   * - R8
     - Beats lost around a reset, a restart in mid-picture, and a register
       handshake cut by a one-sided reset.
     - medium
     - Ready and acknowledge gated by the synchronized reset, input discarded
       until a picture start, framing checks with padding, a handshake that
       never applies an access twice.
     - ``test=core_reset``, ``test=reg_reset``, ``test=framing``.
   * - R9
     - Storage alone used up the plan's cell area.
     - medium
     - Storage table and area derivation in the specification, shared write
       staging for the line buffer, outline from the first synthesis.
     - First synthesis cell count and the floorplan utilization check.
   * - R10
     - Half load at 55% of full leaves idle power room only near 10%.
     - medium
     - Idle power aimed at 10%, with every stage gate off when idle.
     - Power-ratio script on the workload windows (not built yet).
   * - D1
     - After a core reset alone, the side stream finds a picture start while
       the sample stream is still in the old picture, and every later unit
       is one position off. A side word could also carry a false start flag.
     - high
     - ``rec_first`` and ``side_first`` ports. After a core reset each
       stream is discarded on its own until its own first flag. The sources
       must then resume at the same picture, the first whose ``side_first``
       word was not taken before the reset (interface specification,
       section Resets).
     - ``test=core_reset``.
   * - D2
     - Acknowledges outstanding at a core reset are counted for the next
       picture, so row progress runs early.
     - high
     - The interface forbids a core reset with acknowledges outstanding.
       Write-back drains or cancels them first.
     - ``test=core_reset`` drains its write-back model, which is never
       reset, before the reset.
   * - D3
     - With one lane, an interior unit with a 7+7 horizontal edge at row 32
       leaves about ten output stripes after its last beat, over 1,024
       cycles.
     - high
     - Two luma lanes, and L derived from the longest tail. The count of
       ten stripes would exceed 1,024 cycles with two lanes too, so it does
       not describe the built pipeline. Run ``lanes`` puts one lane at 1,375
       to about 2,000 cycles from the measured tails.
     - Latency check on every unit, and ``test=long_edge`` (an interior unit
       whose edges are all 7+7).
   * - D4
     - A synchronous reset does not reach flops behind a closed clock gate,
       so a counter keeps its value through a reset in an input gap.
     - high
     - Every gate enable is ORed with the synchronized core reset.
     - ``test=core_reset`` resets during an input gap.
   * - D5
     - The host cannot tell when the next-picture registers are free, so a
       picture can start with the following picture's size and reach.
     - high
     - NEXT_VALID: the host sets it after programming, a picture start waits
       for it and clears it.
     - ``test=sizes`` programs each picture only after NEXT_VALID reads 0.
   * - F1
     - The output stage holds a region's last beat by stopping the back,
       but the front cannot be stopped. In ``basic`` the back stops for 226
       cycles and both input queues of the back overflow.
     - high
     - A ready for each stream from back to front, so that a hold stops the
       front and then ``rec_ready``, and a queue overflow sets STATUS bit 4.
     - Every run of the testbench (all pass).
   * - F2
     - Below CTU row 0 the back waits for each of 32 line-buffer writes of
       finished chroma rows, so it takes 2,304 cycles a unit against the
       front's 2,255, and its queues grow without bound.
     - high
     - The finished-row writes go through a queue, and the back no longer
       waits on them in steady state.
     - ``test=workload``, ``test=sizes``.
   * - F3
     - The bottom-right unit's tail (front 601 plus back 534 cycles) is
       1,135 cycles, over the 1,024 limit.
     - high
     - The back's last-row tails are cut by up to 157 cycles, the last beat
       waits until the back has caught up, and L is 1,001 cycles. The
       bottom-right unit has one cycle of margin.
     - Latency check in every run (every unit at 1,001).
   * - F4
     - Row progress published ``64r+60`` although chroma is final only
       down to chroma row ``32r+27``, so the partner pipe could read chroma
       rows that were not written.
     - high
     - ``prog_rows_final`` is ``64r+56``.
     - Row-progress check in every run, and the progress unit bench.
   * - F5
     - The half-load picture ran at the full rate, and the full-load window
       at twice the 4K120 rate, so the power windows measured the wrong
       loads.
     - medium
     - The workload paces the full-load picture at a unit every 4,340
       cycles and the half-load picture at one every 8,680.
     - ``test=workload`` window figures.
   * - F6
     - Stage 2 of the chroma and luma ALF trees misses 941 ps by about 290
       ps after placement.
     - high
     - Split into five stages (six in CC-ALF). The worst path is now the
       line-buffer read multiplexer, at -80.8 ps after global route.
     - Placed and routed timing at the slow corner.
   * - F7
     - 106,500 flops and their 109,000 inverters make 215,000 cells before
       any logic, against about 50,000 planned. The outline is sized from
       synthesis, so no floorplan check fails on it.
     - high
     - Partly fixed. Synthesis may store a register's complement, which
       removed the inverters between copied registers (233,496 cells, run
       ``complement``). The planned size was then corrected at RTL freeze
       to the complete design, about 210,000 cells (specification, section
       Storage and size), and the outline fixed from it.
     - Synthesis cell count, sign-off ``size`` check.

Storage in the SRAMs
--------------------

A plan to move the back's lag stores into the side-above memory, with the
side-above words in spare bits of the line buffer, and to pack the line
buffer eight entries into seven words so that one bank takes the front's lag
store and emission slots, was reviewed in the same way, from the requirements
and the plan alone (specification, section Storage and size). It was not
taken, because it changes what the requirements assign to the memories
(R12). The other findings would have to be answered before the plan could be
taken up again with that change accepted, and R18 concerns the latency text
as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - The emission rows in a bank are read in the tail of every unit. The
       bottom-right unit of a 512x128 picture forms its last beat 998 cycles
       after the take, with one cycle to spare, and a bank read of its first
       Cr row adds at least two cycles, so the beat misses L. Units of the
       last CTU row also write header pieces, against the plan's text.
     - high
     - None, plan not taken. A row word would have to be read ahead of its
       row with priority on the bank, or ``LATENCY`` raised first.
     - Nothing; no RTL of the plan was kept.
   * - R12
     - The requirements give the 256x64 the side info of the row above and
       the eight 256x256 banks the rows above the CTU-row boundary. With the
       plan, the 256x64 holds lag stores and one bank holds the front's lag
       store and emission rows.
     - high
     - Plan not taken. The memories keep the use that the requirements
       give, so storage stays in flops.
     - Size check, which stays open.
   * - R13
     - In a tick row of 12 ticks (last column 8 wide) the second lag read,
       for the waiting unit's depth, returns after the next shift, and the
       first has no margin. A change of depth only ever meets a unit of CTU
       column 0, which takes zeros, so the second read is never needed.
     - medium
     - None, plan not taken. One read issued before the write would be back
       four cycles before the earliest shift.
     - Nothing.
   * - R14
     - The fill and read registers of the emission rows need at least 4,320
       flops (two stripes a column step in the luma odd pass, Cb and Cr
       together in the chroma flush), not 2,500, so the step saves about
       12,200 cells, not 14,000.
     - medium
     - None, plan not taken.
     - Nothing.
   * - R15
     - Word 7g+3 of a packed group holds parts of three entries, and the
       extract register adds a cycle to every read that the request table
       leaves out.
     - low
     - None, plan not taken.
     - Nothing.
   * - R16
     - The header access of a unit falls in the tail of the unit before and
       can hold a flush write back by up to 15 cycles, so the text's claim
       that no tail gets longer is wrong (93 cycles of margin remain).
     - low
     - None, plan not taken.
     - Nothing.
   * - R17
     - The lag widths of the plan (SAO luma 40 and chroma 20 bits, 71
       entries) give 4,260 bits where the back's storage table gives 3,690,
       and the four lags give 14,910 bits where the trial synthesis removed
       14,209 flops.
     - low
     - None, plan not taken.
     - Nothing.
   * - R18
     - The latency text has no single reference: the table of front-to-back
       signals puts ``unit_last_taken`` in the cycle of the take, the
       section Latency one cycle after it, and the bottom-right beat is 998
       cycles after the pulse in one document and after the take in the
       other, so the margin reads as one or two cycles.
     - low
     - The signal table now says that the pulse comes one cycle after the
       take, as the input sequencer registers it. Counted from the pulse,
       the bottom-right unit of a picture whose last column is 64 wide is
       ready after 998 cycles and waits one, so the margin is one cycle.
     - Own latency check with its margin probe: the least margin over the
       12 bench runs is one cycle, on all 16 such units (own checks
       document, section Latency constancy and margin).

Stripe order with one lag store
-------------------------------

The plan of the document Stripe order with one lag store, which keeps the
samples in 4x4 blocks in stripe order with one horizontal-edge ring and one
lag store, was reviewed in the same way, from the requirements, the
architecture, the specification and the plan alone. Nothing of it is built,
so each row names the bench run or figure that would show the fault. A
picture 4,096 wide and a filter-set write racing a filter read gave no
finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - Sweep 1 of an interior unit below the first CTU row makes Cr SAO row 3,
       which reads deblocked Cr row 4, the first row of Cr stripe 1. A chroma
       stripe leaves the ring only in the pass of the next one, so Cr stripe 1
       is released in pass 5, while sweep 1 takes luma stripe 1 as pass 4
       releases it and nothing holds a released stripe. Pass 4 waits for sweep
       1 and sweep 1 for pass 5, and the unit locks. Every odd sweep reads the
       first row of the next Cr stripe, from sweep -1 on.
     - high
     - The first row of a chroma stripe is final after its own pass, because
       the next chroma edge, four rows lower, moves only the three rows above
       it. The Cr pass writes that row into the chroma line when it has
       filtered the block, and the Cr line gets a sixth row (390 bits). The
       plan has to change in its section Lines, ring and chroma store and in
       the storage table.
     - Sweep bench with back-to-back input, a time limit on every sweep, and
       each sweep's rows compared with the model.
   * - R20
     - In the long_edge case, pass 9 of CTU (1, 1) filters the 7+7 edge at row
       32. Its segment for X = -8 to -5 takes column -5 of rows 36 to 39 into
       its lines and decisions, and the 7+7 vertical edge at X = 0 of the same
       stripe moves X = -7 to 6. With the vertical segments two ahead, that
       vertical segment is the one just before, so the horizontal segment reads
       column -5 while it is still being filtered. The same holds at any long
       vertical edge.
     - high
     - Vertical segments run three ahead (V0, V1, H-2, V2, H-1, V3, H0 and so
       on to V15, H12, H13). The 32 segments still fit in 128 cycles, and one
       segment lies between a vertical write and the horizontal segment that
       reads it. Plan amended (Cells by unit, risks, case 3).
     - Front bench on long_edge, released stripes of pass 9 against the model.
   * - R21
     - At the start of every even sweep 2k the six rows of the chroma store are
       full: chroma stripe k-1, which leaves only after the last luma block of
       sweep 2k-1, and rows 4k-4 and 4k-3. By the plan's figures that block is
       formed 26 cycles into sweep 2k, the Cb beats follow, and Cr block 0
       leaves at cycle 35 (37 in the last column). Sweep 2k makes rows 4k-2 and
       4k-1 at X = -8 and -7 no later than its first luma block (cycle 34),
       since chroma has no class stages, and can only write them over a row of
       that block. A unit's start overflows the same way, while the last stripe
       of the unit before leaves, its rows 28 and 29 wait for their ``fin_*``
       writes and rows -4 and -3 come in.
     - high
     - Eight rows per component (1,600 bits more). A stripe then always sits in
       one half of the store, and the read select is 40:1 on fixed halves. With
       six rows a stripe sits at one of three row offsets, so the plan's 20:1
       select is really 60:1. The plan has to change in its sections Output and
       Lines, ring and chroma store.
     - Sweep bench with the beat order, every chroma beat of an interior and a
       last-column unit compared.
   * - R22
     - The tail counts sweeps 13 to 15 as the work that waits for the last
       beat, which is wrong both ways. In an interior unit the last beat (Cr X
       = 28 to 31, rows 28 to 31) only enters the vertical field, because
       chroma SAO reads up to X = 26 and the edge at X = 24 up to X = 27. Taken
       as written, the rule takes it after the whole region and then holds the
       region's last beat 1,001 cycles, which gives a unit every 3,065 cycles
       and about 170 pictures a second rather than 198. ``back_settled``, which
       the unchanged sequencer waits for, loses its source with the back's
       queues. In the last column, sweep 12 reads Cr stripe 6 at X = 28 to 31,
       which leaves the ring only with the last beat, so the bottom-right tail
       is 16 + 24 + 4 x 160 + 40 + 20 + 1 = 741 cycles (last column 581), not
       717 (557).
     - medium
     - The sequencer takes the last beat once sweep 12 (sweep Hu/4 - 4 in the
       last CTU row) has finished, or has stopped at the first block column
       that needs a Cr sample released with the last beat. The condition is
       decoded from registered sweep state in place of ``back_settled``. An
       interior unit then keeps its 457-cycle tail and 2,625-cycle period, and
       the bottom-right unit has 260 cycles of margin. The plan has to change
       in its section Latency and throughput.
     - ``FIGURE unit_cycles`` of ``test=workload``, and a margin figure for the
       bottom-right unit of a 512x128 picture, which the latency check does not
       print.
   * - R23
     - CTB (r, c) has ALF off and CTB (r, c+1) has it on. In unit c+1 the class
       of the block at X = 0 sums gradient columns -2 to 5, so the running sum
       carries two columns of CTB (r, c). If the column-sum and running-sum
       stages take their gate enables from the tag of their block, as the
       filter stages do, they stop over X = -16 to -1, and the sum stays wrong
       for the rest of the sweep, because each step only adds the newest column
       and drops the oldest.
     - medium
     - Both stages clock on stage valid for every column, whatever the ALF
       enable, and only the class stages after them follow the tag. Plan
       amended (Timing).
     - ``test=ctb_mix`` with ALF off in one CTB and on in its right neighbour,
       compared on the neighbour's first block column.
   * - R24
     - The flush releases stripes 13 and 14 and row 60 of stripe 15 at once,
       but sweeps 14 and 15 take them 128 and 256 cycles later, and the ring is
       the only place that holds them. Pass 0 of the next unit loads
       line-buffer rows into the same ring columns, so it has to wait for sweep
       15 column by column, and that unit's first block is ready about 690
       cycles after the take, not 552.
     - low
     - The plan states that pass 0 writes a ring column only after sweep 15 has
       read it. The period does not change, because the hold of the unit before
       ends 1,001 cycles after the take.
     - Sweep bench across a unit boundary with back-to-back input, sweeps 14
       and 15 compared.
   * - R25
     - The first luma blocks of an even sweep are formed at cycles 34 and 42,
       while the 16 chroma beats of the stripe before leave in cycles 27 to 42
       (20 beats, to cycle 46, in the last column). The blocks therefore cannot
       go out at once as the section Output has them, and nothing is counted to
       hold them.
     - low
     - A two-block luma queue in the output stage (320 flops), or a stall of up
       to 13 cycles in each even sweep (about 100 cycles a unit). The plan has
       to change in its sections Output and Lines, ring and chroma store.
     - Sweep bench with the beat order, and ``FIGURE unit_cycles``.
   * - R26
     - The luma SAO line is 83 columns wide, the deblocked luma line 77 and the
       deblocked chroma line 39, none a whole number of steps, so they cannot
       be rings that turn one block column a step. The lines are sized for a
       20-column sweep, but an interior sweep turns them 16 times and a sweep
       of the last unit of a 200x176 picture 6 times, so the head is not back
       at X = -16 when the next sweep starts.
     - low
     - Lines of 84, 80 and 40 columns (220 bits more), each turned once round
       in every sweep, with empty turns of one cycle after the last column, as
       the lag store has empty shifts. That costs up to 5 cycles a sweep in an
       interior unit. The plan has to change in its section Lines, ring and
       chroma store.
     - Sweep bench on the 200x176 picture and an interior unit, each sweep's
       rows against the model.
   * - R27
     - The plan scales its other cells by the ratio of total cells (0.964),
       although nearly all of the 7,778 cells by which the synthesis with kept
       modules exceeds the flat one are other cells. Their own ratio (0.932)
       gives about 80,900, not 83,700. The group SAO, ALF, output loses 3,878
       other cells where the listed changes give 1,500. A 20:1 select of 160
       bits takes at least nine AND-OR cells a bit, about 1,450 cells, not
       1,100.
     - low
     - With consistent scaling, the 2,378 unexplained cells put back, and the
       additions of R19, R21, R25 and R26, the plan comes to about 82,500 flops
       and 167,700 cells, within its own uncertainty of 5,000 cells and about
       17,700 above the limit.
     - First synthesis of the plan, and the size check.
   * - R28
     - In the last CTU row the beat table has no sweep 2k+1 for the last band
       (band 8 for Hu = 64 holds luma stripe 16 and chroma stripe 8), the flush
       is given only at row 60, and a picture one CTU row high, down to the
       smallest of one unit, fits neither sweep range.
     - low
     - Plan amended. The chroma of a band with one luma stripe follows that
       stripe, the flush of the last CTU row filters row Hu - 4 and releases
       its last three stripes whole, and a picture one CTU row high has sweeps
       0 to Hu/4.
     - ``test=edges`` with its last CTU row of 48 lines, and a 64x64 picture in
       the sweep bench.
