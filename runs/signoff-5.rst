.. ==========================================================================
.. signoff-5.rst : whole sign-off of the repair stage, passed
.. ==========================================================================

=====================
Run signoff-5
=====================

1 Purpose
=========

Run signoff-5 is ``make signoff SIGNOFF_ARGS=--record`` at commit 6861e2f,
as one command on cores 0 to 13 with the default of eight threads. Make
found the stages up to the final database of run route-5 current, built the
repair stage, its GDS and netlist, ran ``signoff run`` on them with an empty
pending list and patience 3, and then ran the five own checks. It took
about 41 minutes, 30 of them in DRC, and wrote runs/signoff.csv.

2 Result
========

Every group passed, in both modes and at every corner::

    PASS  electrical   19 of 19 items passed, 101 s
    PASS  slack        39 of 39 items passed, 102 s
    PASS  lvs          12 of 12 items passed, 584 s
    PASS  drc          3 of 3 items passed, 1790 s
    SIGNOFF PASS ctc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed as well::

    PASS insertion: 2.448 ns over 7358 register and 8 macro clock pins, at most 2.700 ns
    PASS skew: 0.563 ns over 7358 register and 8 macro clock pins, at most 0.600 ns
    PASS 6_1_eco        utilization  55.8%: 59277 cells 1070443 um2, macros 887749 um2, core 3511969 um2, at most 70%
    PASS TopMetal2: 0 shapes in ctc over 34 layers
    scan-check: PASS, 16 chains shift 1578 bits at 40.0 ns
    xcheck: PASS, 21 outputs known for 800 clk_core and 700 clk_host cycles after reset

The recorded figures are given below.

=======================  ==============
Figure                   Value
=======================  ==============
Setup slack              +0.070 ns
Hold slack               +0.045 ns
Timed endpoints          49,695
Refresh, even split      1,181 cycles
Refresh, one port        2,179 cycles
Power, workload          69.67 mW
Static IR drop           VDD 0.11%, VSS 0.09%
Wire length              4.70 m
Cell area                1.070 mm2
=======================  ==============

3 Notes
=======

The run repeats run signoff-4 with the repair stage of commit 6861e2f,
which also upsized place18894, the one driver that failed there. The bench
ran with the guarded hang check, and the coverage group passed in the same
build that stopped in run signoff-3.
