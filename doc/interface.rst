Apalis-ILF interface
====================

Apalis-ILF filters the reconstructed pictures of one VVC Main 10 decode pipe.
Samples and side info enter on the west edge in 64x64 units, and filtered
4x4 blocks leave on the east edge a fixed number of cycles later. This page
gives everything that can be seen at the ports and registers, in enough
detail to verify the block from it.

Pictures
--------

A picture is 4:2:0 with 10-bit samples. Its width ``W`` and height ``H`` are
multiples of 8 luma samples, with 128 <= W <= 4096 and 128 <= H <= 4096. The
picture is cut into units of 64x64 luma samples, numbered by CTU row ``r``
and CTU column ``c``, with ``C = ceil(W/64)`` columns and ``R = ceil(H/64)``
rows. A unit in the last column is ``Wu = W - 64(C-1)`` wide and a unit in
the last row is ``Hu = H - 64(R-1)`` tall. Units arrive in raster order.

A picture is one slice and one tile, or loop filtering across slice and tile
boundaries is enabled. PCM and lossless coding units are not supported.

Ports
-----

All ports except the register port are synchronous to ``clk``.

=====================  =====  ======  ======================================
port                   dir    width   meaning
=====================  =====  ======  ======================================
clk                    in     1       core clock, 1.0625 GHz
rst_n                  in     1       core reset, active low, synchronous
reg_clk                in     1       register-port clock, 250 MHz
reg_rst_n              in     1       register-port reset, active low
rec_valid              in     1       sample beat offered
rec_ready              out    1       sample beat taken when both are high
rec_first              in     1       first beat of a picture
rec_last               in     1       last beat of a unit
rec_data               in     160     one 4x4 block of one component
side_valid             in     1       side-info word offered
side_ready             out    1       side-info word taken when both are high
side_first             in     1       first word of a picture
side_last              in     1       last word of a unit
side_data              in     64      side-info word
flt_valid              out    1       filtered beat
flt_last               out    1       last beat of a unit's output region
flt_comp               out    2       0 luma, 1 Cb, 2 Cr
flt_data               out    160     one filtered 4x4 block
wack_valid             in     1       write-back acknowledges one beat
prog_valid             out    1       new row-progress values, one cycle
prog_rows_final        out    13      luma rows of the picture that are final
prog_start_ctu_row     out    7       CTU rows the partner pipe may start
reg_req                in     1       register request (four-phase)
reg_we                 in     1       1 write, 0 read
reg_addr               in     8       word address
reg_wdata              in     32      write data
reg_ack                out    1       register acknowledge
reg_rdata              out    32      read data, valid while reg_ack is high
scan_en                in     1       scan shift enable
scan_in                in     16      scan chain inputs
scan_out               out    16      scan chain outputs
=====================  =====  ======  ======================================

``flt_*`` has no ready signal. Write-back takes every beat.

Sample beats
------------

A beat on ``rec_data`` or ``flt_data`` is a 4x4 block of one component, with
sample (x, y) of the block in bits ``10*(4y+x) +: 10``.

A unit arrives as bands of eight luma rows (four chroma rows). Band ``b``
holds luma rows ``8b`` to ``8b+7`` and chroma rows ``4b`` to ``4b+3`` of the
unit. Within a band, the beats come in two halves:

1. the luma stripe of rows ``8b`` to ``8b+3`` interleaved with the Cb stripe
   of chroma rows ``4b`` to ``4b+3``,
2. the luma stripe of rows ``8b+4`` to ``8b+7`` interleaved with the Cr stripe
   of chroma rows ``4b`` to ``4b+3``.

Each stripe runs left to right, and the interleave is two luma beats, then
one chroma beat, repeated. A unit of width ``Wu`` therefore has ``Wu/4`` luma
and ``Wu/8`` chroma beats per half, ``3*Wu/4`` beats per band and
``3*Wu*Hu/32`` beats in all (384 for a full unit). For example, the first
half of band 0 of a full unit is Y0 Y1 Cb0 Y2 Y3 Cb1 ... Y14 Y15 Cb7.

``rec_first`` is high on the first beat of a picture and ``rec_last`` on the
last beat of every unit.

Side info
---------

Each unit has four header words followed by three edge words for every 8x8
luma area, band by band and left to right:

.. code-block:: text

   H0 H1 H2 H3
   for each band b, for each 8-column group k:
       E(2b, k)  E(2b+1, k)  EC(b, k)

``side_first`` is high on H0 of a picture's first unit and ``side_last`` on
the last word of every unit. A unit has ``4 + 3*(Wu/8)*(Hu/8)`` words (196
for a full unit). The side info of a band should come ahead of its samples.
The block holds ``rec_ready`` low while a band's side info is missing, so a
late side stream costs time but no data.

