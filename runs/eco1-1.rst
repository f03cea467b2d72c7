.. ==========================================================================
.. eco1-1.rst : ECO 1 (hold timeout) on the routed base
.. ==========================================================================

===========
Run eco1-1
===========

1 Purpose
=========

Run eco1-1 is ``make REVISION=eco1 patch`` at commit b7e0524 and the
attempts before it: the hold timeout of the specification, section 9, as a
functional patch on the signed-off repair stage of the base, against the goal
of at most 150 cells added and 400 moved. The flow ran on eight threads on
cores 0 to 7.

2 Size Attempts
===============

Three ways of building the patch and two RTL structures were tried, each
counted by flow/eco_patch.py against the routed base before timing repair.

==  =================================================  ===========  =======
#   Patch method and RTL                               Cells added  Removed
==  =================================================  ===========  =======
1   new cones copied from a flat resynthesis           more than    \
                                                       1,300
2   cones from unit-by-unit synthesis, cut at routed   871          426
    nets (first RTL)
3   as 2, with one-gate substitutions on shared nets   364          78
    and forced old nets (first RTL)
4   as 3, second RTL (walk port on the table wrapper,  159          24
    clear flag carried with each word)
5   as 4, with fanout buffers to the limit of 8        189          24
==  =================================================  ===========  =======

Flat resynthesis merges and removes registers differently after any RTL
change (two edge registers of pair 0 and 2 appeared that the base had
removed), so the patch compares unit-by-unit netlists. The first RTL widened
the table's address and data paths and a per-pair clear, which method 3
built with 64 one-gate substitutions on the merge data and about 300 copied
cells. The second RTL reuses the base's table request and address logic and
puts the count write through a walk port of the SRAM wrapper, leaving the
64 merge-data gates, nine new registers and 65 copied cells. The nets of the
new clear flag and the mask register reach 64 and 59 loads, so 30 buffers
follow. The clear of 64 merge bits alone takes 64 cells, because the base's
merge logic has no net that carries the new-data select of one bit, so the
goal of 150 is not reached with this base netlist.

3 Layout
========

The first layout (commit b7e0524 with the fanout-buffer fix) placed the 189
cells with every other cell locked and routed the nets whose pins changed,
with the others held. Its routing left one router marker, which the antenna
rounds took over, so the rounds worked as designed::

    FLOW PATCH 1 router markers
    FLOW ECO antenna round 1: 16 violations, 2 nets with router markers
    FLOW ECO antenna round 2: 2 violations, 2 nets with router markers
    FLOW ECO antenna round 3: 0 violations, 0 nets with router markers

Its repair stage added two hold buffers and ended at setup -0.285 ns and
hold +0.029 ns. ``repair_timing -setup`` stopped with signal 11 at its first
move on this database, with the full move list, without buffer removal and
with size-up alone, while hold repair ran; the revisions' repair stage now
leaves setup repair out. The sign-off run on this layout was stopped once
these had shown::

    FAIL  structure    fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (_086334_, _100328_, eco1_cell_205, eco1_cell_207 and 2 more), (_090138_, eco1_cell_191, eco1_cell_217, eco1_cell_219)
    ERROR equiv        error run: files.synth: there is no file build/flow/eco1/1_synth.v
    FAIL  electrical   fail fanout/func/slow_1p08V_125C: 4 pins over; worst place19131/X 9 (at most 8), place19740/X 9 (at most 8)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.28519 ns (at least 0), u_time.u_cycle.cycle_start_reg/Q to u_request_fifo.rd_gray[1]_reg/D
    PASS  placement, antenna, grid, parasitics, crossings, corners, bench

The loops came from substitutions whose new signal read nets that the
substituted net drives, and the fanout misses from equal routed nets that
already drove eight loads. The tool now undoes such substitutions, checks
the patched netlist for loops, prefers equal nets with room for a load,
and the flow builds the revision's flat synthesis for the equivalence check.

The second layout (commit 127fd14) added 232 cells and removed 49. The
patch's routing left one marker; the rounds found 25 violations and the
marker's two nets, then 2 violations, then none. Without the rejected
substitutions the table row address is built from copied gates placed
between the engine and the offset table, whose long wires give setup
-3.328 ns after the patch and -1.794 ns after the repair stage's upsizing
(``eco1_cell_321`` drives 0.195 pF at 1.9 ns of slew); hold ended at
+0.032 ns.

=====================  ============  ============
Figure                 Layout 1      Layout 2
=====================  ============  ============
Cells added by patch   189           232
Cells removed          24            49
Antenna rounds         3             3
Setup WNS, slow        -0.285 ns     -1.794 ns
Hold WNS, fast         +0.029 ns     +0.032 ns
Combinational loops    2             see section 4
=====================  ============  ============

4 Sign-off of the Second Layout
===============================

``signoff run --only design,size,equiv,structure,frozen,goals,electrical,slack,placement,antenna,routing``
on the second layout ended::

    PASS  size, structure, placement, antenna, routing
    PASS  frozen       7 of 7 items passed (clock_tree: frozen.except allows 9 changes)
    FAIL  equiv        fail registers: 15 of 7975 registers' next states differ from the synthesised netlist: u_engine.u_lookup.cf_station[0]_reg, ...
    FAIL  slack        fail setup/func/slow_1p08V_125C: -1.7943 ns, u_engine.u_lookup.cf_station[1]_reg/Q to u_offset_table.u_sram.row[2]_reg/D
    FAIL  electrical   fail fanout: u_engine.u_lookup.cf_station[1]_reg/Q 9 (at most 8)
    FAIL  goals        cells_added 234 (at most 150)
    SIGNOFF FAIL ctc-eco1 (not signed off)

The figures were 234 cells added, 49 removed, none resized and none moved,
and 1,089 nets routed again. Pins, pin order, outline, the clock tree apart
from its nine new sinks, and the TopMetal1 straps are unchanged.

The 15 registers whose next state differs are exactly those whose data the
tool built by forcing the old net with one new signal (``cf_station``,
``u_host_port.held`` and ``s1_valid``, ``u_request_fifo.rd_bin`` and
``rd_gray``), so that step, or a net it matched by simulation alone, is
wrong in at least one pattern that the 4,096 random ones missed. This layout
is not a valid ECO either. The register ``u_engine.g_pair[0].u_last.data[0]``
of the flat resynthesis has no partner, as expected, because the base's
synthesis removed it.

5 Open
======

- The patch tool's forced-net step gives wrong next states on 15 registers;
  its matches should be proved (by SAT on the two cones) before use.
- Setup: the copied row-address cone is placed between the engine and the
  offset table; repair_timing -setup crashes on the patched database.
- Size: 189 to 234 cells against 150 in every attempt.
- The rest of sign-off (gate simulation, crossings, power, IR, DRC, LVS,
  record) was not run on either layout.
