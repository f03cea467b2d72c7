.. ==========================================================================
.. integration.rst : Pingyao-CTC block integration notes
.. ==========================================================================

==============================
Pingyao-CTC Integration Notes
==============================

1 Design
========

Pingyao-CTC is delivered as one hard block, ``ctc``, of 2,333.28 x
1,557.36 um in IHP SG13G2. It holds its standard cells and eight SRAM
macros in one flat level and draws on Metal1 to TopMetal1, so the chip can
route its TopMetal2 grid over the whole block. The MAC streams and PTP time
connect on the west edge, the host AXI4 port, its clock and reset and
``cycle_start`` at the west end of the north edge, and the core reset, test
and scan on the south edge. ``clk_core`` enters at the southeast corner.

The die and pin figures of sections 1 and 2 come from the repair stage of
run signoff-9 at commit 9ea5998, which holds the base revision of the
mended RTL. Run signoff-9's sign-off of that stage is recorded in the run
record signoff-9. Pin positions are read from that database and are pin
centres in block coordinates, with the origin at the southwest corner of
the die. The clock and power figures of sections 3 and 6 and the
revisions of section 9 come from run signoff-9 as well. The clock tree
paths of section 3 and the port budgets of section 5 are those of release
1.1's timing models (the repair stage of run route-5 at commit 6861e2f),
because the views of run signoff-9 are not written yet.

2 Pins
======

2.1 Edges
---------

Every signal pin is a 0.20 x 0.80 um shape at the die edge, on Metal3 on
the west edge and on Metal2 on the north and south edges. The east edge
carries no pin. The edges are summarized below.

=====  ======  ====  ==========================  ==============
Edge   Layer   Pins  Span (um)                   Pitch (um)
=====  ======  ====  ==========================  ==============
West   Metal3  302   y = 41.16 to 1,516.20       4.62 or 5.04
North  Metal2  161   x = 39.84 to 644.16         3.36 or 3.84
South  Metal2  36    x = 69.12 to 2,313.12       62.40 or 62.88
=====  ======  ====  ==========================  ==============

Each pin centre lies on a routing track of its layer. The horizontal
Metal3 tracks are 0.42 um apart and the vertical Metal2 tracks 0.48 um,
and neighbouring pins are therefore one of the two pitches apart. The
exception is ``clk_core``, which is placed 108.96 um east of
``scan_out[15]``.

Buses run from bit 0 upward, from south to north on the west edge and from
west to east on the north and south edges.

2.2 West Edge
-------------

The west edge carries the MAC streams and PTP time in the order of the
Pingyao-CTC Interface, section 2.2, as listed below from south to north.

==================  ===  =====  ======================
Port                Dir  Width  Span, y (um)
==================  ===  =====  ======================
rx0_tdata           in   32     41.16 to 193.20
rx0_tuser           in   2      198.24 to 202.86
rx0_tlast           in   1      207.90
rx0_tvalid          in   1      212.94
rx0_tready          out  1      217.56
rx1_tdata           in   32     222.60 to 374.64
rx1_tuser           in   2      379.26 to 384.30
rx1_tlast           in   1      389.34
rx1_tvalid          in   1      393.96
rx1_tready          out  1      399.00
ptp_sync_valid      in   1      404.04
ptp_offset_ns       in   32     408.66 to 560.70
ptp_offset_sec      in   48     565.74 to 795.90
ptp_delay_ns        in   32     800.52 to 952.56
ptp_time_ns         out  32     957.60 to 1,109.22
ptp_time_sec        out  48     1,114.26 to 1,344.42
tx_tdata            out  32     1,349.46 to 1,501.50
tx_tlast            out  1      1,506.12
tx_tvalid           out  1      1,511.16
tx_tready           in   1      1,516.20
==================  ===  =====  ======================

2.3 North Edge
--------------

The north pins stay over the west strip, because the transmit SRAMs block
Metal2 to Metal4 under the rest of the edge. They are listed below from
west to east.