Header words. SAO offsets are 6-bit two's complement (-31 to 31), deblocking
offsets 4-bit two's complement (-6 to 6).

======  =======  ==========================================================
word    bits     field
======  =======  ==========================================================
H0      1:0      luma SAO type: 0 off, 1 band offset, 2 edge offset
H0      6:2      luma SAO band position
H0      8:7      luma SAO edge class (0 horizontal, 1 vertical, 2 135, 3 45)
H0      32:9     luma SAO offsets 0 to 3, offset i at bits 9+6i
H0      34:33    chroma SAO type (Cb and Cr)
H0      36:35    chroma SAO edge class (Cb and Cr)
H0      41:37    Cb SAO band position
H0      46:42    Cr SAO band position
H1      23:0     Cb SAO offsets 0 to 3, offset i at bits 6i
H1      47:24    Cr SAO offsets 0 to 3, offset i at bits 24+6i
H2      0        luma ALF on
H2      5:1      luma filter set: 0 to 15 fixed, 16 to 23 register sets 0 to 7
H2      6        Cb ALF on
H2      7        Cr ALF on
H2      10:8     Cb chroma ALF alternative
H2      13:11    Cr chroma ALF alternative
H2      16:14    Cb CC-ALF filter: 0 off, 1 to 4 filter 0 to 3
H2      19:17    Cr CC-ALF filter: 0 off, 1 to 4 filter 0 to 3
H3      3:0      luma beta_offset_div2
H3      7:4      luma tc_offset_div2
H3      11:8     Cb beta_offset_div2
H3      15:12    Cb tc_offset_div2
H3      19:16    Cr beta_offset_div2
H3      23:20    Cr tc_offset_div2
======  =======  ==========================================================

All bits not listed are zero. The header describes the CTB of the unit. Its
deblocking offsets apply to every edge whose Q side lies in the unit.

Edge words. Each edge segment is four samples long and is described by a
14-bit field: ``bs`` (bits 1:0, boundary strength 0 to 2), ``len_p`` and
``len_q`` (bits 4:2 and 7:5, the maximum filter lengths of the P and Q sides)
and ``qp`` (bits 13:8, the edge's QP, already averaged over both sides and,
for chroma, mapped to QpC). The decoder derives these from the standard's
rules (ITU-T H.266, clause 8.8.3). The block filters a luma segment when
``bs`` is nonzero. It filters a chroma segment when ``bs`` is 2, or when
``bs`` is 1 and ``len_q`` is 3 (both sides at least 8 chroma samples across
the edge), as in ITU-T H.266 clause 8.8.3.6. Chroma lengths are 1 or 3. On a
horizontal CTU-row boundary the decoder gives a luma ``len_p`` of at most 3
and a chroma ``len_p`` of 1. Luma edges lie on the
4-sample grid and chroma edges on the 8-sample grid of their component.
Segments off the grid, and segments on the picture's left and top edges, must
have ``bs`` zero.

=======  =======  ==========================================================
word     bits     segment
=======  =======  ==========================================================
E(s,k)   13:0     vertical luma edge at column 8k, rows 4s to 4s+3
E(s,k)   27:14    vertical luma edge at column 8k+4, rows 4s to 4s+3
E(s,k)   41:28    horizontal luma edge at row 4s, columns 8k to 8k+3
E(s,k)   55:42    horizontal luma edge at row 4s, columns 8k+4 to 8k+7
EC(b,k)  13:0     vertical Cb edge at chroma column 4k, chroma rows 4b to 4b+3
EC(b,k)  27:14    horizontal Cb edge at chroma row 4b, chroma columns 4k to 4k+3
EC(b,k)  41:28    vertical Cr edge at chroma column 4k
EC(b,k)  55:42    horizontal Cr edge at chroma row 4b
=======  =======  ==========================================================

Coordinates in edge words are relative to the unit. The horizontal segments of
the unit's first row describe the CTU-row boundary.

Output
------

The output region of unit (r, c) is its own area moved up and left by the
filters' support, widened at the picture's right and bottom edges:

========  =====================================  =====================================
          luma                                   each chroma component
========  =====================================  =====================================
left      0 if c = 0, else 64c-16                0 if c = 0, else 32c-8
right     W-1 if c = C-1, else 64c+47            W/2-1 if c = C-1, else 32c+23
top       0 if r = 0, else 64r-4                 0 if r = 0, else 32r-4
bottom    H-1 if r = R-1, else 64r+59            H/2-1 if r = R-1, else 32r+27
========  =====================================  =====================================

