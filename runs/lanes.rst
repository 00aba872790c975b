Run lanes: cells by unit for two luma lanes, and an estimate for one
====================================================================

The plan left ``LUMA_LANES`` open between one and two luma samples a cycle
until a trial synthesis, and asked for the cell count of both settings. Only
two lanes were ever built, and the RTL has no such parameter. This record
gives the count for two lanes by unit, an estimate for one lane read from
the RTL, and a check of the latency argument that decided between them.
Nothing of one lane was written, synthesized or simulated, so every
one-lane figure here is an estimate that no synthesis made.

Two lanes, counted
------------------

``make synth-units`` on ``35d2882`` synthesized the RTL of run ``seq-1``
(``rtl/`` has not changed since ``00a5405``) with every unit kept as a
module. Lines of its listing, cells by kind per unit:

.. code-block:: text

   unit                   variants     flop    logic     gate   buffer    macro
   ilf_alf_filter                3     2509    13007        9        4        0
   ilf_back_line                51    22600     4873       51        0        0
   whole design                  1   104983   111616      246      532       10

Synthesis counts 217,360 cells for the whole design, 104,979 of them flops.
The listing's whole-design row is 27 cells higher, because it adds the top's
own cells (four flops, six inverters, sixteen buffers and a tie) to a
hierarchy total that already holds them. Its unit rows add up to 290 cells
less than synthesis. Besides the top's own cells, the gap is exactly one copy
of the 3-bit flag line of ``ilf_out`` (120 flops, 142 logic cells and a
clock gate), so we take it that the listing shows two identical instances of
that line once. The table gives both a row of their own, and its total is
the synthesis count.

Keeping the units costs 7,321 cells (3.5%) and 67 flops against the flat
synthesis of run ``seq-1`` (210,039 cells, 104,912 flops), because nothing
is removed or merged across the ports of a kept module. The sign-off size
check on the ``seq-1`` layout counted 209,650 cells, buffers and ties
aside, against its limit of 150,000.

One lane, estimated
-------------------

With one lane, a tick of the back would move one luma sample, and a chroma
sample on every second tick. We read each unit with its submodules and
sorted what it holds into three kinds:

- logic and registers that exist once for each sample of the luma pair,
  which are dropped or halved,
- storage that holds the samples of a fixed region (row lines, lag stores,
  rings, emission slots, block-sum stores), which keeps its bits because one
  lane still needs the same region, and narrows only where it is read or
  written a pair at a time,
- control, which stays as it is.

The front moves whole 4x4 blocks. Its two lanes are the luma and the chroma
stream, and its two luma edge filters are one for each direction, so apart
from its 20-bit output register it has nothing that exists per luma sample.

=========================  ========  ========  ========  =========  ==========================================================
\                          two lanes, counted  one lane, estimated
-------------------------  ------------------  -------------------  ----------------------------------------------------------
unit                       flops     cells     flops     cells      reason for the one-lane figure
=========================  ========  ========  ========  =========  ==========================================================
``ilf_in_seq``             3,482     13,014    3,482     13,014     Block beats go into one luma and one chroma lane FIFO.
``ilf_dbf_ver``            2,766     9,028     2,766     9,028      One luma and one chroma window, stepped a block at a time.
``ilf_dbf_luma_edge``      3,746     26,656    3,746     26,656     Two instances, one in each direction, not one per lane.
``ilf_dbf_chroma_edge``    2,262     11,435    2,262     11,435     The same.
``ilf_dbf_tbuf``           11,916    13,242    11,916    13,242     Rings of 18 luma and 9 chroma block columns hold a region.
``ilf_dbf_hor``            1,695     6,424     1,695     6,424      Block-column steps and line-buffer words.
``ilf_lag_store``          8,736     9,102     8,736     9,102      32 luma and 16 chroma blocks of the next unit's left edge.
``ilf_lb_ctrl``            570       2,234     570       2,234      Banks and staging of the line-buffer word.
``ilf_front_emit``         14,536    16,872    14,526    16,862     Three luma slots and two chroma sets hold stripes. Only
                                                                    ``dbl_data`` narrows from 20 to 10 bits.
``ilf_front``              499       1,689     499       1,689      Wiring and the unit outputs.
``ilf_back_fifo``          266       1,033     186       774        The luma queue of 8 x 20 bits becomes 8 x 10, like the
                                                                    chroma queue.
``ilf_back_seq``           2,162     6,121     2,162     6,121      Descriptors, tags and the tick position.
``ilf_sao``                424       2,340     374       2,040      ``u_luma_a`` and ``u_luma_b`` are one sample filter for
                                                                    each sample of the pair. One goes, and the luma window
                                                                    narrows from 20 to 10 bits a tap.
``ilf_alf_window``         1,611     4,584     1,461     4,134      The lag copies stay. The pairs behind rows 4 to 10 go from
                                                                    5 x 20 to about 7 x 10 bits, and the 7x8 window select
                                                                    becomes 7x7. Up to 270 flops may go.
