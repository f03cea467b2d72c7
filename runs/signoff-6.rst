.. ==========================================================================
.. signoff-6.rst : base signed off with the extended bench
.. ==========================================================================

=============
Run signoff-6
=============

1 Purpose
=========

Run signoff-6 is ``signoff run`` of revision base at commit 6e4ad6a, on the
repair stage that the scripts of that commit built from the final database
of run clean-1. That commit's bench carries the counterexample cases C1 to
C11 and the reset sweeps, and its repair stage runs each antenna round in a
session of its own. The run was started by a dry run of the make target,
which executes its recipe line, so it ran unpinned with seven jobs beside
an ECO run; the own checks were not part of it and were run on their own
afterwards (section 3).

2 Result
========

Every group passed in both modes at every corner::

    PASS  bench        16 of 16 items passed
    PASS  mutants      27 of 30 caught, 17 of 20 in control logic
    PASS  drc          3 of 3 items passed, 2355 s
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ctc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The repair stage's DEF is identical to that of runs route-5 and clean-1, so
every layout figure repeats. The bench's simulation time rose from 4.1 to
9.2 s with the new cases, and the refresh figures stay at 1,181 and 2,179
cycles.

===========================  ==========
Figure                       Value
===========================  ==========
Setup slack, slow            +0.070 ns
Hold slack, fast             +0.045 ns
Line and branch coverage     99.29%, 99.05%
Mutants caught               27 of 30, 17 of 20
Power, workload              69.67 mW
Static IR drop               0.11%
===========================  ==========

3 Own Checks
============

The own checks were run on the same database once the ECO run had finished
with the base, on cores 8 to 14. The clock check now reads every corner in
both modes, and all passed::

    PASS slow func  insertion: 2.448 ns over 7358 register and 8 macro clock pins, at most 2.700 ns
    PASS slow func  skew: 0.563 ns over 7358 register and 8 macro clock pins, at most 0.600 ns
    PASS typ  func  insertion: 1.635 ns ...   skew: 0.431 ns
    PASS fast func  insertion: 1.178 ns ...   skew: 0.346 ns
    PASS 6_1_eco        utilization  55.8%: ... at most 70%
    PASS TopMetal2: 0 shapes in ctc over 34 layers
    scan-check: PASS, 16 chains shift 1578 bits at 40.0 ns
    xcheck: PASS, 21 outputs known for 800 clk_core and 700 clk_host cycles after reset

Shift mode gives the same clock figures as func at each corner.