Every edge of a region lies on the 4x4 grid, so every output beat is a whole
block. The region is sent in output bands. Output band ``k`` holds, in this
order and each left to right, luma stripe ``2k``, luma stripe ``2k+1``, Cb
stripe ``k`` and Cr stripe ``k``, where luma stripe ``j`` is rows ``top+4j``
to ``top+4j+3`` of the luma region and chroma stripe ``k`` rows ``top+4k`` to
``top+4k+3`` of the chroma region. A stripe that lies below the region is
left out. ``flt_last`` is high on the region's last beat.

Latency
-------

The latency of a unit is the number of cycles from the cycle in which its
last input beat (``rec_last``) is taken to the cycle of its ``flt_last``
beat. It is the same constant ``L`` for every unit and every combination of
filters, and ``L`` is given in the specification (section Latency). The block
takes a unit's last beat only when it can meet ``L``, so a last beat that
comes early waits at the port.

Write acknowledge and row progress
----------------------------------

One cycle of ``wack_valid`` acknowledges one ``flt`` beat, in output order.
CTU row ``r`` of a picture is written when every beat of the regions of its
units has been acknowledged. The block then publishes, with a one-cycle
``prog_valid``:

- ``prog_rows_final = 64r+56`` (``H`` for the last CTU row), the number of
  luma rows of the picture whose luma and chroma samples are all written and
  final. Luma is final down to row 64r+59, but chroma only down to chroma
  row 32r+27, which sits on luma rows 64r+54 and 64r+55,
- ``prog_start_ctu_row``: ``R`` of the picture when all rows are final,
  otherwise ``max(0, floor((prog_rows_final - reach) / 64))``, the number of
  CTU rows of the next frame that the partner pipe may start, where
  ``reach`` is the picture's motion vertical reach in luma rows.

