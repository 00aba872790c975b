Units kept for the equivalence check
====================================

The whole-design equivalence check of the earlier runs had not ended after
8 minutes, so we tried the block unit by unit. Synthesis kept ``ilf_front``,
``ilf_back``, ``ilf_regs`` and ``ilf_progress`` whole with the ports of their
text, and the run went through scan stitch.
Its stitched placement also served the first early sign-off.

Cutting the netlist
-------------------

Global placement adds, removes and inverts repeaters across the unit borders
(it added about 15,600 buffers, 2,600 delay buffers and 8,600 inverters to
this netlist), and it removed some of the
units' own output buffers, so a cell of ``u_back`` can read a net inside
``u_front`` directly. We cut the stitched netlist by following every input
back through buffers and inverters to the cell that drives it, in the
stitched and in the synthesis netlist, and matched the ports by that cell.

Results
-------

=================  ======  ==============  =======  =================
job                cells   verdict         time     notes
=================  ======  ==============  =======  =================
top, units boxed   26      EQUIVALENT      2 s
``ilf_regs``       3,745   EQUIVALENT      3 s
``ilf_progress``   733     EQUIVALENT      2 s
``ilf_back``       164k    no answer       878 s    budget 900 s
``ilf_front``      164k    stopped         404 s
whole design       375k    EQUIVALENT      5.1 min  with the stages
=================  ======  ==============  =======  =================

The back unit has no synthesis stages to guide it, since the stages describe
the whole design, and the checker found no relation between its registers
before its budget ran out (the verdict line is in ``tools/log_excerpts.rst``).

The same stitched netlist as a whole, with the stages as hints, proved in
5.1 minutes on three threads, while other jobs shared the machine. So the
flow checks the whole design, and synthesis no longer keeps the units.
Keeping them cost 3,615 cells (1.1%), 695 flops and 0.5% of cell area against
a flat synthesis of the same RTL (335,037 against 331,422 cells).

Cells and flops by group
------------------------

With the units kept, every cell of the stitched netlist carries its group's
name:

=================  =======  =======
group              cells    flops
=================  =======  =======
``u_front``        163,639  54,261
``u_back``         164,191  52,862
``u_regs``           3,745   1,323
``u_progress``         733     260
top and layout      26,788       4
taps                15,745
=================  =======  =======

Early sign-off
--------------

The early sign-off ran on ``build/flow/place/ilf_top_gpl.def`` of this run
and passed every check it runs, in both modes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 133 s
   PASS  exceptions   3 of 3 items passed, 1241 s
   PASS  constrained  19 of 19 items passed, 1246 s
   PASS  sdc          23 of 23 items passed, 1248 s
   figures: timed_endpoints=4.3991e+05 exceptions=10 excepted_endpoints=300 max_delays_ns=0.941
   SIGNOFF PARTIAL ilf (not signed off): 5 passed

Nothing in the constraints needed a change. It took 20.9 minutes of wall time,
most of it in the audit of the 440,000 timed endpoints in each mode.

What went unchecked
-------------------

The front unit's job was stopped by hand, so its verdict is unknown. This run
was not placed in detail.
