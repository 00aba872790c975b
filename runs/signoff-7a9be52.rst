Run signoff-7a9be52: the repaired RTL laid out and signed off
=============================================================

``make signoff`` on a fresh clone of ``7a9be52`` with an empty build folder
(a link to an empty folder under ``/var/cache``), six threads for the
layout and eight jobs for the sign-off command, on a machine of 15 cores and
48 GB with a 24 GB swap file. The RTL is that of ``551b335``: the five port
repairs below, the count of owed beats in the form that meets timing, and
the units that no longer overlap in the back. The layout adds the routed-block
ECO stage, and its final DEF came out the same, byte for byte, as that of
the build in which the hand-off views of ``f79dfc3`` were made.

The repairs
-----------

Each repair has a test in the sign-off runs of the testbench that fails on
the RTL of ``6a0847f`` and passes here (the freeze record lists the
commits). On ``6a0847f`` every run also fails on the third item, so the
lines below are each run's first error of its own kind.

==================================  =====================  ==================================================
repair                              run                    its own error on 6a0847f
==================================  =====================  ==================================================
``rec_ready`` and ``side_ready``    ``test=core_reset``    side_ready high during core reset, then
gated by the synchronized reset                            rec_ready high during core reset
a unit's top-row reads wait for     ``test=sizes``         flt beat 8316, a Cb beat of unit (2,1) of the
the unit ahead in the output stage                         256x136 picture
an acknowledge counts only while    every run, e.g.        prog_valid with rows 56 start 0 before the
write-back owes a beat              ``test=basic``         row's last beat was acknowledged
a unit starts only on an idle       ``test=ctb_mix``       unit 13 latency 1069 cycles, expected 1001,
back, so its tail takes no input                           and unit 15 at 5,356 cycles
a picture's first side word and     ``test=framing``       flt beat 1 of unit 0 differs from the model
first beat checked on their last
flag as any other
==================================  =====================  ==================================================

Layouts on the way
------------------

The first layout of the repaired RTL (``b90dbd4``) missed setup at global
route by 29.1 ps at SS, on ``wack_valid`` (470 ps of input budget) through
the new 23-bit count of owed beats. Forming both next values ahead of
``wack_valid`` (``cb26aa6``) did not hold through synthesis, which merged the
select into the sum again (-41.0 ps at global route, -18.5 ps after
routing). With the count a cycle behind, fed by two registers (``551b335``),
``wack_valid`` reaches only the AND that counts an acknowledge, and the path
left the list. That layout then missed by 45.8 ps after routing on the carry
chains of the chroma edge filter, from ``line_entry`` to ``two_p0``, with
54 ps of clock skew against them. The full adders of the kit come in one size
only, so the repair before routing could only buffer around them. The new ECO
stage swaps the RVT cells on every path still short of 10 ps for their LVT
twins on the routed block: 129 cells in one round, slow corner -45.7 ps to
+8.6 ps on the flow's extraction, hold at FF unchanged at +5.8 ps, and no
rule marker after fill.

The run
-------

The command ran in both modes at the three corners with ``--record`` and
ended SIGNOFF PASS. Its last group finished 12,174 s (3 h 23 min) after it
began, and the whole ``make signoff``, own checks included, took 3 h 39 min.
The memory and swap in use together peaked at 57.8 GB (47.2 GB of memory and
10.6 GB of swap, at 07:55, while the RTL check ran), sampled every 30 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  bench        16 of 16 items passed, 92 s
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 518 s
   PASS  gatesim      24 of 24 items passed, 2482 s
   PASS  mutants      2 of 2 items passed, 2949 s
   PASS  lvs          7 of 7 items passed, 4760 s
   PASS  drc          3 of 3 items passed, 4868 s
   PASS  slack        36 of 36 items passed, 5560 s
   PASS  grid         7 of 7 items passed, 5622 s
   PASS  power        4 of 4 items passed, 8562 s
   PASS  rtl          7 of 7 items passed, 9876 s
   PASS  ir           2 of 2 items passed, 10914 s
   PASS  routing      6 of 6 items passed, 12174 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ilf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Structure, placement, macros, crossings, parasitics, electrical, corners,
exceptions, constrained paths, clocks and the constraints passed as well.

==============================  ========================  ========================
figure                          signoff-ddf7ef6           signoff-7a9be52
==============================  ========================  ========================
verdict                         PASS                      PASS
cells in the size check         209,654                   209,267
setup, func SS / TT / FF        +23.3 / +155.7 /          +6.6 / +148.5 /
                                +215.4 ps                 +214.8 ps
hold, func FF / SS / TT         +4.6 / +24.6 / +14.6 ps   +6.3 / +28.3 / +17.0 ps
setup, shift SS                 +643.1 ps                 +661.0 ps
static IR drop, VDD / VSS       1.10% / 1.02%             1.00% / 0.90%
power at TT, full load          104.0 mW                  101.5 mW (39.3 mW SRAMs)
routing                         0 violations, 0 opens     0 violations, 0 opens
                                in 291,363 nets           in 286,742 nets