The values hold between pulses. Size and reach are those that were copied
in at the picture's start, so the host may program the next picture at
once.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` once the access is done (with ``reg_rdata`` for a read),
the host drops ``reg_req``, and the block drops ``reg_ack``. The host holds
its signals until ``reg_ack`` rises and starts no new request until it has
fallen. Every register lives in the ``clk`` domain, and each access is
applied in one ``clk`` cycle.

========  =============  ====  ========================================================
address   name           type  fields
========  =============  ====  ========================================================
0x00      ID             RO    0x494C4601
0x01      CONTROL        RW1S  [0] NEXT_VALID: next-picture registers are ready; cleared
                               when a picture start copies them
0x02      NEXT_SIZE      RW    [12:0] width, [28:16] height of the next picture
0x03      NEXT_REACH     RW    [9:0] motion vertical reach of the next picture, luma rows
0x04      STATUS         W1C   [0] rec_last error, [1] side_last error,
                               [2] rec_first error, [3] side_first error,
                               [4] internal queue overflow (never set in a
                               working block)
0x05      PICTURES_DONE  RO    [15:0] pictures whose last beat has been sent, wrapping
0x06      SIZE           RO    [12:0] width, [28:16] height of the picture being taken in
0x07      REACH          RO    [9:0] reach of the picture being taken in
0x10-13   ALF_STAGE0-3   RW    bits 31:0, 63:32, 95:64 and 119:96 of a luma filter entry
0x14      ALF_COMMIT     WO    [7:0] entry = 25*set + class (0 to 199)
0x20-2F   CHROMA_ALT     RW    two words per alternative a (0 to 7), at 0x20+2a
0x30-3F   CCALF          RW    two words per filter f (0 to 7, f = 4*component + filter)
========  =============  ====  ========================================================

Unlisted addresses, and bits that a register's fields leave out, read zero
and ignore writes. Reset values are zero.

A luma filter entry holds coefficient ``i`` (0 to 11, 8-bit two's
complement) at bits ``8i`` and clipping index ``i`` at bits ``96+2i``.
ALF_COMMIT writes the staged 120 bits into the filter-set memory in one
cycle. A chroma alternative holds coefficients 0 to 3 at bits ``8i`` of its
first word, coefficients 4 and 5 at bits 7:0 and 15:8 of its second word and
clipping indices 0 to 5 at bits ``16+2i`` of the second word. A CC-ALF filter
holds coefficients 0 to 3 at bits ``8i`` of its first word and 4 to 6 at bits
``8(i-4)`` of its second word, each 8-bit two's complement. Coefficient
order follows the standard's (ITU-T H.266, clause 8.8.5).

Picture start
-------------

A picture starts when its ``side_first`` word is taken. The block takes that
word only while NEXT_VALID is 1. It then copies NEXT_SIZE and NEXT_REACH into
use and clears NEXT_VALID in the same cycle. The host programs a picture by
waiting for NEXT_VALID to read 0, writing NEXT_SIZE and NEXT_REACH, and then
setting NEXT_VALID. Sample beats of a picture are taken only after its start.

Framing errors
--------------

The block counts the beats and words of every unit from the picture size.
When ``rec_last`` or ``side_last`` is high on any other beat or word, or low
on the one where it belongs, the matching STATUS bit is set. The sequencer
then drops the rest of a unit that is too long up to its next last flag, and
pads a unit that ends early with zero samples or words up to the expected
count, so that the output and the latency are those of a well-formed unit.
``L`` then counts from the beat at the expected count, which for a unit that
ends early is the last padded beat and is not seen at the ports.
``rec_first`` or ``side_first`` on any beat but a picture's first sets its
STATUS bit and is otherwise ignored. Side words between pictures without
``side_first`` are taken while NEXT_VALID is 1 and discarded, and set no
STATUS bit.

Resets
------

Each reset passes through a two-flop synchronizer of its own clock, so it
acts two cycles after the pin changes and is released two cycles after the
pin rises. ``rec_ready``, ``side_ready`` and ``reg_ack`` are gated by the
synchronized reset. A beat taken in the two cycles between the pin falling
and the synchronized reset is discarded with everything else in flight.

============================  ==========================================================
event                         outcome
============================  ==========================================================
``rst_n`` low                 All ``clk`` state is cleared: units in flight, the
                              picture in use, every register (next-picture, ALF chroma
                              and CC-ALF coefficients, STATUS, PICTURES_DONE, row
                              progress). ``rec_ready`` and ``side_ready`` are low,
                              ``flt_valid`` and ``prog_valid`` stay low, and register
                              requests wait without acknowledge. The filter-set memory
                              keeps its contents.
after ``rst_n`` rises         Each input stream is discarded separately until its own
                              first flag: samples until ``rec_first``, side info until
                              ``side_first``. Leftover side words are taken while
                              NEXT_VALID is 1, leftover sample beats once the next
                              picture has started and its first band's side info is in.
                              The picture then starts as usual. Each source may finish
                              the picture it has begun, and both then resume at the
                              same picture, the first whose ``side_first`` word was not
                              taken before the reset.
``rst_n`` during a register   The access is not applied after the reset. A request that
access                        the front end has passed on before the reset ends is
                              acknowledged without effect (a read returns zero). The
                              core judges this by its synchronized copy of the front
                              end's request, so a request that the front end passes on
                              in the last ``reg_clk`` cycle before the reset ends may be
                              applied as a new access. The front end passes a request
                              on at its next ``reg_clk`` edge, or up to four ``reg_clk``
                              cycles later right after another access. An access is
                              never applied twice. The host reprograms the block after
                              a core reset.
``reg_rst_n`` low             The register port's front end is cleared and ``reg_ack``
                              is low. The core keeps filtering with the registers it
                              has.
``reg_rst_n`` during an       The core completes an access that had reached it, exactly
access                        once, and no other. After the reset the front end waits
                              until that access has finished before it takes a new
                              request.
``rst_n`` with outstanding    Not allowed. Write-back must have returned or cancelled
write acknowledges            every acknowledge before ``rst_n`` falls, because
                              ``wack_valid`` carries no picture tag.
============================  ==========================================================

Where requests meet
-------------------

===========================================  ================================================
case                                         outcome
===========================================  ================================================
ALF_COMMIT against a filter read of the      The read returns the whole old or the whole new
same entry                                   entry, never a mix. Which one depends on the
                                             cycle. The host must not rewrite a set that a
                                             started and unfinished picture uses.
NEXT_SIZE or NEXT_REACH written while        The write lands. The picture start copies what
NEXT_VALID is 1                              the registers hold in its cycle. The host must
                                             not do this.
Picture start while NEXT_VALID is 0          ``side_ready`` stays low on the ``side_first``
                                             word until the host sets NEXT_VALID.
NEXT_VALID set in the cycle of a picture     The start takes the values and clears the bit,
start                                        the set is lost. The host sets the bit only when
                                             it reads 0 and the next picture has not started.
CHROMA_ALT or CCALF written while a picture  Each 32-bit word changes in one cycle, so a
uses them                                    filter may see the old and the new word of a
                                             pair. The host writes them only when every
                                             started picture has finished (PICTURES_DONE).
STATUS write-one-to-clear in the cycle of a  The new error wins and the bit stays set.
new error
``wack_valid`` with no beat outstanding      Ignored.
===========================================  ================================================
