.. ==========================================================================
.. clean-1.rst : base rebuilt from an empty build folder, signed off
.. ==========================================================================

=============
Run clean-1
=============

1 Purpose
=========

Run clean-1 is ``make signoff`` at commit f093b3c, which carries the
locked die-area goal, in a fresh clone whose build folder was linked to an
empty folder under /var/cache. Every stage from synthesis to the repair
stage and its GDS was built, then ``signoff run`` in modes func and shift at
every corner, then the five own checks. The flow ran on cores 0 to 7 at
eight threads; other work shared the machine, so the times below are longer
than an idle machine gives. The whole run took 92 minutes.

2 Stage Times
=============

The time of each stage is given below.

=====================  ========
Stage                  Time (s)
=====================  ========
synthesis              27
floorplan              5
scan                   1
power grid             4
global placement       98
placement              54
clock tree             64
global route           557
detailed route         1,963
final                  107
repair, routing        147
repair, finish         293
GDS and netlist        8
sign-off               about 2,200
=====================  ========

3 Result
========

``signoff run`` ended::

    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ctc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goal on ``die_area_um2`` read 3,654,600 um2 against its bound of
3,655,000 um2. The own checks passed::

    PASS insertion: 2.448 ns over 7358 register and 8 macro clock pins, at most 2.700 ns
    PASS skew: 0.563 ns over 7358 register and 8 macro clock pins, at most 0.600 ns
    PASS 6_1_eco        utilization  55.8%: 59277 cells 1070443 um2, macros 887749 um2, core 3511969 um2, at most 70%
    PASS TopMetal2: 0 shapes in ctc over 34 layers
    scan-check: PASS, 16 chains shift 1578 bits at 40.0 ns
    xcheck: PASS, 21 outputs known for 800 clk_core and 700 clk_host cycles after reset

4 Repeatability
===============

The synthesized netlist is byte-identical to that of run route-5, and the
DEF of the final and the repair stage are identical to route-5's apart from
their date lines. Every recorded figure therefore repeats exactly, and the
record check passed against runs/signoff.csv of run signoff-5 without a new
record.

===================  ===========  ===========
Figure               signoff-5    clean-1
===================  ===========  ===========
Setup slack          +0.070 ns    +0.070 ns
Hold slack           +0.045 ns    +0.045 ns
Timed endpoints      49,695       49,695
Synthesized cells    55,527       55,527
Cell area            1.0704 mm2   1.0704 mm2
Wire length          4.700 m      4.700 m
Power, workload      69.67 mW     69.67 mW
Refresh cycles       1,181        1,181
===================  ===========  ===========

At commit e44ded5 the repair stage's antenna round moved into a session of
its own. Rebuilt with that script, the base's repair stage took one round
with repairs and a second that found none, and its DEF is again identical
to clean-1's.
