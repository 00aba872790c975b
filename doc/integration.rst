Integration notes
=================

Apalis-ILF is delivered as one hard block, ``ilf_top``, of 527.58 by 266.22 um
in ASAP7. It has one supply pair on M9, two clocks and 530 signal pins on its
west, east and south edges. The north edge is the row of line-buffer SRAMs and
has no pins. The chip takes the block as a LEF abstract, a Liberty model for
each corner, the GDS and the netlist, and these notes say what each view holds
and what the top level must do around the block.

Views
-----

``make handoff`` writes every view into ``build/flow/handoff`` from the routed
database of ``make final``. It is a stage like the others, so it runs again
only when the content of what it reads changes.

===========================  ===================================================
file                         content
===========================  ===================================================
``ilf_top.lef``              abstract with the outline, pins and obstructions
``ilf_top_slow.lib``         timing model at SS, 0.63 V, 100 C
``ilf_top_typical.lib``      timing model at TT, 0.70 V, 25 C
``ilf_top_fast.lib``         timing model at FF, 0.77 V, 0 C
``ilf_top_func.sdc``,        the block's constraints of each mode after the
``ilf_top_shift.sdc``        clock tree, as the block was closed
``ilf_top.v``                netlist without supply pins
``ilf_top.pwr.v``            netlist with ``VDD`` and ``VSS`` on every cell
``ilf_top_slow.spef``,       parasitics of the routed wires
``ilf_top_fast.spef``
``ilf_top.gds``              layout, with the ten SRAM cells left empty, since
                             the kit has no layout for them; the chip's merge
                             brings them in by cell name
===========================  ===================================================

The abstract and the three models are small, and copies of them are
committed in ``handoff/``. Each begins with a line that says it was generated
by ``make handoff``. The sign-off run compares them with the ones just built
(entries ``[[rebuilt]]`` in ``signoff/ilf.toml``), so after every new layout
they must be copied from ``build/flow/handoff`` and committed again. The
netlists, the SPEF files and the GDS are too large to commit. They are hard
links to the files in ``build/flow/final``.

The committed views come from the routed block of run ``seq-1`` (``make
handoff`` from a clean checkout of ``00a5405``, six threads). That checkout
holds the RTL of ``0aaf8e8``, which differs from that of run ``slots-1`` only
in the back sequencer, and the flow of ``slots-1``, which is that of
``a801dba`` with a newer GDS script. The flow's own extraction gives the block
+23.9 ps of setup slack at SS and +6.9 ps of hold slack at FF, with no marker
of the router's check. On the earlier layout of run ``one-make``, two builds
in a row gave the same files, byte for byte, and a build on two threads gave
the same abstract and slow model as one on three. These repeat builds were
not made again for ``size-1``, ``slots-1`` or ``seq-1``.

How the views are made
----------------------

``flow/handoff.tcl`` writes one view in each session of the router.

The abstract writer grows and merges the shapes of each layer, which still
leaves gaps over the core. The script closes M1 to M7 and the layers under
them over the whole core, and keeps the writer's shapes in the 2.16 um band
between the die and the core, where only the pins and their first wires are.
The writer also merges each pin's own wire and its neighbours into
obstructions that cover the pin, which a router at the top would take for a
short, so the script cuts a clear box of the layer's spacing around every
signal pin. The metal left under such a box is the pin's own net. The script
then checks the file it wrote and fails when any of these does not hold:

- the size equals the die,
- every port is a pin, with signals at the edge on that edge's layer and the
  supplies on M9 only,
- no obstruction lies within the layer's spacing of a signal pin,
- M1 to M7 are closed over the whole core,
- M8 and M9 are at least half free over the block.

Each check was seen to fail. Without the clear boxes all 530 signal pins
were reported covered (``clk`` on M5 first), without the closing step M1 to
M7 were open over the core, and with every used layer closed by the writer M8
and M9 had no room left. On the current block the log reads:

.. code-block:: text

   abstract: 527.58 by 266.22 um, pins 112 south on M5, 17 VDD on M9, 17 VSS on M9, 186 east on M4, 232 west on M4
   abstract: M1 to M7 checked over the core, M8 85.2% free, M9 84.8% free, Pad 100.0% free

