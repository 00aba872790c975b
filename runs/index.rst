Runs
====

Each row is one run of the flow. The RTL column gives the commit that was
checked out and, from ``units-kept`` on, the first twelve digits of the hash
of ``results/rtl.sha256``, which names the RTL copy that synthesis read, since
``rtl/`` also changes between commits. Times are in ps and areas in
um2. Setup slack is at the slow corner after the stage reached, and hold is
only timed once the clock tree stands. A dash is a figure that the run did
not produce, and "not kept" one whose reports are lost.

=============  ==========  ==================  ============  ========  ========  ======  ========  ===  ========  ========
run            date        RTL                 stage         WNS       TNS       hold    overflow  DRC  cells     area
=============  ==========  ==================  ============  ========  ========  ======  ========  ===  ========  ========
standin        2026-12-20  stand-ins           detail place  not kept  not kept  \-      \-        \-   not kept  not kept
complete-1     2026-12-20  before ``eea072d``  detail place  -764.8    not kept  \-      \-        \-   309,497   72,010
complete-2     2026-12-20  before ``0676c95``  detail place  -288.9    -271,677  \-      \-        \-   344,115   81,343
units-kept     2026-12-20  ``0676c95``,        scan stitch   \-        \-        \-      \-        \-   374,841   74,938
                           c27afea0e116
flat-try       2026-12-20  ``0676c95``,        global route  -299.1    -114,290  -9.1    416       \-   383,380   86,378
                           c27afea0e116
ci-flat        2026-12-20  ``e950aef``,        scan stitch   \-        \-        \-      \-        \-   not kept  not kept
                           not kept
cts-route      2026-12-20  ``e950aef``,        global route  -47.2     -353      +13.7   422       \-   368,571   85,649
                           46f3b61a721d
final-rtl      2026-12-20  ``35f3844``,        global route  -80.8     -481      +14.0   774       \-   329,115   87,087
                           40b289f0e260
complement     2026-12-20  ``37523f2``,        global route  0.0       0.0       +15.5   814       \-   277,680   80,758
                           6de8d12e999c
first-pass     2026-12-21  ``9841249``,        GDS           +11.6     0.0       +5.8    \-        0    742,016   82,797
                           252083d7e340
signoff-clean  2026-12-21  ``ccb9b15``,        GDS           +8.1      0.0       +2.6    \-        0    735,507   82,395
                           252083d7e340
second-pass    2026-12-21  ``2f9fc79``,        GDS           +9.1      0.0       +4.7    \-        0    746,817   84,735
                           252083d7e340
one-make       2026-12-21  ``4a70806``,        GDS           +9.1      0.0       +4.7    \-        0    746,817   84,735
                           252083d7e340
size-1         2026-12-21  ``a801dba``,        GDS           +17.6     0.0       +9.7    \-        0    682,060   80,651
                           8ceeab7a15cb
clock-slvt     2026-12-21  ``d91a048``,        GDS           +20.0     0.0       +10.2   \-        0    681,036   80,704
                           8ceeab7a15cb
clock-trunk    2026-12-21  ``9e97dc4``,        tree          -168.8    -58,750   -125.9  \-        \-   291,449   81,410
                           8ceeab7a15cb
slots-1        2026-12-22  ``3a6ed15``,        GDS           +14.1     0.0       +8.3    \-        0    683,265   80,722
                           8cd00d6f8fed
seq-1          2026-12-22  ``00a5405``,        GDS           +23.9     0.0       +6.9    \-        0    683,787   80,916
                           61497de77c6a
clock-root     2026-12-22  ``d915a72``,        GDS           +8.4      0.0       +4.1    \-        0    685,997   80,454
                           61497de77c6a
grid-east      2026-12-22  ``ddf7ef6``,        GDS           +16.3     0.0       +7.9    \-        0    682,860   80,719
                           61497de77c6a
