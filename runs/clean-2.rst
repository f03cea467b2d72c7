.. ==========================================================================
.. clean-2.rst : three revisions rebuilt from an empty build folder
.. ==========================================================================

=============
Run clean-2
=============

1 Purpose
=========

Run clean-2 is ``make signoff`` at commit f61700a in a fresh clone whose
build folder was linked to an empty folder under /var/cache. It built the
layouts of ``base``, ``eco1`` and ``eco2`` one after another on cores 0 to
7 at eight threads, and ran each revision's ``signoff run`` and five own
checks on cores 8 to 14 as soon as its layout was built. ``signoff run
--release`` on the base and on eco2, and ``make views``, ran in the same
build. A second build
of the eco1 and eco2 layouts, on the base in this machine's working build
folder, shared cores 8 to 14 during the first two hours, so the times below are longer than an idle
machine gives. The whole run took 3 hours 42 minutes.

2 Stage Times
=============

The time of each layout and sign-off step is given below.

==============================  ==========  ====================
Step                            Time (min)  Cores
==============================  ==========  ====================
base, synthesis to repair       62          0 to 7
base, sign-off and own checks   51          8 to 14
eco1, patch (9 antenna rounds)  60          0 to 7
eco1, repair                    10          0 to 7
eco1, sign-off and own checks   43          8 to 14
eco2, patch and repair          28          0 to 7
eco2, sign-off and own checks   42          8 to 14
base, ``--release``             20          8 to 14
eco2, ``--release``             18          8 to 14
views of base and eco2          4.5         0 to 7
==============================  ==========  ====================

3 Result
========

The verdicts of ``signoff run`` were::

    SIGNOFF PASS ctc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN ctc-eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN ctc-eco2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

``signoff run --release`` passed on the base with the same 30 groups. Its
DRC ran without the kit's extra rules, as the command does for a release of
over 10,000 cells. The goals open on eco1 and eco2 are their cell counts,
406 and 252 against at most 150, and stand in signoff/pending, so neither
revision is signed off. ``signoff run --release`` on eco2 failed on that
goal alone::

    FAIL  goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL ctc-eco2 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Every own
check of the three revisions passed, with the figures below.

==========================  ==============  ==============  ==============
Own check                   base            eco1            eco2
==========================  ==============  ==============  ==============
Insertion, slow (ns)        2.448           2.439           2.439
Skew, slow (ns)             0.563           0.558           0.557
Clock pins                  7,366           7,375           7,386
Utilization, final          55.8%           55.9%           56.0%
TopMetal2 shapes            0               0               0
Scan, clk_core chains       525 to 526      525 to 528      525 to 530
Scan shift length (bits)    1,578           1,584           1,590
Outputs known after reset   21              21              21
==========================  ==============  ==============  ==============

The clock check passed at every corner and mode in all three. The chains
of the revisions are less even than the base's, as implementation section
13.2 explains.

``make views`` built the GDS, abstract LEF, Liberty at three corners,
netlist, SPEF at three corners and the SDC of both modes for the base and
eco2, and its check passed for both.

4 Repeatability
===============

Every layout repeats exactly. The base's synthesized netlist and the DEF of
its final and repair stages are identical to run clean-1's. eco1's patch and
repair stage DEFs and netlist are identical to run eco1-2's, although that
run's patch stage was finished by hand from its fifth antenna round; the
make rule now runs the same nine rounds in three finishing passes. eco2's
are identical to run eco2-1's. The record check passed on all three against
runs/signoff.csv, and no new record was written.