Each model is written in a session with only its own corner loaded. With both
corners loaded, the fast model took the least period of the slow corner
(932.9 ps for ``clk`` instead of 575.6 ps, on the layout of run
``signoff-clean``). The models are written from the
functional constraints without their ``set_driving_cell`` line, with the
corner's extracted parasitics read in. The kit has one set of extraction
rules, so the typical model reads the slow SPEF. The SRAMs have a typical view
only, which stands in at every corner.

Outline and pins
----------------

The outline is 527.58 by 266.22 um with its origin at the lower left. The core
sits 2.16 um inside it on every side, so it is 523.26 by 261.9 um. The
abstract gives no symmetry, and we deliver the block for R0 only, so the edges
below are those of R0.

=========  =====  ==================================  ===========================
edge       layer  ports                               span along the edge (um)
=========  =====  ==================================  ===========================
west       M4     ``side_*`` (68)                     35.8 to 83.3
west       M4     ``rec_*`` (164)                     37.1 to 78.3
east       M4     ``flt_*``, ``wack_valid``,          126.3 to 176.0
                  ``prog_*`` (186)
south      M5     ``clk``                             263.77
south      M5     ``rst_n``                           287.53
south      M5     ``reg_clk``, ``reg_rst_n``          287.6 to 287.7
south      M5     ``reg_*`` port (75)                 232.6 to 239.7
south      M5     ``scan_en``                         57.71
south      M5     ``scan_in`` (16)                    4.0 to 523.1
south      M5     ``scan_out`` (16)                   508.1 to 509.6
north                                                 no pins
=========  =====  ==================================  ===========================

Every signal pin is 0.084 um deep and 0.024 um wide, and neighbours are
0.096 um apart (two tracks), so the 160 bits of ``rec_data`` take about 23 um
of the west edge. The pin placer picks each position by wire length inside the
spans given in Physical design, section Pins. The positions move with every
layout, while the edges do not.

Power
-----

``VDD`` and ``VSS`` are pins on M9, 18 vertical straps each, 1.6 um wide and
running from y = 2.151 to 264.069 um. ``VSS`` straps start at x = 16.36 + 30k
and ``VDD`` straps at x = 19.56 + 30k, for k = 0 to 16, and one more pair
stands near the east edge, ``VSS`` at x = 510.90 um and ``VDD`` at
x = 514.10 um. Under them the block
has its own M8 mesh at the same pitch, M5 and M6 straps, and the M1 and M2
rails (Physical design, section Power grid).

The top must connect every strap. It can run its own M9 straps over the
block's pins, or drop V8 vias onto them from M8 straps that lie in the gaps of
the block's M8 mesh (y = 21.16 + 30k to 46.36 + 30k).

The block draws 101.5 mW at TT over the full-load window of the workload,
39.3 mW of it in the SRAMs (run ``signoff-7a9be52``). Its static drop was
judged with its M9 pins as ideal supplies, each 256x256 SRAM at 4 mW and
each smaller one at 1.5 mW, and reads 1.00% of VDD and 0.90% of VSS against
2% per rail. The drops of the levels add, so the chip's grid down to these
pins must stay within what the chip's budget leaves above the block's own
drop.

The kit has no layout for the ten SRAMs (``fakeram7_256x256``,
``fakeram_256x64``, ``fakeram_256x128``), so the GDS leaves their cells
empty, and the chip's merge must bring in their layout under those cell
names. Their timing rests on a typical-only view, which stands in at every
corner with a 10% derate, so every figure that involves them is an
estimate.

Routing over the block and the halo
-----------------------------------

The abstract closes M1 to M7 over the core and leaves only the block's
straps blocked on M8 and M9. The top may route over the block on M8 and M9
between the straps, or around it, and never on M7 or below. Signal pins are
reached from outside the outline on the pin's own layer.

We ask for a placement halo of 2 um around the outline, as the block keeps
around its own SRAMs, so that the wires to the edge pins have room to leave
on their own layers.

Clocks
------

The models hold the block's clock tree as the latency from the clock pin to
the registers (``min_clock_tree_path`` and ``max_clock_tree_path``). At 20 ps
of input slew, rising edge:

=========  ======  ===================  ===================  ===================
clock      period  SS: least period,    TT: least period,    FF: least period,
                   tree                 tree                 tree
=========  ======  ===================  ===================  ===================
clk        941 ps  917.1 ps,            651.8 ps,            542.5 ps,
                   347 to 408 ps        264 to 305 ps        217 to 249 ps
reg_clk    4 ns    657.5 ps,            447.3 ps,            329.9 ps,
                   125 to 134 ps        99 to 105 ps         83 to 89 ps