signoff-       2026-12-22  ``ddf7ef6``,        sign-off      +23.3     0.0       +4.6    \-        0    682,860   80,719
ddf7ef6                    61497de77c6a
ports-1        2026-12-23  ``b90dbd4``,        global route  -29.1     -392.5    +16.0   not kept  \-   not kept  not kept
                           not kept
ports-2        2026-12-23  ``cb26aa6``,        GDS           -18.5     -179.3    +7.4    \-        \-   not kept  not kept
                           not kept
eco-1          2026-12-23  ``551b335``,        GDS           +8.5      0.0       +6.1    \-        0    679,463   80,274
                           bd28a29f8ccd
signoff-       2026-12-23  ``7a9be52``,        sign-off      +6.6      0.0       +6.3    \-        0    679,463   80,274
7a9be52                    bd28a29f8ccd
signoff-       2026-12-24  ``cd866df``,        sign-off      +6.6      0.0       +6.3    \-        0    679,463   80,274
cd866df                    bd28a29f8ccd
=============  ==========  ==================  ============  ========  ========  ======  ========  ===  ========  ========

The cell count is that of the last netlist of the run, taps included (and
fill too for the runs routed in detail), but for ``complete-1``, whose only kept count is
that of synthesis, and ``units-kept``, whose area is the synthesis estimate.
Runs that stop at the global route have figures estimated from its wires,
and ``clock-trunk``, which stopped at the tree, from the placement.
``first-pass`` is the first run routed in detail. For it and the runs after
it the slack is from the extracted wires, setup at the slow corner and hold
at the fast one, and the DRC count is the router's rule markers. Every run that decided something has
a record beside this page:

- ``standin.rst``: the scripts run end to end on stand-ins,
- ``complete-1.rst``: the classification path at -764.8 ps,
- ``complete-2.rst``: the ALF filter paths at -288.9 ps, flops by group,
- ``units-kept.rst``: equivalence unit by unit against the whole design, and
  the first early sign-off,
- ``ci-flat.rst``: the CI targets timed, flat synthesis against kept units, and
  the checks seen to fail (``flat-try`` is its flat netlist, taken on through
  the first try of the clock tree),
- ``cts-route.rst``: the clock tree with the SRAMs on the register tree, the
  global route and the repair on its wires,
- ``final-rtl.rst``: the RTL that passes the whole testbench, through global
  route,
- ``complement.rst``: registers stored as their complement, and one select
  flop per line-buffer bank,
- ``first-pass.rst``: the first pass to a routed block, its GDS and a whole
  sign-off run, with the command's lines in ``signoff-first-pass.rst``,
- ``signoff-b99696f.rst``: the sign-off command's lines from the landing
  checks on that RTL,
- ``signoff-clean.rst``: ``make signoff`` from a clean checkout, and the
  whole sign-off run on its GDS,
- ``rtl-freeze.rst``: the frozen RTL, what it has passed and its last
  changes,
- ``second-pass.rst``: repair after legalizing, the weak cells barred in the
  layout, a clock buffer of its own for the filter-set SRAM, and where the
  tree's latency at the slow corner comes from.
- ``one-make.rst``: one make from an empty folder, which gave the stages
  before the tree the routing stages' settings, and the run after the fix.
- ``signoff-7924963.rst``: the whole sign-off run on the layout of
  ``one-make``, which reported every check but routing and exceptions,
- ``size-1.rst``: the back's queues cut to the depths that their flow control
  needs, and the flow's answers to the electrical misses of that run,
- ``route-repair.rst``: OpenROAD's rule check on the layout of
  ``7924963`` (473 raw markers over the whole die), the first tries of a
  repair stage that routes the marked nets again in OpenROAD, and why the
  markers were false ones at the checker's tile edges,
- ``checks-size-1.rst``: sign-off checks run one group at a time on the
  layout of ``size-1`` (routing, electrical, slack, RTL, mutants), and the
  project's own checks on it,
- ``clock-slvt.rst``: the clock tree's buffers and gates in the SLVT flavor,
  a trial that took the latest clock arrival at SS from 423.7 to 365.1 ps and
  was not taken into the flow,
