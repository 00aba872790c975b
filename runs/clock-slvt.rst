Run clock-slvt: clock tree cells in the SLVT flavor (trial)
===========================================================

The own clock check fails at the slow corner: on the layout of ``size-1``
the clock reaches its last register 423.7 ps after the edge, against a bar
of a third of the period (313.7 ps). The tree has 12 to 14 cells from the
port to a register, so a faster flavor of the same cells is the first thing
to try. In a copy of ``d91a048`` we read the SLVT
libraries and LEF in the layout (still barred from every repair), swapped
the tree's buffers and the clock gates to their SLVT twins right after the
clock tree was built (5,213 cells), and added the SLVT fillers to the fill. The change is kept as
``runs/clock-slvt.patch``, which ``git apply`` takes on ``d91a048``.
The synthesized netlist came out the same as in ``size-1``, file for file.
The placed one did not, because the layout sessions read the SLVT libraries
too, so the two layouts differ slightly before the tree as well.

=====================================  ===============  ===============
figure                                 size-1           clock-slvt
=====================================  ===============  ===============
clk arrival at SS, extracted (ps)      382.2 to 423.7   326.6 to 365.1
clk spread at SS (ps)                  41.5             38.5
clk arrival at FF (ps)                 234.6 to 263.1   217.9 to 240.8
setup at SS / hold at FF, flow (ps)    +17.6 / +9.7     +20.0 / +10.2
router's markers, opens                0, 0             0, 0
instances with fill                    682,060          681,036
design area (um2)                      80,651           80,704
=====================================  ===============  ===============

The SLVT cells take 58.6 ps off the latest arrival, which is still 51.4 ps
over the bar. Most of the latency lies ahead of the first register: the
earliest register is reached after 326.6 ps. The far corners lie some
525 um from the clock pin in the middle of the south edge along the wires,
and the builder covers that with cells that branch in twos to fours. The
next step is a trunk of our own on the upper layers, with fewer and stronger
stages, to the middle of each quarter of the die, and the builder's tree
below it (physical design document, section Clocking).

The trial was not taken into the flow. It changes the layout, so the
hand-off views and every sign-off figure of ``checks-size-1`` would have to
be made again, and alone it does not meet the bar. The own gating and Vt
check was not run on this layout. The 5,213 SLVT cells are about 0.8% of the
cells, against the limit of 25%.
