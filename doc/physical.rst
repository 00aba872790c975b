Physical design
===============

Apalis-ILF is hardened as one flat ASAP7 block. The samples enter on the west
edge, pass the line buffer in the middle and leave on the east edge, so the
floorplan is a wide strip of logic under a row of SRAMs, with the data flowing
from west to east.

Flow
----

Every stage is a Tcl script in ``flow/`` that reads the database of the stage
before it and writes its own. Settings are in ``flow/config.mk``, grouped by
stage. The tools behind each step are listed in ``tools/README.rst``.

===========================  =========================  ============================
target                       stages                     result
===========================  =========================  ============================
``make synth``               synthesis                  ``results/synth.v``
``make floorplan``           floorplan, macros, pins,   ``results/scan_swap.odb``
                             power grid, taps, scan
                             swap
``make place``               global placement, scan     ``results/detail_place.odb``
                             stitch, detailed
                             placement
``make cts``                 clock tree, timing repair  ``results/cts.odb``
``make global_route``        global routing, repair     ``results/global_route.odb``
``make detail_route``        antenna repair, detailed   ``results/detail_route.odb``
                             routing
``make eco``                 threshold swaps on the     ``results/eco.odb``
                             routed block
``make final``               fill, checks, extraction,  ``final/ilf_top.def``
                             timing at both corners
``make gds``                 GDS merge                  ``final/ilf_top.gds``
``make route-check``         rule markers, antennas     pass or fail
                             and open nets of the
                             final layout