- ``clock-trunk.rst``: a trunk of our own ahead of the tree builder, a trial
  that was stopped at the tree stage because the spread at SS grew from 28.6
  to 312.0 ps on estimated wires and the latest arrival from 401.4 to 646.6 ps,
- ``mutants-slots.rst``: the row-progress slots as registers of their own,
  after which the mutant check's proof step replaces equivalent mutants and
  the check passes (26 of 30, 18 of 20),
- ``slots-1.rst``: the layout of the RTL with the row-progress slots as
  registers,
- ``signoff-d1c6103.rst``: ``make signoff`` from a clean checkout with the
  memories as black boxes in the GDS, the first whole sign-off run to reach
  a verdict,
- ``seq-1.rst``: the layout of the RTL with the back sequencer fixed, from
  which the committed hand-off views and the README's picture come,
- ``checks-seq-1.rst``: the sign-off command's layout groups on the layout
  of ``seq-1``, all passing,
- ``ci-f754161.rst``: the landing checks stopped by a full disk, the free
  space check that ``.ci/run`` now makes first, and the run after it,
- ``lanes.rst``: cells by unit for the two luma lanes that were built, an
  estimate for one lane read from the RTL (about 208,600 cells against
  217,360, no synthesis made it), and the latency argument against one lane
  checked on the measured tails,
- ``signoff-f754161.rst``: ``make signoff`` from a clean checkout on the
  current RTL (the layout of ``seq-1`` again), which failed only the RTL
  check, on the reset synchronizers' complement storage, with size open,
- ``clock-root.rst``: the clock tree's leaf clusters at 64 sinks within 80 um,
  alone and with the SLVT clock cells, a trial that took the latest clock
  arrival at SS from 439.0 to 418.4 and 353.4 ps and was not taken into the
  flow,
- ``models-d915a72.rst``: the own model check on the routed build of
  ``d915a72``, which fails at every corner (the models up to 76.9 ps
  optimistic at SS, their arcs without derate), and its two bad inputs,
- ``models-2.rst``: the model check with every port budget counted from the
  edge at the block's clock pins and the top's 5% derate on the model cell,
  which passes at every corner (within 3.7 ps), before and after,
- ``grid-east.rst``: the strap pair over the east edge of the core, with
  the drop maps before and after (IR drop from 1.77% to 1.10%),
- ``signoff-ddf7ef6.rst``: ``make signoff`` from a clean checkout of the
  layout of ``grid-east``, SIGNOFF PASS, with the own clock check failing at
  SS, and the hold margins of the flow and sign-off compared,
- ``combinations-1.rst``: the filter combinations of every CTB that the bench
  runs drive (43 of 576, every component state) and their unit latencies,
  all 1,001 cycles, after ctb_mix grew by two units.
- ``sweep-1.rst``: the own check ``own-latency-sweep``, which runs a case
  with one CTB for each of the 576 filter combinations outside the sign-off
  runs and passed with every unit at 1,001 cycles, and its two bad logs.
- ``tail-1.rst``: the bench runs with units that no longer overlap in the
  back, so that a unit's tail does not wait for the next unit's input (the
  run slow_next, now part of the ctb_mix run, 1,069 and 5,356 cycles before,
  1,001 after), at 2,976 cycles per interior unit and 174.6 frames a second
  instead of 2,643 and 196.8.
- ``signoff-7a9be52.rst``: ``make signoff`` from a clean checkout of the
  RTL with the five port repairs, SIGNOFF PASS, with the layouts on the way
  (``ports-1`` and ``ports-2`` missed setup on the new count of owed beats,
  ``eco-1`` is the layout of the run, -45.8 ps before its routed-block ECO
  and +8.5 ps after), the own clock check failing at SS, and the power
  ratios over the corrected full-load window.
- ``signoff-cd866df.rst``: ``make signoff`` from a clean checkout with the
  bench's core reset while a unit is padded, SIGNOFF PASS on the layout of
  ``signoff-7a9be52`` (every figure the same), with the own clock check
  failing at SS as before.
