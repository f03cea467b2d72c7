.. ==========================================================================
.. signoff-9.rst : base and both ECOs of the mended RTL
.. ==========================================================================

=============
Run signoff-9
=============

1 Purpose
=========

Run signoff-9 lays out and signs off the base and both ECO revisions of the
RTL mended for the seven faults of release 1.1. It starts from the second
base layout of run signoff-8 (47% floorplan, commit f919101) at its clock
tree stage, and answers the three stops that run left: the fanout of the
clk_host root buffer, and ECO 1's patch stage. The layouts ran in clones
of the repository with build folders under /var/cache, at eight threads on
cores 0 to 7, and the sign-off of each revision with ``make signoff-checks
SIGNOFF_ARGS=--record`` at seven threads on cores 8 to 14.

2 First Base Layout
===================

The clock tree stage now splits a tree net whose buffer drives more than
the fanout limit (commit a61ce76). It split clk_host's root net into two
nets of eight loads::

    FLOW CLOCK SPLIT clknet_0_clk_host            clock_split_buf_0 drives 8 of 16 loads
    FLOW CLOCK SPLIT clknet_0_clk_host            clock_split_buf_1 drives 8 of 16 loads

The stages from the tree on are given below.

==================================  ==============  =============  ========
Stage                               Setup WNS (ns)  Hold WNS (ns)  Time (s)
==================================  ==============  =============  ========
Clock tree, after repair            +0.161          +0.059         84
Global route, after repair          +0.103          +0.100         1,218
Detailed route                                                     1,590
Repair stage, extracted by corner   +0.182          +0.033         193
==================================  ==============  =============  ========

``signoff run`` passed 28 groups, DRC, LVS, IR drop and electrical among
them, and failed two::

    fail port_skew/func/slow_1p08V_125C/clk_core: 0.51134 ns (at most 0.5),
    u_engine.flags[3]_reg/CLK at 2.459, mean 1.947; 2 of 497 port registers over

The other failure was the record check, whose figures were those of
release 1.1. The own clock check failed at the slow corner in both modes::

    FAIL slow func  skew: 0.930 ns over 7540 register and 8 macro clock pins, at most 0.600 ns

The latest sink was u_engine.refresh_cycles[16]_reg at 2.639 ns and the
earliest u_link_memory.u_a_odd.row[2]_reg at 1.709 ns. The late sinks lay
below 17 leaves between x = 780 and 920 um and y = 740 and 1,030 um, all
fed by clknet_6_26__leaf_clock_trunk_4_regs. Global routing had sent that
net, with the clock's layers Metal4 and Metal5 and double width and
spacing, west to x = 122 um and back: 2,243 um of wire for a half-perimeter
of 338 um, which put about 0.5 ns on the path to its loads. Seven more tree
nets were over twice their half-perimeter. The two port registers,
u_engine.flags[0] and [3], are the ends of two scan chains and drive scan
outputs, and they sat on one of those leaves (clknet_leaf_122).

3 Clock Balance
===============

Two changes answer section 2 (commits fd53953 and 9ea5998):

- The final stage lays each tree net longer than twice its half-perimeter
  plus 150 um again, at single width with every other wire held, before
  fill and extraction. A first form did this in the repair stage and read
  the extracted wires a second time, which crashed repair_timing with
  signal 11.
- The repair stage of the base moves each register more than 0.28 ns from
  its clock's mean arrival, and each port register more than 0.40 ns from
  it, to the nearest leaf within 150 um whose registers lie within 0.15 ns
  of the mean and that has room below the fanout limit.

The final stage laid eight nets again, with no router marker::

    FLOW CLOCK net clknet_6_26__leaf_clock_trunk_4_regs now 855 um
    FLOW CLOCK net clknet_6_40__leaf_clock_trunk_4_regs now 1709 um

The other six stayed within 2% of their length. The repair stage then
moved u_link_memory.u_a_odd.row[2]_reg, 0.314 ns early on a leaf of its
own, and seven of the eight write and read registers of
u_link_memory.u_b_odd on clknet_leaf_775 (0.340 ns late). The eighth,
u_link_memory.u_b_odd.rdata[26]_reg, found no leaf within 150 um and
stayed. The port registers of section 2 were within 0.40 ns after the
second lay, so none moved. The own clock check of the second base layout
gave the figures below.