==================  ===  =====  ======================
Port                Dir  Width  Span, x (um)
==================  ===  =====  ======================
s_axi_awid          in   4      39.84 to 50.88
s_axi_awaddr        in   16     54.72 to 111.36
s_axi_awlen         in   8      115.20 to 141.60
s_axi_awsize        in   3      145.44 to 153.12
s_axi_awburst       in   2      156.96 to 160.80
s_axi_awvalid       in   1      164.16
s_axi_awready       out  1      168.00
s_axi_wdata         in   32     171.84 to 288.96
s_axi_wstrb         in   4      292.80 to 304.32
s_axi_wlast         in   1      308.16
s_axi_wvalid        in   1      312.00
s_axi_wready        out  1      315.36
s_axi_bid           out  4      319.20 to 330.72
s_axi_bresp         out  2      334.56 to 338.40
s_axi_bvalid        out  1      342.24
s_axi_bready        in   1      345.60
s_axi_arid          in   4      349.44 to 360.96
s_axi_araddr        in   16     364.80 to 421.44
s_axi_arlen         in   8      425.28 to 451.68
s_axi_arsize        in   3      455.52 to 462.72
s_axi_arburst       in   2      466.56 to 470.40
s_axi_arvalid       in   1      474.24
s_axi_arready       out  1      478.08
s_axi_rid           out  4      481.92 to 492.96
s_axi_rdata         out  32     496.80 to 613.92
s_axi_rresp         out  2      617.76 to 621.60
s_axi_rlast         out  1      625.44
s_axi_rvalid        out  1      629.28
s_axi_rready        in   1      633.12
clk_host            in   1      636.96
rst_host_n          in   1      640.80
cycle_start         out  1      644.16
==================  ===  =====  ======================

2.4 South Edge
--------------

The south edge holds reset, test and scan control and the core clock, as
listed below from west to east.

==================  ===  =====  ======================
Port                Dir  Width  Span, x (um)
==================  ===  =====  ======================
rst_core_n          in   1      69.12
test_mode           in   1      132.00
scan_en             in   1      194.88
scan_in             in   16     257.76 to 1,199.52
scan_out            out  16     1,262.40 to 2,204.16
clk_core            in   1      2,313.12
==================  ===  =====  ======================

3 Clocks
========

The block has two asynchronous clocks, listed below. Both run at 25 MHz in
scan shift.

========  ========  ===========  =================================
Clock     Period    Pin          Entry
========  ========  ===========  =================================
clk_core  8.695 ns  south edge   20.16 um from the southeast corner
clk_host  10.0 ns   north edge   x = 636.96 um
========  ========  ===========  =================================

clk_core runs from its pin on a trunk of sg13g2_buf_16 cells west along the
south band and north up the spine between the macro columns to the tree,
which reaches 7,540 registers and the eight SRAM clock pins. The chip
should drive the pin from the southeast, with no long route along the
block's south edge. clk_host reaches the 612 host registers in the west
strip. The insertion delay and skew of clk_core, measured with the
constraints' 5% late derate at every corner in both modes on the base of
run signoff-9, are given below. The modes give the same figures.

==============  =========  ========  ========  ======
Figure          slow       typical   fast      Limit
==============  =========  ========  ========  ======
Insertion       2.385 ns   1.585 ns  1.130 ns  2.7 ns
Skew            0.498 ns   0.372 ns  0.296 ns  0.6 ns
==============  =========  ========  ========  ======

The timing models give each clock pin's clock tree path, which the chip's
clock tree balances against. The figures of the rising edge below are
those of release 1.1's models (run route-5), since the views of run
signoff-9 are not written yet.

========  =======  =============  =============  =============
Clock     Path     slow (ns)      typical (ns)   fast (ns)
========  =======  =============  =============  =============
clk_core  min      1.692          1.084          0.756
clk_core  max      2.228          1.495          1.085
clk_host  min      0.562          0.368          0.261
clk_host  max      0.611          0.408          0.292
========  =======  =============  =============  =============

4 Resets and Test
=================

Both resets are active low, asserted asynchronously and released through
a two-stage synchronizer in their own domain. Each must be held for at
least 3 cycles of its own clock (Pingyao-CTC Block Specification, section
7.2), and both may be asserted together in any order. The resulting
minimum lengths are listed below.

