.. ==========================================================================
.. implementation.rst : Pingyao-CTC floorplan, clocking and power plan
.. ==========================================================================

==============================
Pingyao-CTC Implementation
==============================

1 Design
========

Pingyao-CTC is placed as one flat level in a 3:2 outline. The eight SRAM
macros stand in two columns against the east edge of the core with an 80 um
spine between them, and the logic fills a west strip and the bands between
the macro rows. Data enters from the MAC pins on the west edge, runs east into
the merge channel between the two receive rows, and reaches the host through
the west strip to the northwest corner under the host pins.

The figures up to placement come from run place-1, ``make flow-ci`` at a
refresh width of 64 on eight threads. The clock tree and routing figures come
from runs route-1 to route-3, ``make gds`` on a later RTL with 7,358
clk_core registers, as each section names. They are those of the RTL of
release 1.1. The outline, macro rows and densities of sections 2, 3 and 6
are those of the current RTL (run signoff-11, fourth layout).

2 Outline
=========

The core is sized from the synthesized netlist at a starting utilization of
53.7%, counting standard cells without the synthesis buffers and the macros.
The die is the core plus a margin that holds the power ring, rounded up to
the site grid (37 sites across, 5 rows up). With core height h, margins m_x
and m_y and a die aspect of 1.5, the core area A fixes h through
(1.5 h + 3 m_y - 2 m_x) h = A. The table below gives the resulting sizes
for the current RTL. The slot walk's entry registers raised the
standard-cell area from 750,871 um2 (run signoff-8) to 997,441 um2, so the
starting utilization that keeps the die within the die-area goal of
3,655,000 um2 rose from 47% to 53.7%. The die is that of RTL freeze.

==========================================  ======================
Item                                        Value
==========================================  ======================
Standard cells, buffers removed             997,441 um2
Macros (4 x 512x64, 2 x 256x64, 2 x 64x64)  887,749 um2
Core                                        2,305.44 x 1,523.34 um
Core area                                   3.512 mm2
Starting utilization, cells and macros      53.7%
Margin, x and y                             17.76 and 18.90 um
Die                                         2,340.96 x 1,561.14 um
Die area                                    3.655 mm2
Die aspect                                  1.4996
==========================================  ======================

The netlist is larger than the first estimate (0.63 mm2 of cells), so the west
strip grows from the planned 560 um to 674 um while the macro columns keep
their size.

3 Macro Rows
============

The macros are found by master name and instance path and placed in fixed
slots. Each row is flush with the east edge (the east column ends 0.32 um short
of it, on the site grid), and the west column starts 80 um further west. The
slot table stands on the offset table in the west column, a halo each
between them, mirrored so that its pins face the north band, where the
scheduler reads it. The east column has no macro between the engine and
north bands, so that the slot walk's logic can spread across both without
crossing a row. The bands between the rows were planned for a core of
1,483 um and are scaled by (1,523.34 - 640.18) / 720 = 1.227 to the real
height, then snapped to the row grid. The rows are listed below from south
to north.

==================  ===========  ============  ===========  =============
Region              Orientation  Planned (um)  Placed (um)  Bottom y (um)
==================  ===========  ============  ===========  =============
South band                       80            94.50        18.90
Receive copy B      MX           191.34        191.34       113.40
Merge channel                    120           148.86       304.74
Receive copy A      R0           191.34        191.34       453.60
Engine band                      220           269.82       644.94
Offset table        R0           64.36         64.36        914.76
Slot table          MX           64.36         64.36        990.36
North band                       300           366.56       1,054.72
Transmit copies     R0           118.78        118.78       1,421.28
==================  ===========  ============  ===========  =============

Even banks, both tables and transmit copy 0 are in the west column at
x = 673.92 um. Odd banks and transmit copy 1 are in the east column at
x = 1,538.40 um. Every pin edge faces a band. The architecture planned the
slot table beside the offset table, pins south, and this placement departs
from it because the walk's logic straddled that row (run signoff-11). The
flow stops if a slot matches no macro or several, or if a macro lies
outside the core, off the 5 nm grid, over another macro or in the wrong
orientation.

4 Registers at the Macro Pins
=============================

Every SRAM pin lies on its bottom edge (top edge for the mirrored row), with
DIN[i] at 3.29 + 11.24 i um and DOUT[i] at 10.62 + 11.24 i um for the low
half. The read register that a DOUT pin drives and the write register that
drives a DIN pin are found through the pin's net and fixed at the pin's x
position, before global placement. A scan flop is 18.24 um wide against an
11.24 um bit pitch, so each kind takes two rows by bit parity, read registers
next to the pins. The four rows (15.1 um) lie outside a 5 um halo, and the
merge slices and hold cells are left to the placer in the channel between
them. In run place-1, 1,020 of the 1,024 registers were fixed this way. The
other four, behind DIN[63] of the east column, would cross the core edge and
are left to the placer.

5 Pins
======

Pins are placed by script in the order of the Pingyao-CTC Interface, section
2.2, on the layer of each edge's direction. The table below gives each edge's
span and pitch.

=====  ======  ====  ============================  ==========
Edge   Layer   Pins  Span (um)                     Pitch (um)
=====  ======  ====  ============================  ==========
West   Metal3  302   38.90 to 1,526.02             4.92
North  Metal2  161   37.76 to 656.80 (west strip)  3.85
South  Metal2  35    37.76 to 2,246.08             63.1
=====  ======  ====  ============================  ==========

``clk_core`` is placed 20 um from the southeast corner on Metal2. The north
pins stay over the west strip, because the transmit copies block Metal2 to
Metal4 under the rest of the north edge.

6 Keep-outs and Density
=======================

Rows are cut under every macro and its 5 um halo. A soft placement blockage
covers the spine above the south band, because the placer otherwise fills it
and the spine must carry the clock trunk and the vertical routes past the
macros. Global placement targets a density of 68% everywhere and carries a
partial blockage at 60% over the merge channel, where the hold timeout
change must fit without moving other cells. At a target of 60%, and with a
like blockage over the north band, which the placer took as a cap of about
36%, the engine band filled and the walk's logic spread into the merge
channel and the south band, so that its nets crossed the receive rows
(run signoff-11). The legalizer takes a partial blockage as a full one, so
the blockage is removed before detailed placement. The placed densities of
run signoff-11, fourth layout, are given below.

=============  ========  =====
Region         Measured  Limit
=============  ========  =====
Core           61.3%     70%
Merge channel  42.4%     60%
North band     48.3%     60%
Spine          1.5%      10%
=============  ========  =====

7 Power Grid
============

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, and a ring on the same two layers inside the die margin. TopMetal1
carries the block pins where the chip's TopMetal2 grid crosses it, and the
block draws no TopMetal2 shape. The layers are listed below.