=======  ======================  ======================  ======
Corner   Insertion, first        Insertion, second       Limit
=======  ======================  ======================  ======
slow     2.639 ns                2.385 ns                2.7 ns
typical  1.809 ns                1.585 ns                2.7 ns
fast     1.334 ns                1.130 ns                2.7 ns
=======  ======================  ======================  ======

The skew at each corner is given below.

=======  ======================  ======================  ======
Corner   Skew, first             Skew, second            Limit
=======  ======================  ======================  ======
slow     0.930 ns (fail)         0.498 ns                0.6 ns
typical  0.724 ns (fail)         0.372 ns                0.6 ns
fast     0.586 ns                0.296 ns                0.6 ns
=======  ======================  ======================  ======

4 Base Sign-off
===============

The second base layout (layout commit 9ea5998) ended at setup +0.166 ns and
hold +0.043 ns in the flow. ``signoff run`` with ``--record`` gave::

    SIGNOFF PASS ctc-base: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The main figures of its report are given below.

=============================  ======================
Figure                         Value
=============================  ======================
Setup slack, slow corner       +0.166 ns
Hold slack, fast corner        +0.043 ns
Port skew, worst               0.246 ns
clk_core skew (sign-off)       0.474 ns
Static IR drop                 1.47 mV (0.12%)
Power, workload, typical       71.4 mW
Utilization                    57.0%
Die                            2,333.28 x 1,557.36 um
Cells without buffers          44,531
DRC, LVS, router markers       0, clean, 0
Coverage, lines and branches   99.32%, 99.20%
Mutants, all and control       28 of 30, 16 of 20
=============================  ======================

A first ``make signoff-checks`` of this layout failed every group that reads
the layout, because the clone had no ``build`` link and the configuration
names its files there; it was run again with the link. The own checks gave
the results below.

===================  ============================================================
Check                Result
===================  ============================================================
clock-check          pass (section 3)
utilization-check    pass, 57.0%
gds-check            pass, no TopMetal2 shape
scan-check           16 chains of 538, 539 and 306 flops; 484 flops without a
                     reset value; pass with the check of commit 8bb37e3, fail
                     before it on chains 12 and 14 (91 and 62 bits)
xcheck               **fail**: scan_out[13:0] and scan_out[15:14] unknown after
                     reset
===================  ============================================================

The xcheck failure is the netlist's, not the bench's. In functional mode
scan_out[i] carries the last flop of chain i, and the RTL ties the scan
outputs low. Chain 14 ends on u_request_fifo.storage[3][42]_reg, a FIFO word
that has no reset since the reset mend, and the clk_core chains end on
registers that load SRAM or FIFO data, which is unknown until written
(u_tx_memory.u_copy0.rdata[0]_reg on chain 13, for example). Gating each
scan output with test_mode at scan insertion would give the RTL's zeros; it
was not done in this run.

5 ECO 1 Patch
=============

The patch tool stopped in run signoff-8 because the routed netlist, a flat
synthesis, keeps u_request_fifo.rd_gray[2]_reg where the unit-by-unit
synthesis of the same RTL keeps rd_bin[2]_reg, the equal top bit of the
binary read count (and likewise in u_response_fifo). The plain copies of
eco1's host hold-off logic read rd_bin[2], which the tool then added as a
new register, and the proof against the flat synthesis of eco1, which
reads rd_gray[2], refuted them. The tool now matches a routed register that
the unit netlist lacks by its logic in the flat synthesis of the new RTL,
proves the match against it, and rebuilds the routed register from its
twin where the twin changes (commit a9e5b1c). On the base of this run it
proved eco1's patch in four rounds::

    ECO PATCH round 4: 464 cells, proved
    ECO PATCH: 464 cells added, 111 removed, 165 pins disconnected, 1540 connected

6 ECO 1 Repair
==============