=========  ======  ===================  ===================  ===================

The least periods are the block's own checks, with its 5% derates and its
28 ps of setup uncertainty, so 917.1 ps is the period less the 23.9 ps of
setup slack at SS. The figures are those of the committed models (run
``seq-1``). The models' arcs carry no derate, and the top applies its own
derate to the ``ilf_top`` cell as to every other cell (section Models
against the block). The top's clock tree should treat the ``clk`` pin as a sink that adds
about 410 ps at SS, or the block's registers will run that much behind the
top's.

Each arc from the clock to an output is written twice. The group with
``sdf_cond : "1'b1"`` holds the early times and the other one the late times,
so a timer takes the early ones for hold and the late ones for setup. The
writer leaves out the block's ``set_max_delay`` between ``clk`` and
``reg_clk``, which only bounds paths inside. The ``area`` of the model is the
cell area, not the outline.

Port budgets
------------

The constraints give each port group a share of the period outside the
block. The share counts from the mean clock arrival at the block's
registers, which comes the tree's insertion delay after the edge at the
``clk`` pin. A top that times the block with the models gives its port
delays against its clock at the ``clk`` pin, and the tree's delay is then in
the model's arcs (section Models against the block). Every minimum delay is
0, so the top must hold its data until the mean arrival.

======================================  ========  ================
ports                                   clock     outside, max
======================================  ========  ================
``rec_*``, ``side_*`` in                clk       376 ps
``rec_ready``, ``side_ready`` out       clk       518 ps
``flt_*`` out                           clk       424 ps
``wack_valid``, ``rst_n`` in            clk       470 ps
``prog_*`` out                          clk       518 ps
``scan_en``, ``scan_in[14:0]`` in       clk       470 ps
``scan_out[14:0]`` out                  clk       518 ps
``scan_in[15]`` in, ``scan_out[15]``    reg_clk   470 ps, 518 ps
out
``reg_*`` in and out                    reg_clk   2.0 ns
======================================  ========  ================

The block was closed with a ``BUFx2`` driving every input and 5 fF on every
output. With an ideal driver instead, all 290 timed inputs met hold at FF on
the layout of run ``size-1``, by 14.0 ps at least (``reg_rst_n``, and 16.1 ps
for ``wack_valid`` on ``clk``), so the top needs no added delay before the
pins. We found this in a timing session on the final netlist and SPEF of
``size-1``, with the closed constraints less their ``set_driving_cell``
lines, and that session was not repeated on ``slots-1`` or ``seq-1``. The
session that writes the fast model of ``seq-1`` times the block in the same
way. Its worst hold slack over all paths is +5.7 ps, a little below the
+6.9 ps given above with the ``BUFx2`` drivers, so no input misses hold there
either. The inputs take 299 to 320 ps of slew at most.
Every output may drive 92 fF, except ``scan_out[0]`` and ``scan_out[10]``,
which may drive 184 fF. In scan shift both clocks run at 10 ns and every
port has 4.0 ns outside.

Models against the block
------------------------

The own model check (Own sign-off checks, section Hand-off models) times
every port of the routed block with its extracted parasitics and every port
of the corner's model in a small top, both with the functional constraints
and propagated clocks, as the chip's top will use the model. Every port
budget counts from the edge at the block's clock pins on both sides, and the
model cell takes the top's 5% derate. The table gives the port slack of the
model less that of the block, setup and hold together, from run
``models-2`` (the routed build of ``d915a72``). The typical corner reads the
slow SPEF. A positive figure is slack that the model promises and the block
does not have. The bar is 9.4 ps, and every corner passes. On the layout of the
committed views (run ``signoff-7a9be52``) the same check passes with 2.6 ps
at worst (``side_data[18]`` setup at FF), and the block's ``clk`` reaches
its sinks 375.9 to 425.7 ps after the edge at SS and 229.6 to 258.6 ps at
FF.

