Own sign-off checks
===================

Sign-off judges timing, layout, equivalence and the bench, but some promises of
the block are ours to prove: that the control outputs come out of reset clean in
four-state simulation, that every scan chain shifts, that clock gating covers
the flops, that few cells are SLVT, that the latency is one constant, and that
idle and half-load power stay well below full load. Each of these has a short
script that prints its figures, compares them with the bar and exits non-zero
on a miss. The simulator and the router runs behind them are in
``tools/own_checks.mk``.

Running the checks
------------------

.. code-block:: text

   make -f tools/own_checks.mk own-checks
   make -f tools/own_checks.mk own-scan-flush

The first line runs every check, each on its own, and ends with a line such as
``3 passed, 3 failed``. A check whose input does not exist yet (no stitched
netlist, no routed layout, no window figures from the workload) fails and says
what is missing. Logs and figures go to ``build/own/``. All simulations run on
three threads, and everything but the power check takes about a minute and a
half together.

====================  ==========================================  ===========================  ==================================
target                measures                                    bar                          input
====================  ==========================================  ===========================  ==================================
``own-reset-rtl``     X or Z samples on a control output          0                            ``rtl/*.v``, ``tests/sim/``
``own-reset-placed``  the same on the placed netlist              0                            ``results/detail_place.v``
``own-scan-flush``    wrong bits shifted out of each chain        0, on all 16 chains          ``results/scan_stitch.v``
``own-gating-vt``     flops behind a clock gate, SLVT cells       at least 90%, at most 25%    ``results/synth.v``,
                                                                                               ``results/detail_place.v``
``own-latency``       spread and maximum of the unit latency      0 and 1,024 cycles           every bench run of ``design.json``
``own-power``         standard-cell power of idle and half load   15% and 55% of full load     routed netlist, DEF and SPEF
                      against full load
====================  ==========================================  ===========================  ==================================

The folders in the last column are under ``build/flow/``. The routed files are
expected as ``build/flow/final/ilf_top.v``, ``.def`` and ``.spef``, and can be
named with ``POWER_NETLIST``, ``POWER_DEF`` and ``POWER_SPEF``.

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
in at least 400 checked cycles.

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

``scripts/own_scan_flush.py trace`` follows each chain in the stitched netlist
from ``scan_in[k]`` to ``scan_out[k]``, through the SI pin and QN output of each
``SDFH`` flop and any buffers or inverters between them. It fails when a flop
has no successor or two, when a chain loops, or when a scan flop is on no
chain. Every ``SDFH`` inverts, because it only has QN, so the expected output of
a chain is its input delayed by its length and inverted when the number of
flops and inverters is odd.

``tests/own/scan_flush_tb.sv`` then runs both clocks at 10 ns in phase, as in
the shift mode, with ``scan_en`` high. Each chain gets its own 16-bit LFSR
sequence, so a chain that is read back at the wrong length or crossed with
another will not match by chance. After the longest chain has filled, 256 bits
are compared on every chain with ``!==``, so an X counts as wrong. The judge
step checks that every chain reports 256 compared bits, no errors and the
traced length. It also prints the lengths that the stitch stage logged, when
they differ.

Clock gating and Vt share
-------------------------

``scripts/own_gating_vt.py`` reads a flat netlist and walks up from each
flop's clock pin through buffers and inverters. A flop counts as gated when the
walk ends on the GCLK output of an ``ICG`` cell. The SLVT share counts cells
whose name ends in ``_SL`` over every standard cell, leaving out macros, tap,
filler and decap cells. Both figures are taken from the synthesized and the
placed netlist, and both must meet the bar.

Latency constancy
-----------------

``make own-latency`` runs the testbench on the RTL once for each entry of
``bench.plusargs`` in ``design.json`` with ``+period_ns`` of the core clock, and
writes ``build/own/bench/run.NAME.log``. ``scripts/own_latency.py`` reads
``latency_min_cycles`` and ``latency_max_cycles`` from every run. The spread is
the greatest maximum less the least minimum over all runs, so a run whose
units all agree but differ from another run still fails. A run without a log or
without the two figures fails the check, whatever its bench verdict.

Power ratios
------------

The workload run (``+test=workload``) prints the start and end of three
windows of eight units each: full load, half load and idle. They are taken from
the RTL run, because the netlist is simulated without delays and so runs cycle
for cycle like the RTL. The netlist then runs the same workload with a probe
module beside the bench, which counts the toggles and the high time of every
probed net inside each window and writes them to ``build/own/power/``.
``scripts/own_power_probe.py saif`` turns them into one SAIF file a window,
keyed by the driving cell and pin, since the timer annotates pins and not nets.

By default the probe watches the outputs of every flop and clock gate and the
ports of the block, about 107,000 nets, and the timer propagates activity
through the logic between them. Probing every net is possible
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

The reports are kept in ``build/own/power/reports/``.
``make own-power-placed`` runs the same steps on the placed database with
estimated parasitics, as a trial while no routed layout exists.

Decisions
---------

The specification gives the latency bar (1,024 cycles and one constant L) but
not the other bars. We took them from the block's power and test plan:

- at least 90% of flops behind a clock gate, counted over all flops of both
  clocks, synchronizers included,
- at most 25% of standard cells SLVT, counted by cells rather than area,
- idle standard-cell power at most 15% of full load and half load at most 55%
  (design review R10), with the SRAM macros left out of both sides.

The reset check holds data inputs at X rather than 0, so that a control output
that leans on an unqualified input is caught. The latency check uses every run
of ``design.json`` and does not accept a run without figures.

How each check was seen to fail
-------------------------------

Every check was run once on a broken copy under ``build/own/bad/`` or on an
input that misses the bar.

=====================  ============================================================  ==================================
check                  bad input                                                     result
=====================  ============================================================  ==================================
reset (RTL)            ``rec_ready`` reset from ``rec_first`` in ``ilf_in_seq``       39 X samples, exit 1
scan flush             one flop's SE tied low in a copy of the stitched netlist       256 wrong bits, exit 1
scan flush             no stitched netlist                                            trace fails, exit 1
gating and Vt          every RVT cell renamed to SLVT in a copy of the netlist        SLVT 88%, exit 1
latency                the present RTL, whose back group still fails the bench       spread and maximum over the bar
power                  the same activity given for all three windows                 both ratios 100%, exit 1
power                  no routed layout                                              fails naming the missing file
=====================  ============================================================  ==================================
