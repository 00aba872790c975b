Own sign-off checks
===================

Sign-off judges timing, layout, equivalence and the bench, but some promises of
the block are ours to prove: that the control outputs come out of reset clean in
four-state simulation, that every scan chain shifts, that clock gating covers
the flops, that few cells are SLVT, that the latency is one constant in every
combination of filters and no unit's last beat is late for it, that the clock tree is balanced and short, that the layout fills the core as planned,
that idle and half-load power stay well below full load, and that the hand-off
timing models time the ports as the block does. Each of these has
a short script that prints its figures, compares them with the bar and exits
non-zero on a miss. The simulator and the router runs behind them are in
``tools/own_checks.mk``.

Running the checks
------------------

.. code-block:: text

   make -f tools/own_checks.mk own-checks
   make -f tools/own_checks.mk own-scan-flush

The first line runs every check, each on its own, and ends with a line such as
``3 passed, 5 failed``. Every check prints the files it reads on ``input:``
lines. The checks of the layout read the final layout and nothing older. When
a file of it does not exist yet, the check fails and names the file, and never
falls back to an earlier stage. Logs and figures go to ``build/own/``, or to
the folder given as ``OWN`` on make's command line. All simulations and
timing sessions run on three threads, except those of the model check, which
run on four. On the final layout of run
``first-pass`` the whole set took 20 minutes, most of it in the power check,
with seven checks passed and the clock check failed at the slow corner.

