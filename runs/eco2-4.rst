.. ==========================================================================
.. eco2-4.rst : ECO 2 as a written gate-level change script
.. ==========================================================================

===========
Run eco2-4
===========

1 Purpose
=========

Run eco2-4 is the fourth attempt at the size goal of ECO 2 (at most 150
cells added), and differs in method from runs eco2-1 to eco2-3: the patch
is a written gate-level change script, eco/guard_band_cells.tcl
(implementation, section 13.6), not the patch tool's output. The RTL, model
and bench parts of eco/guard_band.patch are unchanged, so the revision's
function, its flat synthesis and its bench results are those of release
1.0. The run has two parts:

- trials of the script on the eco1 database of run signoff-7, with the
  patch and repair stages run by hand in the make rules' order at six
  threads on cores 8 to 13, and a ``signoff run`` of the last trial on
  cores 8 to 14;
- ``make signoff SIGNOFF_ARGS=--record`` at commit 2783ee3 from a fresh
  clone with an empty build folder, which built base, eco1 and eco2 in turn
  on cores 0 to 7 at eight threads and signed each off on cores 8 to 14.

2 Patch by Part
===============

The table below gives the patch of release 1.0 (run signoff-7, the patch
tool) against this one.

======================  ==========  ==========  ====================================
Part                    signoff-7   eco2-4      Structure in eco2-4
======================  ==========  ==========  ====================================
Registers               11          11          ``u_scheduler.wire_beats``
Wire time               202 (with   54          incrementer with the 8 at bit 3,
                        the                     ripple adder, minimum of 18 on bits
                        compare)                4 to 0 only
Compare                             42          zero test of bits 24 to 16, test of
                                                27 on bits 4 to 0, mux tree of
                                                depth five on bits 15 to 5
Drive buffers           45          5           S[9:5] to their registers
Fanout buffers          2           0
Cells added             260         112
Cells removed           0           13          the window test, which drives
                                                nothing after the rewiring
Cells moved             4           0
======================  ==========  ==========  ====================================

The five drive buffers (sg13g2_buf_2) drive bits 9 to 5 of the adder's sum
about 1,000 um from above the SRAM row to their registers below it.
Their xor2 cells exist only at size 1 in the kit, and at that load an xor2
passes 2.2 ns of transition at the slow corner against the Liberty limit of
2.5 ns. Every other long net is driven by a cell of size 2: the minimum
stage's nor2b and or2 cells for bits 4 to 0, the adder's carry and2 for bit
10, and the mux2 that carries "not greater" to the start and skip gates. A
scratch script that was not kept in the project found no routed wire of a
new net over an SRAM in the final layout, so the registers' data inputs
pass between or around the SRAMs.

The eleven registers join one chain, scan_in[10], in a row between
``u_scheduler.slot_end[18]`` and ``u_scheduler.remaining[6]``. 21 registers
then move between neighbouring chains, each out of one link and into a
link of the next chain that passes beside it, so that all fourteen clk_core
chains hold 527 flip-flops and the shift stays 1,581 bits. The moves take
1,984 um of scan wire less than the links that they replace (68 links
changed; flow/eco_scan.py's report). Scan enable, reset and clock come
from nets near each register with room under the fanout limit, so no
fanout buffer is needed.

3 Trials
========

Each trial was the patch stage on eco1's database, with its timing read on
the routed patch from extracted wires in a session of one corner and mode.
The last column is the slack at the skip gate's input, the worst new path.

=====  ===========================================================  =====  ==========
Trial  Change                                                       Cells  Skip (ns)
=====  ===========================================================  =====  ==========
1      compare at x 1,720 um, registers at the channel's mouth,     110    -0.149
       OR form of the high bits
2      registers beside the compare; "not greater" tree with nor4   105    -0.544
       equal terms; a21oi_2 drives frame_fits
3      compare and registers in the free rows below the remaining   110    -0.138
       window (0 to 20% of the area taken), buffers for S[9:5]
4      nand and nor equal terms, a mux2_2 drives "not greater" to   112    +0.107
       an a21oi_1 beside the start and skip gates
=====  ===========================================================  =====  ==========

Trial 1 also put nine loads on three frame registers (rx_bits[2] and [9],
rwr_words[6]); the script now reads the second output of two of them and
takes the adder's carry from the incrementer's bit, and fails if a read net
passes eight loads. In trial 2 legalization put two registers above the
slot-table SRAM, where the rows near the compare were full, and their
outputs carried 0.129 pF across it. In trial 3 the nor4 equal terms took
0.50 ns and frame_fits 0.70 ns over 0.129 pF.

A scratch simulation of trial 4's routed netlist with the patch tool's
simulator, against the RTL's two expressions, found no mismatch in 4,096
random patterns and 1,024 directed ones (135 payloads under 10 beats, 11
windows filled exactly). It was not kept in the project; the proof is
sign-off's equivalence check.

4 Repair Stage
==============

Trial 4's patch stage ended at +0.065 ns of setup at the slow corner on
eco1's path to ``u_offset_table.u_sram.din[59]``, 14 ps less than in eco1,
with the new paths at +0.107 ns or more. Three antenna rounds cleared five
antenna violations with nine diodes (the nets were wire_beats[0]'s data and
four routed nets whose pins the patch changed). The repair stage then found
three eco1 endpoints under its setup margin of 0.1 ns, resized one cell
and swapped the pins of four, and after their nets were routed again the
din[59] path read -0.001 ns. Revision eco2 therefore leaves setup repair
out of its repair stage (flow/revisions.mk, ECO_SETUP_REPAIR=0, which its
stamp carries); hold repair stays. The trial's repair stage then changed
nothing and ended at +0.065 ns of setup and +0.036 ns of hold.

``signoff run`` on the trial's repair stage (cores 8 to 14, from a scratch
checkout whose build folder held the trial's files and eco1's database of
run signoff-7) ended ``SIGNOFF PASS ctc-eco2: 31 passed; not applicable:
rebuilt, levels, faults`` in 48 minutes, with 112 cells added, 13
removed, none resized or moved, +0.065 ns of setup and +0.036 ns of hold.
The nine antenna diodes of the trial's rounds are not among the cells that
sign-off counts as added.