mutants, all / control          27 of 30 / 18 of 20       27 of 30 / 18 of 20
coverage, lines / branches      98.53% / 96.20%           98.57% / 96.08%
interior unit, fps              2,643 cycles, 196.8       2,976 cycles, 174.6
bench, twelve runs              46.4 s of simulation      53 s of simulation
==============================  ========================  ========================

The power figure now counts the full-load window with only the full-load
picture's work in it, from 63,452 to 96,123 ns. The mutant check's five
survivors are the five of the earlier runs (numbers 1, 11, 18, 92 and 106,
verification document, section Survivors); mutant 1 now sits at line 269 of
the back sequencer, which lost the logic of overlapping units. The RTL
check rests 2,561 of its 7,308 compare points on random cycles, as before.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout. The
reset check on the RTL and the routed netlist, the scan flush through all 16
chains (6,990 or 6,991 flops, and 82 on ``reg_clk``), clock gating (97.80%
of flops) and Vt shares (no SLVT cell; the ECO's twins are LVT), latency
constancy in the twelve runs (every unit at 1,001 cycles, at least one cycle
to spare), the sweep of all 576 filter combinations, the SRAM clocks,
utilization (53.87% at the start, 58.32% at the end) and the hand-off models
against the block (worst 2.6 ps, bar 9.4 ps, at every corner) pass.

The clock check fails at the slow corner: ``clk`` reaches its last sink
(line-buffer bank 3) after 425.7 ps against the bar of 313.7 ps, with a
spread of 49.7 ps. It passes at the fast corner (29.0 ps, 258.6 ps).

The power check failed in the whole run, and not on power. Its new guard
found that the gate-level workload run's windows differed from those of the
RTL run (full-load start 63,512 ns against 63,452 ns), so the activity would
have been counted over windows that were not that run's own. We have not
found why the two runs drift apart. The check now runs the netlist once
more with its own windows and requires them to come out the same
(``tools/own_checks.mk``), and it was run again on this layout:

The second netlist run gave the same windows as the first, from 63,512 to
96,184 ns for full load, and the check passed:

.. code-block:: text

   FIGURE full_cell_power_mw 62.057
   FIGURE half_cell_power_mw 32.606
   FIGURE idle_cell_power_mw 7.086
   FIGURE idle_to_full_pct 11.4
   FIGURE half_to_full_pct 52.5
   PASS power ratios (extracted (build/flow/final/ilf_top_slow.spef))

==================  ==========================  ==========================
ratio (bar)         signoff-ddf7ef6             signoff-7a9be52
==================  ==========================  ==========================
full load           64.9 mW, with 200 beats     62.1 mW, its own picture
                    of the picture before       only
half load (55%)     50.9%                       52.5%
idle (15%)          11.7%                       11.4%
==================  ==========================  ==========================

Both ratios meet their bars. Half load has 2.5 points left, less than the
earlier window showed. Besides the corrected window, the RTL changed between
the two runs (units no longer overlap in the back), so the change of the
ratios is not the window's alone.

With the own power check passing on its second netlist run, every own check
passes but the clock check at SS, so ``make signoff`` ended with an error,
as it must while an own check fails. The rerun was made in the same build
folder with the committed ``tools/own_checks.mk`` of ``731401a``.

Weak points and what was not checked
------------------------------------

* The output stage's hold of a new unit's top-row reads is not reached by
  any run now that units start only on a drained back. It was seen to mend
  the case on the sequencer of ``6a0847f``, where units overlapped.
* The framing test's first picture pads a unit whose side info is one word
  over well-formed samples, and its latency is checked. The second picture
  pads a unit whose samples are one beat too, and that unit's latency is not
  checked, as for every unit with malformed samples.
* An acknowledge in the same cycle as its beat is counted. Only the unit
  bench of the progress publisher drives that; the top-level bench always
  acknowledges a cycle or more later. The count of owed beats assumes that
  write-back stays within the four queued pictures and has no overflow flag.
* ``flt_valid`` and ``prog_valid`` are registers that the synchronized reset
  clears, so each can still be high in the reset's first cycle. The bench
  checks them from the second cycle on.
* The full-load picture of the workload starts a fixed 1,104 cycles after
  the last beat of the picture before. The bench's window check would catch
  a change that breaks this.
* Overlapping units gave 2,643 cycles an interior unit against 2,976 now.
  Overlap that does not wait for the next unit's input would need stages
  that advance per unit or queues deep enough for 13 tick rows.
* The landing checks (``bash .ci/run``) passed on ``f8331aa``, the commit
  of this record, in 1,298 s from a fresh clone (6 passed, 0 failed).
