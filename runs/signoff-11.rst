.. ==========================================================================
.. signoff-11.rst : layouts of the slot walk with judged starts
.. ==========================================================================

==============
Run signoff-11
==============

1 Purpose
=========

Run signoff-11 lays out the base of the slot walk that judges each start by
its low bits (commit 037f104 and later), to find a floorplan and placement
in which global routing ends without overflow inside the die-area goal. Its
four layouts ran in clones of the repository with build folders under
/var/cache, at six or eight threads, through global routing. The layout
that ``make signoff`` then builds from the committed files is run
signoff-12.

2 Size of the Walk
==================

The walk keeps each entry's window end in registers and each start's low 11
bits with three flags, in place of the full start. Synthesis gave the
figures below.

==============================  ===========  ===========  ===========
Figure                          signoff-9    signoff-10   signoff-11
==============================  ===========  ===========  ===========
Flip-flops                      8,152        11,099       10,657
Standard cells, buffers out     750,871 um2  1,001,073    997,441 um2
Starting utilization            47%          54.5%        53.7%
==============================  ===========  ===========  ===========

The walk's registers and compares are what the specification's latency
needs (section 5.3): every entry must be judged open or closed in the same
clock, however many windows close together. The figures of signoff-11 are
those of its fourth layout (commit fb8a234 settings).

3 Layouts
=========

The four layouts are given below. Overflow is that of a two-iteration
global route of the clock-tree database, with no layer adjustment, except
for the fourth layout, where it is the flow's global route.

======  ==========================================  =========  ========  ========
Layout  Change                                      Place WNS  Tree WNS  Overflow
======  ==========================================  =========  ========  ========
1       first form of the walk, former floorplan    -0.663     -0.902    5,465
2       blocked mask, slot table on offset table    not kept   +0.055    4,279
3       no partial blockage over the north band     -0.070               3,755
4       and a placement target density of 68%       -0.055     +0.017    0
======  ==========================================  =========  ========  ========

Tree WNS is setup after the clock tree's repair. Layout 1 ran at 53.2%
starting utilization with 979,567 um2 of cells and a die of 2,313.60 x
1,542.24 um, layouts 2 to 4 at 53.7% with the die of RTL freeze (2,340.96
x 1,561.14 um). Layout 2 is commit 01a40df, layout 3 commit 7d700cf with
the north blockage at 100%, and layout 4 the same with a target density
of 68%, the settings of commit fb8a234.

The first layout's worst paths ran from the time register through the open
map and the first-entry prefix to the start of the frame (8.71 ns against
8.05 ns required). The prefix now forms a mask of the entries behind an open
entry that is not due a clock ahead, so that the start path is a compare
and an OR of 64 bits.

Of its 5,465 units of vertical overflow, 3,041 lay over the tables row,
which the scheduler straddled with 2,005 cells in the engine band and 1,267
in the north band. In the second layout the slot table stands on the offset
table in the west column with its pins facing north, so that the east
column has no row between the two bands. The overflow then lay over the
receive rows, where 183 nets crossed. Most were the write-data and time
trees of entry registers that the placer had spread along the east edge
into the merge channel and the south band, for example::

    net26342: u_scheduler.entry_end\[1441\]_reg@2300,355 ... u_scheduler.entry_end\[1289\]_reg@2302,922 *place26342@2318,427

The global placer took the north band's partial blockage at 60% as a cap
of about 36% (the band was 36.0% full), and the engine band was at its
target of 60%. Without the north blockage (third layout) the walk's logic
still reached the merge channel. At a target density of 68% (fourth layout)
no walk register lay south of the engine band, 83 nets crossed the receive
rows, and the flow's global route ended its first round with no overflow
after 8 min 15 s. The placed-design check passed, with the merge channel at
42.4% and the north band at 48.3% against 60%, and the core at 61.3%.

4 Not Run
=========

Detailed routing, sign-off and the own checks were not run on these
layouts. Run signoff-12 builds the base and both ECO revisions from the
committed files.
