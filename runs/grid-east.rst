Run grid-east: a strap pair over the east edge of the core
==========================================================

The static drop had risen to 1.77% of VDD and 1.72% of VSS, against the
limit of 2%, both at the filter-set SRAM in the north-east corner. We ran
sign-off's IR check alone on the layout of ``d915a72``, which is that of
``seq-1`` with the outline written as numbers
(``signoff run signoff/ilf.toml --only ir``, 59 min, most of it the
activity of the workload on the final netlist), and drew the voltage table
of each pin as a map (``scripts/drop_map.py``, full red at 14 mV, the 2%
limit at 0.7 V).

.. image:: grid-east-before.png
   :alt: static drop of VDD over the die before the change, worst at the east edge

The map shows two things. The drop grows from west to east across the whole
strip (a mean of 0.5 mV in the western 20 um and 4 to 6 mV in the eastern
100 um), because the ALF stages and the output stage draw most of the
current there. On top of that the band east of x = 501 um is the worst on
the die, with 12.4 mV at the clock pin of ``u_alf_sets`` and 11.0 mV at the
output flops along the east edge. The M9 mesh has 17 pairs at a 30 um pitch
from an offset of 15 um, so its last VDD strap ends at x = 501.16 um and
the last 24 um of the core (501.2 to 525.4 um) have no M7 bridge, M8 via or
M9 strap above them. The SRAM (x = 508.7 to 525.4 um) and the flops there
drew their current sideways over the M6 straps to the last bridge. The
western band is 14 um wide and carries lighter logic.

From the pins of the voltage table, the largest drop in each 20 um column
of the die (mV, VDD):

.. code-block:: text

   x (um)   0   100   200   300   400   440   460   480   500   520
   max     3.3  3.7   3.8   6.4   7.6   7.4   7.8   8.4  12.4  11.0
   mean    0.5  0.9   1.2   2.5   3.6   4.2   4.1   4.7   5.5   6.1

Fix
---

``flow/pdn.tcl`` adds one more pair of M7 bridges and M9 straps in the
middle of that band (``PDN_EAST_OFFSET`` = 509.54 um, so VSS at 510.9 to
512.5 um and VDD at 514.1 to 515.7 um), with the same widths and via
pitches as the mesh. The block then has 18 supply pins of each net on M9.
We kept the mesh pitch, because a finer pitch moves every M7 bridge and
costs M7 tracks over the whole strip, while the excess drop sits in one
band.

The layout was built again from the floorplan with ``make handoff picture
all`` (six threads, 7 min 29 s, run ``grid-east`` on ``ddf7ef6``). The new
straps change the M7 tracks near the east edge, and with them the routes,
so timing moved a little across the block:

==================================  ===============  ===============
figure                              seq-1            grid-east
==================================  ===============  ===============
supply pins on M9                   17 + 17          18 + 18
setup at SS, flow's extraction      +23.9 ps         +16.3 ps
hold at FF, flow's extraction       +6.9 ps          +7.9 ps
overflowing gcell edges, last       135              146
global route
router's markers, antennas, opens   0, 0, 0          0, 0, 0
instances with fill                 683,787          682,860
design area                         80,916 um2       80,719 um2
M9 free over the block (abstract)   84.8%            83.9%
==================================  ===============  ===============

Result
------

Sign-off's IR check in the whole run ``signoff-ddf7ef6`` (the same layout,
rebuilt from a clean checkout) reads the drop after the change:

.. code-block:: text

   before (d915a72)   VDD worst 12.4 mV, 1.77%   VSS worst 12.0 mV, 1.72%   at u_alf_sets
   after (ddf7ef6)    VDD worst  7.7 mV, 1.10%   VSS worst  7.1 mV, 1.02%

.. image:: grid-east-after.png
   :alt: static drop of VDD over the die after the change, no hot band at the east edge

The east band is now below the columns west of it (largest drop 5.3 mV,
mean 2.6 mV, against 12.4 and 5.5 mV), and the SRAM's supply pins read
5.0 mV at most. The worst pin of VDD is now a clock leaf buffer near the
south edge at x = 371 um, in the part of the strip that draws the most
current, and the columns from 300 to 460 um are where the drop is largest
(6.4 to 7.4 mV). A finer mesh pitch over that part is the next step if the
margin is ever needed. Note that the two runs drew their activity from
layouts that differ in routing, so the power maps are close but not the
same.
