.. ==========================================================================
.. eco2-2.rst : ECO 2 patch size against the guard band's RTL structure
.. ==========================================================================

===========
Run eco2-2
===========

1 Purpose
=========

Run eco2-2 measured, at commit f61700a, how the structure of the guard
band's RTL sets the size of the proved patch of ECO 2. Each variant changed
only the guard-band part of ``tx_scheduler`` in eco/guard_band.patch, with
the same registers and cycle behaviour. Its flat and unit-by-unit netlists
were synthesized as flow/revisions.mk makes them, and flow/eco_patch.py ran
on them against the routed netlist and places of revision eco1 from run
eco1-2. No variant was placed, routed or timed, and none was kept in the
project. The tool on eco2's own inputs gave back the 252 cells of run eco2-1
with a byte-identical script.

2 The 252 Cells of Run eco2-1
=============================

The routed netlist carries no copy of ``rx_beats``, ``rwr_beats`` or their
sum, since the base folds them into the load of ``beats_left``, so the
frame's wire time is new logic in every variant. The table below divides
the patch of run eco2-1.

=============================  =====  ==============================================
Part                           Cells  Content
=============================  =====  ==============================================
Registers                      11     ``u_scheduler.wire_beats``
Wire time                      99     sum, padding select and +8 (74), the receive
                                      bits (12) and write words (13) rounded up to
                                      beats
Compare                        103    the new start signal (102) and one gate on
                                      the routed window net
Drive buffers                  35     ``remaining`` bits (10) and ``wire_beats``
                                      (11) spanning 440 to 683 um, scan links of
                                      the new registers (13) and the scan-enable
                                      buffer's input (1) across the offset-table
                                      SRAM
Fanout buffers                 4      reset (2), two routed nets (2)
=============================  =====  ==============================================

The ``remaining`` registers stand at about x 1,750 to 2,010 um and the frame
registers at about x 1,050 to 1,225 um above the offset-table SRAM. The
compare is placed at the middle of the two groups, so both of its input
buses are longer than 400 um.

3 Variants
==========

The table below gives each variant and the tool's result. A round whose
patch is refuted is followed by a round with plain copies of the refuted
cones.

=======  ===========================================================  ===============  ============
Variant  Structure of the guard band                                  Proof            Cells added
=======  ===========================================================  ===============  ============
v0       as in eco/guard_band.patch                                   round 2          252
v1       bits 24 to 16 of ``remaining`` tested apart from a 16-bit    round 3          1,572
         compare
v2       adders written out, payload plus 8 registered, a separate    round 3          1,601
         compare with 603
v3       v2 with the minimum of 18 beats in the register, one         round 3          1,577
         compare written out through the high bits
v4b      ``remaining[15:0]`` saturated, the window term kept          round 3          1,002
v5       v3 with a synthesized 16-bit compare and a separate test     round 3          1,562
         of the high bits
v6       v3 with the synthesized 25-bit compare                       round 2          210
v7       v3 with a synthesized 21-bit compare of ``remaining[24:5]``  round 2          203
         and a low-bits term against ``wire_beats``
=======  ===========================================================  ===============  ============

v7 is the smallest: 11 registers, 69 cells of wire time, 83 of compare, 37
drive buffers and 3 fanout buffers. All twelve bench runs passed on it, and
a Yosys induction of depth 5 proved its ``tx_scheduler`` equal to eco2's at
all 1,751 points; the same check failed on the compare moved by one.

4 Causes
========

In v1 to v5 the tool's first match for the new start signal was a cheap
test of the high bits of ``remaining`` alone, which the patterns could not
tell from the whole compare because every counterexample had those bits
set. The proof refuted it, and the next round copied whole cones, since
the tool takes one step down its order after a refutation and tries no
other signal. A compare that stays one synthesized magnitude compare over
all bits avoids this, and the logic then comes to about 150 cells with the
11 registers. The registers stay, because the frame sizes load one cycle
before the first compare.

The drive buffers follow from placement and chain choice. A scan link
without an SRAM crossing lies within 6 to 34 um of each new register, but
the tool spreads new registers over chains by a penalty of 200 um for each
register a chain already took. A compare placed beside ``remaining``, and
chain links that avoid the SRAM, would save about 24 of the 35 buffers by
an estimate that was not laid out, about 177 cells for v7.

5 Result
========

No structure reached 150 cells. v7 saves 49 cells but was not adopted,
because it changes a signed-off revision for a patch that still misses the
goal, and its timing was not checked. The goal stays open for eco2 at 252
cells (run eco2-1), with 203 as the smallest proved patch that was not laid
out.
