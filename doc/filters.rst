Filter definitions
==================

The block implements the integer filters of ITU-T H.266 clause 8.8 for 10-bit 4:2:0
pictures with 64x64 CTBs, one slice and one tile. This page states the parts of the
standard that the block uses, in the terms of the side info of the interface specification,
and the few rules that we had to add. The reference model in ``model/`` is the executable
form of this page, and every vector in ``tests/cases/`` comes from it. ``python3 -m
tests.model`` checks the model against the hand-worked cases quoted below.

The chain is deblocking, then SAO on the deblocked picture, then ALF on the SAO output, with
CC-ALF reading the SAO-output luma and adding its correction to the chroma ALF output. Every
stage is defined on the whole picture, so the tiling into units, lags and line buffers must
not change a single sample.

Deblocking
----------

Deblocking (clause 8.8.3) first filters every vertical edge of the picture, then every
horizontal edge. Each edge segment is four samples long and carries ``bs``, ``len_p``,
``len_q`` and ``qp`` from the side info. With standard-consistent side info no segment reads
samples that another segment of the same direction writes, so the order within a direction
is free. The model checks this by filtering in both orders.

The thresholds come from Table 43 of the standard. The offsets are those of the header of the
unit that holds the Q side (``q0``) of the segment, for the segment's component.

.. code-block:: text

   beta = beta'[Clip3(0, 63, qp + 2 * beta_offset_div2)] * 4
   tC   = tC'[Clip3(0, 65, qp + 2 * (bs - 1) + 2 * tc_offset_div2)]

=====  ======  ======  ============================
Q      beta'   tC'     example
=====  ======  ======  ============================
16     6       0       first nonzero beta'
18     8       3       first nonzero tC'
37     36      17      qp 37, bs 2 gives tC 21
39     40      21
45     52      41      qp 45, bs 2 gives beta 208
47     56      51
62     86      280
63     88      314     top of the beta' table
65             395     top of the tC' table
=====  ======  ======  ============================

Luma
~~~~

A side is large when its length is above 3. On a horizontal edge at a CTU-row boundary the
block caps ``len_p`` at 3, whatever the side info says, because the line buffer holds only
four rows above the boundary. The decisions use lines 0 and 3 of the segment, with
``dp = |p2 - 2p1 + p0|`` and ``dq = |q2 - 2q1 + q0|`` on each.

1. If a side is large, its ``dp`` (or ``dq``) is averaged with the same measure three samples
   further out, ``(dp + |p5 - 2p4 + p3| + 1) >> 1``. When the sum over both lines is below
   beta and both lines pass the long-filter test, every line gets the long filter with the
   large sides at their own length and the other side at 3.
2. Otherwise, when ``dp0 + dq0 + dp3 + dq3 < beta``, both lengths above 2 and both lines
   passing the strong test select the strong filter (three samples each side, clipped to
   3tC, 2tC and tC).
3. Otherwise the weak filter changes p0 and q0 by ``delta = Clip3(-tC, tC, (9(q0 - p0) -
   3(q1 - p1) + 8) >> 4)`` unless ``|delta| >= 10 tC``. It also changes p1 (q1) by at most
   ``tC >> 1`` when both lengths are above 1 and ``dp0 + dp3`` (``dq0 + dq3``) is below
   ``(beta + (beta >> 1)) >> 3``.

The strong test on a line is ``2d < beta >> 2``, ``|p3 - p0| + |q3 - q0| < beta >> 3`` and
``|p0 - q0| < (5tC + 1) >> 1``. The long test uses ``beta >> 4`` and ``(3 beta) >> 5``
instead, and adds ``|p4 - p5 - p6 + p7|`` for a side of 7 and then averages with
``|p3 - p(len)|``. The long filter blends each sample between a middle value and the mean of
the two outermost samples of its side, with weights 53, 32, 11 (length 3), 58, 45, 32, 19, 6
(length 5) and 59, 50, 41, 32, 23, 14, 5 (length 7) out of 64, and clips each change to
``(tC * f) >> 1`` with f = 6, 4, 2 and 6, 5, 4, 3, 2 and 6, 5, 4, 3, 2, 1, 1.

Example (weak filter, ``qp`` 32, ``bs`` 2, both lengths 3, so tC 13 and beta 104): a line
with p3 to p0 at 100 and q0 to q3 at 140 fails the strong test on ``|p0 - q0| = 40``. The
weak filter gives delta 15, clipped to 13, so p0 becomes 113 and q0 127, and p1 and q1 move
by 6 to 106 and 134.

Example (long filter, ``qp`` 45, ``bs`` 2, both lengths 7): a flat step from 200 to 220
becomes 200, 201, 202, 204, 205, 206, 208, 209 | 211, 212, 214, 215, 216, 218, 219, 220.

