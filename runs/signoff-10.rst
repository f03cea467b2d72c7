.. ==========================================================================
.. signoff-10.rst : base layouts of the walk that passes closed slots at once
.. ==========================================================================

==============
Run signoff-10
==============

1 Purpose
=========

Run signoff-10 starts the new layout of the base and both ECO revisions for
the RTL that passes every closed slot at once (specification, sections 5.3
and 10.2) and gates the scan outputs with test_mode (four-state check). It
ran in a clone of the repository with its build folder under /var/cache,
at eight threads on cores 0 to 7. It stopped at global routing of the base
in both of its layouts, so no revision was signed off.

2 Size of the Walk
==================

The slot walk keeps each entry's start and window end in registers beside
the slot table, 64 x 49 flip-flops behind 64 clock gates, and compares all
of them with t in each cycle. Synthesis gave the figures below.

==============================  ===========  ===========
Figure                          signoff-8    signoff-10
==============================  ===========  ===========
Flip-flops                      8,152        11,099
Standard cells, buffers out     750,871 um2  1,001,073 um2
Cells with synthesis buffers    57,966       77,032
==============================  ===========  ===========

The figures of run signoff-10 are those of its second layout (commit
4e68b0d). The cells grow by a third. At the starting utilization of 47% the
floorplan made a die of 2,485.44 x 1,659.42 um (4,124,000 um2), over the
die-area goal of 3,655,000 um2.

3 First Layout
==============

The first layout (commit 5ba263a, a 24-bit mux of the current entry's
start, 47%) placed and built its clock tree, with setup +0.056 ns and hold
+0.053 ns after the tree's repair. Global routing then ran 50 congestion
iterations without clearing the overflow, took the double-width rule off
seven tree nets and started again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_4
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_1_0_u_scheduler.g_entry\[18\].entry_clk

It was stopped in its third round. A global route of its clock-tree
database with two congestion iterations and the congestion allowed gave
the overflow below.

=======  ========  =======  ========
Layer    Resource  Demand   Overflow
=======  ========  =======  ========
Metal2   282,102   155,230  823
Metal3   501,406   275,193  234
Metal4   703,657   193,064  5,488
Metal5   817,431   259,020  447
=======  ========  =======  ========

Of the 4,113 gcells with vertical overflow, 3,940 have no vertical capacity
at all, so the overflow lies over the macros, where Metal2 and Metal4 are
blocked. 434 nets cross a macro row there. Most are refresh engine and
link memory nets between the channels on either side of the receive
banks, for example::

    _004931_: {u_engine.read_index\[1\]_reg/D@2393,461} _121246_/Y@2383,801

The scheduler's registers took room in the channels (1,502 of them in the
merge channel and 844 in the north band), and the placer spread the
engine's logic across the bank row. Scheduler nets share 1,796 of the 6,781
units of overflow.

4 Second Layout
===============

The second layout (commit 4e68b0d) tests every entry for due beside its
start, in place of the 24-bit mux, and sizes the core at 54.5% (then a
trial setting, now the flow's), which gives a die of 2,326.56 x 1,553.58 um
(3,614,494 um2) within the goal. Placement reached 63% utilization with
setup -0.332 ns, on a link memory row path with 2.2 ns on one long wire,
and the clock tree's repair left setup at -0.139 ns and hold at +0.034 ns.
Global routing ended its first 50 congestion iterations with overflow,
took the double-width rule off 28 tree nets and started a second round,
which also ended with overflow. The run was stopped there.

The placed layout of the second run is shown below (macros yellow, cells
blue).

.. image:: signoff-10.png

5 Cause and Next Step
=====================

The registers of the walk add a third to the standard cells, and at the
die goal the channels between the macro rows cannot take them and keep the
refresh engine's logic on one side of the bank row. Routing, sign-off, the
own checks of the final netlists (the four-state check with the scan output
gates among them) and both ECO revisions were not run. The next layout
needs either a walk with fewer registers or more room in the channels
within the same die.

To size the first of these, a copy of the RTL without the start registers
and the due compare (not a working walk) was synthesized at commit 44d15ec.
Its standard cells came to 868,691 um2, so the starts and their compare
take 132,382 um2 and the window ends with the open map 117,820 um2. A walk
that takes due from the table's order of start (specification 5.3) with a
short queue of starts read ahead would keep about 870,000 to 900,000 um2,
a starting utilization near 51% in the present die. It has not been
written.