``ilf_alf_cls``            4,530     15,140    4,470     14,680     ``u_lap_p`` and ``u_lap_p1`` are one Laplacian for each
                                                                    sample, and one goes. The block-sum banks (2 x 20 x 64
                                                                    bits) and the seven lag Laplacians stay.
``ilf_alf_luma``           663       2,680     593       2,610      Stage 0 holds the union of two 25-sample diamonds (32
                                                                    samples), one lane 25. The set reads are shared.
``ilf_alf_filter``         2,509     15,529    1,521     9,362      ``u_lane0`` and ``u_lane1`` (12 taps) and the chroma
                                                                    filter (6 taps). One 12-tap instance goes, the smaller at
                                                                    6,167 cells.
``ilf_alf_chroma``         830       2,482     830       2,482      One chroma sample a tick, nine comp-row lines.
``ilf_ccalf``              475       2,539     475       2,539      One chroma sample, with taps from the luma window.
``ilf_out``                2,595     6,564     2,635     6,604      A luma block takes one earlier pair column (80 bits) and
                                                                    would take three earlier sample columns (120 bits), as
                                                                    chroma does.
``ilf_back_line``          22,600    27,524    22,600    26,424     51 lines of 40 entries hold a row. A luma line would hold
                                                                    80 samples of 10 bits, with the same flops and a tap
                                                                    select half as wide.
``ilf_back_lag``           14,400    16,350    14,400    16,350     Four stores of 71 entries hold the columns left of a unit.
``ilf_back``               1         39        1         39         Wiring.
``ilf_regs``               1,325     3,717     1,325     3,717      Control.
``ilf_progress``           256       732       256       732        Control.
top, second flag line      124       290       124       290        As counted.
total                      104,979   217,360   103,600   208,600
=========================  ========  ========  ========  =========  ==========================================================

One lane comes to about 208,600 cells and 103,600 flops by this estimate,
8,800 cells (4.0%) fewer than two. Seven tenths of the saving is the second
luma ALF filter, whose cells are counted. The other 2,600 cells are our
reading of logic that narrows, and half as much or half again as much would
not surprise us. If the flat netlist lost the same cells, the size check
would count about 200,900, again an estimate.

One larger saving is left out, because one lane allows it but does not need
it. At half the sample rate the vertical and horizontal stages of the front
could share one luma and one chroma segment filter. By the counted cells of
one instance of each, that would take off up to about 19,000 cells more, at
the cost of a new schedule for the front.

Latency and throughput
----------------------

The requirement bounds ``bench_latency_max_cycles``, from a unit's last
input beat to its region's last output beat, at 1,024 cycles, and two lanes
measure 1,001 for every unit. The specification (section Lanes and
throughput) rejects one lane because about ten output luma stripes still
depend on the last beat, after the 7+7 edge case of the design review
(finding D3). An output luma stripe of an interior unit holds 4 x 64 = 256
samples, so ten stripes take 2,560 cycles at one sample a cycle, and on that
count one lane misses. The same count gives 1,280 cycles at two samples a
cycle, which misses too, yet two lanes meet 1,001 in every bench case,
``long_edge`` included. Whatever order the count of ten was made for, it
does not describe the pipeline that was built, and it does not separate one
lane from two.

The measured tails do, for the pipeline as built. The longest is that of the
bottom-right unit, whose last beat is ready 998 cycles after the pulse, and
the back's own part of a bottom-right tail is up to 377 cycles
(specification, section Latency). With one lane every tick row of the back
has twice the ticks (64 instead of 32 inside the picture), so the back's
part doubles, and the front's emission, which stops on the back's readies,
slows with it. If the whole tail doubles, one lane needs about 2,000 cycles.
If only the back's part doubled, the bottom-right unit would still need
about 998 + 377 = 1,375 cycles, and an interior unit 472 + 2 x 297 = 1,066
from the groups' own tails. One lane misses 1,024 in every case.

Throughput fails as well. An interior unit runs 68 tick rows, which at one
lane hold 64 ticks each, so the back needs 4,352 ticks before any wait
against the 4,096 cycles a unit that the requirement allows. Two lanes have
2,176 ticks for the same unit and take 2,643 cycles back to back (run
``size-1``). The 4,096 cycles that the specification gives for one lane
count the unit's own samples and leave out the extra tick rows and every
wait.

Conclusion
----------

Neither setting comes near the planned size of about 50,000 cells. One lane
would save about 4% by this estimate and still be four times the plan and
about 50,000 cells above the limit of 150,000 in the terms of the size
check, because the size is in the storage that both settings need.

Not checked
-----------

No one-lane RTL was written, so nothing here was synthesized, simulated or
timed with one lane. The logic of the narrowed units is our judgement from
the RTL. The row for the flag line rests on the arithmetic of the two totals,
not on a listing of instances.