The long filters need flat sides and a step below 2.5 tC, which random content seldom gives
on a 7+7 edge. The case ``long_edge`` therefore builds CTU (1, 1) of a 160x160 picture and the
halves of its four neighbours from 32-sample intra blocks with nearly flat luma.
``python3 model/gen_cases.py long_edge`` prints how many luma segments took each decision, and
it stops with an error when a segment of an edge around that CTU misses the long filter.

Chroma
~~~~~~

Chroma edges lie on the 8-sample chroma grid, and a chroma length is 1 or 3 (any value above
1 counts as 3). A segment is large when ``len_q`` is 3. The block filters a chroma segment
when ``bs`` is 2, or when ``bs`` is 1 and the segment is large. This is the rule of clause
8.8.3.6, where a chroma edge with a maximum filter length of 1 is filtered only for ``bs``
equal to 2.

The decisions of a four-sample chroma segment are made separately for its first two and its
last two lines, because 4:2:0 chroma is decided in pairs of lines (one per four luma lines)
with the same ``bs``, ``qp`` and lengths. For a large segment, ``d`` is summed over the two
lines, and when it is below beta and both lines pass the strong test, both lines get the
strong chroma filter (p2 to q2, each clipped to tC). Every other filtered pair of lines gets
the weak filter, ``delta = Clip3(-tC, tC, (4(q0 - p0) + p1 - q1 + 4) >> 3)``, with no further
test.

On a horizontal edge at a CTU-row boundary the block sets ``len_p`` to 1, as the standard
does. A large segment then uses the one-sided filter, which changes only p0 above the
boundary and reads only p1 and p0, with p1 standing in for p2 and p3 in the decisions.

Example (one-sided, ``qp`` 30, ``bs`` 2, tC 10, beta 88): p1 and p0 at 500 and q0 to q3 at
520 give p0 508, q0 513, q1 515 and q2 518.

SAO
---

SAO (clause 8.8.4) adds one of four offsets to a deblocked sample and clips the result to 0
to 1023. Offsets are used as signed values straight from the header. Band offset takes band
``sample >> 5`` and applies offset k when ``(band - band_position) & 31`` equals k, for k = 0
to 3. Edge offset compares the sample with its two neighbours along the edge class (0
horizontal, 1 vertical, 2 up-left and down-right, 3 up-right and down-left) and maps
``2 + sign(s - a) + sign(s - b)`` = 0, 1, 3, 4 to offsets 0, 1, 2, 3, and 2 to no change.
A sample whose neighbour lies outside the picture is not changed. The neighbours are always
deblocked samples, also across CTB and unit boundaries.

Example: band position 12 with offsets 3, -2, 5, -31 turns 390, 420, 479, 500, 511, 512 into
393, 418, 484, 469, 480, 512.

ALF
---

Luma ALF (clause 8.8.5.2) filters every sample of a CTB whose ``alf_luma`` is set with a
7x7 diamond of 12 coefficient pairs. For a tap pair at offsets (dy, dx) and (-dy, -dx) the
sum gains ``c * (Clip3(-k, k, s(+) - s) + Clip3(-k, k, s(-) - s))``, and the result is
``s + ((sum + 64) >> 7)``, clipped to 0 to 1023. Chroma ALF is the same with a 5x5 diamond
of 6 pairs and the alternative chosen by the header. The coefficient order is that of the
standard: luma (3,0), (2,1), (2,0), (2,-1), (1,2), (1,1), (1,0), (1,-1), (1,-2), (0,3),
(0,2), (0,1), and chroma (2,0), (1,1), (1,0), (1,-1), (0,2), (0,1), as (dy, dx).

===========  ======  ======  ======  ======
clip index   0       1       2       3
===========  ======  ======  ======  ======
k (10-bit)   1024    128     32      8
===========  ======  ======  ======  ======

Samples outside the picture are replaced by the nearest sample of the picture (replicated
edges), for the filters and for the classification.

Classification
~~~~~~~~~~~~~~

Each 4x4 luma block gets a class (0 to 24) and a transpose index (clause 8.8.5.3) from the
SAO output. Gradients (vertical, horizontal and both diagonals, each ``|2s - a - b|``) are
taken at the positions of rows -2 to 5 and columns -2 to 5 of the block where row and column
are both even or both odd, and summed. The activity is
``Clip3(0, 15, ((sumV + sumH) * 64) >> 14)`` mapped through 0, 1, 2, 2, 2, 2, 2, 3, 3, 3,
3, 3, 3, 3, 3, 4. The direction and its strength (ratios 2 and 4.5) add 5, 10, 15 or 20.
The transpose index reorders the 12 coefficients and clipping indices of the class.

