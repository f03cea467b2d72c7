.. ==========================================================================
.. route-4.rst : frozen RTL routed, repair on the routed database tried
.. ==========================================================================

=====================
Run route-4
=====================

1 Purpose
=========

Run route-4 builds the frozen RTL from the floorplan to GDS in
build/flow/base with the flow of commit b4bfd8f on eight threads: trunk
buffers named apart from their nets, estimates and extraction scaled by
corner as sign-off scales them, and the clock check reading its extraction.
Its final database is the one that run signoff-2 judges. The run also tried
the new repair stage on the routed database (``make eco``) five times.

2 Result
========

The figures of each stage are given below. The final stage reads the
extraction at 1.12 times nominal capacitance at the slow corner and 0.88 at
the fast one, and its figures equal sign-off's.

==================================  ==============  ==============  =============  ========  =====
Stage                               Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)  Time (s)
==================================  ==============  ==============  =============  ========  =====
Clock tree, estimated               +0.046          0.000           +0.063         82
Global route, estimated             -1.203          -7.218          +0.100         768
Detailed route, two antenna rounds                                                           2,385
Final, extracted by corner          -0.762          -3.811          +0.049         133
==================================  ==============  ==============  =============  ========  =====

Global routing had no overflow, the router ended with no marker and no
antenna violation, and the hold repair after the tree added 1,683 cells, 654
of them on the 728 driven SRAM inputs. On the final database the clock check
reads::

    PASS insertion: 2.449 ns over 7358 register and 8 macro clock pins, at most 2.700 ns
    PASS skew: 0.556 ns over 7358 register and 8 macro clock pins, at most 0.600 ns

3 Diagnosis
===========

The seven setup misses lie on the host read path from the link memory's
bank select to the response FIFO and host_port's response entries::

    place16834/X (sg13g2_buf_1)    0.402 pF  slew 2.532   1.845  7.813
    ...
    u_response_fifo.storage[113]_reg/D                           11.440
    slack (VIOLATED)                                             -1.203   (global route)

The same buffer drove 0.210 pF in run route-3. Its net runs from the engine
band across a macro row, which no Metal1 to Metal4 wire can cross, so it
detours through the spine, and the incremental global route after hold
repair took a longer detour in this run. Repair ran before that route and
did not see it. Three minimum-size buffers end over the capacitance limit
and six pins over the slew limit for the same reason.

4 Repair on the Routed Database
===============================

Every trial started from this run's final database. The table lists them.

=====  ==================================================  =========================  ==============================================
Trial  Change                                              Repair                     Result
=====  ==================================================  =========================  ==============================================
1      first script, repair_design and full repair_timing  16 buffers, 1 hold buffer  setup -1.178 ns, new buffers on 0.35 pF
2      upsizing, sizing-only setup repair                  3 drivers to sg13g2_buf_8  setup +0.029, hold -0.076, 146 clock nets open
3      clock layers as in global route                     same                       146 nets open
4      non-default rule off while routing                  same                       2 nets open
5      full global route before the router                 same                       2 nets open
=====  ==================================================  =========================  ==============================================

Upsizing the three drivers to sg13g2_buf_8 clears every setup, slew and
capacitance miss before routing. The router then lays again part of the
double-width clock nets as well as the changed nets, and leaves some of them
open, which the extraction shows as partly annotated drivers and sign-off's
routing and LVS checks as opens.
Taking the non-default rule off while the router runs leaves two nets open,
clknet_4_14__leaf_clk_host and clknet_4_3_0_clock_trunk_4_regs, with or
without a full global route. The stage now fails on any open net, so
``make signoff`` leaves it out and the final database is the one of the
final stage. The next step is to route the changed nets with every other
wire held, as special wires in a scratch database, or to avoid the long
detour before routing.

Trial 2 was judged whole as well (``signoff run``, about 45 minutes): the
open clock nets failed routing, LVS, DRC (minimum-area pieces on Metal2 to
Metal5) and parasitics, and hold missed by 0.076 ns at the fast corner,
while every other group passed.

The routed layout of the final stage is in route-4.png beside this record.
