Run signoff-cd866df: the bench with a core reset while a unit is padded
=======================================================================

``make signoff`` on a fresh clone of ``cd866df`` with an empty build folder
(a link to an empty folder under ``/var/cache``), six threads for the
layout and eight jobs for the sign-off command, on a machine of 15 cores and
48 GB with a 24 GB swap file. The RTL, the constraints and the flow are
those of run ``signoff-7a9be52``. Only the testbench changed: ``test=core_reset``
now has a core reset while the block pads a unit that ended early
(verification document, sections Runs and A core reset while the block
pads).

The run
-------

The command ended SIGNOFF PASS. Its last group finished 12,794 s (3 h
33 min) after it began, and the whole ``make signoff``, own checks
included, took 3 h 57 min. Memory and swap in use together peaked at
61.3 GB, sampled every 30 s. The clone lay outside the folder that holds
the locked limits, so the command gave the lock group no input; the same
group, run on its own from the working checkout at ``cd866df``
(``signoff run signoff/ilf.toml --only lock``), passed 2 of 2 items.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  bench        16 of 16 items passed, 107 s
           note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 768 s
   PASS  gatesim      24 of 24 items passed, 3222 s
   PASS  lvs          7 of 7 items passed, 3771 s
   PASS  mutants      2 of 2 items passed, 4533 s
   PASS  drc          3 of 3 items passed, 4780 s
   PASS  power        4 of 4 items passed, 5501 s
   PASS  slack        36 of 36 items passed, 6328 s
   PASS  grid         7 of 7 items passed, 10638 s
   PASS  rtl          7 of 7 items passed, 11226 s
   PASS  ir           2 of 2 items passed, 11636 s
   PASS  routing      6 of 6 items passed, 12794 s
   SIGNOFF PASS ilf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Structure, crossings, placement, macros, parasitics, electrical, corners,
exceptions, clocks, constrained paths, the constraints and goals passed as
well.

The layout came out as in run ``signoff-7a9be52``: the flow's own figures
after the ECO stage (slow corner +8.5 ps setup and +22.1 ps hold, fast
corner +6.1 ps hold, no rule marker, antenna violation or unrouted net), and
every figure of the command below, are the same, and the hand-off views
rebuilt from it equal the committed ones.

==============================  ========================  ========================
figure                          signoff-7a9be52           signoff-cd866df
==============================  ========================  ========================
verdict                         PASS                      PASS
cells in the size check         209,267                   209,267
setup, func SS / TT / FF        +6.6 / +148.5 / +214.8    +6.6 / +148.5 / +214.8
                                ps                        ps
hold, func FF / SS / TT         +6.3 / +28.3 / +17.0 ps   +6.3 / +28.3 / +17.0 ps
setup, shift SS                 +661.0 ps                 +661.0 ps
static IR drop, VDD             1.00%                     1.00%
power at TT, full load          101.5 mW                  101.5 mW
routing                         0 violations              0 violations
mutants, all / control          27 of 30 / 18 of 20       27 of 30 / 18 of 20
coverage, lines / branches      98.57% / 96.08%           98.57% / 96.08%
interior unit, fps              2,976 cycles, 174.6       2,976 cycles, 174.6
bench, twelve runs              53 s of simulation        64 s of simulation
gate-level runs                 24 of 24                  24 of 24
==============================  ========================  ========================

The mutant check drew the same mutants and left the same five survivors
(numbers 1, 11, 18, 92 and 106, verification document, section Survivors).
The step added to ``test=core_reset`` costs about 1,500 cycles; the rest of
the bench's longer time is the load of the machine, on which the other
groups of the command ran beside it.

Own checks
----------

The project's own checks then ran on the same layout, and all passed but
the clock check at the slow corner, as in run ``signoff-7a9be52``: ``clk``
reaches its last sink after 425.7 ps against the bar of 313.7 ps (spread
49.7 ps; fast corner 29.0 and 258.6 ps, which pass). So ``make signoff``
ended with an error, as it must while an own check fails. The reset check
on the RTL and the routed netlist, the scan flush through all 16 chains,
clock gating and Vt shares, latency constancy over the twelve runs (every
unit at 1,001 cycles), the sweep of all 576 filter combinations, the SRAM
clocks, utilization (53.87% to 58.32%) and the hand-off models (every port
within 9.4 ps) passed. The power check's netlist run again drifted from the
RTL run's windows (full load from 63,512 ns against 63,452 ns), was run
again with its own windows, and passed with idle at 11.4% and half load at
52.5% of 62.1 mW.

What the run does not show
--------------------------

* The new step rests on a count, not on an observation: the bench cannot
  see that the block is still padding when the reset acts, since the
  interface specification does not say what ``rec_ready`` does while it
  pads. The reset acts four cycles after the short beat, and the padding
  takes at least 383 cycles.
* Only this one step has a core reset meet the padding of a short unit.
  A unit that is too long (the sequencer drops beats up to its late
  ``rec_last``) never meets a core reset in any run.
* The weak points listed with run ``signoff-7a9be52`` stand unchanged.
