Control group
=============

The control group holds the register block (``ilf_regs``) and the row-progress
publisher (``ilf_progress``). The register block is the only logic on
``reg_clk``. It takes the host's accesses, carries them into the ``clk``
domain and keeps every register there. The progress publisher counts write
acknowledges and tells the partner pipe which rows are final. Both follow
the interface specification (sections Register port, Resets and Write
acknowledge and row progress). This page explains how, and records the
points where that document leaves the choice to us.

Modules
-------

==================  ==========  ==============================================
module              clock       contents
==================  ==========  ==============================================
``ilf_regs``        clk         crossing, decode, registers, ALF commit
``ilf_regs_port``   reg_clk     host handshake, access hold, read data capture
``ilf_regs_word``   clk         one coefficient word behind its own clock gate
``ilf_progress``    clk         picture queue, acknowledge counters, outputs
==================  ==========  ==============================================

Register crossing
-----------------

An access crosses the clock boundary on its own four-phase handshake, so
exactly one access is in flight at a time.

1. The front end sees ``reg_req``, copies ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` into ``hold_*`` and raises ``xfer_req``.
2. ``xfer_req`` reaches the core through ``u_request_sync``. When the
   synchronized request is high and the core is idle, the core copies
   ``hold_*`` into ``access_*``.
3. In the next cycle the core decodes the address into one-hot load flags,
   which are registers. In the cycle after that (the apply cycle) the flags
   are high and the registers take the write, or the read mux is stored in
   ``core_rdata``. ``core_ack`` rises at the end of the apply cycle.
4. ``core_ack`` reaches the front end through ``u_ack_sync``. The front end
   copies ``core_rdata`` into its read data register and raises ``reg_ack``.
5. The host drops ``reg_req``. The front end drops ``reg_ack`` and
   ``xfer_req`` in the same cycle, and the core drops ``core_ack`` once it
   sees the request low.

The ``hold_*`` registers change only when a new access is taken, and
``core_rdata`` changes only in an apply cycle. Both are therefore stable for
at least two cycles of the receiving clock before they are sampled, and
their paths only need the one-period ``set_max_delay`` of the crossings.
With the specification's clocks an access takes about six ``reg_clk`` cycles
from ``reg_req`` to ``reg_ack``.

Before the front end takes the next access it waits four ``reg_clk`` cycles
after dropping ``xfer_req`` (``SETTLE_CYCLES``) and needs the synchronized
acknowledge low. We need the wait because a reset can cut an access short.
The core may then still answer a request that the front end has already
withdrawn, and without the wait that late acknowledge could be taken for the
next access. Four cycles cover the round trip of a withdrawn request (two
``clk`` synchronizer stages, one cycle in the core, two ``reg_clk`` stages
and a cycle of metastability on each side) as long as four ``clk`` periods
plus the crossing delay fit in two ``reg_clk`` periods. At 941 ps against
4 ns there is more than a cycle of margin. A much slower ``clk`` would need a
longer settle time.

The crossings are listed below for the sign-off configuration.

=====================================  =============================  ============
from                                   to                             scheme
=====================================  =============================  ============
``u_regs.u_port.xfer_req``             ``u_regs.u_request_sync``      synchronizer
``u_regs.core_ack``                    ``u_regs.u_port.u_ack_sync``   synchronizer
``u_regs.u_port.hold_we``,             ``u_regs.access_*``            qualified by
``hold_addr``, ``hold_wdata``                                         the request
``u_regs.core_rdata``                  ``u_regs.u_port.rdata_q``      qualified by
                                                                      the ack
``rst_n``                              ``u_core_reset_sync``          reset
``reg_rst_n``                          ``u_reg_reset_sync``           reset
=====================================  =============================  ============

No other signal crosses. ``SIZE`` and ``REACH`` are read through the core's
read mux like every other register.

Registers
---------

The register map is the one in the interface specification. Only the bits of
the listed fields are stored. The second word of a chroma ALF alternative
keeps bits 27:0, the second word of a CC-ALF filter bits 23:0 and
ALF_STAGE3 bits 23:0. The other bits read zero and drive zero on
``chroma_alt`` and ``ccalf_coeff``.

The 36 coefficient words (four ALF staging words, 16 chroma ALF words and 16
CC-ALF words) each sit behind an ``ilf_clock_gate``. The gate enable is the
word's load flag ORed with ``core_reset``, one gate from a register, and the
test enable is ``scan_en``. The words have no data-enable mux at all.
NEXT_SIZE, NEXT_REACH, CONTROL, STATUS and PICTURES_DONE use ordinary
enables, since they change with every picture.

NEXT_VALID is set by writing one to CONTROL bit 0 and cleared by
``picture_start``. When both happen in the same cycle the picture start
wins. A STATUS bit is set by its error pulse and cleared by writing one. When
a clear and a new error meet, the error wins.

A write to ALF_COMMIT gives a one-cycle ``alf_commit`` with
``alf_commit_index`` (write data bits 7:0) and ``alf_commit_data`` (the four
staging words) and sets an internal busy flag until ``alf_commit_done``.
While the flag is set, writes to ALF_STAGE0-3 and ALF_COMMIT wait in the
decode stage. The host simply sees a slower acknowledge. Index and data
therefore stay unchanged until the back answers, and no copy of the staged
entry is needed. Reads and writes to other registers go ahead. An index above
199 is passed on unchanged. It lands in an unused entry of the filter-set
memory.

Resets
------

``reg_rst_n`` alone clears the front end. ``reg_ack`` is gated by
``reg_reset`` and falls at once. The ``hold_*`` registers have no reset,
because the core may be copying them at that moment. An access whose
``xfer_req`` had risen before the reset is completed by the core exactly
once, and its acknowledge is dropped. After the reset the settle wait also
applies, so the front end takes a new request only once the core has
finished. We treat the host as part of the ``reg_clk`` domain, so a request
that is high after the reset is a new access.

``rst_n`` alone clears the core, including every register but the
filter-set memory, and ``core_ack`` stays low while the reset lasts. After
the reset the core waits 31 cycles (``QUIET_CYCLES``) before it answers
anything. The wait protects the front end. An acknowledge that the reset cut
short may still be on its way, and the front end may copy ``core_rdata`` as
late as four ``reg_clk`` cycles after ``core_ack`` rose. The core must not
change ``core_rdata`` in that time, which is also why ``core_rdata`` has no
reset.

A request whose synchronized copy is high in the first cycle after
``core_reset`` falls is acknowledged without effect, and a read returns zero.
The core can only judge a request by this synchronized copy. A request that
the host raised in the last ``reg_clk`` cycle before ``rst_n`` rose may
reach the core after the reset and is then applied as a new access. It was
never applied before, so it is still applied at most once.

=========================================  ===================================
reset during                               outcome
=========================================  ===================================
``reg_rst_n``, request not yet taken        Dropped. Nothing reaches the core.
``reg_rst_n``, request passed on            Applied once, no acknowledge.
``reg_rst_n``, ``reg_ack`` high             Already applied, ``reg_ack`` falls.
``rst_n``, request not yet in the core      Acknowledged without effect.
``rst_n``, access applied, ack in flight    Acknowledged with the read data or
                                            without effect (read zero),
                                            never applied again.
``rst_n``, ``reg_ack`` high or later        Completed normally.
=========================================  ===================================

Row progress
------------

We count acknowledges in block rows. A block row is four luma rows of the
whole picture width, or four rows of each chroma component, and both are
``W/4`` beats because a chroma row of 4x4 blocks has half the width but comes
twice. Across one CTU row the output regions tile the picture width, so the
row's beat total depends only on the height of its regions. From the
output-region table of the interface specification:

==============  ==========  ============  ==========
CTU row         luma rows   chroma rows   block rows
==============  ==========  ============  ==========
first           60          28            22
middle          64          32            24
last            Hu + 4      Hu/2 + 4      3Hu/8 + 2
==============  ==========  ============  ==========

Here ``Hu = H - 64(R-1)`` is the height of the last CTU row. Since
``H >= 128``, every picture has at least two CTU rows. The block-row totals
add up to ``3H/8``, so the whole picture is ``3WH/32`` beats, the same as
the input.

``beat_count`` runs from 0 to ``W/4 - 1`` and steps ``block_row_count``,
which wraps at the row's total and steps ``ctu_row``. No multiplier is
needed. If the last acknowledge of a CTU row is in cycle n, ``prog_valid``
is high in cycle n+2 with

- ``prog_rows_final = 64r + 56``, or ``H`` for the last row,
- ``prog_start_ctu_row = max(0, floor((64r + 56 - reach) / 64))``, or ``R``
  for the last row.

The outputs hold their values between pulses and are cleared by
``core_reset``.

For example, take a 1920x1080 picture with a reach of 100 rows. Then
``W/4 = 480``, ``R = 17`` and ``Hu = 56``.

=======  ===========  ======  ===============  ==================
CTU row  block rows   beats   prog_rows_final  prog_start_ctu_row
=======  ===========  ======  ===============  ==================
0        22           10,560  56               0
1        24           11,520  120              0
2        24           11,520  184              1
16       23           11,040  1080             17
=======  ===========  ======  ===============  ==================

The picture's total is 480 x 405 = 194,400 beats, which is 3 x 1920 x 1080 / 32.

Each ``picture_start`` writes the picture's ``W/4 - 1``, ``H``, ``reach``,
``R - 1`` and last-row block count into a queue of four entries, one cycle
after the start (``cur_*`` hold their values from the start onwards). The
entries sit behind clock gates like the coefficient words. Counting always
uses the entry at the head, and the head moves on with the last row of its
picture. The write-back must therefore not fall more than three pictures
behind. A picture start that finds the queue full is not recorded, and its
rows are never published.

An acknowledge is counted only while write-back owes a beat, and a
``wack_valid`` with no beat outstanding is ignored, whether or not a
picture is queued. ``beats_owed`` goes up with every ``flt_valid`` and down
with every counted acknowledge. A beat is owed from its own cycle, so
write-back may acknowledge it in that cycle.

The interface sets no limit on how many beats write-back may owe, but the
queue does. Every owed beat belongs to a queued picture, because a picture
leaves the queue only when its last beat is acknowledged. Four pictures of
4096x4096 owe at most 4 x 1,572,864 = 6,291,456 beats, so ``beats_owed``
has 23 bits. ``wack_valid`` comes late in the cycle (470 ps of the 941 ps
go to write-back), so it must not pass through the 23-bit sum. The register
``owed_base`` therefore lags by a cycle, and ``beats_owed`` is formed from it
and last cycle's beat and counted acknowledge, which two flops keep
(``beat_seen``, ``ack_seen``). ``owed_base`` sits behind its own clock gate,
enabled by either of them or ``core_reset``.

Verification
------------

The unit testbenches are in ``tests/unit/ctrl/`` and run under Icarus
Verilog with ``tests/unit/ctrl/run.sh``, which optionally takes the RTL
folder, the output folder and the seed as arguments. ``icg_model.v`` there is a behavioural model of the
ASAP7 clock gate. The benches use ``clk`` at 941 ps and ``reg_clk`` at 4 ns
with a random phase taken from the seed.

``tb_ilf_regs`` checks the whole register map with reset values, field masks
and the bus layout, read-only and unlisted addresses, NEXT_VALID and STATUS
with their races (the race inputs follow the load flags so that they land in
exactly the apply cycle), PICTURES_DONE including its wrap, and the ALF
commit handshake with a slow ``alf_commit_done``. It then sweeps each reset
alone across the handshake, 48 steps for ``reg_rst_n`` and 128 for
``rst_n``, and checks every phase was hit. ALF_COMMIT writes with a unique
index serve as the probe, because each application gives exactly one
``alf_commit`` pulse. Every step ends with an access in the first
``reg_clk`` cycle after the reset pin rises. It ends with two timing tests.
Every staging write must load as many cycles after capture as a write to
NEXT_SIZE, and while ``alf_commit_done`` is held back a second ALF_COMMIT
write and a staging write must wait in decode with the index and data
unchanged.

``tb_ilf_progress`` computes each row's beat total directly from the
output-region table, runs five pictures of different sizes (up to 4096 wide
and 4096 tall), four of them in flight at once with acknowledges starting
well after the next pictures have started, random gaps and bursts, stray
acknowledges with no beat owed (with the queue empty and with a picture
queued) and a core reset in the middle of a picture. Each picture's beats go
out on ``flt_valid`` one per cycle, ahead of their acknowledges, and the
first acknowledge comes in the cycle of the first beat. The bench checks the
cycle of every pulse and that the values hold between pulses.

Every named check was seen to fail on a broken copy of the RTL built in the
build folder. The two phase-coverage checks were seen to fail on a bench whose
sweep was cut short.
