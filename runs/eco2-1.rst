.. ==========================================================================
.. eco2-1.rst : ECO 2 (transmit guard band) on revision eco1
.. ==========================================================================

===========
Run eco2-1
===========

1 Purpose
=========

Run eco2-1 is ``make REVISION=eco2`` at commit 4998494: the transmit guard
band of the specification, section 10, as a functional patch on the repair
stage of revision eco1 (run eco1-2), and its sign-off. The flow ran on eight
threads on cores 0 to 7, sign-off on eight threads on the same cores.

2 Patch
=======

The first version of the proof refuted 228 of the 1,617 endpoints that the
first round reached, all scheduler registers that random simulation had
taken as unchanged, and built them as plain cone copies in the second
round: 1,624 cells added and 1,251 removed. z3's counterexamples for those
endpoints, added to the patterns, showed simulation the new start and skip
function, and the second round then substituted the routed start and skip
nets with the guard-band logic::

    ECO PATCH round 1: 128 cells, refuted
    proof: 228 refuted endpoints with no claim, 228 pairs missed by simulation
    proof: 64 counterexamples added to the patterns
    ECO PATCH round 2: 252 cells, proved

The 252 cells are 11 wire-time registers (``u_scheduler.wire_beats``), 35
drive buffers of long connections, 4 fanout buffers and 202 cells of logic,
most of them the 11-bit compare. No cell was removed.

3 Layout and Repair
===================

The patch routed with no router marker, one antenna round added a diode,
and the layout check found no new marker. The table below gives the stages.

=========================  ==========  ==========  ==========
Figure                     Patch       Repair      Sign-off
=========================  ==========  ==========  ==========
Setup, slow corner (ns)    -0.285      +0.104      +0.104
Hold, fast corner (ns)     +0.037      +0.037      +0.037
Cells resized              0           6           4
Time (min)                 11.4        6.6         
=========================  ==========  ==========  ==========

The picture eco2-1.png is drawn from the revision's GDS by
flow/route_image.py. It looks like the base's, since the patch changes no
macro, strap or trunk.

4 Sign-off
==========

``make signoff-revision REVISION=eco2 SIGNOFF_ARGS=--record`` (commit
e67b367) ran every check and the own checks. Every check passed but the
cell-count goal, which stands open in signoff/pending, and the figures were
recorded in runs/signoff.csv::

    PASS  equiv        6 of 6 items passed, 481 s
    PASS  drc          3 of 3 items passed, 2158 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN ctc-eco2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The table below gives the main figures against run eco1-2.

==========================  ============  ============
Figure                      eco1-2        eco2-1
==========================  ============  ============
Setup, worst (ns)           +0.016        +0.104
Hold, worst (ns)            +0.037        +0.037
Cells added, removed        406, 109      252, 0
Cells resized, moved        13, 3         4, 2
Nets routed again           1,722         768
Utilization                 55.9%         56.0%
Power, workload (mW)        69.8          69.9
Lines, branches covered     99.18, 98.95  99.19, 98.95
Mutants caught              26/30, 16/20  26/30, 16/20
==========================  ============  ============

The own checks passed: clock insertion and skew at every corner and mode
(slow 2.439 and 0.557 ns), utilization 56.0% against 70%, no TopMetal2
shape, 16 scan chains shifting 1,590 bits, and 21 outputs known after
reset.

``make revision-views REVISION=eco2`` then built the revision's hand-off
views (GDS, abstract LEF, Liberty and SPEF at three corners, netlist and the
SDC of both modes) in build/views/eco2, and their check passed.
