.. ==========================================================================
.. route-3.rst : slow-corner RC and margins in the estimates
.. ==========================================================================

=====================
Run route-3
=====================

1 Purpose
=========

Run route-3, the flow of commit da36b17 on the RTL of run route-1, repairs
after the clock tree and after global routing with the slow corner's RC
scaled by 1.11 and margins of 0.1 ns of setup and hold and 20% of slew and
capacitance. It ran in build/flow/route1 on eight threads and was judged by
``signoff run --only placement,routing,antenna,timing`` and, separately,
by the kit's DRC deck through ``signoff run --only drc`` (1,779 s, passed).

2 Result
========

The table compares it with run route-2.

===========================  =======  =======
Figure                       route-2  route-3
===========================  =======  =======
Setup WNS, func slow (ns)    -0.787   -0.028
Setup endpoints missing      86       1
Hold WNS, func fast (ns)     -0.029   -0.013
Hold endpoints missing       21       1
Slew pins over, slow         30       3
Capacitance pins over, slow  15       4
Hold cells after the tree    1,281    1,683
Router markers               0        0
Global route (s)             1,190    610
Detailed route (s)           1,416    1,542
===========================  =======  =======

One path each missed setup and hold::

    fail setup/func/slow_1p08V_125C: -0.027717 ns (at least 0), u_host_port.s3_source[4]_reg/Q
         to u_response_fifo.storage[62]_reg/D; 1 of 16700 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.012977 ns (at least 0), u_rx0.value_low[11]_reg/Q
         to u_config.record_value[62]_reg/SCD; 1 of 16684 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst place18789/X 434.3 fF (at most 300)

3 Diagnosis
===========

The setup path starts on a scan flip-flop of the smallest size that drives
0.33 pF, and a minimum buffer drives another 0.33 pF, both with slews near
2 ns. Repair before routing saw these nets about 12% lighter, because
sign-off's parasitics carry a capacitance unit of 1.12 pF at the slow corner
and 0.88 pF at the fast one, while the estimates scaled resistance and
capacitance alike by 1.11 and left the fast corner nominal.

The project's clock check read insertion 1.475 ns and skew 0.121 ns on this
database, but it extracted the wires without reading them back, so it timed
the tree without wire parasitics. With the extracted wires read at the slow
corner's capacitance, the same database gives insertion 2.461 ns and skew
0.569 ns. The figures above come from sign-off; the clock check's own reading
was wrong, not the tree.

Sign-off could time this database only after a renamed copy was made,
because the trunk buffers and their output nets shared names
(clock_trunk_0 and so on), which a Verilog netlist cannot hold.

4 Fix
=====

The flow now names the trunk buffers clock_trunk_buf_N, scales only the
capacitance of estimates and extracted wires by corner (1.12 slow, 0.88
fast), reads the extracted wires in the clock check, and adds a repair
stage on the routed database (6_1_eco) that times the extraction of the
final stage, repairs slew, capacitance, setup and hold, and routes again
only the nets whose pins changed.
