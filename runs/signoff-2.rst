.. ==========================================================================
.. signoff-2.rst : whole sign-off run of the frozen RTL's layout
.. ==========================================================================

=====================
Run signoff-2
=====================

1 Purpose
=========

Run signoff-2 is ``signoff run signoff/ctc.toml --record`` on the final
database and GDS of run route-4, with the configuration of this commit
before the pending list was written. It ran on cores 8 to 14 with patience 3
in about 35 minutes, and wrote runs/signoff.csv. The project's own checks
ran on the same database and netlist.

2 Result
========

Twenty-seven groups passed and two failed. The table lists each group.

====================================  ==================================================================  ========
Group                                 Result                                                              Time (s)
====================================  ==================================================================  ========
lock, design, size, structure         pass                                                                30
bench, coverage, mutants              pass, 99.29% lines, 99.05% branches, 27 of 30 and 17 of 20 mutants  962
gatesim                               pass, 12 runs on both netlists from four start states               510
equiv, rtl                            pass                                                                692
crossings                             pass                                                                135
placement, macros, grid               pass                                                                230
routing, antenna                      pass, no open, no marker                                            415
corners, parasitics                   pass                                                                233
slack                                 fail, setup -0.762 ns at 7 endpoints; hold +0.049 ns                234
clocks, sdc, constrained, exceptions  pass                                                                476
electrical                            fail, 6 slew and 3 capacitance pins                                 232
power                                 pass, 69.67 mW                                                      449
ir                                    pass, VDD 0.11% (1.33 mV), VSS 0.09%                                659
drc                                   pass                                                                1,932
lvs                                   pass                                                                744
record                                written, runs/signoff.csv
====================================  ==================================================================  ========

The failures::

    fail setup/func/slow_1p08V_125C: -0.76205 ns (at least 0), u_link_memory.host_bank_pipe[2]_reg/Q
         to u_response_fifo.storage[113]_reg/D; 7 of 16700 endpoints miss, by 3.811 ns in all
    fail slew/func/slow_1p08V_125C: 6 pins over; worst _089593_/A1 2.626 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place18787/X 405.3 fF (at most 300),
         place16834/X 399.9 fF (at most 300)

Sign-off's own clock figures are a mean latency of 1.964 ns, a skew figure
of 0.530 ns and a port skew of 0.368 ns within the 0.5 ns allowed. The own
checks passed::

    PASS insertion: 2.449 ns over 7358 register and 8 macro clock pins, at most 2.700 ns
    PASS skew: 0.556 ns over 7358 register and 8 macro clock pins, at most 0.600 ns
    PASS 6_final        utilization  55.8%: 59273 cells 1070266 um2, macros 887749 um2, core 3511969 um2, at most 70%
    PASS TopMetal2: 0 shapes in ctc over 34 layers
    scan-check: PASS, 16 chains shift 1578 bits at 40.0 ns
    xcheck: PASS, 21 outputs known for 800 clk_core and 700 clk_host cycles after reset

3 Diagnosis
===========

The three failures come from one cause, which the route-4 record describes:
three minimum-size buffers drive nets that detour around a macro row. They
now stand on the pending list, with the repair stage that clears them before
routing and its open clock nets as the project's own open item.