===========  =========  ==========  ==========  ============================
Shape        Layer      Width (um)  Pitch (um)  Placement
===========  =========  ==========  ==========  ============================
Rails        Metal1     0.44        3.78        every row
Core straps  Metal5     2.2         60.48       VDD and VSS 30.24 apart
Core straps  TopMetal1  2.2         75.6        offset 13.6
Ring         Metal5,    5.0         spacing 2   4.5 from the core
             TopMetal1
Macro grid   Metal5     2.0         20.0        over each SRAM's Metal4 pins
===========  =========  ==========  ==========  ============================

The ring takes 4.5 + 5 + 2 + 5 = 16.5 um, inside the 17.76 um margin. The
Metal5 straps start above the south band, which leaves the band free for the
horizontal clock trunk, and their pitch is 16 rows with each strap centred
between two rails. A strap over a rail of the other net blocks that rail's via
stack to TopMetal1, which left rails unconnected in a first trial with a
60 um pitch. The SRAMs' VDD! pins reach only 38.8 um into the macro and their
VDDARRAY! and VSS! pins run its full height, so a 20 um macro strap pitch puts
a VDD strap over the periphery band in either orientation. The flow stops if
check_power_grid finds an unconnected shape on VDD or VSS, if any supply pin
has no net, or if a Metal5 strap lies in the south band.

The chip's TopMetal2 grid feeds the block from above. It is taken as the
kit platform's own top grid: horizontal lines 2.2 um wide, one net every
75.6 um from 13.6 um above the block's origin, VDD and VSS 37.8 um apart.
Sign-off's static IR-drop analysis is fed at every crossing of such a line
with a TopMetal1 strap of the same net, 672 points on VDD and 660 on VSS,
which ``make power-sources`` writes into signoff/ctc.power.toml.

8 Constraints
=============

The constraints are written for each mode, with the margins, ports and
crossings of both in a shared file. The clocks and mode settings are listed
below.

========================  =============  =============
Item                      func           shift
========================  =============  =============
clk_core period           8.695 ns       40.0 ns
clk_host period           10.0 ns        40.0 ns
Uncertainty, setup, hold  0.26, 0.05 ns  0.26, 0.05 ns
Derate, cells and nets    0.95 and 1.05  0.95 and 1.05
scan_en, test_mode        0              1
Input driver              sg13g2_buf_2   sg13g2_buf_2
Output load               20 fF          20 fF
========================  =============  =============

Port delays count from the registers' mean clock arrival. Every port outside
the resets has the budgets below, with scan ports on clk_host for chains 14
and 15 and on clk_core otherwise.

========================  ========  =====  ====  ====
Ports                     Clock     Mode   In    Out
========================  ========  =====  ====  ====
MAC streams and PTP time  clk_core  func   3.5   3.9
cycle_start               clk_core  func         4.3
Host AXI4                 clk_host  func   5.0   5.5
Scan                      own       func   3.5   3.9
Every port                own       shift  10.0  10.0
========================  ========  =====  ====  ====

The crossings are bounded by set_max_delay -ignore_clock_latency of 8.695 ns
with their hold checks removed, as listed below. The Gray pointers are named by
their synchronizers and the launching clock, because synthesis merges the top
Gray bit with the binary count's register.

======================  =================================  =========================
Crossing                From                               To
======================  =================================  =========================
Request FIFO pointers   clk_host, clk_core                 first synchronizer stages
Request FIFO words      u_request_fifo.storage registers   clk_core
Response FIFO pointers  clk_core, clk_host                 first synchronizer stages
Response FIFO words     u_response_fifo.storage registers  clk_host
Core ready              core_ready register                u_ready_sync first stage
Host running            host_running register              u_host_up_sync first stage
Resets                  rst_core_n, rst_host_n             every endpoint
======================  =================================  =========================

The SRAM views give a DOUT limit of 6.4e-14 in a pF library, which no load
meets, so the read data pins are held to 0.064 pF and the flow reads run-time
copies of the views with that value.

9 Clock Tree
============

9.1 Trunk
---------

clk_core enters at the southeast corner, while most of its registers lie
west and north of the macro columns. A trunk of sg13g2_buf_16 cells, one every
400 um, carries the clock west along the middle of the south band, where the
Metal5 straps leave a gap, to the spine between the columns and north up the
spine. The table below gives the trunk of run route-1.

=============  ===============  ========================
Buffer         Planned at (um)  Leg
=============  ===============  ========================
clock_trunk_0  2,320.8, 71.8    beside the clock pin
clock_trunk_1  1,920.8, 71.8    south band, west
clock_trunk_2  1,520.8, 71.8    south band, at the spine
clock_trunk_3  1,498.4, 449.4   spine, north
clock_trunk_4  1,498.4, 787.9   spine, tap
=============  ===============  ========================

The tap stands at the height of the registers' centroid. The tree builder
moves the tap buffer to the root of its tree, at about (1,170, 714) in the
engine band, so the last trunk leg crosses the receive A row on Metal5. Every
net between trunk and tree buffers (491 in run route-1) takes the rule
clock_double, at twice the minimum width and spacing (0.40 and 0.42 um on
Metal2 to Metal5), and global routing keeps these nets on Metal4 and Metal5.
Leaf nets keep the default rule and may use any signal layer. The taps at the
merge channel, north band and west strip that the plan shows are not built:
one tap and the tree below it meet the insertion target.

9.2 Leaves
----------

The tree builder works below the tap, at clk_host and below each of the 42
clock gates, with the settings below. Liberty limits every net to a fanout
of 8, the clock included.

========================  ===========================
Setting                   Value
========================  ===========================
Cluster size              8 sinks
Cluster diameter          60 um
Clustering levels         2
Buffers                   sg13g2_buf_8, sg13g2_buf_16
Distance between buffers  400 um
Dummy loads               none
========================  ===========================

Where the H-tree's segments are shorter than the buffer distance, the tree
builder leaves its branch points unbuffered, so one buffer can drive every
leaf buffer of a small tree: clk_host's root buffer drove 16 in the second
base layout of run signoff-8. After the tree is built, each tree net whose
buffer drives more than the fanout limit is halved across its loads' wider
extent until every part is within the limit, and each part takes a buffer of
the driver's type at its loads' centre. Every load of the net passes one
more buffer, so the branches stay balanced. In run signoff-9 this split
clk_host's root net into two nets of eight loads.

The tree builder would give the eight SRAMs a tree of their own, balanced
only roughly against the registers. Their clock pins are therefore taken off
the clock before the tree is built, and each then joins the leaf that drives
one of its own read or write registers, the one nearest its clock pin that
still has room below the fanout limit. In run route-1 the leaf driver lies
35 to 123 um from the clock pin.

