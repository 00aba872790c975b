Sign-off excerpts, run first-pass
=================================

Lines of the sign-off command's log from the whole run on the routed block of
run ``first-pass`` (``signoff run signoff/ilf.toml -j 3``, RTL of commit
``9841249``, flow of ``2ae6931``). The run was started at 01:19 and stopped
after 100 minutes, unfinished, to free the machine for the landing checks.
The design rule check works through 308 windows of the GDS, about two
minutes each on the loaded machine.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   OPEN  size         1 of 2 items passed, 132 s
           fail cells: 2.3294e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  design       14 of 14 items passed, 137 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 309 s
   PASS  bench        16 of 16 items passed, 322 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 837 s
   PASS  equiv        6 of 6 items passed, 3034 s
   PASS  lvs          7 of 7 items passed, 3346 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: fakeram7_256x256, fakeram_256x128, fakeram_256x64
   PASS  crossings    6 of 6 items passed, 4145 s

Not reported when the run was stopped: drc (18 of 308 windows done),
timing (slack, corners, clocks, electrical, parasitics, sdc, constrained,
exceptions), routing, placement, macros, grid, power, ir, gatesim, mutants,
rtl, levels, goals, faults and record.
