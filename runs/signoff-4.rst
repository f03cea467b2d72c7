.. ==========================================================================
.. signoff-4.rst : first sign-off of the repair stage's views
.. ==========================================================================

=====================
Run signoff-4
=====================

1 Purpose
=========

Run signoff-4 is ``make signoff SIGNOFF_ARGS=--record`` at commit 27b6f69,
on 14 cores with patience 3. It judges the repair stage's database and GDS
of run route-5 with an empty pending list, and it is the first run of the
bench with the guarded hang check (Pingyao-CTC Verification Plan, section
2.5).

2 Result
========

Twenty-eight groups passed and one failed, in about 30 minutes, most of it
DRC (1,734 s). Its lines::

    FAIL  electrical   17 of 19 items passed, 77 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place18894/X 300.3 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place18894/X 300.3 fF (at most 300)
    PASS  slack        39 of 39 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  lvs          12 of 12 items passed, 521 s
    PASS  drc          3 of 3 items passed, 1734 s
    SIGNOFF FAIL ctc-base (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The figures that it recorded are given below.

=======================  ==============
Figure                   Value
=======================  ==============
Setup slack              +0.071 ns
Hold slack               +0.045 ns
Timed endpoints          49,695
Power, workload          69.67 mW
Wire length              4.70 m
Cell area                1.070 mm2
=======================  ==============

The own checks did not run to the end. The first of them rebuilt the repair
stage, because flow/eco.tcl had been edited while the run went on, and the
run was stopped there. No own-check figure comes from this run.

3 Diagnosis
===========

place18894 is an sg13g2_buf_1 that the repair stage did not touch. The
stage's own extraction read its load as just under 300 fF, at 2 decimal
places, and the capacitance check of the stage found no violator. Sign-off
reads 300.3 fF. The margin between the two extractions is well under 1%,
so the stage had no margin at all at the limit.

4 Fix
=====

The repair stage now upsizes every driver at 97% of its slew or
capacitance limit or more, by doubling its drive in up to three passes so
as not to load the net ahead much more, and fails if a driver is still over
a limit after its extraction. Run route-5's record gives the result.