9.3 Insertion Delay and Skew
----------------------------

``make clock-check`` measures clk_core at the slow, typical and fast
corners in both modes, with the constraints' 5% late derate, at every
register and macro clock pin (7,358 and 8). Each corner and mode is timed
in an OpenROAD session of its own, because the latencies of several loaded
corners mix. Insertion delay is the latest rising arrival, and skew is the
latest less the earliest. On the tree stage the check estimates wires from
the platform's average clock layer. On a routed database
(``CLOCK_STAGE=6_1_eco``) it extracts them once and reads them at each
corner's capacitance (section 11.2), at nominal for the typical corner,
whose cell and SRAM views are the kit's typical ones. The check fails where
any corner or mode exceeds the specification's limits. The slow-corner
figures of run route-3 and of the signed-off database of run route-5 are
listed below.

===============  ==========  ========  ==============  ======
Figure           Tree stage  Routed    Route-5 repair  Limit
===============  ==========  ========  ==============  ======
Insertion delay  2.618 ns    2.461 ns  2.448 ns        2.7 ns
Skew             0.441 ns    0.569 ns  0.563 ns        0.6 ns
===============  ==========  ========  ==============  ======

The signed-off database, the repair stage of run route-5 at commit 6861e2f,
gives the figures below at each corner. The func and shift modes give the
same figures, because the case analysis on scan_en and test_mode changes
no arc of the clock tree. At every
corner the earliest sink is ``u_link_memory.u_a_odd.row[8]_reg`` and the
latest ``u_time.u_sync.kp_bits[8]_reg``.

=======  ===============  ========  ========
Corner   Insertion delay  Skew      Result
=======  ===============  ========  ========
slow     2.448 ns         0.563 ns  pass
typical  1.635 ns         0.431 ns  pass
fast     1.178 ns         0.346 ns  pass
=======  ===============  ========  ========

The skew grows by about 0.13 ns from the estimate to the extraction. The
latest sinks sit below a few tree nets of the last H-tree level that span
500 to 570 um with four or five loads, whose wires take up to 0.23 ns. The
route-3 record explains why the check first read 0.121 ns on that database.
With ``CHECK_SET="skew_max=0.4"`` the check fails at the slow and typical
corners in both modes and passes at the fast corner.

9.4 Repair after the Tree
-------------------------

Port delays count from the registers' mean clock arrival, so the
constraints are read again once ``::clock_tree_built`` is set. Setup is
repaired first, then hold, both with a margin of 0.1 ns. The functional
constraints hold scan_en and test_mode at 0, which would leave the scan
shift paths unrepaired, so both are freed during hold repair. Legalizing
moves the new cells, so hold repair runs twice with a detailed placement
after each. The SRAM data and address inputs need up to 0.41 ns of hold at
the fast corner. The hold repair of run route-3 is summarized below.

===============================  =====
Item                             Count
===============================  =====
Hold cells added                 1,683
Macro inputs driven by logic     728
Macro inputs behind a hold cell  654
===============================  =====

10 Scan
=======

Every flop is replaced by sg13g2_sdfrbp_1 before the power grid is built,
because scan replacement fails once the grid exists. Timing repair may later
size a few of them to sg13g2_sdfrbp_2. Clock gates keep SCE on scan_en from
the RTL. After global placement the flops are stitched into 16 chains by
location, in a serpentine through 200 um bands, balanced within each clock
domain. A chain that would end on a synchronizer's first stage ends on
another register instead. Each chain's last flop reaches its scan_out port
through an sg13g2_and2_1 with test_mode, so that the port is low in the
functional mode, as the RTL ties it, and a flop without a reset value or one
that loads SRAM data cannot make it unknown. scan_en, which has a load at every flop, is freed
from its case analysis while ports are buffered and design rules repaired, so
that it gets a buffer tree within the fanout limit of 8. In run place-1 the
chains are as follows.

========  ======  =========  ========
Clock     Chains  Registers  Length
========  ======  =========  ========
clk_core  14      7,357      525, 526
clk_host  2       608        304
========  ======  =========  ========

11 Routing and Layout
=====================

11.1 Global Route
-----------------

Before global routing, an sg13g2_antennanp diode is placed beside every SRAM
input and beside every gate that an SRAM output drives (2,768 diodes),
because the SRAM abstracts carry no antenna areas and check_antennas cannot
see a net that crosses their edge. The global router holds back capacity on
each layer as listed below, most on the crowded lower layers.

======  ==========
Layer   Adjustment
======  ==========
Metal2  0.65
Metal3  0.5
Metal4  0.15
Metal5  0.10
======  ==========

Signals use Metal2 to Metal5 and reach the Metal1 pins by vias. Vertical
routes cannot cross a macro row, because the SRAMs block Metal1 to Metal4,
so a net between two bands detours to the spine or the west strip and runs
there on Metal4 and across the rows on Metal5. Such nets are far longer than
placement estimates, so slew, capacitance and timing are repaired again on
the global routes, with each round of new cells legalized and routed
incrementally. Margins cover the step from estimated to extracted wires:
20% on slew and capacitance, and 0.1 ns on both setup and hold. Metal5
extracts at 0.189 fF/um, more than twice the platform's estimate, and the
estimates take that value. Sign-off times the slow corner with 12% more and
the fast corner with 12% less wire capacitance than nominal, at nominal
resistance, and the estimates of each corner are scaled the same way.
Antennas are then repaired on the global routes. The flow stops on any
overflow. Metal5 held back 0.15 until run signoff-8, whose first global route
ended with one Metal5 track too many in one gcell at (1,390, 410) um, among
the link memory's read data nets south of the receive banks.

The reroute after hold repair and the antenna jumpers can still lengthen a
detour after repair has run. In run route-4 a host read net grew to 0.40 pF
behind an sg13g2_buf_1 that way, and setup fell from +0.063 ns after repair
to -1.203 ns at the end of the stage. The stage therefore ends with up to
three closing rounds on its final routes. Each round resizes for setup
without new buffers, repairs hold, gives every driver still over a slew or
capacitance limit the strongest cell of its kind up to a drive of 8, and
reroutes the changed nets incrementally before repairing antennas again.
The upsizing uses replace_cell and comes last, because repair_timing stops
with EST-0104 on global-route parasitics once a cell has been swapped in
the database directly. In run route-5 one round gave +0.077 ns of setup and
+0.100 ns of hold with no driver over a limit.

11.2 Detailed Route, Fill and GDS
---------------------------------

