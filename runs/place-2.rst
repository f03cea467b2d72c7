.. ==========================================================================
.. place-2.rst : placement of the trial netlist
.. ==========================================================================

=====================
Run place-2
=====================

1 Purpose
=========

``make ci`` in a clean clone of commit 9773f38 (the RTL of commit d11f4eb),
with ``make flow-ci`` on eight threads, places the trial netlist, which carries the station interlock and the copy-forward stop
of the refresh engine, and holds it to the placed-timing target of a func
WNS no worse than -0.43 ns at the slow corner.

2 Result
========

The figures come from the clone's build/flow/base/reports, with ideal clocks, scan flops,
clock gates, 5% derate and 0.26 ns of setup uncertainty.

===========================  ==========
Figure                       Value
===========================  ==========
Setup WNS, func, slow        -0.034 ns
Setup TNS, func, slow        -0.034 ns
Worst clk_host slack         +0.90 ns
Worst bounded crossing       +1.75 ns
Worst reset recovery         +3.32 ns
Hold WNS, func, fast         -0.273 ns
Hold TNS, func, fast         -139.9 ns
Utilization                  51%
Checks of place-check        30 passed, 0 failed
Synthesis to place-check     324 s
===========================  ==========

The worst path, from the report::

    u_slot_table.u_sram.rdata[33]_reg/Q (sg13g2_sdfrbp_1)   0.561
    _055747_/Y (sg13g2_nor4_1)      slew 1.482              1.927
    _055755_/Y (sg13g2_nand4_1)     slew 1.376              3.533
    ... 4 placement buffers, 8 gates ...
    u_scheduler.due_reg/D (sg13g2_sdfrbp_1)                 8.090
    slack (VIOLATED)                                        -0.034

3 Diagnosis
===========

The slot entry's start compare in the scheduler runs from the slot table's
output register, beside the table's pins in the engine band, to the
scheduler in the north band. An sg13g2_nor4_1, the smallest size, drives the long wire with a
slew of 1.5 ns, which repair_design left in place at this stage. Timing repair
after the clock tree, or a register at the scheduler's end of the compare,
will clear it. Hold misses remain at the SRAM data inputs only.

4 Layout
========

The placed layout is in place-2.png beside this record: the transmit copies
against the north edge, the tables below them, receive copy A and receive copy
B with the merge channel between their pin edges, and the fixed data
registers in red under the macro pins.

5 Repeat
========

The same stages run from the working tree of that time, on seven threads,
gave the same setup and hold figures with a placed area of 1,816,531 um2
against 1,806,115 um2 here. ``signoff run --early`` on the placed database
passed lock, sdc, constrained and exceptions.