==========  ==========  ========  ===============  ================
Reset       Edge        Clock     Minimum, func    Minimum, shift
==========  ==========  ========  ===============  ================
rst_core_n  south       clk_core  26.1 ns          120 ns
rst_host_n  north       clk_host  30.0 ns          120 ns
==========  ==========  ========  ===============  ================

After ``rst_core_n`` is released the block writes every SRAM to zero in 512
clk_core cycles, and it takes no MAC beat and no host transaction until
then. A reset of one domain reaches the other only through a two-stage
synchronizer, so the other domain's side of the FIFOs is cleared on its own
clock edges. The constraints bound the delay from each reset pin to every
endpoint by 8.695 ns and leave it no hold relation to either clock.

``test_mode`` and ``scan_en`` are static. Both are low in the functional
mode and high while shifting, when ``test_mode`` bypasses the reset
synchronizers and the tester drives the resets directly. Scan chains 0 to
13 shift on clk_core and chains 14 and 15 on clk_host.

5 Port Budgets
==============

Every input is constrained as driven by ``sg13g2_buf_2`` and every output
as loaded with 20 fF. Port delays count from the mean clock arrival at the
block's registers, taken at the register nearest that mean at each corner,
so the chip's budgets must be counted from the same point. The budgets
below are the external delays of the block's constraints, with minimum
delays of 0.

========================  ========  =====  ==========  ==========
Ports                     Clock     Mode   In (ns)     Out (ns)
========================  ========  =====  ==========  ==========
MAC streams and PTP time  clk_core  func   3.5         3.9
cycle_start               clk_core  func               4.3
Host AXI4                 clk_host  func   5.0         5.5
Scan, chains 0 to 13      clk_core  func   3.5         3.9
Scan, chains 14 and 15    clk_host  func   3.5         3.9
Every port                own       shift  10.0        10.0
========================  ========  =====  ==========  ==========

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns, with derates of
0.95 and 1.05 on cells and nets. The resets are not budgeted (section 4).

6 Power
=======

The block's supply pins are vertical TopMetal1 straps, listed below. They
run from y = 2.4 to 1,554.96 um, and the ring's verticals on the same layer
belong to the pins as well. The block draws no shape on TopMetal2.

======  ===========  ==========  ==========  =============================
Net     Shape        Width (um)  Pitch (um)  Left edges, x (um)
======  ===========  ==========  ==========  =============================
VDD     30 straps    2.2         75.6        68.06 to 2,260.46
VSS     31 straps    2.2         75.6        30.26 to 2,298.26
VDD     ring         5.0                     1.26 and 2,327.02
VSS     ring         5.0                     8.26 and 2,320.02
======  ===========  ==========  ==========  =============================

The chip's TopMetal2 grid feeds the straps from above. Sign-off assumed
horizontal TopMetal2 lines 2.2 um wide, one net every 75.6 um from 13.6 um
above the block's origin and VDD and VSS 37.8 um apart, joined to every
strap of the same net that they cross (672 points on VDD and 660 on VSS).
With that feed the static IR drop of the base of run signoff-9 was 0.12%,
and the workload drew 71.4 mW at the typical corner. A coarser chip grid
must be judged again.

7 Layers
========

The layers of the block are listed below.

=========  ==============================================  ================
Layer      Use in the block                                Chip over block
=========  ==============================================  ================
Metal1     cell rails and pins                             blocked
Metal2     signals, north and south pins                   blocked
Metal3     signals, west pins                              blocked
Metal4     signals, clock trunk, SRAM supply pins          blocked
Metal5     signals, clock trunk, horizontal supply straps  blocked
TopMetal1  vertical supply straps and ring, supply pins    blocked
TopMetal2  none                                            free
=========  ==============================================  ================

The abstract blocks each used layer over the whole block, its pins
included. The signal pins are therefore reached from outside the edge, and
the supply pins by TopVia2 from TopMetal2.

8 Views
=======

``make views`` writes the views of a revision from the database of its
signed-off stage into ``build/views/REVISION/``, and ``make views-check``
checks them against the database and each other. The views and what they
carry are listed below.