Detailed routing is followed by check_antennas, and each round of diodes
that repair_antennas adds is routed again, up to five rounds. The flow stops
on an unrouted net. Plain fill cells (sg13g2_fill_8 down to sg13g2_fill_1)
then fill the rows, because decap cells beside routed Metal1 break M1.b, and
global_connect ties their supplies. The database ``6_final.odb`` and the DEF
are written before extraction, which drops the router's patches. The wires
are then extracted once with the platform's OpenRCX rules at nominal RC into
``6_final.spef``, and each corner reads a copy whose capacitance unit carries
its scale (1.12 slow, 0.88 fast), which gives the same parasitics as
sign-off's own extraction.

The GDS ``6_final.gds`` is streamed by KLayout from the DEF with the kit's
layer map. The LEF files are given with full paths, because a .lyt counts
them from the DEF's folder and a missing LEF loses the vias with only a
warning. Each cell then takes the kit's layout, and the flow stops on a cell
without one, other than the SRAMs' empty bit cell placeholders. Pins are
drawn on datatype 2 of their metal and labelled on datatype 25.

Global routing keeps the clock on Metal4 and Metal5 and the inner tree
nets at double width and spacing, and it can send a tree net far round. In
the first layout of run signoff-9, clknet_6_26__leaf_clock_trunk_4_regs took
2,243 um for a half-perimeter of 338 um, which put 0.5 ns of wire on the
way to 17 leaves and brought the skew of clk_core to 0.93 ns. Before fill,
the final stage therefore lays again, at single width and with every other
wire held (section 11.3), each tree net longer than twice its
half-perimeter plus 150 um. In run signoff-9 that took eight nets, the one
above to 855 um, and the stage fails on any router marker it leaves.

11.3 Repair on the Routed Database
-----------------------------------

The stage ``6_1_eco`` reads the final database and its nominal SPEF at both
corners' scales, so that it times the wires as sign-off will. It removes the
fill. In the base, registers far from their clock's mean arrival then move
to another leaf. Port budgets count from the registers' mean clock arrival,
and sign-off holds each register on a port path within 0.5 ns of that mean
at every corner; the specification holds the whole tree's skew to 0.6 ns.
A register on a port path more than 0.40 ns from the mean at some corner,
and any register more than 0.28 ns from it, takes the nearest leaf of its
clock within 150 um whose registers all lie within 0.15 ns of the mean and
that has room below the fanout limit and hangs from the same clock gate or
trunk root as its present leaf; one with no such leaf is reported and
stays. Leaves of other clock gates carry the same clock in timing, and a
first form of the move took gated registers to them, which sign-off's
equivalence check found in 106 registers of run signoff-12. In run signoff-9 the scan chain ends u_engine.flags[0] and [3], the
sources of two scan outputs, had their clock at 0.511 ns after the mean
before the move. An ECO revision keeps the base's tree, so its repair
stage moves none. The stage then repairs in three steps:

1. Every driver at 97% of its slew or capacitance limit at the slow corner
   or above takes the strongest cell of its kind up to a drive of 8, and a
   second pass takes drivers that the larger input pins pushed near a
   limit. The margin covers the small step from the flow's extraction to
   sign-off's (run signoff-4 read 300.3 fF on a driver that the stage had
   read just under 300 fF). A strong driver also brings more diffusion to a
   long net that is routed again, which kept the antenna rule where an
   sg13g2_buf_2 broke it in a trial of run route-5. repair_design is not
   used, because it counts the antenna diodes at the SRAM pins as loads and
   buffers those nets for fanout with cells sized on wire-load models.
2. Setup is repaired by sizing and pin swaps alone, with a margin of 0.03
   ns, since new buffers would be placed on wire-load estimates.
3. Hold is repaired with a margin of 0.03 ns, with scan_en and test_mode
   freed as after the tree.

Both repairs run inside an incremental global-route session. The global
router follows every cell change, and outside such a session its callback
stopped repair_timing with signal 11 at the first move in run signoff-12.

Cells that the repair leaves alone are locked while the new and resized ones
are legalized into the gaps of the removed fill. A register fixed at a macro
pin that the first step upsizes is legalized with them, because the larger
cell overlapped its neighbour in run signoff-8. The nets whose pins changed
are then routed with every other wire held. Each other routed net is made
special for the time of routing, with its shapes copied as special wires,
and its own wire is attached again afterwards, so that it comes back
unchanged. Held rectangles are shortened by half their width at both ends,
because the router extends a special path by that much. The guides and
stored pin access points of held nets are cleared, since the router stops on
the first (DRT-0218) and crashed on the second. Nets with a wire or a via on
Metal1 or Metal2 within 1 um of a new, resized or moved cell are routed
again as well, because a held wire over a new pin position cannot be moved
and left a Metal2 short in a trial of run route-5. Without holding, the router laid
parts of double-width clock nets again and left two open in run route-4.

The router keeps the view of the block that it first read, so antenna
repair runs in a second session (eco_finish.tcl) on the saved database.
One round of diodes is routed in the same way, and the stage fails if
antenna violations remain. Fill, global_connect and the power-grid check
follow, and the stage writes ``6_1_eco.odb``, its DEF, SPEF and GDS. It
fails on any router marker, on any net whose extraction does not reach
every pin, on any driver still over a slew or capacitance limit, and on a
marker of the router's own check of the saved block, in a third session,
that names a rerouted net, a cell or a supply. That check also finds
same-net spacing markers on double-width clock nets that the stage never
touched, 12 on the final database of run route-5, which the kit's DRC deck
does not report.

11.4 Results
------------

The signed-off block is the repair stage's database of run route-5, judged
whole in run signoff-5. It is summarized below. The flow reads its
extraction at each corner's capacitance, which gives sign-off's figures to
within a few picoseconds.

===================================  =========  ==============
Figure                               Flow       Sign-off
===================================  =========  ==============
Global route overflow                0
Setup WNS, func, slow                +0.070 ns  +0.070 ns
Hold WNS, func and shift, fast       +0.045 ns  +0.045 ns
Slew and capacitance over the limit  none       none
Router markers                       0
Kit DRC markers, GDS                            0
LVS                                             clean
Antenna violations                   0          0
Wire length                                     4.70 m
Vias, detailed route                 455,948
Cell area without fill                          1.070 mm2
Utilization, cells and macros        55.8%
Static IR drop, VDD and VSS                     0.11%, 0.09%
Power, workload, typical                        69.67 mW
===================================  =========  ==============

The worst setup path ends at the response FIFO from host_port's source
select, and the worst hold path at the time servo's gain register. The host
read path that failed in run route-4 (-0.762 ns) crosses a macro row by a
detour through the spine; the closing rounds of section 11.1 now give its
buffers the drive for that detour before detailed routing.

11.5 ECO Starting Point
-----------------------

