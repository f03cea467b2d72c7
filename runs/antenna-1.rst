.. ==========================================================================
.. antenna-1.rst : forced antenna rounds on a copy of the base
.. ==========================================================================

=============
Run antenna-1
=============

1 Purpose
=========

The repair stage runs antenna rounds, each in a session of its own, until a
round finds no violation and no net left with a router marker
(implementation section 13). Run antenna-1 forces two such rounds on a
copy of the signed-off base repair stage with ``make antenna-rounds-test``
(flow/test_antenna_rounds.sh), at eight threads.

2 Method
========

flow/antenna_strip.tcl disconnects the repair diodes of the four nets with
the widest pin spread, leaves the diodes in place, and hands the nets to the
next round as marker nets, so that their wires are routed again. It fails if
the stripped database shows no antenna violation. It runs once before round
1 and once more, on four other nets, before round 2. The test passes only if
round 1 and round 2 each find violations and round 3 finds the block clean,
and if the stage then finishes with its layout check.

3 Result
========

The table below gives each round.

=====  ===================  ==========  =====================  =============  ========
Round  Nets stripped        Violations  Cells new or moved     Router         Time (s)
                                                               markers after
=====  ===================  ==========  =====================  =============  ========
1      4 (1,315-1,681 um)   3           3                      0              80
2      4 (1,256-1,310 um)   4           21 (19 diodes)         0              105
3      none                 0           none                   none           5
=====  ===================  ==========  =====================  =============  ========

The finish step passed its layout check (12 markers, none new against the
start) and the test printed ``FLOW TEST PASS``.

4 Notes
=======

The first two attempts of this run failed in the test itself. Deleting the
diode instances left routed wires pointing at pins that no longer existed,
so the next ``repair_antennas`` crashed (signal 11 in
``RepairAntennas::setDiodeLoc``). Disconnecting them instead left one
stripped net without a violation, and so not routed again, open at its
diode stub. Handing every stripped net to the next round as a marker net
cured both. The test is run by hand and is not part of ``make ci``.