===================  =========================================================
File                 Content
===================  =========================================================
``ctc.gds``          layout of the signed-off stage
``ctc.lef``          abstract: size, signal and supply pins, obstructions
``ctc.v``            gate netlist without supply pins and without fill
``ctc_pg.v``         gate netlist with VDD and VSS on every cell
``ctc_slow.lib``     timing model at slow_1p08V_125C, functional mode
``ctc_typ.lib``      timing model at typ_1p20V_25C, functional mode
``ctc_fast.lib``     timing model at fast_1p32V_m40C, functional mode
``ctc_CORNER.spef``  extracted wires, one file for each of the three corners
``ctc_func.sdc``     functional constraints as signed off
``ctc_shift.sdc``    scan shift constraints as signed off
===================  =========================================================

Each timing model is written in an OpenROAD session of its own with only
its corner loaded, because with several corners loaded the fast model takes
the slow corner's clock-to-output. The models carry setup and hold at the
inputs, clock-to-output at the outputs against the load, pin capacitance and
the clock tree paths of section 3. They are written with the clock pins
undriven, because a driving cell on a clock pin is counted into every arc
of the model. The fast model uses the SRAMs' -55 C views, the only fast
views of the kit.

The SPEF files share one extraction at nominal RC. Each file's capacitance
unit carries its corner's scale, 1.12 pF at slow, 1.0 pF at typical and
0.88 pF at fast, as the block was signed off. The SDC files keep the
driving cells and the register-referenced port delays of the block's
constraints, written at the slow corner. Scan shift is covered by the SDC
and the block's own sign-off only, since the models describe the
functional mode.

9 Revisions
===========

Two ECO revisions follow the base on its routed database, applied in order.
Neither moves a pin, changes the outline, the power straps or the clock
entry, or adds a port, so sections 2 to 7 hold for both (run signoff-9,
frozen check). Their function is
given in the Pingyao-CTC Block Specification, sections 9 and 10, and the
host's view of the hold timeout in the Pingyao-CTC Interface, section 3.3.

The table below lists the revisions and the database of each.

============  ===================================  ==============================  ==========
Revision      Function                             Database                        Run
============  ===================================  ==============================  ==========
ctc-base      the frozen RTL                       ``build/flow/base/6_1_eco``     signoff-9
ctc-eco1      hold timeout                         ``build/flow/eco1/7_2_eco``     signoff-9
ctc-eco2      hold timeout and transmit guard      ``build/flow/eco2/7_2_eco``     signoff-9
              band
============  ===================================  ==============================  ==========

The table below gives what each revision changes at the ports and in the
registers, against the base.

=========================  ======================================  ======================================
Item                       ctc-eco1                                ctc-eco2
=========================  ======================================  ======================================
Ports, pins, clocks        unchanged                               unchanged
Offset table window        ``lost_count`` and ``fault`` in bits    as ctc-eco1
                           26:23 and 27 of the high word
                           (Interface, section 3.3)
Configuration records      type 0x16 sets the hold timeout limit,  as ctc-eco1
                           reset 0 (timeout off)
Transmit start             as the base                             a frame starts only if its window
                                                                   covers its time on the wire
                                                                   (specification, section 10)
New registers              9: ``u_config.timeout_limit[3:0]``,     11 more: ``u_scheduler.wire_beats``
                           ``u_engine.front_clear``,
                           ``u_engine.issue_clear[1:0]``,
                           ``u_engine.u_lookup.cfg_seen``,
                           ``u_offset_table.u_sram.walk_masked``
Scan                       16 chains; clk_core chains of 539 or    clk_core chains of 540 flip-flops
                           540 flip-flops (base 538 or 539)
=========================  ======================================  ======================================

The revision handed off with the base is ctc-eco2. ``make revision-views
REVISION=eco2`` builds its views in the same form as section 8, from its
repair stage. Its timing at the ports differs from the base's only by the
patches' cells and resizes near the scheduler and the offset table, so the
port budgets of section 5 are unchanged. ctc-eco2 adds 114 cells to
ctc-eco1 in run signoff-9 and meets the ECO size goal of the requirements
(at most 150 cells added); ctc-eco1 adds 465 to the base and does not, as
listed with the sign-off results in the README.