The two ECOs change registers and SRAM inputs in three sites. ECO 1 (hold
timeout) changes the merge write data and byte mask of the four receive
banks and the write path of the offset table, and ECO 2 (guard band)
changes the scheduler's slot start and window compare registers.
flow/report_eco_sites.tcl reports each site on the signed-off database,
the repair stage of run route-5 at commit 6861e2f. Setup is timed at the
slow corner in func, and hold at the fast corner at the registers' D pins
in func and at their D and SCD pins in shift, each in a session of its
own. The worst slack of each group of endpoints is given below in ns.

===  ==================================  ====  ======  =========  ==========
ECO  Endpoints                           Pins  Setup   Hold func  Hold shift
===  ==================================  ====  ======  =========  ==========
1    Receive banks, A_DIN                256   +6.522  +0.050     +0.050
1    Receive banks, A_BM                 256   tied    tied       tied
1    Bank din registers                  256   +0.847  +0.222     +0.089
1    Slice wr_data registers             128   +3.572  +0.085     +0.075
1    Slice d_data and d_mask             128   +0.606  +0.110     +0.080
1    Offset table, A_DIN                 64    +7.031  +0.105     +0.105
1    Offset table, A_BM                  64    tied    tied       tied
1    Offset table, A_WEN A_MEN A_ADDR    8     +6.271  +0.099     +0.099
1    Offset table din registers          64    +1.648  +0.233     +0.094
1    Offset table enable and row         8     +1.964  +0.254     +0.152
2    Scheduler slot_start                72    +1.431  +0.231     +0.138
2    Scheduler slot_end                  75    +1.243  +0.213     +0.127
2    Scheduler due and remaining         27    +0.819  +0.196     +0.142
===  ==================================  ====  ======  =========  ==========

Every A_BM pin of the five SRAMs is held high by an sg13g2_tiehi cell. The
receive banks are written with a full mask, and the base never makes an
engine write to the offset table (the refresh engine ties ``ot_we`` low), so
synthesis folds the mask registers of sram_1p away. ECO 1 therefore finds
no mask register or driver to reuse and must replace tie cells with new
drivers. In the base RTL the offset table's mask takes one value for the
59 bits outside 59:55, which are always high. The tightest margins are the 0.050 ns
of hold at the receive banks' A_DIN pins, which hold cells already cover,
and the 0.606 ns of setup into the slices' merge registers.

The room round each site is counted in the rows within 50 um of its
registers, with fill taken as free, in sites of 0.48 x 3.78 um. It is given
below with the box of the registers.

=========  =========  ===================  =======  ===========  ===========
Site       Registers  Box (um)             Density  Free (um2)   Free sites
=========  =========  ===================  =======  ===========  ===========
Receive    512        463-2322, 110-514    53.1%    154,670      85,246
Offset     72         668-1464, 805-941    68.4%    27,122       14,948
Scheduler  174        1378-2065, 820-930   55.4%    51,954       28,634
=========  =========  ===================  =======  ===========  ===========

No clock gate stands above any of these registers, so a new flop joins a
clk_core leaf directly. The leaves and their room below the fanout limit of
8 are listed below, with other loads such as antenna diodes counted
against the room.

=========  ======  =============  ===========  ====
Site       Leaves  Sinks a leaf   Other loads  Room
=========  ======  =============  ===========  ====
Receive    130     1 to 8         6            146
Offset     23      6 to 8         1            2
Scheduler  35      3 to 8         1            24
=========  ======  =============  ===========  ====

New flops near the offset table therefore need a leaf buffer of their own.
The registers lie on the clk_core scan chains below. These chains hold 525
or 526 flops each and are balanced to within one flop, so new flops are
best spread over the chains of 525.

=========  ================================================
Site       Chain (registers of the site)
=========  ================================================
Receive    1 (83), 2 (177), 4 (133), 5 (119), all of 525
Offset     8 (19), 9 (53), both of 526
Scheduler  9 (30), 10 (144), both of 526
=========  ================================================

12 Flow
=======

12.1 Stages
-----------

The flow is Yosys and OpenROAD Tcl, one script per stage with a database
after each, driven by make. Synthesis maps with an ABC script of delay
mapping, buffering and sizing and keeps every register's name, and the
floorplan removes the synthesis buffers before sizing the core. ABC is given
a run-time copy of the slow Liberty that pins the 50k wire-load model,
because the model that the Liberty picks by area steps to 100k at
317,520 um2, where ABC then adds about 37,000 buffers. Every stage
runs on eight threads pinned to eight cores. The stages and their run times
are listed below, up to placement from run place-1, the tree from run
route-4 and after it from run route-5. The repair stage ``eco`` gives the
signed-off database ``6_1_eco.odb``.

================  =======================  ========
Target            Output                   Time (s)
================  =======================  ========
``synth``         ``1_synth.v``            41
``floorplan``     ``2_1_floorplan.odb``    9
``scan``          ``2_2_scan.odb``         1
``pdn``           ``2_3_pdn.odb``          7
``place-global``  ``3_1_global.odb``       184
``place``         ``3_place.odb``          69
``place-check``   report                   10
``cts``           ``4_cts.odb``            64
``clock-check``   report                   10
``global-route``  ``5_1_grt.odb``          479
``route``         ``5_2_route.odb``        1,617
``final``         ``6_final.odb``, DEF     72
``gds``           ``6_final.gds``          6
``eco``           ``6_1_eco.odb``, GDS     357
``netlist``       ``6_1_eco.v``            1
``route-image``   ``reports/6_1_eco.png``  5
================  =======================  ========

The flow stops on an unconstrained endpoint or a missing port delay
(check_setup), on an SDC query that matches nothing, on an illegal macro, on
an unconnected supply, on global routing overflow, on an unrouted net and on
a cell without layout in the GDS. ``place-check`` then holds the placed
design to the outline, utilization, macro slots and orientations, halos,
spine and band densities, pin edges and order, scan cells and chains, and the
routing and supply layers. A setting can be replaced for a check alone
(``CHECK_SET="scan_chains=15"``) to see it fail, and ``FLOW_SET`` replaces
settings for every stage of a trial run. CI runs ``flow-ci``, which is
``place`` and ``place-check``, in about five and a half minutes.

``make signoff`` builds through ``eco`` and ``netlist``, runs ``signoff
run`` on the repair stage's views (``SIGNOFF_STAGE``, 6_1_eco by default)
and then the project's own checks of the same layout:
``clock-check`` (section 9.3), ``utilization-check``, which reports the
utilization at the floorplan and fails above 70% on the final database,
``gds-check``, which fails on any shape of GDS layer 134 (TopMetal2, every
datatype), and the netlist checks ``scan-check`` and ``xcheck`` of the
Pingyao-CTC Verification Plan, section 3. Because the block draws nothing on
TopMetal2, the kit's TM2.bR spacing between wide TopMetal2 lines has nothing
to apply to. ``make power-sources`` writes the IR-drop feed points of the
sign-off configuration from the power grid stage (section 7).