Filter sets
~~~~~~~~~~~

The luma filter set of a CTB is 0 to 15 for the fixed sets and 16 to 23 for register sets 0
to 7. A fixed set maps each class to one of the 64 fixed filters (``AlfClassToFiltMap`` and
``AlfFixFiltCoeff`` of clause 7.4.3.18) with every clipping index 0. The same tables reach the
RTL through ``rtl/ilf_alf_fixed_table.vh``, which ``model/gen_fixed_filters.py`` writes.
For example, fixed set 0 class 0 uses filter 8, whose coefficients are
0, 0, 8, -8, -2, -7, 4, 4, 2, 1, -1, 25.

Virtual boundary
~~~~~~~~~~~~~~~~

The virtual boundary lies 4 luma rows and 2 chroma rows above each CTU-row boundary
(luma row 60 and chroma row 30 of the CTB). Taps never cross it. A tap that would is pulled
back to the farthest row on the sample's side, and so is its mirrored tap, so a sample on the
row next to the boundary sees only its own row. On those two rows (luma 59 and 60, chroma 29
and 30) the sum is rounded and shifted by 10 instead of 7. Classification of the blocks
whose rows touch the boundary (luma rows 56 to 59 and 60 to 63) uses only the gradient rows
on their side, repeats the boundary row for the missing neighbour, and scales the activity
by 96 instead of 64.

The standard drops the virtual boundary in the last CTU row when that row holds no more than
60 luma rows. With picture heights that are multiples of 8 this never changes a sample,
because such a row has no samples near row 60. A last CTU row of a full 64 rows keeps its
boundary.

Example: a tap pair (0, +-1) with coefficient 64 and clip index 0 across a step of 500
adds 250 on an ordinary row and 31 on luma row 59. With clip index 1, 2 or 3 it adds 64, 16
or 4 on an ordinary row.

CC-ALF
------

CC-ALF (clause 8.8.5.7) corrects chroma sample (x, y) of a CTB whose CC-ALF filter is
nonzero from the SAO-output luma around (2x, 2y). The seven taps are at (dy, dx) = (-1,0),
(0,-1), (0,1), (1,-1), (1,0), (1,1), (2,0), and the correction is

.. code-block:: text

   sum = c0 (L(-1,0) - L) + c1 (L(0,-1) - L) + ... + c6 (L(2,0) - L)
   corr = Clip3(-512, 511, (sum + 64) >> 7)
   out  = Clip3(0, 1023, chroma ALF output + corr)

where the chroma ALF output is the SAO output when chroma ALF is off in that CTB. At the
virtual boundary the taps are not mirrored: on luma row 58 of the CTB the tap two rows below
reads row 59, and on luma row 60 every tap reads the centre row. Luma outside the picture is
replicated as for ALF.

Example: coefficients 4, -2, 2, 1, 8, 1, -4 with neighbours 540, 480, 520, 500, 560, 500,
600 around a centre of 500 give a sum of 320 and a correction of 3.

Stage footprints
----------------

The deblocked footprint of a unit is the one given in the specification (section Processing
order). For comparing the inside of the back, the model also defines the SAO footprint, the
samples whose SAO result becomes final in the unit. It keeps the luma pairs aligned, so it
lags one sample more on the left than SAO needs.

========  =================================  =================================
          luma                               each chroma component
========  =================================  =================================
left      0 if c = 0, else 64c-10            0 if c = 0, else 32c-5
right     W-1 if c = C-1, else 64c+53        W/2-1 if c = C-1, else 32c+26
top       0 if r = 0, else 64r-4             0 if r = 0, else 32r-2
bottom    H-1 if r = R-1, else 64r+59        H/2-1 if r = R-1, else 32r+29
========  =================================  =================================

``python3 model/dump_stages.py NAME`` writes the input, deblocked, SAO and ALF planes of a
case to ``build/model/NAME/`` and prints both footprint streams of one unit, luma as pairs
in the layout of ``dbl_data`` and chroma as a Cb row followed by the Cr row.

Rules set by the block
----------------------

The interface specification leaves a few points open. The block and the model treat them
as follows.

- The luma ``len_p`` of a horizontal edge at a CTU-row boundary is capped at 3, and the
  chroma ``len_p`` there is set to 1, whatever the side info says.
- Chroma lengths are read as 1 or 3 (values above 1 count as 3), and a chroma segment is
  large when ``len_q`` is 3.
- One ``bs``, ``qp`` and pair of lengths serve both pairs of lines of a chroma segment.
- A nonzero ``bs`` on the picture's left or top edge, or on a chroma segment off the
  8-sample grid, is an error of the side info, and the model refuses it.