=====================  ==========================================  ===========================  ==================================
target                 measures                                    bar                          input
=====================  ==========================================  ===========================  ==================================
``own-reset-rtl``      X or Z samples on a control output          0                            ``rtl/*.v``, ``tests/sim/``
``own-reset-placed``   the same on the routed netlist              0                            ``final/ilf_top.v``
``own-scan-flush``     wrong bits shifted out of each chain        0, on all 16 chains          ``final/ilf_top.v``
``own-gating-vt``      flops behind a clock gate, SLVT cells       at least 90%, at most 25%    ``results/synth.v``,
                                                                                                ``results/detail_place.v``
``own-latency``        spread and maximum of the unit latency,     0 and 1,024 cycles, least    every bench run of ``design.json``
                       least margin of a unit's last beat          margin 0
``own-latency-sweep``  filter combinations of a CTB that are       all 576, every unit at       ``tests/cases/enable_sweep``
                       driven and timed, latency of every unit,    1,001 cycles, bench passes
                       bench verdict
``own-clock``          spread and latest clock arrival over the    a tenth and a third of the   ``final/ilf_top.odb``, ``.v``,
                       register and SRAM clock pins, per clock     clock's period, every SRAM   ``final/ilf_top_slow.spef``,
                       and corner, and the clock gate of each      on its gate of synthesis     ``final/ilf_top_fast.spef``,
                       SRAM                                                                     ``results/synth.v``
``own-utilization``    cells and macros over the core area, at     54% within 2 points at the   ``results/floorplan.odb``,
                       the floorplan and on the final layout       floorplan                    ``final/ilf_top.odb``
``own-power``          standard-cell power of idle and half load   15% and 55% of full load     ``final/ilf_top.v``, ``.def``,
                       against full load                                                        ``final/ilf_top_slow.spef``
``own-models``         setup and hold slack at every port and      9.4 ps, model less block     ``final/ilf_top.odb``,
                       clock to output at every output, model                                   ``final/ilf_top_*.spef``,
                       against block, per corner                                                ``handoff/ilf_top_*.lib``
=====================  ==========================================  ===========================  ==================================

The folders in the last column are under ``build/flow/``. Other files can be
given on make's command line:

==========================  ========================================================
variable                    names
==========================  ========================================================
``OWN_FINAL``               the folder of the final layout (``build/flow/final``)
``FLOW_RESULTS``            the folder of the stage results (``build/flow/results``)
``RESET_NETLIST``           the netlist of ``own-reset-placed``
``SCAN_NETLIST``            the netlist of ``own-scan-flush``
``CLOCK_DB``                the database of ``own-clock``
``CLOCK_NETLIST``           its netlist, compared with ``SYNTH_NETLIST``
``CLOCK_SPEF``              its SPEF files, with ``%`` for the corner, or empty to
                            estimate the parasitics from the placement
``UTILIZATION_START_DB``    the floorplan database
``UTILIZATION_END_DB``      the final database
``POWER_NETLIST``,          the netlist, DEF and SPEF of ``own-power``
``POWER_DEF``,
``POWER_SPEF``
``MODEL_DB``,               the database and SPEF files of ``own-models``, with ``%``
``MODEL_SPEF``              for the corner in the SPEF's name
``MODEL_LIBS``              its models (``build/flow/handoff/ilf_top_%.lib``)
``MODEL_CORNERS``           its corners (``slow fast typical``)
``MODEL_DERATE``            the derate on the model cell (``0.05``)
==========================  ========================================================

``make own-clock-cts`` runs the clock check on ``results/cts.odb`` with
parasitics estimated from the placement, as a trial while no final layout
exists.

Four-state reset
----------------

``tests/own/reset_tb.sv`` starts ``ilf_top`` with every register and memory at
X. Both resets are low from the start and rise after 40 ``clk`` cycles, each on
a falling edge of its own clock. The valid, request and scan inputs are held
low, and every data, flag and address input is held at X, because the
interface gives them no meaning while their valid is low. After the release
the bench reads the ID register once through the four-phase handshake, then
runs on for 400 ``clk`` cycles in all.

On every falling edge of ``clk`` it samples ``rec_ready``, ``side_ready``,
``flt_valid``, ``flt_last``, ``prog_valid`` and ``reg_ack``. Sampling starts at
the fourth edge of each output's own clock, because the synchronizer needs two
edges to pass the reset and ``flt_valid`` and ``prog_valid`` are only promised
low from the second cycle of the synchronized reset. Any X or Z after that is
counted and the first 20 are printed with their time. The bar is zero samples
in at least 400 checked cycles. The RTL run and the run on the routed netlist
(``final/ilf_top.v``, with its clock tree, repair buffers and fill cells) use
the same bench.

Note that RTL simulation is optimistic about X: an ``if`` on an X reset takes
the ``else`` branch, so a register whose reset is simply missing can still
come out known. A first try of a broken copy with ``rec_ready`` held during
reset passed for this reason. The kit's cell models are far less optimistic, so
the netlist run is the one that counts.

The RTL run uses the local clock gate and SRAM models under ``tests/sim/``.
Note that the local clock gate model starts its latch at 0, which the real
cell does not. It makes no difference here, since every gate enable is ORed
with the synchronized reset and the latch is written in the first low phase of
``clk``. The netlist run uses the kit's cell models with timing checks off.
The kit ships RVT models only, so ``scripts/own_cell_aliases.py`` writes LVT
and SLVT wrappers around them into ``build/own/``.

Scan flush
----------

``scripts/own_scan_flush.py trace`` follows each chain in the routed netlist
from ``scan_in[k]`` to ``scan_out[k]``, through the SI pin and QN output of each
``SDFH`` flop and any buffers or inverters between them. Repair after the clock
tree puts hold and long-wire buffers on the chains (``HB*``, ``BUF*``), and it
sizes some logic inverters up to clock inverters (``CKINVDC*``). The trace
passes all of them and prints how many it crossed. It fails when a flop
has no successor or two, when a chain loops, or when a scan flop is on no
chain. Every ``SDFH`` inverts, because it only has QN, so the expected output
of a chain is its input delayed by its length and inverted when the number of
flops and inverters is odd.

``tests/own/scan_flush_tb.sv`` then runs both clocks at 10 ns in phase, as in
the shift mode, with ``scan_en`` high. Each chain gets its own 16-bit LFSR
sequence, so a chain that is read back at the wrong length or crossed with
another will not match by chance. After the longest chain has filled, 256 bits
are compared on every chain with ``!==``, so an X counts as wrong. The judge
step checks that every chain reports 256 compared bits, no errors and the
traced length. It also prints the lengths that the stitch stage logged, when
they differ.

The netlist is simulated without delays, so the clock tree and the clock gates
reach each flop after a different number of delta cycles. A flop that gets its
clock several steps after its predecessor on the chain could take that flop's
new value in the same edge. The runs on the clock tree netlist and on the
final netlist, with 12 to 15 buffer levels in the tree, shifted every bit
right. A chain that reads back one flop short would point to such a race.

Clock gating and Vt share
-------------------------

``scripts/own_gating_vt.py`` reads a flat netlist and walks up from each
flop's clock pin through buffers and inverters. A flop counts as gated when the
walk ends on the GCLK output of an ``ICG`` cell. The SLVT share counts cells
whose name ends in ``_SL`` over every standard cell, leaving out macros, tap,
filler and decap cells. Both figures are taken from the synthesized and the
placed netlist, and both must meet the bar.

Clock tree
----------

The clock check first compares the routed netlist with the synthesized one.
``scripts/own_sram_clocks.py`` follows each SRAM clock pin up through buffers
and inverters to the clock gate or port that drives it, and fails when that is
not the gate or port of synthesis. The clock tree script takes the clock pin
of ``u_alf_sets`` off before the build and puts it back by hand, and this part
catches a pin that went back onto the wrong branch.

``scripts/own_clock.tcl`` then times the final layout once per corner, each in
a session of its own with only that corner's libraries, because with several
corners loaded some latencies mix corners. It reads the database with the
corner's SPEF and the functional constraints with the tree counted as built,
and propagates the clocks.

The sinks of a clock are the clock pins of its edge-triggered registers and
the clock pins of the SRAMs that it reaches. Clock gates are not sinks. For
every sink we take the late rising arrival, which is the insertion delay from
the clock port with the 5% late derate on every cell and net of the tree, so
that all sinks carry the same derate. Per clock and corner the check prints
the number of sinks, the earliest and the latest arrival with their pins, the
spread between them, the range over the registers alone and the arrival at
each SRAM. It fails on a spread or a latest arrival over the bar, and on any
register or SRAM clock pin that no clock reaches.

It also prints the worst skew on the 2,000 most critical setup paths and the
2,000 most critical hold paths between two sinks of the clock, as launch less
capture arrival for setup and the reverse for hold, so that a positive figure
is slack lost. Paths that end on a clock gate are left out, because the gates
sit well up the tree on purpose. The timer's own skew report, which counts the
gates, is kept in the log. The path skew is shown and not judged.

The bars follow from the period of each clock (941 ps for ``clk``, 4 ns for
``reg_clk``):

====================  =====================  ==========  ===========
figure                bar                    ``clk``     ``reg_clk``
====================  =====================  ==========  ===========
spread of arrival     a tenth of the period  94.1 ps     400 ps
latest arrival        a third of the period  313.7 ps    1,333 ps
====================  =====================  ==========  ===========

A register-to-register path on ``clk`` has about 870 ps of nominal delay, some
30 gate levels (Physical design, section Timing budgets). Skew between the two
ends of a path comes straight off that, so we let it take at most a tenth of
the period, or about three gate levels. Insertion delay costs through the
derates. Launch is timed late and capture early, so a path whose two clock
paths part near the root loses about a tenth of the latency (1.05 less 0.95)
that the common path does not cover. At a third of the period that loss is
31 ps, close to the 28 ps of setup uncertainty, and we take that as the most
the tree may add on the long paths across the bank row. Both bars hold at both
corners, and the slow corner binds. ``CLOCK_MAX_SKEW_PS`` and
``CLOCK_MAX_LATENCY_PS`` on make's command line replace them for every clock.

On the final layout of run ``first-pass`` the figures are, in ps:

=================================  ============  ============
``clk``                            slow          fast
=================================  ============  ============
registers                          383.4-448.8   241.5-276.1
``u_alf_sets``                     478.7         304.3
spread (bar 94.1)                  95.3, miss    62.8
latest arrival (bar 313.7)         478.7, miss   304.3
worst setup path skew              20.7          16.5
worst hold path skew               43.4          16.1
=================================  ============  ============

``reg_clk`` meets both bars at both corners, with a spread of 3.5 ps and a
latency of 198.2 ps at the slow corner.

The SRAM part first failed on the clock tree of the earlier flow.
``u_alf_sets`` is on the plain clock in synthesis, but the clock tree script
hung it on the nearest leaf net, which lay behind the clock gate of
``u_back.u_out.u_beat_gate``, so the filter-set memory was clocked only while
that gate was open. Its clock-tree netlist failed the workload run with 2,816
wrong beats from cycle 22,455 on, while the placed netlist passed it. The
clock tree stage now takes only leaves of flops that shared the SRAM's clock
net before the build, and on ``first-pass`` all ten SRAMs sit behind the
gates (or the port) of synthesis.

``u_alf_sets``, hung on a leaf net after the build, is still the latest sink
at both corners, 30 ps after the latest register at the slow corner, and it
alone takes the spread over the bar there. At the slow corner the registers
alone also miss the latency bar, because the tree feeds 111,000 flops in 12
to 15 levels, in a block of more than four times the planned cell count.
Setup and hold are met with this tree at both corners.

Utilization
-----------

``scripts/own_utilization.tcl`` reads a database and sums the area of its
standard cells and macros over the core area. At the start it reads
``results/floorplan.odb``, which holds the synthesized netlist in the new
outline, and counts every flop at the size of its scan twin, as the outline
was sized (Physical design, section Outline). That figure must lie within two
points of ``CORE_UTILIZATION`` (54%). Because the floorplan rounds the width
and height up to whole sites and rows, it comes out a little under 54%.

At the end it reads ``final/ilf_top.odb`` and counts the same way, leaving out
fill and decap cells. Tap cells are printed apart and not counted, because the
floorplan had none. The final core must equal the floorplan's, so that the two
figures describe one run, and the check prints the growth in points. There is
no bar at the end, because the clock tree, the repair and the buffers add what
they need, and timing and routing judge the result.

On the same final layout:

================  ================  ============================
figure            floorplan         final layout
================  ================  ============================
core              557.8 x 279.2 um  557.8 x 279.2 um
cells             329,105           388,506 (without fill, taps)
cell area         59,545 um2        64,375 um2
macro area        24,451 um2        24,451 um2
tap area          0                 400 um2
utilization       53.94%            57.04% (+3.10 points)
================  ================  ============================

Latency constancy and margin
----------------------------

``make own-latency`` runs the testbench on the RTL once for each entry of
``bench.plusargs`` in ``design.json`` with ``+period_ns`` of the core clock, and
writes ``build/own/bench/run.NAME.log``. ``scripts/own_latency.py`` reads
``latency_min_cycles`` and ``latency_max_cycles`` from every run. The spread is
the greatest maximum less the least minimum over all runs, so a run whose
units all agree but differ from another run still fails. A run without a log or
without the two figures fails the check, whatever its bench verdict.

A constant latency does not tell how close a unit came to missing it, so every
run also has ``tests/own/latency_probe.sv`` as a second top module beside the
bench. The probe reads the output stage of the bench's block
(``ilf_tb.dut.u_back.u_out``) through hierarchical references on each falling
edge of ``clk``, when the stage's registers and the bench's own counters have
settled. When a region's last beat is registered in the stage
(``last_formed``), the probe takes the oldest unit's deadline count
(``deadline[0]``), which is the number of cycles since that unit's
``unit_last_taken`` pulse. We call it the unit's ready count. The stage holds
the beat until the count reaches ``LATENCY - 1`` (999) and then releases it
(``release_now``), or sends it at once when it is formed in exactly that cycle
(``last_now``). The cycles it waits are the unit's margin, 999 less the ready
count. A beat formed after its deadline also goes out at once, and the cycles
it is late count as a negative margin, so a margin below zero means that the
unit missed ``L``. A margin of zero is still on time.

The probe prints a ``MARGIN`` line for every unit, with the unit's number and
place in the picture from the bench's unit counter, its ready count and its
margin. Units whose last beat carries the picture-end flag are marked
bottom-right, with the width of the picture's last column. At the end it prints
the least margin and the number of units, the same for the bottom-right units
alone, and a count of probe errors. These are a last beat formed while another
is held, a last beat formed with no deadline running, and a beat still held at
the end of the run. ``scripts/own_latency.py`` fails a run that lacks any of
these figures, that has probe errors, or whose ``MARGIN`` lines do not agree
with its figures. It prints the least margin over all runs with the run and
unit that give it, and fails the check when that margin is below zero.

In the run of ``make own-latency`` at commit ``e18f173``, on the RTL of commit
``1a894e1``, all 12 runs passed in about 27 s together, every unit at 1,001 cycles.
The probe measured 120 units. A unit sent again after a reset is counted
again, so the core reset run, whose picture has four units, counts ten.

=================================  =====  =============  ==============
unit                               units  ready count    margin
=================================  =====  =============  ==============
bottom-right, last column 64 wide  16     998            1
bottom-right, last column 32 wide  1      618            381
bottom-right, last column 8 wide   2      336            663
any other                          101    264 to 859     140 to 735
=================================  =====  =============  ==============

The least margin is one cycle, and every bottom-right unit of a picture whose
last column is 64 wide gives it, in each of the ten runs that have such a
picture. The check names the first of them::

   FIGURE latency_margin_min_cycles 1
   FIGURE latency_margin_units 120
   least margin: test=workload, unit 15, picture 0 row 1 column 7 bottom-right last-column 64, ready 998 cycles after the pulse

This is the bench figure that finding R18 of the Design review asks for.
Counted from the ``unit_last_taken`` pulse, the beat is ready after 998 cycles
and waits one, so the margin is one cycle, as the Apalis-ILF specification
states in section Latency. A tail one cycle longer would still leave on time with a
margin of zero, but two cycles longer would miss ``L``. The tightest unit that
is not bottom-right is the last-column unit above the bottom-right one in
picture 1 of ``test=sizes``, with 140 cycles.

Latency over every filter combination
-------------------------------------

A CTB can take 576 combinations of deblocking, SAO types and ALF and CC-ALF
enables, and the latency must be the same in each (Verification document,
section Latency across filter combinations). The twelve sign-off runs drive
only 43 of them, and a case holding all 576 costs more than twice those
runs together, so it runs here instead of in sign-off.

The case ``enable_sweep`` has four 1024x576 pictures, 576 CTBs in all, and
each CTB takes a different combination. The generator places deblocking on
CTBs whose partition has a filtered segment and clears every segment of the
others, and it fails unless the received pictures hold each combination
exactly once. ``make own-latency-sweep`` runs the testbench on the RTL once
with ``+test=ctb_mix +case=enable_sweep`` and ``+period_ns`` of the core
clock, and writes ``build/own/sweep/run.test=ctb_mix,case=enable_sweep.log``.
The bench compares every output beat with the model's, as in the sign-off
runs. ``tests/latency_combinations.py`` then reads that log, with ``--run``
naming the run and ``--all``. Besides the faults that it reports for the
sign-off runs, it then fails when any combination has no CTB in the case or
no latency line in the log.

=================================  ========================================
figure                             bar
=================================  ========================================
combinations driven and timed      576 of 576
latency of every well-formed unit  1,001 cycles (``LATENCY`` of the bench)
bench verdict                      ``BENCH PASS``
=================================  ========================================

Run ``sweep-1`` (commit ``d7480b8``) passed. The whole target took 7.6 s of
wall time and 19.3 s of user CPU on three threads, for 1,538,728 cycles and
221,184 output beats, all equal to the model's:

.. code-block:: text

   SUMMARY test ctb_mix case tests/cases/enable_sweep: 1538728 cycles, 221184 output beats, 576 units timed, 36 row-progress pulses, 340 register accesses, 0 errors
   BENCH PASS
   test=ctb_mix,case=enable_sweep case enable_sweep 576 combinations, latency 1001 to 1001 over 576 units
   union: 576 of 576 combinations driven, 0 driven by no run
   PASS latency over the combinations: 576 combinations, 576 unit latencies, all 1001 cycles

Power ratios
------------

The workload run (``+test=workload``) prints the start and end of three
windows of eight units each: full load, half load and idle. The full-load
picture starts only once the picture before it has left the block, and the
bench fails unless each window holds exactly the output beats of its own
picture (Verification document, section Checks). The windows are first taken
from the RTL run. The netlist then runs the same workload with a probe
module beside the bench, which counts the toggles and the high time of every
probed net inside each window and writes them to ``build/own/power/``.
``scripts/own_power_probe.py saif`` turns them into one SAIF file a window,
keyed by the driving cell and pin, since the timer annotates pins and not nets.
The netlist run prints the windows again. Although the netlist is simulated
without delays, on the layout of ``7a9be52`` its windows came out up to 80 ns
apart from those of the RTL run, for a cause we have not found. When they
differ, the netlist runs once more with its own windows, and the check fails
unless they then come out the same. The sign-off power figure reads the RTL
run's ``full_start_ns`` and ``full_end_ns``.

By default the probe watches the outputs of every flop and clock gate and the
ports of the block, about 113,000 nets, and the timer propagates activity
through the logic between them. Every probed net costs the simulator an event
on each change, so the probe does only a few array operations there and
nothing outside the windows. On the final netlist the first 30 us of the
workload took 17 s without a probe, 157 s with a bare toggle counter on each
net and 189 s with the present probe, while the first probe, which called a
function on every change, had not reached 25 us after five minutes. On a 10 us
trial both probes wrote the same activity files, byte for byte.

The workload starts the idle window one cycle before the half-load window
ends. The probe then starts the idle window when the half-load window has been
written, 1 ns late, and says so in the log. Probing every net is possible
(``POWER_PROBE=``), but such a run on the placed netlist had not reached the
half-load window after 28 minutes.

``scripts/own_power.tcl`` loads the layout with the flow's libraries and
constraints, reads the SPEF (or estimates the parasitics from the placement
when none is given), then reads each window's SAIF and reports power. The
standard-cell power of a window is the total less the macro and pad groups.
The bars are:

.. code-block:: text

   idle / full <= 0.15
   half / full <= 0.55

The reports are kept in ``build/own/power/reports/``. The power libraries are
the slow ones, so the check reads the slow corner's SPEF.

On the final layout of run ``first-pass`` the netlist run and the three
power analyses took 16 minutes:

==========  ===================  =========  ==============================
window      standard cells       SRAMs      against full load (bar)
==========  ===================  =========  ==============================
full        66.5 mW              4.26 mW
half        34.6 mW              4.20 mW    52.0% (55%)
idle        8.5 mW               4.15 mW    12.7% (15%)
==========  ===================  =========  ==============================

Idle is above the 10% that the review table aims at (R10), and within the
bar. These figures were taken with a full-load window that also held the end
of the picture before, which made both ratios read low. On the layout of run
``signoff-7a9be52``, with each window holding only its own picture's work,
the check gave:

==========  ===================  =========  ==============================
window      standard cells       SRAMs      against full load (bar)
==========  ===================  =========  ==============================
full        62.1 mW              4.26 mW
half        32.6 mW              4.20 mW    52.5% (55%)
idle        7.1 mW               4.15 mW    11.4% (15%)
==========  ===================  =========  ==============================

``make own-power-placed`` runs the same steps on the placed database with
estimated parasitics, as a trial while no routed layout exists.

Hand-off models
---------------

The chip times the block with the Liberty model of each corner that ``make
handoff`` writes (Integration notes, section Views). The model check times
the block and the model with the same constraints and compares them port by
port. It runs two timing sessions a corner, slow, fast and typical, and the
typical corner reads the slow SPEF, as the model of that corner does.

Both sessions count every port budget from the edge at the block's clock
pins, because that is how the top gives its port delays to the model. The
sign-off constraints count them from the mean clock arrival at the
registers instead, through a reference register that only exists inside the
block, so that form has no counterpart at the top and is kept out of this
check. In practice both sessions read the functional constraints with the
tree not counted as built, which gives each budget a plain ``-clock``.

The first session loads the corner's libraries, the final database and the
corner's SPEF, reads the constraints and propagates the clocks through the
routed tree. For every input it takes the worst setup and hold slack of the
paths that start there, and for every output the worst setup and hold slack
of the paths that end there and the late and early arrival, counted from the
edge at the clock port. It also prints the slew at each clock port and the
earliest and latest clock arrival at the clock's registers.

The second session loads the same libraries and the model, writes a small
top (``ilf_top_model``) that instantiates the model cell with every port
brought out under its own name, reads the same constraints and propagates
the clocks, as the chip's top will. The model's arcs are nominal, and the top
applies its own 5% OCV derate to every cell, the model cell included, so the
session puts that derate on the model cell (``MODEL_DERATE=0.05``, and ``0``
keeps the model out of it). It then takes the same figures as the first.

Note that these slacks are not the block's sign-off slacks. Counted from the
clock port, the budgets lose the tree's insertion delay (about 400 ps at SS),
so many outputs show negative setup slack and many inputs negative hold
slack, on both sides alike. Only their difference is judged.

``scripts/own_model_compare.py`` then subtracts the block's figure from the
model's for every port, so a positive slack difference is slack that the
model promises and the block does not have. It fails on a difference over
the bar, on a port that is missing on either side, on a figure that is timed
on one side only, on a missing file of any corner and on any line of the
figures that it cannot read. It prints the differences by port group, the
worst one with its port, and the clock latency on both sides. For the block
that is the range of clock arrival at the registers, and for the model the
range of its clock tree paths at the block's clock slew, the least of the
shortest and the greatest of the longest over both edges.

The bar is 1% of the core period, 9.4 ps, for every port and figure, because
a model that is off by more than that would use up a third of the 28 ps of
setup uncertainty that the top adds, and could hide a miss in the block's
own hold margin of about 10 ps at FF.

On the routed build of commit ``d915a72`` (run ``models-2``) the check took
19 s for the three corners and passes at every corner, with all 527 timed
ports within the bar (``scan_en`` is held at 0 and untimed):

========  ==========================  ======================  ==========================
corner    slack, model less block     clock to output         worst port
========  ==========================  ======================  ==========================
SS        -3.2 to +2.7 ps             -0.5 to +1.3 ps         ``side_data[40]`` setup
TT        -3.5 to +3.7 ps             -0.3 to +1.2 ps         ``side_data[40]`` hold
FF        -3.7 to +3.5 ps             -0.3 to +1.2 ps         ``side_data[40]`` setup
========  ==========================  ======================  ==========================

With ``MODEL_DERATE=0`` every one of the 236 outputs fails, by up to 32.0 ps
at SS, while the inputs do not change, since a cell-delay derate does not act
on setup and hold arcs. The first version of the check counted the block's
budgets from the reference register and failed at every corner, by up to
76.9 ps at SS (run ``models-d915a72``). The table by port group and corner
is in the integration notes (section Models against the block).

Decisions
---------

The specification gives the latency bar (1,024 cycles and one constant L) but
not the other bars. We took them from the block's power and test plan:

- at least 90% of flops behind a clock gate, counted over all flops of both
  clocks, synchronizers included,
- at most 25% of standard cells SLVT, counted by cells rather than area,
- idle standard-cell power at most 15% of full load and half load at most 55%
  (design review R10), with the SRAM macros left out of both sides.

The clock and utilization bars are our own, derived in their sections above:
spread of clock arrival at most a tenth and latest arrival at most a third of
each clock's period, at every corner, starting utilization within two
points of the floorplan's aim, with no bar at the end, and model figures
within 1% of the core period of the block's.

The reset check holds data inputs at X rather than 0, so that a control output
that leans on an unqualified input is caught. The latency check uses every run
of ``design.json`` and does not accept a run without figures. Its margin bar is
zero rather than one cycle, because a beat formed exactly when due still leaves
on time, and the present one-cycle margin of the bottom-right unit is printed
for the reader to judge. The checks of the
layout run on the final netlist and database only, and a missing file fails
them.

How each check was seen to fail
-------------------------------

Every check was run once on a broken copy under ``build/own/bad/`` or on an
input that misses the bar. The routed trial netlist below is a detailed-routed
layout of the same synthesis as ``results/cts.odb``.

=====================  ============================================================  ==================================
check                  bad input                                                     result
=====================  ============================================================  ==================================
reset (RTL)            ``rec_ready`` reset from ``rec_first`` in ``ilf_in_seq``      39 X samples, exit 1
scan flush             one flop's SE tied low in a copy of the stitched netlist      256 wrong bits, exit 1
scan flush             no stitched netlist                                           trace fails, exit 1
gating and Vt          every RVT cell renamed to SLVT in a copy of the netlist       SLVT 88%, exit 1
latency                the present RTL, whose back group still fails the bench       spread and maximum over the bar
latency                a copy of the bench logs with ``latency_margin_min_cycles``   ``test=basic`` named as without
                       taken out of ``test=basic``                                   the figure, exit 1
latency                a copy with the margin of the bottom-right unit of            margin -2 cycles named with its
                       ``test=basic`` set to -2                                      run and unit, exit 1
latency                ``test=basic`` run with ``LATENCY`` set to 997 by a           bottom-right unit two cycles late
                       ``defparam`` in ``tests/own/latency_short.sv``                (margin -2), latency 998 to 1,000
                                                                                     cycles and spread 3, exit 1
power                  the same activity given for all three windows                 both ratios 100%, exit 1
power                  no routed layout                                              fails naming the missing file
power                  RTL logs from an older bench, and the netlist run of          windows differ, fails, exit 1
                       ``signoff-7a9be52`` (both before the second netlist run
                       was added)
reset (routed)         the buffer at ``rec_ready`` given an undriven input in a      436 X samples, exit 1
                       copy of the routed trial netlist
reset (routed)         no final netlist                                              fails naming the missing file
scan flush (routed)    a hold buffer on chain 2 with its input tied low in a copy    chain 2 ends after flop 1,013,
                       of the routed trial netlist                                   6,455 flops on no chain, exit 1
scan flush (routed)    no final netlist                                              fails naming the missing file
clock                  the clock pin of ``u_alf_sets`` taken off its net in a copy   that pin reached by no clock at
                       of ``results/cts.odb``, bars loosened to 150 and 600 ps       both corners, exit 1
clock                  the tree database with the derived bars                       spread and latency over the
                                                                                     bars at both corners, exit 1
clock                  no final layout                                               fails naming the missing file
clock                  the final layout of the earlier netlist and the clock tree    ``u_alf_sets`` behind a clock
                       netlist of the present one                                    gate that synthesis did not
                                                                                     give it, exit 1
utilization            ``UTILIZATION_TOLERANCE=0.05``                                start 53.94% against 54%, exit 1
utilization            no final layout                                               start passes, end fails naming
                                                                                     the missing file
models                 the slow model with the clock-to-output arcs of               worst difference -317.2 ps on
                       ``flt_valid`` scaled by 1.5                                   ``flt_valid`` setup, exit 2
models                 the slow model without the setup arc of ``rec_valid``         ``rec_valid`` setup timed on the
                                                                                     block (492.0 ps) and not in the
                                                                                     model, exit 2
models                 no built models or final layout in ``build/flow``             fails naming each missing file
latency sweep          a copy of the sweep log with unit 287 at 1,003 cycles         unit 287 named at 1,003 against
                                                                                     1,001, the figures disagreeing
                                                                                     with the lines, exit 1
latency sweep          a copy of the sweep log without the line of unit 100          unit 100 without latency, 575 of
                                                                                     576 combinations timed, exit 1
=====================  ============================================================  ==================================

To repeat the new cases, with ``build/own/trial.v`` a routed netlist:

.. code-block:: text

   python3 tests/own/cut_scan_chain.py build/own/trial.v build/own/bad/cut.v
   make -f tools/own_checks.mk own-scan-flush SCAN_NETLIST=build/own/bad/cut.v

   make -f tools/own_checks.mk build/own/bad/clock_cut.odb
   make -f tools/own_checks.mk own-clock CLOCK_DB=build/own/bad/clock_cut.odb CLOCK_SPEF= \
       CLOCK_MAX_SKEW_PS=150 CLOCK_MAX_LATENCY_PS=600

   make -f tools/own_checks.mk own-utilization UTILIZATION_TOLERANCE=0.05

   make -f tools/own_checks.mk own-latency
   make -f tools/own_checks.mk own-latency-bad

   make -f tools/own_checks.mk own-models-bad

   make -f tools/own_checks.mk own-latency-sweep
   make -f tools/own_checks.mk own-latency-sweep-bad

The latency cases work on copies of the logs of ``own-latency`` under
``build/own/bad/``, so that target must have run first. The model cases are written by
``tests/own/bad_model.py`` from the slow model into ``build/own/bad/models/``,
and ``own-models-bad`` runs the check on each and requires both the failure
and a line that names the changed port, so that a failure for another
reason does not count. The sweep cases are made by ``own-latency-sweep-bad``
from the log of ``own-latency-sweep`` into ``build/own/bad/``, so that target
must have run first, and both cases must end with exit 1. In run
``sweep-1`` both did.

For the reset case, point the input of the buffer that drives ``rec_ready`` in
a copy of the netlist at a new undriven net, and run ``own-reset-placed`` with
``RESET_NETLIST`` set to the copy. Without a final layout, every check of it
fails as in the table.
