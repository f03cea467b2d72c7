.. ==========================================================================
.. route-5.rst : closing rounds at global route, held-wire repair stage
.. ==========================================================================

=====================
Run route-5
=====================

1 Purpose
=========

Run route-5 rebuilds the frozen RTL from the global route stage to GDS in
build/flow/base on eight threads. Two changes are tried against run route-4.
The global route stage now ends with closing rounds on its final routes
(commit b98660c), and the repair stage on the routed database routes only
the nets that it changes, with every other wire held. The repair stage took
its final form in commit 6861e2f after the trials of section 4. Placement and
the clock tree are those of run route-4, whose stamps did not change.

2 Result
========

The figures of each stage are given below. The final and repair stages read
their extraction at 1.12 times nominal capacitance at the slow corner and
0.88 at the fast one, as sign-off does.

==================================  ==============  ==============  =============  ========
Stage                               Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)  Time (s)
==================================  ==============  ==============  =============  ========
Global route, before closing        -1.203          -7.218          +0.100
Global route, after one round       +0.077          0.000           +0.100         479
Detailed route                                                                     1,617
Final, extracted by corner          +0.071          0.000           +0.045         72
Repair stage, extracted by corner   +0.070          0.000           +0.045         350
==================================  ==============  ==============  =============  ========

Global routing had no overflow, and the router ended with no marker and no
antenna violation. The final stage's extraction read no driver over a limit
but place18788 (0.31 pF on 0.30 pF), and sign-off read place18894 at 300.3 fF
as well (run signoff-4). The repair stage upsizes both and routes their nets
and the wires over them, then repairs one antenna violation in a second
session::

    FLOW ECO upsize place18788 sg13g2_buf_1 to sg13g2_buf_8
    FLOW ECO upsize place18894 sg13g2_buf_1 to sg13g2_buf_8
    FLOW ECO 4 nets to route: net18894 net18788 _030882_ _036951_
    FLOW ECO 17 nets over changed cells to route again
    FLOW ECO 58082 routed nets held
    FLOW ECO 0 router markers
    FLOW ECO antenna round: 8 cells new or moved
    FLOW ECO 1 nets to route: net18788
    FLOW ECO 10 nets over changed cells to route again
    FLOW ECO 0 router markers after the antenna round
    FLOW ECO 0 partially unannotated drivers
    FLOW ECO layout check: 12 markers, 0 of them new

The worst setup path ends at the response FIFO from host_port's source
select, and the worst hold path at the time servo's gain register.

3 Diagnosis and Fix
===================

In run route-4 the repair at global route reached +0.063 ns, and the
incremental reroute after hold repair and the antenna jumpers then took a
host read net round a macro row, to 0.40 pF behind an sg13g2_buf_1. Repair
had already run, so the stage ended at -1.203 ns. The closing rounds time
the routes as they stand at the end of the stage, resize for setup, repair
hold, upsize every driver still over a limit and reroute incrementally. One
round upsized three buffers to sg13g2_buf_8 and cleared the stage::

    FLOW CLOSING round 1: setup WNS -1.203 ns, hold WNS 0.100 ns, 5 drivers over a limit
    FLOW UPSIZE 3 drivers upsized for slew and capacitance
    FLOW CLOSING round 2: setup WNS 0.077 ns, hold WNS 0.100 ns, 0 drivers over a limit

The first attempt replaced cells by odb swapMaster and then stopped in
repair_timing with EST-0104 (inconsistent parasitics state), after 442 s.
Upsizing now goes through replace_cell and comes after repair_timing in
each round, which a short session on run route-4's global route confirmed
before this run. The upsized place18787 loads place18788's net more, which
the global-route estimate put under the limit and extraction 0.01 pF over
it.

In run route-4 the repair stage's router laid parts of double-width clock
nets again and left two open. The stage now makes every unchanged routed
net special while the router runs, with its shapes as special wires, and
puts the original wire back afterwards. On run route-4's final database the
DEF wiring of all 65,115 unchanged nets came out identical.

4 Trials of the Repair Stage
============================

Each trial started from this run's final database, in a build folder of its
own, on eight threads unless the table says otherwise.

=====  =====================================================  ==================================================
Trial  Change                                                 Result
=====  =====================================================  ==================================================
1      held wires, strongest driver, no margin                2 nets routed, clean; sign-off then read 300.3 fF
2      97% margin, doubled drive, one thread                  Metal2 short at place18788 against a held net
3      wires over changed cells routed again                  first round clean; antenna round stops, DRT-0218
4      antenna round in a second session                      three nets rerouted round diodes break antennas
5      strongest driver, Metal1 and Metal2 released           25 nets round diodes, two break antennas
6      jumpers with 30% margin; Metal1 only round diodes      clean, setup +0.070 ns, hold +0.045 ns
=====  =====================================================  ==================================================

Trial 1 is the database that run signoff-4 judged. In trial 2 the resized
cell's new pin lay under a held Metal2 wire, which the router cannot move.
In trial 3 the first round was clean, but the antenna round in the same
session found its new guides unconnected, also with the routed nets' guides
cleared and with only the diodes' boxes released, because the router keeps
the view of the block that it first read. Trials 4 and 5 routed the antenna round in
a session of its own, and the nets released round the diodes on Metal1 and
Metal2 were then long enough to break the rule themselves. Trial 6 adds
jumpers on the global routes before detailed routing, with a margin since
the global route's estimate read net18788 under the limit, and releases only
Metal1 wires round new diodes.

5 Unchecked
===========

A second antenna round is not supported and fails the stage. The global
router does not count the held wires when it estimates capacity. The
router's own check of the saved block finds 12 same-net spacing markers on
double-width clock nets that the stage never touched. The layout picture of
the repair stage is in route-5.png beside this record.
