Run route-repair: OpenROAD's rule check on the routed block, and a repair
=========================================================================

The layout is that of a clean ``make`` of ``7924963`` on six threads, the
same RTL and flow figures as run ``one-make`` (setup +9.1 ps at SS, hold
+4.7 ps at FF, no marker of the router's own check). All the work below ran
on four threads on a machine that was running a whole sign-off run beside
it, whose own process held 18 to 35 GB.

Cause
-----

The sign-off routing check reads the final DEF back and runs OpenROAD's
checker on it. Our router's own check passes the same wires, so the router
does not hold these rules. We ran OpenROAD's checker ourselves
(``drt::check_drc -box`` in a session that reads the kit's LEFs and the
DEF), on tiles of 17 um (seven gcells of 2.43 um) and in strips of 55 um
across the die, because it keeps every shape that it checks until it ends.
The strip below x = 55.6 um of the final DEF gave:

.. code-block:: text

   STRIP s0 0 55.6 markers 103 seconds 96
   Maximum resident set size (kbytes): 11275744

=========================  ==========  ================  ==============
rule                       layer       whole die, no     strip x < 55.6
                                       fill              um, with fill
=========================  ==========  ================  ==============
end-of-line keep-out       M2          40                12
                           M3          148               37
                           M4          33                0
                           M5          30                9
                           M6          4                 0
end-of-line spacing        M2 to M6    2, 8, 11, 8, 1    0, 2, 0, 1, 0
metal spacing              M1          65                22
                           M2 to M6    7, 37, 5, 3, 1    2, 11, 0, 0, 0
minimum width              M2, M3, M5  1, 21, 10         0, 1, 1
corner spacing             M2, M3, M4  16, 19, 3         1, 3, 1
total                                  473               103
=========================  ==========  ================  ==============

The whole die was checked on the router's DEF before fill, in the repair
stage's first step (18 minutes), and on the final DEF with fill in a
session of our own (17.7 minutes, 16.7 GB at most over ten strips). Both
give the same 473 markers, so the fill adds none. Of the 65 M1
markers, 58 name a clock leaf net alone, many of them stacked at the same
x (19.0, 87.0 and 409.9 um). These counts are raw. The sign-off
check leaves out false markers at the edges of the checker's tiles, which
we did not sort out, so its count can be lower.

Repair
------

``flow/route_repair.tcl`` (``make route_repair``) reads the routed DEF in
OpenROAD, which cannot read our router's database, checks it, takes the
wires off the 252 signal nets that the 473 markers name, and routes them
again with OpenROAD's detailed router along the global route's guides. It
then checks again and writes a DEF. OpenROAD's ``detailed_route`` refuses
``-bottom_routing_layer`` (DRT-0509), so the layers are set by
``set_routing_layers``.

None of the tries got as far as a repaired DEF:

========================  ===========  =======  ===================================
try                       time         peak     end
========================  ===========  =======  ===================================
strip x < 55.6 um only    47 min       5.6 GB   stopped by us in pin access, which
(46 nets)                                       costs the same for one strip as
                                                for the whole block
whole die in one check,   9 min        24 GB    killed for memory in the check
guides read first
whole die, guides read    1 h 45 min   15.9 GB  killed for memory 3 minutes into
after the check                                 the router's first iteration
whole die, guides of the  53 min       8.2 GB   stopped in pin access (100,000 of
252 marked nets only                            184,823 groups) to free memory
========================  ===========  =======  ===================================

In the last try the check took 18 minutes and the router's pin access 82
minutes (5 h 21 min of processor time), with 184,823 groups of abutting
cells. With the guides of every net read, the router then assigned tracks
to the guides of every net, and in its first iteration it reported 54 pins
without an access point, all on nets that kept their wires:

.. code-block:: text

   [INFO DRT-0184] Done with 1653579 vertical wires in 19 frboxes and 1427786 horizontal wires in 10 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_front.u_lag_store.chroma_store\[10\]\[42\]$_DFF_P_/SE does not have access point

The stage therefore keeps the guides of the marked nets only. The last try
did so, with the marked nets taken from the check of the try before. It
was stopped 53 minutes into pin access, so that the whole sign-off run
beside it had the memory to go on. Whether the router still stops on pins without
access points, or routes the 252 nets cleanly, is not known yet.

Figures
-------

==================================  ===============  ===============
figure                              as routed        repaired
==================================  ===============  ===============
rule markers, whole die             473              not reached
rule markers, strip x < 55.6 um     103              not reached
open nets                           0 (router)       not reached
setup at SS, extracted              +9.1 ps          not reached
hold at FF, extracted               +4.7 ps          not reached
repair time, four threads           \-               over 1 h 45 min
repair memory                       \-               15.9 GB before
                                                     the kill
==================================  ===============  ===============

What was not run
----------------

No repaired DEF was written, so the final stage, the extraction and timing
at both corners, the GDS and the sign-off routing check were not run on a
repaired layout. The stage stays outside the chain to the final views
until it has. The false markers at tile edges were not sorted out. Replacing our
router by OpenROAD's for the whole detailed routing was not tried. It
needs the same pin access and then routes all 317,010 nets, so it costs
more time and memory than the repair.

Tile edges
----------

The markers were the checker's own. It checks the die in tiles of seven
gcells and marks false markers along the tile edges, which the sign-off
routing check removes by checking twice, on tiles of about 17 um and about
21 um, and keeping only the markers that both passes find. Our counts above
are raw counts of one tiling. In the sign-off check's 17 um pass on the
layout of run ``size-1``, 434 of 485 markers have an edge within 20 nm of
the line 2 um inside a tile edge, and none of the 485 is found again by its
21 um pass (``runs/checks-size-1.rst``). A block of 18,880 cells built from
96 copies of a small design and routed by the same router gave 44 raw
markers of the same kinds (end-of-line keep-out, metal spacing, corner
spacing, end-of-line spacing, minimum width) and none at both tile sizes,
and the sign-off routing check passed it.

The repair stage was therefore built on a misreading, and it has been taken
out of the flow with its script. The router's own final check and the
sign-off routing check agree on our layouts.
