Stand-in runs
=============

Before the front, back and progress groups had RTL of their own, the flow was
run with small stand-in modules in their place
(``build/flow/standin/ilf_front.v``, ``ilf_back.v``, ``ilf_progress.v``), given
to ``make`` through ``EXTRA_VERILOG_FILES``, which the ``Makefile`` no longer
has. ``build/flow/standin/files.sh`` picked, group by group, the real top
module where it existed and the stand-in where it did not. The stand-ins were
never committed.

These runs took the scripts through the floorplan, macro placement, pins, power
grid, scan swap, global placement, scan stitch and detailed placement, and that
is all they decided: every stage ran on a netlist with the final port list of
``ilf_top`` and the ten SRAMs in place. Their timing and size said nothing
about the block, because the stand-ins hold a small part of its logic.

What went unchecked
-------------------

No report of these runs was kept, so the table in ``index.rst`` has no figures
for them, and no equivalence or sign-off check ran on them.