The repair stage of eco1 sizes for setup inside an incremental global
route, because repair_timing otherwise stops with signal 11 on a patched
database. Its first three forms missed setup on paths from
u_offset_table.u_sram.rdata[45]_reg and u_engine.u_lookup.cf_station[1]_reg
through the patch's host hold-off logic into u_request_fifo.rd_gray[1] and
[2]. The table below gives each form, with the slack that repair_timing
read at its end and the slack of the extracted layout.

=========  ===============================================  ==========  ==========
Commit     Repair                                           Read (ns)   Extracted
=========  ===============================================  ==========  ==========
a9e5b1c    sizes and pin swaps, margin 0.1 ns               +0.073      -0.277 ns
e636397    margin 0.30 ns, buffers allowed                  stopped     not built
9a3ee8a    sizes and pin swaps, margin 0.40 ns              +0.160      -0.306 ns
e293239    slow drivers first, then as above                +0.244      +0.007 ns
=========  ===============================================  ==========  ==========

With buffers allowed, repair_timing stopped with RSZ-0074 (no tree from
the global routes of net _006133_). Inside the incremental global route,
repair_timing times each net that a
move touches on its global route, and reads the long detailed routes of
those nets short. It never sized the drivers of the worst path, whose two
first stages took 0.94 ns each into 0.18 pF (rdata[45]_reg and _080191_).
The fourth form first gives each driver slower than 0.5 ns whose pin has
less slack than the margin the strongest cell of its kind, on the
extracted wires; that took 47 cells, _080191_ from sg13g2_inv_1 to
sg13g2_inv_8 among them. The stage then ended at setup +0.007 ns and hold
+0.053 ns.

7 ECO Sign-off
==============

ECO 2's written script found u_scheduler.frame_rx_bits[3] at 8 loads on
eco1's database, one more than its new gates left room for, so the script
now hands the new loads and the register's nearest old load to a buffer of
their own (commits 7a063a8 and b930312)::

    GUARD BAND: u_scheduler.frame_rx_bits\[3\] hands 2 loads to eco2_tap_0
    GUARD BAND: 114 cells added, 18 removed

Both revisions were built at commit e293239 and judged by ``signoff run``
with ``--record`` at seven threads, eco1 on cores 0 to 6 and eco2 on cores
8 to 14. The verdicts were::

    SIGNOFF OPEN ctc-eco1 (not signed off): 29 passed; open: goals; not
    applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ctc-eco2: 30 passed; not applicable: rebuilt, levels,
    faults, record

The figures are given below.

=============================  ========================  ========================
Figure                         eco1                      eco2
=============================  ========================  ========================
Cells added, removed           465, 111 (goal 150)       114, 18
Cells resized, moved           56, 21                    0, 0
Setup, slow corner             +0.007 ns                 +0.004 ns
Hold, fast corner              +0.053 ns                 +0.054 ns
Port skew, worst               0.246 ns                  0.247 ns
Static IR drop                 0.12%                     0.12%
Power, workload, typical       71.6 mW                   71.7 mW
Coverage, lines and branches   99.22%, 99.10%            99.22%, 99.10%
Mutants, all and control       28 of 30, 16 of 20        27 of 30, 16 of 20
Utilization                    57.2%                     57.2%
=============================  ========================  ========================

Equivalence, the frozen pins, outline, clock tree and TopMetal1, DRC and
LVS passed in both. The own checks gave the same results in both
revisions: clock (slow insertion 2.384 ns and skew 0.497 ns in eco1,
0.496 ns in eco2), utilization, GDS and scan pass (clk_core chains of 539
or 540 flops in eco1 and 540 in eco2), and the four-state check fails on
the scan outputs as in the base (section 4).

8 What Did Not Run
==================

The revisions were built by ``make signoff-layout`` and judged by the
``signoff run`` command line of ``make signoff-checks`` and the own checks'
make targets, in three clones, because the flow changed during the run
and a clone cannot take a new commit while a make runs in it. ``make
signoff`` end to end in one empty build folder was not run at the final
commit. ``make views`` and ``make release`` were not run.

9 Result
========

The base and eco2 of the mended RTL are signed off with SIGNOFF PASS, and
eco1 is open on the ECO size goal alone. The four-state check fails on all
three netlists, so no release of this RTL is declared.
