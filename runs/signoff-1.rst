.. ==========================================================================
.. signoff-1.rst : first whole sign-off run
.. ==========================================================================

=====================
Run signoff-1
=====================

1 Purpose
=========

Run signoff-1 is the first ``signoff run signoff/ctc.toml`` with every
group, on the database of run route-3. Sign-off could not read that netlist
as built, because each trunk buffer had the name of its output net, so the run
read a copy in which only the trunk buffers were renamed (clock_trunk_N_buf).
The configuration was that of commit 3e24c92 without the [[allow]] entry. It
ran on cores 8 to 14 with patience 3 and took about 45 minutes, most of it in
DRC.

2 Result
========

Twenty-six groups passed, among them every function, equivalence, LVS, DRC,
power and IR-drop check. The table lists each group.

====================================  ===================================  ========
Group                                 Result                               Time (s)
====================================  ===================================  ========
lock, design, size, bench             pass                                 48
coverage, mutants                     pass                                 1,152
gatesim                               pass                                 516
equiv, rtl                            pass                                 820
structure                             fail, 2 constant outputs             29
crossings                             pass, after 3 entries                137
placement, macros, grid               pass                                 356
routing, antenna                      pass                                 424
corners, parasitics                   pass                                 136
slack                                 fail, setup -0.028 ns                134
clocks, sdc, constrained, exceptions  pass                                 280
electrical                            fail, 3 slew and 4 capacitance pins  128
power                                 pass, 69.6 mW                        432
ir                                    pass, 0.11% (1.3 mV)                 778
drc                                   pass                                 2,431
lvs                                   pass                                 786
record                                error, no runs/signoff.csv           0
====================================  ===================================  ========

The failures::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output":
         ptp_time_ns[30], ptp_time_ns[31]
    fail setup/func/slow_1p08V_125C: -0.027719 ns (at least 0), u_host_port.s3_source[4]_reg/Q
         to u_response_fifo.storage[62]_reg/D; 1 of 16700 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst place18789/X 434.3 fF (at most 300)
    error run: runs/signoff.csv has no row for ctc-r1x: run once with --record, and commit it

3 Diagnosis and fix
===================

The nanoseconds field of the time output stays below 10^9, so its two top
bits are constant by design, and they are now listed under [[allow]] with
that reason. The setup, slew and capacitance misses are the ones of run
route-3, which the routed-database repair stage is written to clear. The
record file is written by the final run with ``--record``.

The IR drop is small because the feed points stand at every crossing of a
TopMetal1 strap with a TopMetal2 line of the chip's grid, 672 for VDD and
660 for VSS, as the configuration generates them from the power grid stage.
Hold passed here, unlike in run route-3, because this copy's SPEF names the
trunk pins correctly.
