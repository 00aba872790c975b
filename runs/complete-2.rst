Second run on the complete RTL
==============================

This is the run behind the flow commit ``eea072d``, through detailed placement,
on the back group's RTL as it stood before it was committed. After detailed
placement the worst setup slack was -288.9 ps and the total -271,677 ps.

Failing paths
-------------

Every one of the worst paths runs from the coefficient register to the partial
sum of an ALF filter, in the chroma filter and in the second luma lane:

.. code-block:: text

   Startpoint: u_back.u_alf_chroma.u_filter.s1_coefficient[10]$_DFF_P_
   Endpoint: u_back.u_alf_chroma.u_filter.s2_partial[18]$_DFF_P_
                               1158.0   data arrival time
                                869.1   data required time
                               -288.9   slack (VIOLATED)
   Startpoint: u_back.u_alf_luma.u_lane1.s1_coefficient[81]$_DFF_P_
   Endpoint: u_back.u_alf_luma.u_lane1.s2_partial[82]$_DFF_P_
                               -285.5   slack (VIOLATED)

The repair after placement reported the same worst path, needing a period of
1,213 ps, and gave the clock up as out of reach, since more than 10% of the
period would stay missed at the pace of its first steps (the log lines are in
``tools/log_excerpts.rst``).

Diagnosis
---------

The stage from ``s1_coefficient`` to ``s2_partial`` holds a whole product and
part of the sum, which is some 1,160 ps of logic against the 870 ps that a
stage has at the slow corner. Repair took about 140 ps off it (from -426 ps
before repair), and the rest has to come from the RTL, for example by
registering the products before the partial sum. That belongs to the back
group. The physical flow needs the worst path within -47 ps after detailed
placement before clock tree and routing are worth judging.

Size
----

Utilization after detailed placement was 55%, with 81,343 um2 of cells and
macros. The flops by group come from the names in the placed netlist, since
the flat netlist names only registers by their group:

=================  =======
group              flops
=================  =======
``u_front``        53,566
``u_back``         51,391
``u_regs``          1,323
``u_progress``        260
reset syncs             4
all                106,544
=================  =======

The placed netlist holds 344,115 cells: 14,657 taps, 22,864 repair buffers and
inverters, 106,544 flops, 175 clock gates, 10 macros and the logic.

What went unchecked
-------------------

The RTL of this run was not copied or hashed. Hold was not timed (no clock
tree), and no equivalence check reached a verdict on its netlist. The one
job of that hour on the whole design was stopped after 8 minutes.