12.2 Rebuilds
-------------

Make rebuilds a stage only when the content of its inputs changes, never on
file dates, because a new checkout dates every file anew and the build
folder keeps another clock. Each stage has a stamp in ``stamps/`` of its
build folder, holding a SHA-256 hash of its input files, of the command-line
settings that it reads and of the stamp of the stage before it. The stamp is
rewritten only when that hash changes, and the stage's output depends on its
stamp and on the output before it. A failed stage deletes its output. The
inputs of each stage are listed below, besides settings.tcl and common.tcl,
which every OpenROAD stage reads.

=============  ==============================================================
Stamp          Inputs
=============  ==============================================================
0_views        the kit's SRAM Liberty files and the edit applied to them
1_synth        RTL files, design.json, synth.tcl, settings.tcl,
               ``REFRESH_WIDTH``, ``FLOW_SET``
2_1_floorplan  floorplan.tcl, the constraints with the sourced
               /opt/signoff/sdc.tcl, ``FLOW_SDC``
2_2_scan       scan.tcl
2_3_pdn        pdn.tcl
3_1_global     place_global.tcl, the constraints
3_place        place.tcl, scan_chains.tcl, export_shapes.tcl, the constraints
4_cts          cts.tcl, route_settings.tcl, the constraints
5_1_grt        global_route.tcl, repair.tcl, route_settings.tcl,
               the constraints
5_2_route      detail_route.tcl, route_settings.tcl
6_final        final.tcl, route_settings.tcl, the constraints
6_final_gds    stream.py
6_1_eco        eco.tcl, eco_finish.tcl, eco_route.tcl, repair.tcl,
               check_layout.tcl, route_settings.tcl, the constraints
6_1_eco_gds    stream.py
STAGE_netlist  write_netlist.tcl
=============  ==============================================================

Settings of the clock tree and later stages stand in route_settings.tcl, so
that changing them leaves the stages up to placement as built. Touching every
file of the checkout rebuilds nothing. An edit of cts.tcl rebuilds the tree
and every later stage, an edit of detail_route.tcl only detailed routing and
what follows, and a change of the RTL the whole flow.

12.3 Timing by Stage
--------------------

Placed timing in run place-1, with ideal clocks, is given below.

=====================  =========
Figure                 Value
=====================  =========
Setup WNS, func, slow  -0.037 ns
Setup TNS, func, slow  -0.037 ns
Hold WNS, func, fast   -0.271 ns
Hold TNS, func, fast   -145.1 ns
=====================  =========

The worst setup path runs from the port context's segment phase to a
refreshed flag through 19 gates and 6 buffers, and it is the only negative
endpoint. The worst clk_host path has 0.79 ns of slack, the bounded crossings
2.39 ns and the reset recovery paths 3.62 ns. The hold misses are at the SRAM
data inputs, which need 0.41 ns at the fast corner, and are left to hold
repair after clock tree synthesis.

Timing after each later stage is given below, for the tree from run
route-4 and after it from run route-5. The tree and global-route stages
estimate wires, and the final and repair stages extract them and read them
at each corner's capacitance.

============  =========  =========  ==========
Stage         Setup WNS  Hold WNS   Area (um2)
============  =========  =========  ==========
``4_cts``     +0.046 ns  +0.063 ns  1,925,281
``5_1_grt``   +0.077 ns  +0.100 ns  1,958,007
``6_final``   +0.071 ns  +0.045 ns  1,958,116
``6_1_eco``   +0.070 ns  +0.045 ns  1,958,192
============  =========  =========  ==========

13 Functional ECOs
==================

13.1 Revisions
--------------

The two ECOs of the specification, sections 9 and 10, are revisions of the
frozen base. Each is a patch in eco/ that changes the RTL, the reference
model and the bench, and a script run on the signed-off database of the
revision before it. The base keeps building from its own sources.

=========  ===========================================  ===============  ===============
Revision   Patches, applied in order                    Starts from      Signed-off stage
=========  ===========================================  ===============  ===============
``base``   none                                         RTL              ``6_1_eco``
``eco1``   hold_timeout.patch                           base, 6_1_eco    ``7_2_eco``
``eco2``   hold_timeout.patch, guard_band.patch         eco1, 7_2_eco    ``7_2_eco``
=========  ===========================================  ===============  ===============

``make REVISION=eco1 patch`` copies rtl/, tb/, model/ and design.json to
``build/flow/eco1/src``, applies the patches there and writes
``build/flow/eco1/design.json`` with its file lists pointing into that copy.
The revision's synthesis (``1_synth.v``, the same script as the base) is the
netlist that sign-off's equivalence check holds the layout to. The stages
after it are listed below.

===============  =============================================================
Stage            Work
===============  =============================================================
``patch/``       the revision before and this one synthesized unit by unit
                 (eco_synth.tcl), as JSON
``7_1_patch``    the functional patch placed and routed (patch.tcl), antenna
                 rounds, fill and extraction (eco_antenna.tcl, eco_finish.tcl);
                 the patch is the patch tool's (eco1) or a written change
                 script (eco2, section 13.6)
``7_2_eco``      the repair stage of section 11.3 on the patched database
``7_2_eco.gds``  its GDS, and ``7_2_eco.v`` its netlist
===============  =============================================================

The patch stage follows the RTL alone, through the synthesis stamp, and the
hash of its start database, so an edit of the bench does not route a
revision again.

13.2 Patch
----------

No tool computes a functional patch, so flow/eco_patch.py does it from
three netlists: the routed one, and the revision before and this one, each
synthesized unit by unit. Flat synthesis merges equal registers and removes
redundant ones differently after any RTL change anywhere in the design, which
would show as changes in units that the patch does not touch. Units
synthesized apart change only where their RTL does.

