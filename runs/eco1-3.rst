.. ==========================================================================
.. eco1-3.rst : ECO 1 patch size against the hold timeout's RTL structure
.. ==========================================================================

===========
Run eco1-3
===========

1 Purpose
=========

Run eco1-3 measured, with the patch tool of commit 7e7d31e, how the
structure of the hold timeout's RTL sets the size of the proved patch of
ECO 1. Each variant changed only the RTL part of eco/hold_timeout.patch and
kept the cycle behaviour at the block's ports. Its flat and unit-by-unit
netlists were synthesized as flow/revisions.mk makes them, and
flow/eco_patch.py ran on them against the routed netlist and places of the
base from run clean-2. No variant was placed, routed or timed, and none was
kept in the project. The unchanged patch gave 404 cells, proved in round 3
after two refuted rounds of 279 and 278 cells, with unit and flat netlists
identical to those of run clean-2.

2 Variants
==========

The table below gives each variant and the tool's result. The bench ran on
the variants v0 and v2 only.

=======  ======================================================  ========  =====  =============
Variant  Structure of the hold timeout                           Proof     Cells  Bench
=======  ======================================================  ========  =====  =============
v0       as in eco/hold_timeout.patch                            round 3   404    12 of 12 pass
v1       walk's next station and wait flag in a unit of their    round 3   359    not run
         own, the hold on a configuration write as a last mux
v2       v1 with the host request and grant in a unit of their   round 3   318    12 of 12 pass
         own and the hold-off as one gate after the grant
v3       walk writes as table requests through the arbiter       round 4   869    not run
v4       v2 with the walk entering the request stage as a        round 3   350    not run
         request, write and address
v5       v2 with the walk counted as a request                   round 4   411    not run
v6       v2 with the compare written as count at or above the    round 4   445    not run
         limit less one
v7       v2 with the hold-off at the grant input                 round 4   422    not run
v8       v2 with a hold term exactly equal to v0's               round 3   386    not run
=======  ======================================================  ========  =====  =============

A check of the bench used v2 without the host hold-off, which failed the
copy_forward run with 00000000 read where 8080188a was due. The eco2 bench
also passed with eco/guard_band.patch applied on top of v2.

v2 holds ``cf_station`` only while a configuration write waits, and equals
v0 only in reachable states, in which a found or refused entry means that
the walk is waiting. A Yosys induction of depth 5 and of depth 12 left 14 of
383 equivalence points undecided, so v2 is not proved equal to v0. The form
that is equal at every state (v8) costs 386 cells.

3 Where the Cells Go
====================

The table below divides the patch of v0 and of v2.

==========================================================  ====  ====
Part                                                        v0    v2
==========================================================  ====  ====
New registers                                               9     9
Merge-data clear and other one-gate substitutions           68    70
Fanout buffers (``front_clear`` 12, ``walk_masked`` 11)     39    34
Drive buffers (12 on new registers' scan inputs)            53    48
``cf_station``                                              60    0
Host hold-off (``held``), with the engine write enable      47    23
Offset-table row                                            48    52
``found_good``                                              23    26
Offset-table data bits 55 to 59                             17    17
Request FIFO read pointer                                   10    10
Timeout limit                                               12    12
Other                                                       18    17
Total                                                       404   318
==========================================================  ====  ====

About 200 cells of every variant are fixed by the change itself: the clear
of the 64 merge-data bits and its buffers, the buffers of the 59 mask pins,
the 9 registers and the drive buffers of their scan pins. The merge mask and
the read data meet bit by bit in the routed netlist, so no narrower point
for the clear was found.

4 Causes
========

The fifteen endpoints that the first round gets wrong (``cf_station``,
``held``, ``s1_valid`` and the request FIFO's read pointer) are not a
difference between unit and flat synthesis: their next state and reset
agree between the two on all 36 pairs. The first round takes one-gate
substitutions that are right on the random patterns because the conditions
that decide them are rare there: a configuration write of an entry is set
in 8 of 4,096 patterns, a host table request in 13 and its grant in 3. A
retry with the counterexamples among the patterns took another wrong
substitution (round 2), and round 3 copied the cones whole, about 117
cells. A substitution also changes the simulated value of every net after
it, so endpoints that it does not change can lose their match to the old
function: the offset-table row is rebuilt for that reason in v2.

5 Result
========

No structure reached 150 cells. v2 saves 86 cells but was not adopted,
because it would change both revisions' RTL and their verification for a
patch that still misses the goal by more than twice, and it is not proved
equal to the signed-off eco1 RTL. The goal stays open for eco1 at 404 cells
(runs eco1-2 and signoff-7), with 318 as the smallest proved patch that was
not laid out.
