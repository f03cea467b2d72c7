.. ==========================================================================
.. place-1.rst : first placement of the full design
.. ==========================================================================

=====================
Run place-1
=====================

1 Purpose
=========

The first run of ``make flow-ci`` on the full RTL, before the refresh
engine's station interlock (the working tree before commit 67a36bf), tried
the floorplan, grid, scan replacement and placement at full size.

2 Result
========

The figures come from the flow's placed reports, with ideal clocks, scan
flops, clock gates, 5% derate and 0.26 ns of setup uncertainty.

======================  ==========
Figure                  Value
======================  ==========
Setup WNS, slow         -0.037 ns
Setup TNS, slow         -0.037 ns
Hold WNS, fast          -0.271 ns
Hold TNS, fast          -145.1 ns
Utilization             51.4%
Core                    2,308.32 x 1,527.12 um
Checks of place-check   29 passed, 0 failed
======================  ==========

The one negative endpoint ran from the port context's segment phase to a
refreshed flag through 19 gates and 6 buffers. Every hold miss is at an SRAM
data input, which needs 0.41 ns at the fast corner, and is left to hold repair
after the clock tree.

3 Decision
==========

Placed timing is within 5% of the period, so the floorplan stands. A first
trial with routability-driven global placement was dropped, because its
congestion estimate stayed flat for nine rounds and cost about 1.5 minutes.