All three netlists are simulated from the same random values of every
register, SRAM output and input port, 4,096 patterns of which a quarter are
ones at 1/8 and a quarter at 7/8 so that counters carry and wide compares
hit, with scan_en and test_mode at 0. A register whose next state (its data
under its clock-gate enable), reset or clock root differs between the two
unit netlists, or whose data reads another set of registers, is changed, and
so is an SRAM input or a clock-gate enable. A port that would change stops
the patch, since pins are frozen. New registers that are constant, equal to
each other or equal to a routed one, with each register's own output set to
one value so that hold loops compare, are merged as flat synthesis would
merge them. Of two equal registers, flat and unit synthesis can keep
different names (the top bits of a FIFO's binary and Gray read counts). A
routed register that the new unit netlist lacks is therefore matched by its
logic in the flat synthesis of the new RTL and proved against it, and it is
rebuilt from its twin where the twin changes.

The new function of each changed endpoint is built in the routed netlist in
order of cost:

1. A routed net in the fan-in of the wrong endpoints is given a new function
   with at most one new gate (the net itself gated by a new signal, or a new
   signal in its place), where flipping it at the patterns that are wrong
   makes those endpoints right and changes no other endpoint it reaches. One
   gate can serve many endpoints. Register outputs and scan pins are left
   alone.
2. The old data net is kept and forced to 0, 1, the register's own output or
   a nearby routed net by one signal of the new cone.
3. The new cone is copied gate by gate, cut at every net whose function and
   support the routed netlist already carries, the nearest such net first.

Random simulation only proposes these choices. The patched netlist is then
proved against the revision's flat synthesis, the netlist that sign-off's
equivalence check uses. Each endpoint that the patch reaches, or whose logic
differs between the two unit netlists, is cut at registers, SRAM outputs and
ports into an and-inverter graph (flow/eco_proof.py) and proved equal by z3,
with a 30 s limit for each pair. An undecided pair counts as refuted. The
registers that the tool merges are proved the same way, all together, by one
step of induction. For a refuted endpoint, the next round bans the net
matches in its patched cone that fail a proof of their own, the net
substitutions that reach it and a forced net at it, and takes one step down
the order: first a patch with no substitution or forced net, then a plain
copy of its cone. An endpoint refuted with no such claim behind it is one
that simulation took as unchanged. Up to 64 counterexamples that z3 gives
for those endpoints then replace the first patterns of the random words,
and the endpoint is tried once more at the same step. An endpoint refuted
with claims behind it is also tried once more at the same step, with those
claims banned and its counterexamples among the patterns, before it takes
the next step down. A substitution may
use a new signal whose cone costs up to 120 cells. The script is written
only for a patch with nothing refuted, and the tool stops after 12 rounds.

New cells are placed at the middle of what they connect. One whose middle
falls on a macro moves just outside the macro edge that is nearest, in sum,
to its connections, since legalization would otherwise put it on either
side of an SRAM. A new connection that spans more than 400 um, or has pins
on both sides of a macro, is driven by a sg13g2_buf_8 beside its driver,
because the patch's cells are of the smallest size and the repair stage
after it only resizes.

Routed gates that then drive nothing are removed, with their antenna
diodes. A new register becomes a scan flip-flop of the name that synthesis
gave it, on the clock leaf of the nearest routed register with the same
root and enable that has fewer than eight sinks. It joins a chain of the
fewest flip-flops on its clock, so that the chains stay within one
flip-flop of each other as the base's are (525 or 526 on each clk_core
chain). Within those chains it goes in front of the register whose scan
links grow least by the detour through it, and each link that would need a
drive buffer (over 400 um, or round a macro) counts 400 um more. At most
one new register goes in front of each. The scan check (section 12) fails
when the chains of one clock differ by more than one flip-flop, as they did
in eco1 (525 to 528) and eco2 (525 to 530) of run clean-2, when the tool
still chose the nearest chain. patch.tcl applies the result with odb calls,
places the new cells at the middle of what they connect, legalizes them with
every other cell locked, and routes only the nets whose pins changed, with
the other wires held as special wires (section 11.3).

The patch tool serves revision eco1. Revision eco2 is a written change
script (section 13.6), which flow/revisions.mk names as ``ECO_CELLS`` and
patch.tcl sources in place of the tool's script. Both are then legalized,
routed and finished alike.

13.3 Antenna Rounds and Router Markers
--------------------------------------

The nets that a patch or repair routes again are longer than the base's
repair nets and can break the antenna rule again, and the router keeps its
first view of the block within a session. Each antenna round therefore runs
in a session of its own (eco_antenna.tcl), and make repeats rounds, up to
six, until one finds no violation and no marker net, so the last round only
checks. A routing that ends with router markers hands their nets on to the
next round, which routes them again, the held ones among them too.

The router's check inside a session does not see every spacing to a held
wire, so the finishing step checks the saved database in a session of its
own (check_layout.tcl). A marker there that names a net the stage routed is
new. Its routed nets are handed on to up to two more rounds
(eco_markers.tcl), and if a new marker remains after them, its held nets
go too. A stage fails if a new marker remains after the third finishing
pass, or markers or violations after the last round.

13.4 Sign-off of a Revision
---------------------------

signoff/ctc.toml includes ``signoff/ctc-$revision.toml``. The base's file
names design.json. An ECO revision's names its patched design.json and holds
the ``[frozen]`` table against the signed-off database of the revision
before, with pins, pin order, outline and clock tree kept and the
TopMetal1 power straps and their vias unchanged, and goals of at most 150
cells added and 400 cells moved. ``make signoff`` builds the layouts of
``base``, ``eco1`` and ``eco2`` in turn on cores 0 to 7, and signs off each
revision with its own checks on cores 8 to 14 as soon as its layout is
built, one revision at a time, so that a sign-off run overlaps the next
layout. ``make release`` runs ``signoff run --release`` on the two
revisions that are handed off.

13.5 Results
------------

The hold timeout was first built on the routed base in run eco1-1. Its
second layout added 234 cells and passed the structure, frozen, placement,
routing and antenna checks, but failed equivalence on 15 registers whose
data a one-gate net substitution had made right on 4,096 random patterns
only. That led to the proof of section 13.2, which refutes exactly those 15
registers in the first round of the same patch.

Run eco1-2 built the proved patch of 404 cells: 9 registers, 64 gates that
clear the merge data, 22 fanout buffers, 42 drive buffers and 267 cells of
other logic, with none of the base's cells moved by the patch. Its first
layout read -4.14 ns, because cells placed at the middle of what they
connect were legalized on both sides of the offset-table SRAM and weak
cells drove the detours round it. Cells are now kept clear of macros and
long connections are driven by a buffer, which brought the patch stage to
-1.258 ns. The repair stage's setup repair, which stopped with signal 11
in ``GlobalRouter::addDirtyNet`` on the patched database, runs with the
global router started around it (flow/eco_revision.tcl), and repairs to a
margin of 0.1 ns since sign-off read its first result 34 ps worse. The
revision ended at +0.016 ns of setup and +0.037 ns of hold at sign-off.

The count stays over the goal of 150 in every attempt (189 and 234 in run
eco1-1, both not equivalent, and 404 proved). The clear of the 64 merge-data
bits alone needs 64 gates, because the base's merge logic carries no per-bit
net of the new-data select, and the host hold-off cones are copied where
every cheaper patch was refuted.

In run eco2-1 the transmit guard band added 252 cells to revision eco1 by the tool's
proved patch: 11 registers, the new start and skip logic, and 35 drive
buffers. Random simulation alone took all 297 changed scheduler registers
as unchanged, so the first round's patch left them as they were. The
counterexamples of its proof, added to the patterns, show the new function
to simulation, and the second round builds it with substitutions on the
routed start and skip nets.

