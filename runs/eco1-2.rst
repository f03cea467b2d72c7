.. ==========================================================================
.. eco1-2.rst : ECO 1 (hold timeout), proved patch, layout and sign-off
.. ==========================================================================

===========
Run eco1-2
===========

1 Purpose
=========

Run eco1-2 builds revision eco1 again after run eco1-1 failed equivalence on
15 registers, and signs it off. The flow ran on eight threads on cores 0 to
7, sign-off on seven threads on cores 8 to 14. The layout was built at
commit 959a66d, its last patch-stage steps and its repair stage at commit
b6c15fd and the flow of commit 4998494 (section 4).

2 Patch
=======

flow/eco_patch.py now proves what simulation proposes (implementation
section 13.2). Against the revision's flat synthesis, the first round's
patch of 269 cells was refuted on the same 15 registers that sign-off had
named in run eco1-1 (``cf_station[0..6]``, ``held[0..1]``, ``s1_valid``,
``rd_bin[0..1]``, ``rd_gray[0..2]``), each reached by a one-gate net
substitution that 4,096 random patterns had taken as right. The second
round built those endpoints without substitutions and was proved on all
2,797 endpoints that it reaches::

    ECO PATCH round 1: 269 cells, refuted
    ECO PATCH round 2: 404 cells, proved

The table below gives the patch's cells by purpose.

=======================================  =====
Purpose                                  Cells
=======================================  =====
New registers                            9
Clear of the merge data (64 bits)        64
Fanout buffers (limit of 8)              22
Drive buffers of long connections        42
Other logic                              267
Total                                    404
=======================================  =====

A first layout of this patch (commit aa14f21) read -4.14 ns of setup after
the patch stage. Its worst nets ran 880 to 1,040 um for 170 to 340 um
between their pins, because new cells placed at the middle of what they
connect were legalized on both sides of the offset-table SRAM, and weak
cells drove the detours (0.2 pF on a sg13g2_nor2_1). The tool now moves a
cell out of a macro to the side nearest its connections and puts a
sg13g2_buf_8 beside the driver of any new connection that spans more than
400 um or runs round a macro. The patch stage then read -1.258 ns.

3 Routing and Antenna Rounds
============================

The patch stage needed nine rounds, listed below. Round 1 spent 33 minutes
on seven shorts between rerouted and held wires, which it handed on.

=====  =============================================  ======================
Round  Found                                          Result
=====  =============================================  ======================
1      25 violations, 2 marker nets                   6 markers handed on
2      2 violations, 8 marker nets                    clean routing
3, 4   1 violation (``net15406``, ratio 201.3)        diode, rerouted
5      clean                                          finish: 2 new layout
                                                      markers
6, 7   2 nets handed on, then clean                   finish: 1 new spacing
                                                      marker to a held net
8, 9   both nets of that marker, then clean           finish passes
=====  =============================================  ======================

The stage had stopped after round 4 under the earlier limit of four rounds,
although round 4 had repaired the last violation, because a round only
checks the rounds before it. Rounds 5 to 9 and the three finishing passes
were then run by hand, in the order and with the scripts that the make rule
of commit b6c15fd runs, and the stage's stamp was renewed without a rebuild.
The patch tool of commit 4998494 writes a byte-identical patch for eco1
(checked with ``cmp``), so its stamp was renewed the same way. A rebuild of
eco1 from an empty build folder has not been run to confirm that the stage
repeats.

4 Repair
========

The repair stage (flow/eco_revision.tcl) ran setup repair again, which had
crashed in run eco1-1. With the global router started around it,
``repair_timing -setup`` sized 13 cells and reached -0.005 ns at the
stage's extraction, which sign-off read as -0.039 ns. Repairing to a margin
of 0.1 ns with its last-gasp sizing gave the figures below.

=========================  ==========  ==========  ==========
Figure                     Patch       Repair      Sign-off
=========================  ==========  ==========  ==========
Setup, slow corner (ns)    -1.258      +0.016      +0.016
Hold, fast corner (ns)     -0.179      +0.037      +0.037
Cells resized              0           16          11
Hold buffers               0           2           2
=========================  ==========  ==========  ==========

5 Sign-off
==========

``make signoff-revision REVISION=eco1 SIGNOFF_ARGS=--record`` (commit
e67b367) ran every check and the own checks. Every check passed but the
cell-count goal, which stands open in signoff/pending, and the figures were
recorded in runs/signoff.csv::

    PASS  equiv        6 of 6 items passed, 481 s
    PASS  frozen       7 of 7 items passed, 342 s
    PASS  drc          3 of 3 items passed, 2180 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN ctc-eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The table below gives the main figures against run signoff-6 of the base.

==========================  ============  ============
Figure                      signoff-6     eco1-2
==========================  ============  ============
Setup, worst (ns)           +0.070        +0.016
Hold, worst (ns)            +0.045        +0.037
Cells added, removed        none          406, 109
Cells resized, moved        none          13, 3
Nets routed again           none          1,722
Utilization                 55.8%         55.9%
Power, workload (mW)        69.7          69.8
Lines, branches covered     99.29, 99.05  99.18, 98.95
Mutants caught              27/30, 17/20  26/30, 16/20
==========================  ============  ============

The own checks passed: clock insertion and skew at every corner and mode
(slow 2.439 and 0.558 ns), utilization 55.9% against 70% from the base's
floorplan, no TopMetal2 shape, 16 scan chains holding all 7,975 flip-flops,
and 21 outputs known after reset. The first run of the own checks failed
the utilization check, which looked for a floorplan in the revision's own
folder, and now reads the base's.

Mutant 28, new with this revision's RTL (the offset table's host grant not
held off by an engine write in the same cycle), survives the bench and has
no test yet.
