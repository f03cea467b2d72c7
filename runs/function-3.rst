.. ==========================================================================
.. function-3.rst : ECO bench with host reads through the walk
.. ==========================================================================

=====================
Run function-3
=====================

1 Purpose
=========

Revision eco1's mutant 28 holds the offset table's host grant on in a
cycle in which the walk writes an entry (``~eng_we`` stuck at 1 in
``host_grant & ~eng_we``). It survived the bench of runs eco1-2 and eco2-1,
because every read of the table window was made before receive close.
Commit b000534 adds a case to the ``copy_forward`` run of the ECO bench
(eco/hold_timeout.patch). From the frames of one cycle to the start of the
next, the host reads used entries in two-beat bursts, each taking the high
word of an even entry and the low word of the next, so that no two reads in
a row return the same entry. The bench's own check holds each word to the
table before or after the read.

Run function-3 is ``signoff run --only lock,design,bench,gatesim,coverage,mutants``
on eco1 and eco2 at commit b000534, on the netlists of run clean-2.

2 Bad Input
===========

On eco1's RTL with mutant 28 applied by hand to a copy, the case failed
with words of other entries::

    BENCH FAIL copy_forward t=2218086.1ns read at 3028 returned 00000000, expected 8080188a
    BENCH FAIL copy_forward t=2218456.1ns read at 3034 returned 00002232, expected 00003198

A first form of the case, 128-beat reads of the whole window, let the
mutant pass although the grant met a walk write eight times. The likely
cause, not traced further, is that a read skipped in a walk-write cycle
returns the word left on the SRAM's output, which is the right one when
the read before it was the other half of the same entry.

3 Result
========

Both revisions passed every group that ran::

    PASS  bench        16 of 16 items passed, 54 s
    PASS  gatesim      24 of 24 items passed, 228 s
    PASS  mutants      2 of 2 items passed, 419 s
    SIGNOFF PARTIAL ctc-eco1 (not signed off): 6 passed; not run: size, equiv, ...

The table below gives the figures against runs eco1-2 and eco2-1.

=========================  ==============  ==============  ==============  ==============
Figure                     eco1-2          eco1            eco2-1          eco2
=========================  ==============  ==============  ==============  ==============
Runs passed                12 of 12        12 of 12        12 of 12        12 of 12
Lines covered              99.18%          99.18%          99.19%          99.19%
Branches covered           98.95%          98.95%          98.95%          98.95%
Mutants caught, all        26 of 30        27 of 30        26 of 30        27 of 30
Mutants caught, control    16 of 20        16 of 20        16 of 20        16 of 20
=========================  ==============  ==============  ==============  ==============

The survivors are now the base's seven of the Verification Plan, section
2.3, under the draw's numbers. The layouts are unchanged, since the
revisions' patches follow their RTL alone. The groups that judge the layout
were not run again.