Run eco2-2 measured seven other RTL structures of the guard band with the
patch tool alone, and the smallest proved patch was 203 cells. It showed two
weaknesses of the tool. After a refuted substitution the tool took one step
down its order and tried no other signal, so a structure whose cheapest
matching signal is wrong fell to plain cone copies of about 1,600 cells.
It now tries once more at the same step with the refuted claims banned
(section 13.2), which in eco1 took another wrong substitution (run
eco1-3). The tool of that run also spread new registers over the scan chains by a
penalty for each register a chain had already taken, so links that crossed
an SRAM got a drive buffer where a link without a crossing lay within
34 um.

Run clean-2 rebuilt the base, eco1 and eco2 from an empty build folder with
``make signoff``. The repair stages of all three are identical to those of
runs clean-1, eco1-2 and eco2-1. eco1's patch took nine antenna rounds over
three finishing passes, as the make rule now runs them.

Run eco1-3 measured nine RTL structures of the hold timeout with the patch
tool alone, and the smallest proved patch was 318 cells. About 200 cells of
every structure are fixed by the change itself (the merge-data clear, the
mask-pin and scan buffers, and the registers). The refuted endpoints of the
first round are right on the random patterns because the conditions that
decide them are rare there: an entry's configuration write is set in 8 of
4,096 patterns and a host table request in 13.

Run signoff-7 built both revisions again with the chain choice of section
13.2. Their clk_core chains hold 526 or 527 flip-flops in eco1 and 527 in
eco2, and the shift is 3 cycles longer than the base's. The patches came to
404 and 260 cells, with 53 and 45 drive buffers against 42 and 35, because
the shortest chains lie farther from the new registers. A new register
takes its scan enable from the register it goes in front of, so a far
chain costs a buffer on that link as well as on the scan data. Both
revisions pass every check but the size goal, at +0.079 and +0.021 ns of
setup and +0.033 and +0.034 ns of hold. Run eco2-3 took the scan enable from the nearest
register with room instead, which saved 6 cells in each revision by the
patch tool alone, and with the guard band's structure v7 of run eco2-2
brought eco2 to 202 cells. Neither was laid out.

Run eco2-4 built ECO 2 as the written change script of section 13.6 and
met the goal: 112 cells added, 13 removed and none moved, against 260 added
by the patch tool. The parts are 11 registers, 54 cells of wire time, 42 of
compare and 5 drive buffers, with no fanout buffer. Four trials of its
placement found that the compare and the registers must stand where the
rows have room below the remaining-window registers, with only the
registers' data inputs running past the SRAM row, and that the equal terms must
come from two-input gates (run eco2-4, section 3). The revision's repair
stage leaves setup repair out, since the written patch meets setup and the
repair's pin swaps on eco1's paths below its margin left one of them at
-0.001 ns once routed.

Run signoff-9 built both revisions on the base of the RTL mended for
release 1.1's seven faults. The patch tool first refuted eco1's host
hold-off copies, because the routed netlist keeps the top bit of each FIFO's
read count as rd_gray[2] where the unit netlist keeps it as rd_bin[2]
(section 13.2 now matches such a register by its logic in the flat
synthesis). The proved patch added 464 cells and removed 111. The repair
stage of a revision now first gives each driver slower than 0.5 ns whose
pin has less slack than the margin the strongest cell of its kind, on the
extracted wires, and then sizes to a margin of 0.40 ns in eco1, because
inside the incremental global route repair_timing read the long detailed
routes of the hold-off paths short (+0.160 ns read, -0.306 ns extracted).
eco1 then ended at +0.007 ns of setup and +0.053 ns of hold in the flow.
ECO 2's written script added 114 cells on eco1's database. One register
net, u_scheduler.frame_rx_bits[3], already had 8 loads, so the script gives
its new loads and its nearest old one a buffer of their own.

13.6 ECO 2 as a Written Change Script
-------------------------------------

The tool's patches for the guard band came to 203 to 260 cells (runs eco2-1
to eco2-3). Their causes lay in the tool, not in the change: it tried no
other signal after a refuted substitution, it placed the compare midway
between its two input groups and buffered every new net over 400 um, and it
spread the new registers over far scan chains. eco/guard_band_cells.tcl
therefore builds ECO 2 as a gate-level change script on eco1's routed
database, with eco/guard_band.patch's RTL unchanged. In the base, the slot
walk's open map compares every entry's window end with a register of t,
and the decided entry's window test is that entry's bit of the map. The
guard band adds the lead and the wire time less 1 ns to the data of that
register, so that the map holds an entry open while t + 27 + L - 1 lies
before its end, and no other gate changes. The script finds its inputs by
the names of the frame and time registers and fails where a query finds
other than it expects (a missing register, or a read net passing eight
loads).

The wire time follows section 10.1 as L = 32 x max(n + 3, 18) ns for a
frame of n = 5 + P beats, so that the register holds
wire_beats = max(P, 10) + 8 beats. The script builds it in three parts
beside the frame registers, above the offset-table SRAM:

==================  =====  ================================================
Part                Cells  Structure
==================  =====  ================================================
Receive beats       16     rx_bits[4:0] != 0 (2), and an incrementer of
                           rx_bits[11:5] whose bit 3 also adds the 8 (14)
Sum                 28     ripple adder with rwr_words[10:1] and the carry
                           in rwr_words[0]: full adders on bits 0 to 7, a
                           mux for each carry, half adders on bits 8 and 9
Minimum of 18       10     S < 18 (5), and bits 4 to 0 forced (5); S < 18
                           holds only with S[10:5] clear
==================  =====  ================================================

The eleven registers stand beside the time registers. The sum with t
takes bits 4 to 0 as constant stages for the 26 (7 cells), full adders with
wire_beats on bits 15 to 5 (33 cells, a mux for each carry), an
incrementer on bits 24 to 16 (18 cells), and an OR of the carry out with
the late flag in bit 25. Bit 0 keeps its data. This form of the script has
not yet run on a routed database.

A new register takes its clock from the nearest leaf of the register tree
with fewer than eight sinks, its reset from the nearest scheduler register
whose reset net has room, and its scan enable from the nearest register of
its chain with room. flow/eco_scan.tcl traces the chains on the database
and flow/eco_scan.py stitches the registers: all of a clock's new
registers join, in a row, the chain whose link passes nearest to them.
Registers then move one at a time from a chain that is too long to a
neighbouring chain, each taken out of a link and put into a link of the
other chain that passes beside it, along the path of chains with the least
added wire, until the chains of every clock are within one flip-flop of
each other. No link that a move makes is longer than 80 um, and links through a buffer or
delay cell and the chains' ends stay as they are.