5 Sign-off from an Empty Build Folder
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit 2783ee3 in a fresh
clone whose build folder started empty. The layouts took 69 minutes for the
base, 50 for eco1 and 34 for eco2, each signed off while the next was laid
out. Every stage was built anew, the synthesis of each revision included.

- The base's and eco1's DEFs and netlists are byte-identical to those of
  run signoff-7, so release 1.0's base and eco1 repeat with this commit's
  flow, whose patch stage now takes a written script where a revision has
  one.
- eco2's DEF and netlist are byte-identical to those of trial 4 with setup
  repair left out (section 4), although the trial ran at six threads and
  this run at eight.
- eco2's patch stage wrote the parts of section 2, the same 21 scan moves
  and three antenna rounds (5, 1 and 0 violations, nine diodes), and its
  repair stage changed nothing.

The verdicts were::

    SIGNOFF PASS ctc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ctc-eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ctc-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The record group is not applicable in a run that renews the record; the
figures went to runs/signoff.csv, where only eco2's rows changed. Every own
check of the three revisions passed. The table below gives eco2's figures
against release 1.0's (run signoff-7).

==========================  ===============  ===============
Figure                      signoff-7        eco2-4
==========================  ===============  ===============
Cells added, removed        260, 0           112, 13
Cells resized, moved        4, 4             0, 0
Nets routed again           790              390
Equivalence                 proved           proved
Setup, worst (ns)           +0.021           +0.065
Hold, worst (ns)            +0.034           +0.036
Power, workload (mW)        69.92            69.91
IR drop, worst rail         0.11%            0.11%
Lines, branches covered     99.19, 98.95     99.19, 98.95
Mutants caught              27/30, 16/20     27/30, 16/20
Insertion, slow (ns)        2.435            2.435
Skew, slow (ns)             0.555            0.555
Clock pins                  7,386            7,386
Utilization, final          56.0%            55.9%
Scan, clk_core chains       527              527
Scan shift length (bits)    1,581            1,581
Outputs known after reset   21               21
==========================  ===============  ===============

The worst setup path is eco1's to ``u_offset_table.u_sram.din[59]``
(+0.079 ns in eco1); the worst new path, through the compare to the skip
gate and on to ``u_scheduler.remaining[25]``, has +0.107 ns in the flow's
timing. runs/eco2-4.png is eco2's routed layout.

6 Release and Views
===================

``signoff run --release`` passed on both revisions that are handed off.
eco2's ran on cores 0 to 7 at eight threads in the run's build folder, once
its layout was built. The base's ran on cores 8 to 14 at seven threads
while the base was still being laid out, in the project's own build folder,
on the base's database of run signoff-7, which the run then rebuilt
byte-identically at the same commit::

    SIGNOFF PASS ctc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ctc-eco2: 31 passed; not applicable: rebuilt, levels, faults

``make views`` then built the views of the base and eco2 in the run's build
folder (GDS, abstract LEF, Liberty and SPEF at three corners, netlist and
the SDC of both modes), and their checks passed on all 28 items of each.

7 Result
========

ECO 2 meets the size goal at 112 cells added (at most 150) with no cell
moved, and ``ctc-eco2`` is signed off, so its row leaves signoff/pending.
The patch is 148 cells smaller than the patch tool's of run signoff-7:

- 202 cells of start, skip and wire-time logic became 96, because the
  compare is one tree of two-input muxes over remaining[15:5] with the
  bits above it a zero test, and the frame's beat count is built once as an
  incrementer and one ripple adder;
- 45 drive buffers became 5, because the compare and the registers stand
  beside the remaining window, the long nets are the registers' data
  inputs, which have slack, and the cells that drive them are of size 2;
- the fanout buffers went, because every register takes clock, reset and
  scan enable from nets near it with room, and the chains are balanced by
  moving registers between neighbouring chains rather than by taking the
  shortest chain however far it lies.

ECO 1 keeps its layout of release 1.0 and its open size goal (407 cells).
