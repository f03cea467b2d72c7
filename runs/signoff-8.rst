.. ==========================================================================
.. signoff-8.rst : layout of the RTL mended for seven faults
.. ==========================================================================

=============
Run signoff-8
=============

1 Purpose
=========

Run signoff-8 lays out the RTL mended for the seven faults of release 1.1
(commits 99cc314 to 560edeb) and is to sign off the base and both ECO
revisions on it. The base was laid out in a clone of the repository
(/work/run1, build folder under /var/cache) with ``make signoff-layout
REVISION=eco1`` on cores 0 to 7 at eight threads, and signed off with
``make signoff-checks REVISION=base SIGNOFF_ARGS=--record`` on cores 8 to 14
at seven. This record covers the first base layout, the four flow changes
that it led to, and the stop of ECO 1's patch stage. The second base
layout was still running when this record was written.

2 First Base Layout
===================

The first layout ran at commit 99a2d31, with the repair stage at commit
76a01a5. The figures of each stage are given below, at the slow corner for
setup and the fast corner for hold.

==================================  ==============  =============  ========
Stage                               Setup WNS (ns)  Hold WNS (ns)  Time (s)
==================================  ==============  =============  ========
Synthesis, cells without buffers    44,531 cells                   63
Clock tree, after repair            +0.130          +0.062         125
Global route, after repair          +0.102          +0.100         2,089
Detailed route                                                     2,654
Final, extracted by corner          +0.243          +0.060         176
Repair stage, extracted by corner   +0.261          +0.060         179
==================================  ==============  =============  ========

Detailed routing ended with no marker and the repair stage's three antenna
rounds with none (2, 1 and 0 violations). ``signoff run`` then gave::

    SIGNOFF FAIL ctc-base (not signed off): 25 passed; failed: ir, drc, lvs,
    goals; not applicable: frozen, rebuilt, levels, faults, record

- goals: the die came to 3,707,530 um2 (2,357.76 x 1,572.48 um) against
  at most 3,655,000 um2. The floorplan sizes the core at a starting
  utilization of 46%, and the mended RTL has 23,743 um2 more cells than
  release 1.1's (750,871 against 727,128 um2).
- drc, lvs: no GDS was judged, because ``make signoff-layout
  REVISION=eco1`` builds the base only up to its repair-stage database.
- ir: a VSS feed point at (2,330.2, 52.5) um lay on no wire, because
  signoff/ctc.power.toml still held the feed points of release 1.1's grid.

runs/signoff-8.png is the repair stage's layout, streamed from its DEF
outside the flow. Every other group passed, among them equiv, crossings
(5 of 5), slack (39
of 39), electrical, gatesim (24 of 24), coverage and mutants. The own
clock check passed at every corner: slow 2.317 ns of insertion and
0.491 ns of skew over 7,540 register and 8 macro clock pins. The other own
checks did not run (section 4).

3 Flow Changes
==============

The table below gives each change, what it answered and its commit.

==========  ==================================================  ================================================
Commit      Change                                              Cause
==========  ==================================================  ================================================
f2ac975     ABC's wire-load model pinned to 50k in a run-time   the walk's mend took the netlist past 317,520
            copy of the Liberty                                 um2, where the area-chosen model steps to 100k;
                                                                synthesis grew from 58,077 to 94,961 cells
99a2d31     Metal5 global-route adjustment 0.10 in place of     the first global route ended with one Metal5
            0.15                                                track too many in one gcell at (1,390, 410) um
                                                                after 50 congestion iterations
a8f13aa,    a register fixed at a macro pin (FIRM) that the     u_link_memory.u_a_odd.rdata[4]_reg, upsized to
76a01a5     repair stage upsizes is legalized and its wires     sg13g2_sdfrbp_2 near its slew limit, overlapped
            laid again                                          its tie cell and check_placement stopped the
                                                                stage (DPL-0033)
59a3960,    starting utilization 47%, and the IR feed points    section 2
d66a1b3     written again from the new grid
==========  ==================================================  ================================================

At 47% the floorplan gives a core of 2,297.76 x 1,519.56 um and a die of
2,333.28 x 1,557.36 um (3,633,757 um2), at 46.9% starting utilization.

4 What Did Not Run
==================

The own checks after the clock check did not run. The commit of the 47%
floorplan was pulled into the clone while ``make signoff-checks`` was
still in its loop of own checks, and ``make utilization-check`` then
began to rebuild the placement with seven threads in the same build folder
as the second layout. Both were stopped, and the second layout was started
again from global placement at commit f919101, whose flow is that of
59a3960.

5 ECO 1 Patch
=============

ECO 1's patch stage on the first base layout stopped after three rounds of
the patch tool (596, 604 and 890 cells, each refuted)::

    ECO PATCH ERROR: endpoint reg u_offset_table.u_sram.mem_enable_reg is
    not proved even as a plain copy

The endpoints refuted without a claim were u_host_port.held[0],
u_host_port.held[1], u_host_port.s1_valid and
u_offset_table.u_sram.mem_enable. A comparison of eco1's unit-by-unit
synthesis with its flat synthesis, made outside the flow, shows the two
netlists differ on these four endpoints. Each counterexample sets
core_ready together with a memory's clearing register, or a request FIFO
pointer with core_ready and u_host_up_sync, which are states that the
design does not reach. The patch tool's plain copies are taken from the
unit-by-unit netlist and proved against the flat one, so they cannot be
proved here. Among the signals that both netlists name, the request
FIFO's output is the first to differ under the counterexample, in which
the unit netlist shows a request valid (hreq_rd_valid) whose word 0 has
bits 82 to 84 set. Which step of the flat synthesis makes the difference is
not found yet. ECO 2 is built on eco1's database, so neither ECO revision was
laid out.

6 Second Base Layout
====================

The second layout, at 47% starting utilization and commit f919101, took
80 minutes from global placement to GDS. Its figures are given below.

==================================  ==============  =============  ========
Stage                               Setup WNS (ns)  Hold WNS (ns)  Time (s)
==================================  ==============  =============  ========
Placement, ideal clocks             +0.090          -0.270
Clock tree, after repair            +0.161          +0.059         137
Global route, after repair          +0.105          +0.100         1,571
Detailed route                                                     1,991
Final, extracted by corner          +0.269          +0.001         162
Repair stage, extracted by corner   +0.269          +0.030         286
==================================  ==============  =============  ========

Global routing ended with no overflow, detailed routing with no marker and
the antenna rounds with none (2 and 0 violations). ``make signoff-checks
REVISION=base`` on all fifteen cores passed every group that had ended when
this record was written, lvs, ir, equiv, slack, gatesim and mutants among
them, but electrical::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_host/X 16 (at most 8)

The clk_host tree (612 sinks, an H-tree) has a root buffer with 16 loads
in this placement; the clock tree stage splits only leaves over the limit.
DRC and the own checks had not ended.

7 Result
========

The mended RTL meets timing at the first layout with more slack than
release 1.1 (+0.261 against +0.070 ns of setup) and passes every check of
sign-off that could judge it but the die-area goal, which the 47%
floorplan answers. No revision of the mended RTL is signed off in this
run yet.