``make report``              timing and area            ``reports/``
``make picture``             pictures of placement,     ``reports/*.png``
                             tree, global route and
                             the routed block
``make signoff``             every stage, then the      ``build/signoff/``
                             sign-off run and the own
                             checks
``make ci-flow``             synthesis to scan stitch,  ``place/ilf_top_gpl.def``
                             CI checks
``make ci-equivalence``      equivalence                ``equivalence/``
``make ci-floorplan-check``  floorplan and scan rules   pass or fail
===========================  =========================  ============================

All results go to ``build/flow``. A stage is run again only when the content
of what it reads changes: its scripts, the constraints, its settings, the tool
versions or the key of the stage before it. Each stage keeps a hash of these
in ``build/flow/keys``, and ``make`` compares hashes rather than dates, so a
checkout or a touched file costs nothing. For example, a change of
``PLACE_DENSITY`` reruns global placement and the stages after it, and leaves
synthesis and the floorplan as they are. Every tool runs on six threads, so
two runs of the same inputs give the same database.

The RTL moves on while the flow runs, so synthesis reads a copy of it, taken
into ``results/rtl`` when the stage starts, with the hashes of its files in
``results/rtl.sha256``. The equivalence check compares the netlist with that
copy, and a run record names the RTL by the hash of ``rtl.sha256``.

Synthesis runs at the slow corner (SS, 0.63 V, 100 C) with the LVT and RVT
libraries, the SRAM views last. The layout stages load two corners, slow (SS)
and fast (FF, 0.77 V, 0 C), so that repair after the clock tree fixes setup at
the slow corner and hold at the fast one. The SRAMs have a typical view only,
and the same view stands in at both corners. Synthesis may store a register as
its complement and join equal registers (``runs/complement.rst``), and the
clock gates of ``ilf_clock_gate`` stay as instantiated. Flops without a scan twin are barred, so that every flop is a
``DFFHQNx1`` to ``x3`` and can become the ``SDFHx1`` to ``x3`` of the same
size.

Outline
-------

The outline was sized at RTL freeze for 54% utilization, counting standard
cells and macros, and has been fixed since. We count every flop at the size
of its scan twin, because the swap follows right after the floorplan and the
outline should not shrink under it. The core is twice as wide as it is tall:

.. code-block:: text

   core area = (cell area with scan flops + macro area) / 0.54
   width     = sqrt(2 * core area),   height = width / 2

The frozen netlist (210,039 cells, 104,912 of them flops) has 49,454 um2 of
cell outlines with scan flops, and the macros 24,451 um2, so the core needs
136,861 um2, or 523.2 x 261.6 um. The width is rounded up to an even number
of sites (0.054 um) and the height to an even number of rows (0.27 um), which
gives a core of 523.26 x 261.90 um and 53.93% utilization. With a 2.16 um
margin on every side the die is 527.58 x 266.22 um, or 140,452 um2, and the
sign-off limits hold the die area to at most 140,500 um2.

The floorplan settings give the die and core as these numbers
(``DIE_AREA``, ``CORE_AREA``), so that a later netlist cannot move the
outline. The floorplan script prints the utilization that the netlist gives
it, and the floorplan check in CI fails when the placed die or core differs
from the settings or the die exceeds the limit.

The bank row sets the least width. Four pairs of 2 x 33.25 um banks with a
24 um channel are 362 um, the three gaps between the pairs 12 um, and the
filter-set memory with its halo adds about 21 um, so a core under about 395 um
wide cannot hold the row. The floorplan script stops with an error in that case
rather than overlap the macros.

Macros
------

The macros are found by their masters, so the script does not depend on the
RTL's instance names beyond their order.

===================  =====  ====================  ======  ====================================
macro                count  instances             orient  place
===================  =====  ====================  ======  ====================================
fakeram7_256x256     8      ``*u_lb_bank0`` to 7  R180,   north edge, four facing pairs back
                                                  MX      to back from the west corner, bank 0
                                                          in the west
fakeram_256x128      1      ``*u_alf_sets``       R0      north-east corner, pins to the west
fakeram_256x64       1      ``*u_side_above``     R0      south edge, east edge 6 um short of
                                                          the middle
===================  =====  ====================  ======  ====================================

All SRAM pins are on the left edge of the macro, with clock, enable and address
at the top. The left bank of each pair is turned R180 and the right one
mirrored MX, so both pin edges face the channel between them and the control
pins come to the channel's south end, next to the logic strip. The pairs sit
flush with the north edge and stand back to back from the west corner, with
only their halos (4 um) between them. ``u_side_above`` stops short of the
middle of the south edge so that the clock pin there has a free column above
it.

The channel is sized for the wires that leave it. A pair has 1,046 signal
pins (256 read and 256 write bits, eight address bits, enable, write enable
and clock on each bank), and every one of their nets leaves the channel
at its south end, toward the strip. The vertical layers give 64 tracks a
micron (M3 at 36 nm, M5 at 48 nm, M7 at 64 nm). After the quarter that global
routing keeps back for detailed routing and the M5 and M7 straps, about 46
are left, so 1,046 nets need some 23 um, and the channel is 24 um wide.

We first spread the pairs evenly, with the space that was left shared out into
three 55 um gaps between them. The placer filled those gaps with logic of the
line buffer, the emitter and the transpose buffers, and their nets to the
channels and to the strip crossed the banks sideways. Over an SRAM only M6
runs horizontally, since the macro blocks M1 to M4, and M6 also carries the
power straps there. The global route overflowed at the outer edges of the
first two pairs, where the front's logic is densest. With the pairs back to
back the rows that are left lie together east of the last pair, open to the
strip below, and no logic sits between two banks:

=====================================  ==========  ==========  ===========
overflowing gcell edges after repair   14 um,      24 um,      24 um,
                                       spread      back to     back to
                                                   back        back
=====================================  ==========  ==========  ===========
final RTL (329,115 cells)              301         104         \-
registers stored as their complement   \-          \-          33
(233,496 cells)
=====================================  ==========  ==========  ===========

All three runs load both corners. The layouts that went on to detailed
routing all ended without a rule marker, among them the spread one of the
final RTL with 774 edges at one corner, since the overflow counts against the
capacity that global routing keeps back. The detours still cost time: on the
final RTL the new arrangement took the worst slack after the repair on the
routed wires from -59.5 to -27.5 ps.

Each macro has a 2 um halo, which is both a hard placement blockage and the
distance at which the rows are cut. Each bank channel is under a soft
blockage. Global placement then keeps logic out of the channel, while the
legalizer can still put the hold buffers of the SRAM inputs there (about five
for each input pin).

The logic fills the strip under the banks. At the first synthesis the strip is
186 um tall. Placement is free inside it, and the pins pull the input
sequencer to the west and the output stage to the east.

Pins
----

=============================================  ======  =====  =============================
ports                                          edge    layer  span
=============================================  ======  =====  =============================
``rec_*``, ``side_*``                          west    M4     logic strip, 4 um inside it
``flt_*``, ``wack_valid``, ``prog_*``          east    M4     logic strip, 4 um inside it
``clk``                                        south   M5     middle of the edge
``rst_n``, ``reg_clk``, ``reg_rst_n``          south   M5     24 um either side of ``clk``
``reg_*``                                      south   M5     west of the middle
``scan_en``, ``scan_in``, ``scan_out``         south   M5     whole edge
=============================================  ======  =====  =============================

The pin placer chooses the order inside each span by wire length.

Power grid
----------

==========  ==========  ========  =========  ========================================
layer       direction   width     pitch      use
==========  ==========  ========  =========  ========================================
M1, M2      rails       0.018 um  0.54 um    follow the rows
M4          horizontal                       SRAM supply pins, joined to M5
M5          vertical    0.12 um   5.4 um     straps over cells and macros
M6          horizontal  0.288 um  5.4 um     straps over cells and macros
M7          vertical    0.544 um  30 um      bridges from M6 to M8 under each M9 strap
M8          horizontal  1.6 um    30 um      mesh
M9          vertical    1.6 um    30 um      mesh, the block's supply pins
==========  ==========  ========  =========  ========================================

The mesh has 17 pairs of straps from an offset of 15 um, which leaves a band
of 24 um at the east edge of the core without straps above it. The
filter-set SRAM and the output flops stand in that band and drew their
supply sideways over M6, which made it the worst place of the static drop
(12.4 mV of VDD, 1.77%, run ``grid-east``). One more pair of M7 bridges and
M9 straps stands in the middle of the band (``PDN_EAST_OFFSET``), so the
block has 18 supply straps of each net.

Signals route on M1 to M7, and M8 and M9 carry power only. M6 and M8 both run
horizontally, so the mesh reaches M6 through short M7 straps under the M9
straps. They take about 3.6% of the M7 tracks. The vias above M6 use wider cut
pitches than pdngen's default (0.078 um from M6 to M7, 0.114 um above), because
the default arrays break the kit's cut spacing. The technology LEF gives M8 and
M9 no resistance, so an IR analysis must set their resistance first (8.4e-3 and
8.9e-3 ohm per square, from the extraction rules).

Placement
---------

Global placement is timing driven and runs before the scan chains are
stitched. Detailed placement (``flow/detail_place.tcl``) first puts a buffer
at every input and output port, so that no port meets logic straight away
(clock ports and ``scan_en``, which case analysis holds, are left out and get
trees of their own). It then buffers the wide nets, ``scan_en`` among them,
repairs setup on the placed wires and legalizes.
The read multiplexer of the line buffer is the densest logic in the strip,
and legalizing pushes the cells that repair adds there up to 39 um away. The
wires that this leaves cost the read paths of the line buffer several hundred
ps, so the stage estimates the wires again on the legal places and repairs
setup a second time, and that pass moves nothing far.

The layout sessions bar the weak cells that synthesis bars too
(``LAYOUT_DONT_USE_CELLS``, every ``xp`` and ``x1p`` size), so that no repair
leaves an ``INVxp33`` on a long wire. Scan flops and clock gates stay free, so
repair can size them. The fill cells have no timing view, so the bar does not
reach them.

Clocking
--------

``clk`` enters at the middle of the south edge, so its tree starts at the
centre of the strip, and ``reg_clk`` enters beside it. Every pipeline stage has
its own ``ICGx1`` clock gate, with its test enable on ``scan_en``.

The tree is built after detailed placement (``flow/cts.tcl``), with LVT
buffers from ``BUFx4`` to ``BUFx12f`` and a ``BUFx24`` at the root. Its wires
are priced on M5 (``set_wire_rc -clock``), because the platform's default
clock resistance is about three times that of M5. The tree builder balances
the gated branches against the ungated ones, and ``CTS_MAX_SKEW`` bounds the
skew at 40 ps, a little over 4% of the period.

Nine of the ten SRAMs (the eight banks and ``u_side_above``) sit behind clock
gates of their own, and ``u_alf_sets`` is on the plain clock. The tree builder
balances a gated SRAM's branch against the flops, so those stay connected.
It would put a macro on the plain clock on a tree of its own that runs well
ahead of the flops, so the script takes the clock pin of ``u_alf_sets`` off
before the build. Afterwards the SRAM gets a tree buffer of its own, the last
of ``CTS_BUFFERS``, at its clock pin. The script times up to eight nets of the
ungated tree within 100 um of the pin as the buffer's input and keeps the one
that brings the SRAM nearest the mean register arrival. We first hung the pin
on the nearest ungated leaf net, but the pin's 25 fF and the wire to it made
that leaf the latest sink of the tree, 30 ps behind the last flop at the slow
corner. The nearest leaf of plain flops is some 90 um from the pin, so no
fixed choice of feed lands the SRAM among the registers on every placement.

An earlier script took all ten SRAM clock pins off and put the gated ones back
on their gates after the build. That left the banks about 270 ps behind the
flops, because their gates then had the latency of a leaf, and it cost some
2,900 hold buffers at the bank inputs and a quarter of the period on the bank
read paths (``runs/cts-route.rst``).

At the slow corner the tree misses the insertion bar of the own clock check
(a third of the period, 313.7 ps). On the extracted wires of run
``second-pass`` the registers are reached 417 to 460 ps after the edge, and at
the fast corner 251 to 281 ps, which passes. Between the port and a register
stand 12 to 14 cells of about 35 ps each at SS. The builder branches in twos
to fours, so its first three levels do little more than carry the clock some
400 um from the middle of the south edge toward the far corners, which takes
about 165 ps. A clock gate and the two or three
levels below it take another 100 to 135 ps. None of the builder's settings
that we tried (cluster size, slew aim, buffer sizes and spacing, inverters,
wide wires, skew limit, cloned gates) brought its latency below 400 ps
(``runs/second-pass.rst``). The tree's buffers and gates in the SLVT flavor
brought the latest arrival from 423.7 to 365.1 ps on the size-1 netlist, still
over the bar, so that trial was not taken (``runs/clock-slvt.rst``). The far
corners lie some 525 um from the clock pin along the wires, so the next step
is a trunk of our own on the upper layers, with fewer and stronger stages
than the builder's, to the middle of each quarter of the die.

Once the tree stands, the script sets ``clock_tree_built`` and reads the SDC
again, so that the port budgets count from the mean arrival of the tree, and
then repairs setup and hold. The stages after it do the same when they load
the database.

Routing
-------

Signals route on M2 to M7 and the clock on M5 to M7. M1 holds the rails and
the cell pins, so the router reaches the pins from M2. Global routing
(``flow/global_route.tcl``) takes a quarter of every layer's capacity off for
detailed routing (``GLOBAL_ROUTE_ADJUSTMENT``), keeps the route even when some
overflow is left, and writes the congestion report, so that we can see where
it is. ``flow/congestion_map.py`` draws the overflowing gcells over the die and
the macros (``reports/global_route.png``). Setup and hold are then repaired on
the routed wires, because placement prices the long wires of the bank row too
low, and the nets that the repair touched are routed again. Before that repair
the SDC is read once more, so that the port budgets count from the mean
arrival of the tree with its routed wires. The setup repair aims 10 ps past
zero (``ROUTE_SETUP_SLACK_MARGIN``), because without a margin it stopped a few
ps short on one long path and extraction did not make up for it. The repair
of slew and load there takes the same arguments as in detailed placement, so
that it also reaches the ``scan_en`` nets, which case analysis holds, and it
keeps 10% of every slew limit in hand (``ROUTE_SLEW_MARGIN``) for the
difference between our extraction and that of sign-off. Without them the
routed ``scan_en`` branch of the line buffer's staging registers reached
379 ps against 320 ps in run ``signoff-7924963``. The stage reports the
slack before and after the repair.

The overflow that global routing leaves is counted against the adjusted
capacity, so an edge can overflow while it still has free tracks. Detailed
routing (``flow/detail_route.tcl``) runs on it all the same and is judged by its
own rule markers. The stage first runs the antenna repair on the global
routes. The kit's technology LEF has no antenna rules, so today the repair
finds nothing, but it stays in the flow for a later rule deck. The router then
routes M2 to M7 on the flow's six threads. It ends when an iteration leaves no
marker, or after 64 iterations, and writes the markers that are left to
``reports/detail_route_drc.rpt``. It writes its database and a DEF.

The routed block then gets one ECO (``flow/eco.tcl``). It extracts the wires
as the final stage does, and every RVT cell on a path that is still short of
10 ps at the slow corner (``ECO_SETUP_MARGIN``) takes its LVT twin. The twins
have the same footprint and pins, so no wire moves and nothing is routed
again. We need it because the deblocking filters add in chains of full
adders, which the kit has in one size only, so the repair before routing can
only buffer around them. On the layout of ``551b335`` the chroma edge
filter's sums missed by 45.8 ps after routing, with 54 ps of clock skew
against them, and 129 swaps brought the slow corner to +8.5 ps without
changing hold. The stage lists each swap in ``reports/eco_swaps.txt``.

The sign-off routing check runs OpenROAD's rule checker on the final DEF,
strip by strip, once on tiles of about 17 um and once on tiles of about
21 um, and keeps only the markers that both tilings find. The checker marks
false markers along its own tile edges, where a tile cuts a wire from its via
or a line end from its neighbour. Counted raw on 17 um tiles, the layout of
``7924963`` gave 473 markers (end-of-line keep-out on M2 to M6, metal spacing
on M1 and M3, corner spacing and minimum width), which we first took for
rules that the router does not hold. They are not. Of the 485 raw markers
of the sign-off check's 17 um pass on the layout of run ``size-1``, 434 have
an edge within 20 nm of the line 2 um inside a tile edge, and none of the 485
is found again by the 21 um pass (``runs/checks-size-1.rst``). A small block routed by the same router gave
44 raw markers of the same kinds and none at both tile sizes. The router's own
final check, which ``make route-check`` reads, and the sign-off check agree.

Final views
-----------

``flow/final.tcl`` fills every gap in the rows with the kit's decap and
filler cells, ``DECAPx10`` down to ``FILLERxp5``, in both flavors, since a gap
must take the implant of the cells beside it. The supply pins of the new cells
are joined to ``VDD`` and ``VSS``, and the stage then counts what is left to
fix: the router's rule markers with the fill in place, the antenna violations,
and the signal nets without wires. ``make route-check`` fails unless all three
are zero. With three routed cells moved by one site the count came to 18
markers, as many as the router's checker reported.

The database, the DEF and the netlists (with and without supply pins) are
written before the extraction, because the extraction drops the router's
patches. The extraction uses the kit's rules (``rcx_patterns.rules``). ASAP7
has one set of rules, so the slow and the fast SPEF hold the same
parasitics. The SDC is read again on the extracted wires, and the stage
reports setup and hold at each corner (``reports/final_slack.txt``).

===============================  ==========================================
file in ``build/flow/final``     content
===============================  ==========================================
``ilf_top.odb``                  routed and filled database
``ilf_top.def``                  the same as DEF, read by sign-off
``ilf_top.v``                    netlist, without supply pins
``ilf_top.pwr.v``                netlist with ``VDD`` and ``VSS`` on every
                                 cell
``ilf_top_slow.spef``,           parasitics of the routed wires, one file
``ilf_top_fast.spef``            a corner
``ilf_top.gds``                  layout
===============================  ==========================================

The GDS is streamed from the routed DEF by ``flow/gds.py`` with KLayout's
Python module. Each standard cell takes its layout from the kit's GDS (RVT and
LVT). The kit has no layout for the SRAMs, so their cells are left empty, as
in the stock flow, and the sign-off command takes them as black boxes drawn
from their LEF pins. An earlier version of the script drew the abstract's
pins into those cells. The command then counted them as a layout, and judged
the abstract's own 24 nm gaps between each signal pin and the supply strap
behind it as 86 M4 spacing markers of the block (run ``checks-size-1``).

The LEF files are given by their full paths. The platform's layer file names them relative to the DEF's folder, and a DEF
streamed from another folder then loses its vias with only a warning. The
script therefore lists every via that the routing of the DEF places and fails
when one of them has no cuts in the layout, or when a placed cell has neither
a layout nor a place on the list of black boxes. Both were seen to fail: with
the via definitions taken out of the technology LEF, the six kinds from
``VIA12`` to ``VIA67`` were reported (3.0 million placements), and without the
LVT layouts 143 cells were.

Scan
----

After the floorplan every flop becomes its scan twin, with SE on ``scan_en``.
After the first global placement the flops are stitched by location into 16
chains:

- chains 0 to 14 hold the ``clk`` flops in equal shares (the lengths differ by
  one at most). The flops are cut into 15 strips from west to east, each chain
  runs up the west half of its strip and down the east half, and the strips
  are matched to the scan pins by their place on the south edge,
- chain 15 holds the ``reg_clk`` flops, in the same order.

SDFH has only a QN output, so every chain inverts at each flop. No chain ends
on the first stage of a synchronizer. We take a flop to be a first stage when
its D comes from an input port, or from a flop of the other clock, through
nothing but buffers and inverters. That also catches plain input registers,
which costs nothing, since the end of a chain is simply moved to another flop.
``scan_en`` gets its own buffer tree in detailed placement.

Timing budgets
--------------

Setup is checked at the slow corner and hold at the fast one, with 5% derates
early and late on cells and nets, 10% on the SRAMs (which have a typical view
only), and 28 ps of setup and 8 ps of hold uncertainty. The constraints are
``constraints/ilf_func.sdc`` and ``constraints/ilf_shift.sdc``. Repair keeps 16
ps of hold in hand (``HOLD_SLACK_MARGIN``), because the extracted paths into
the SRAM data inputs came out up to 10.2 ps faster at the fast corner than
their estimate.

A register-to-register path on ``clk`` has 941 - 28 = 913 ps, and under the
5% late derate that is about 870 ps of nominal delay, or some 30 gate levels.
The port budgets count from the mean clock arrival at the registers, so the
logic inside gets the rest of the period:

========================  ==========  =============  =======================
ports                     clock       outside delay  left inside (nominal)
========================  ==========  =============  =======================
``rec_*``, ``side_*`` in  clk         376 ps         about 510 ps
``rec_ready`` and         clk         518 ps         about 375 ps
``side_ready`` out
``wack_valid`` in         clk         470 ps         about 420 ps
``flt_*`` out             clk         424 ps         about 465 ps
``prog_*`` out            clk         518 ps         about 375 ps
``reg_*`` in and out      reg_clk     2.0 ns         about 1.88 ns
other ports               clk         470 / 518 ps   as above
========================  ==========  =============  =======================

Paths between ``clk`` and ``reg_clk`` are bounded by ``set_max_delay`` of one
core period (941 ps, not counting clock latency) and have no hold check. The
constraints find them by query, from the register-port flops: the flops that a
``reg_clk`` flop reaches on ``clk``, and the ``clk`` flops that reach a
``reg_clk`` flop. They are the synchronizers and the held address, data and
read-data registers, and no other path may cross. In scan shift both clocks run
at 10 ns and every port has 4.0 ns each way.

After detailed placement the worst setup slack must be no worse than -47 ps,
which is 5% of the period.

Checks
------

The landing checks run three targets of the flow, each from an empty
``build/``:

``make ci-flow``
    Runs synthesis through global placement and scan stitching, writes the
    stitched placement as ``build/flow/place/ilf_top_gpl.def`` from the
    router's own session, and stops on an endpoint without a timing
    constraint, a constraint that matches nothing in any stage, a macro that is
    not fixed, off the manufacturing grid, turned across the rows, outside the
    core or over another macro, a supply pin on no net, or a supply grid that
    is not whole or misses a macro.

``make ci-equivalence``
    Proves the stitched netlist equal to the RTL, with ``scan_en`` held at 0.
    Only a proof passes, and a run that ends without an answer fails.
    ``tools/README.rst`` describes the job.

``make ci-floorplan-check``
    Holds the stitched placement and the settings to every rule of
    ``scripts/check_floorplan.py``: utilization between 53 and 62%, the
    outline's aspect, macro orientation, position, overlap and manufacturing
    grid, the halos, channel blockages and rows, the pin sides and the clock
    pin at the middle, signal pins and wires up to M7 and supply pins on M9,
    and the scan chains (every scan flop on exactly one chain from its
    ``scan_in`` to its ``scan_out``, one clock to a chain, balanced ``clk``
    chains and no chain ending on a synchronizer's first stage).

On six threads the three targets take about 6.3 minutes together
(``runs/ci-flat.rst``). The early sign-off reads the same DEF, and its
constraint checks pass on it in both modes. It takes 21 minutes with its
default core count and 38 on three, most of it in its own audit of the timed
endpoints.

Sign-off
--------

``make signoff`` builds every stage that is out of date, which from a clean
checkout is all of them, and then runs the whole sign-off on six cores
(``signoff run signoff/ilf.toml``, results in ``build/signoff``) and the
project's own checks (``make own-checks``). The target fails if either fails.
The sign-off configuration reads the synthesized netlist, the routed DEF and
the GDS from ``build/flow``, so the target refuses another ``BUILD`` folder.
