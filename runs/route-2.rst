.. ==========================================================================
.. route-2.rst : estimates with Metal5's extracted capacitance
.. ==========================================================================

=====================
Run route-2
=====================

1 Purpose
=========

Run route-1 missed setup by 1.277 ns after extraction, and the gap to its
estimate was traced to Metal5, which extracts at 0.189 fF/um against the
platform's 0.086. Run route-2, the flow of commit 11436d5 on the RTL of run
route-1, sets that capacitance in the global-route estimates, so that repair
after global routing sees the long detours over the macro rows. It ran in
build/flow/route1 on eight threads and was judged by ``signoff run --only
placement,routing,antenna,timing``.

2 Result
========

Sign-off's timing improved by half a nanosecond, but setup and hold still
missed and slew and capacitance limits were broken on long nets::

    fail setup/func/slow_1p08V_125C: -0.78723 ns (at least 0), u_scheduler.header_index[2]_reg/Q
         to u_scheduler.m_tdata[20]_reg/D; 86 of 16700 endpoints miss, by 11.7 ns in all
    fail hold/func/fast_1p32V_m40C: -0.028527 ns (at least 0), u_rx0.g_desc[0].fields[25]_reg/Q
         to u_engine.u_aligner.out_start[4]_reg/SCD; 21 of 16684 endpoints miss
    fail slew/func/slow_1p08V_125C: 30 pins over; worst _091572_/B1 3.186 ns (at most 2.507)

The table compares the two runs.

===========================  =======  =======
Figure                       route-1  route-2
===========================  =======  =======
Setup WNS, func slow (ns)    -1.277   -0.787
Setup endpoints missing               86
Hold WNS, func fast (ns)     -0.046   -0.029
Hold endpoints missing                21
Slew pins over, slow                  30
Capacitance pins over, slow           15
Hold cells after the tree    1,281    1,281
Global route (s)                      1,190
Detailed route (s)           1,512    1,416
===========================  =======  =======

3 Diagnosis and fix
===================

Sign-off times the slow corner with maximum RC, about 11% over nominal, and
the estimates were nominal, so repair stopped short on nets whose delay is
mostly wire. The next run, route-3, scales the slow corner's estimated RC by
1.11 and repairs with margins of 0.1 ns and 20% of slew and capacitance.
