.. ==========================================================================
.. freeze.rst : RTL freeze of the base
.. ==========================================================================

=====================
RTL Freeze
=====================

1 Declaration
=============

The RTL of Pingyao-CTC is frozen at commit 67a36bf, the last commit that
changed rtl/. The first full pass to GDS and sign-off (runs route-1 to
route-4 and signoff-1) called for no RTL change: every function,
equivalence, crossing and structure finding was in the flow, the
constraints or the sign-off configuration, and the two constant outputs
that the structure check found are constant by design. From here on an RTL
change needs a reason from a report, a review finding or a failing test.

2 Outline at Freeze
===================

The outline below is the one of the frozen RTL, built by the flow from the
synthesized netlist (run route-4, identical to runs place-2 and route-3).

======================================  ======================
Item                                    Value
======================================  ======================
Die                                     2,340.96 x 1,561.14 um
Die area                                3.655 mm2
Core                                    2,305.44 x 1,523.34 um
Core offset from the die origin         17.76, 18.90 um
Core area                               3.512 mm2
Starting utilization, cells and macros  46.0%
Cells at the floorplan, no buffers      42,557
Macros                                  8
======================================  ======================

3 Coverage at Freeze
====================

Line and branch coverage of the bench on the frozen RTL is 99.29% and
99.05% (run function-2), above the 90% that freeze asks, and CI runs the
coverage check on every landing.
