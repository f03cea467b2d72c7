.. ==========================================================================
.. route-1.rst : first routed database of the base
.. ==========================================================================

=====================
Run route-1
=====================

1 Purpose
=========

The first run past placement, on the RTL of commit d11f4eb with the flow scripts
committed with this record, builds the clock tree, routes the block and streams
the GDS, however dirty the result, to find what sign-off will meet. It ran
in build/flow/route1 on eight threads.

2 Result
========

The table gives the figures of each stage. Timing before the final stage uses
estimated parasitics, and the final stage's uses parasitics extracted by
OpenRCX.

=====================  ========  ========  =========  ========  ========
Stage                  WNS (ns)  TNS (ns)  Hold (ns)  Area      Time (s)
=====================  ========  ========  =========  ========  ========
Clock tree, repaired   +0.046    0.000     +0.036     54%       
Global route           -0.186    -0.778    +0.051     55%       
Detailed route                                                  1,512
Final, extracted       -1.277    -63.28    -0.046     55%       67
=====================  ========  ========  =========  ========  ========

The clock check after the tree::

    PASS insertion: 2.618 ns over 7358 register and 8 macro clock pins, at most 2.700 ns
    PASS skew: 0.441 ns over 7358 register and 8 macro clock pins, at most 0.600 ns

Hold repair after the tree inserted 1,281 hold buffers, most of them at the
SRAM data inputs. Global routing ended with no overflow, and detailed
routing with no violation (``[INFO DRT-0199] Number of violations = 0``).
The antenna check after routing found no net or pin violation. The final
electrical report lists slew violations, the worst at 3.90 ns against a
limit of 2.51 ns.

3 Diagnosis
===========

The worst path runs from the link memory's host bank select through the
front-copy read mux and host_port to the response FIFO's storage in the west
strip, with long wires driven by minimum-size cells::

    u_link_memory.host_bank_pipe[2]_reg/Q   0.288 pF  slew 0.917   2.720
    place16815/X (sg13g2_buf_1)             0.280 pF  slew 1.447   5.911
    _082796_/Y (sg13g2_a221oi_1)            0.082 pF  slew 1.679   7.661
    _082807_/Y (sg13g2_nand2_2)             0.191 pF  slew 1.243   9.186
    u_response_fifo.storage[32]_reg/D                             10.982
    slack (VIOLATED)                                              -1.277

The estimate before routing was about 1.1 ns better than the extraction on
these nets, and no repair ran on the routed database, so the weak drivers
and their slews were never corrected. The next run needs the wire RC of the
estimate set from the extraction rules, repair of design and timing after
global route, and an ECO round of repair on the routed database. A register
stage in host_port between the front-copy read data and the response FIFO
would also take the long crossing out of one cycle.

4 Not run
=========

No ``signoff run`` of this database was made, and IR drop, DRC and LVS by the
kit's decks were not run.

The routed layout is in route-1.png beside this record.