================  ==================  ==================  ==================
ports             SS                  TT                  FF
================  ==================  ==================  ==================
``rec_*``         -0.4 to +0.1 ps     -0.4 to +0.1 ps     -0.4 to +0.1 ps
``side_*``        -3.2 to +2.7 ps     -3.5 to +3.7 ps     -3.7 to +3.5 ps
``flt_*``         -0.6 to +0.1 ps     -0.6 to +0.1 ps     -0.5 to +0.1 ps
``wack_valid``    -0.2 to +0.1 ps     -0.2 to +0.1 ps     -0.2 to +0.2 ps
``prog_*``        -0.7 to +0.2 ps     -0.5 to +0.1 ps     -0.5 to +0.1 ps
``reg_*``         -1.3 to +1.1 ps     -1.2 to +1.0 ps     -1.2 to +1.0 ps
``rst_n``         0.0 ps              -0.1 to 0.0 ps      -0.1 to 0.0 ps
``scan_*``        -0.9 to +0.3 ps     -0.9 to +0.4 ps     -1.2 to +0.4 ps
================  ==================  ==================  ==================

The clock-to-output times of the model agree with the block's within -0.5 to
+1.3 ps at every corner. They agree only because the top's derate is on the
model cell. Without it the late times are up to 32 ps short at SS (23.5 ps at
TT, 19.2 ps at FF), every output misses the bar, and the model is optimistic
by as much. The model's setup and hold arcs are not affected by a cell
derate, and the inputs agree either way.

Note that a timer that counts the budgets from the block's mean clock arrival
through a reference register, as the block's sign-off constraints do, cannot
be used with the model, since the model has no registers. The first version
of the check did so on the block side and found the models optimistic by up
to 76.9 ps at SS (run ``models-d915a72``).

The clock latency of the block is the range of clock arrival at its
registers, with the 5% derates. That of the model is the range of its clock
tree paths, over both edges, at the slew that the block's clock port had
(the ``BUFx2`` of the constraints driving it). Runs ``models-d915a72`` and
``models-2`` give the same figures.

=========  ======  ===================  ===================  ===================
clock      side    SS                   TT                   FF
=========  ======  ===================  ===================  ===================
clk        block   336.9 to 439.0 ps    253.5 to 325.8 ps    207.3 to 264.3 ps
clk        model   348.8 to 437.0 ps    262.6 to 317.5 ps    214.9 to 257.7 ps
                   (24.6 ps slew)       (16.3 ps slew)       (12.3 ps slew)
reg_clk    block   137.9 to 164.8 ps    103.8 to 123.6 ps    84.9 to 101.0 ps
reg_clk    model   131.3 to 151.5 ps    100.3 to 114.1 ps    83.1 to 94.0 ps
                   (43.4 ps slew)       (28.2 ps slew)       (20.6 ps slew)
=========  ======  ===================  ===================  ===================

Resets and scan
---------------

``rst_n`` and ``reg_rst_n`` each pass a two-flop synchronizer of their own
clock inside the block, so the top may drive them from any source. Their
budgets above may be met or declared false at the top. The rules of the
interface specification (Apalis-ILF interface, section Resets) apply, in
particular that write-back must have returned every acknowledge before
``rst_n`` falls.

``scan_en`` must be held low in mission mode, since the functional
constraints time the block with it at 0. When it is high, every flop shifts
and every clock gate is held open. There are 16 chains. Chains 0 to 14 run on
``clk`` with 6,988 or 6,989 flops each, and chain 15 runs on ``reg_clk`` with
82 flops (traced in the final netlist of ``seq-1``). Every flop is an
``SDFH``, which has only an inverted output, so a chain inverts at each flop.
The netlist gives the order of every chain.

What the top must do
--------------------

- Place the block R0 and keep a 2 um placement halo around it.
- Route over the block on M8 and M9 only, between the block's straps.
- Connect all 36 supply straps on M9.
- Reach each signal pin from outside its edge on its own layer.
- Hold ``scan_en`` low in mission mode.
- Balance the top's clock tree for the block's insertion delay.
- Time the block with the model of each corner, with the hold arcs at FF.

Open items
----------

- Clock insertion. At SS the tree reaches the last sink 425.7 ps after the
  edge at the ``clk`` pin on the layout of ``7a9be52`` (375.9 ps the
  first), against the bar of the project's own clock check (313.7 ps), and
  at FF 229.6 to 258.6 ps (run ``signoff-7a9be52``). The chip's tree must
  allow for it. A shorter tree would change the models' tree figures.
- The release run has not been made. The committed abstract and models are
  those of ``7a9be52``, which passed the whole sign-off run.
- Not checked: the block inside a chip top (flat timing, the top's grid and
  its drop added to the block's), the SRAMs' own layout and their timing
  beyond the typical view that stands in at every corner, and the netlist
  without physical-only cells against the others.
