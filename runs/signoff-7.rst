.. ==========================================================================
.. signoff-7.rst : both ECOs rebuilt with balanced scan chains
.. ==========================================================================

=============
Run signoff-7
=============

1 Purpose
=========

Run signoff-7 is ``make signoff SIGNOFF_ARGS=--record`` at commit 7e7d31e
in this machine's working build folder. The patch tool of that commit puts
each new register into a scan chain of the fewest flip-flops on its clock,
so both revisions' patch stages were stale and were built again. The base's
stages matched their content stamps and were reused, so its layout is that
of run clean-2, and only its sign-off and own checks ran again. The layouts
ran on cores 0 to 7 at eight threads, each sign-off and its own checks on
cores 8 to 14 at seven. The run took 2 hours 2 minutes.

==============================  ==========  ====================
Step                            Time (min)  Cores
==============================  ==========  ====================
base, sign-off and own checks   42          8 to 14
eco1, patch (3 antenna rounds)  36          0 to 7
eco1, repair                    6           0 to 7
eco1, sign-off and own checks   39          8 to 14
eco2, patch (3 antenna rounds)  11          0 to 7
eco2, repair                    6           0 to 7
eco2, sign-off and own checks   41          8 to 14
==============================  ==========  ====================

2 Patches
=========

The eco1 patch was refuted twice on the fifteen endpoints of run eco1-2 and
proved in round 3 at 404 cells, the count of run eco1-2. A retry with
those endpoints' counterexamples among the patterns took another wrong
substitution (run eco1-3, section 4). The eco2 patch was proved in round 2
at 260 cells on the new eco1, 8 more than run eco2-1, because its 11
registers must join the 11 chains of 526 flip-flops. The new registers
joined the chains as below.

========  ========================  ============================
Revision  Registers                 clk_core chains after
========  ========================  ============================
base      none                      8 of 526, 6 of 525
eco1      9, one in each chain of   3 of 527, 11 of 526
          525 and 3 of 526
eco2      11, one in each chain     14 of 527
          of 526
========  ========================  ============================

The stages read as follows before and after the repair stage.

=========================  ===========  ===========  ===========  ===========
Figure                     eco1 patch   eco1 repair  eco2 patch   eco2 repair
=========================  ===========  ===========  ===========  ===========
Setup, slow corner (ns)    -1.712       +0.079       -0.327       +0.021
Hold, fast corner (ns)     -0.194       +0.033       +0.034       +0.034
=========================  ===========  ===========  ===========  ===========

3 Result
========

The verdicts of ``signoff run`` were::

    SIGNOFF PASS ctc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ctc-eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN ctc-eco2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The record group is not applicable in a run that renews the record. The
goal open on eco1 and eco2 is the count of cells added, and stands in
signoff/pending. Every own check of the three revisions passed, with the
figures below.

==========================  ==============  ==============  ==============
Figure                      base            eco1            eco2
==========================  ==============  ==============  ==============
Cells added, removed        none            407, 109        260, 0
Cells resized, moved        none            15, 5           4, 4
Nets routed again           none            1,778           790
Setup, worst (ns)           +0.070          +0.079          +0.021
Hold, worst (ns)            +0.045          +0.033          +0.034
Power, workload (mW)        69.67           69.83           69.92
IR drop, worst rail         0.11%           0.11%           0.11%
Lines, branches covered     99.29, 99.05    99.18, 98.95    99.19, 98.95
Mutants caught              27/30, 17/20    27/30, 16/20    27/30, 16/20
Insertion, slow (ns)        2.448           2.435           2.435
Skew, slow (ns)             0.563           0.555           0.555
Clock pins                  7,366           7,375           7,386
Utilization, final          55.8%           55.9%           56.0%
TopMetal2 shapes            0               0               0
Scan, clk_core chains       525 to 526      526 to 527      527
Scan shift length (bits)    1,578           1,581           1,581
Outputs known after reset   21              21              21
==========================  ==============  ==============  ==============

The chains now stay within one flip-flop of each other on every clock, so
the shift of eco1 and eco2 is 3 cycles longer than the base's, against 6
and 12 in run clean-2. The scan check, which now fails on chains of one
clock more than one flip-flop apart, fails on eco1's and eco2's netlists of
run clean-2 and passes on all three here.

The eco1 cell count is 407, one more than run eco1-2, and eco2's is 260,
8 more than run eco2-1. Both patches carry more drive buffers than before
(53 in eco1 against 42, 45 in eco2 against 35), because the chains of the
fewest flip-flops lie farther from the new registers than the nearest
chain did. In eco1, 12 of the 53 drive the scan-enable and scan-data pins
of six new registers. The scan-enable pin of a new register is taken from
the register it goes in front of, so a far chain costs a buffer on that
link too. The goals stay
missed with these figures. The figures were recorded in runs/signoff.csv.

4 Release and Views
===================

``make release`` then ran ``signoff run --release`` on both hand-off
revisions, on cores 8 to 14 at seven threads. The base passed with 30
groups in 20 minutes. eco2 failed on the size goal alone, as the pending
list cannot stand in a release::

    SIGNOFF PASS ctc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL ctc-eco2 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

``make views`` built the views of the base and eco2 from the same build
folder, and their checks passed on all 28 items of each. runs/signoff-7.png
is eco2's routed layout.

5 Rebuild From an Empty Build Folder
====================================

The layouts of the three revisions were built once more, at commit
7e7d31e, in a fresh clone whose build folder was linked to an empty folder,
with ``make signoff-layout`` for base, eco1 and eco2 in turn on cores 0 to
7 at eight threads, without sign-off. It took 59, 37 and 18
minutes. The DEF and netlist of the base's repair stage, and of eco1's and
eco2's patch and repair stages, are byte-identical to those signed off
above. eco2's GDS files are equal record by record once the dates in the
library and structure headers are left out.
