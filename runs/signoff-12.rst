.. ==========================================================================
.. signoff-12.rst : make signoff of the walk with judged starts
.. ==========================================================================

==============
Run signoff-12
==============

1 Purpose
=========

Run signoff-12 is ``make signoff SIGNOFF_ARGS=--record`` of the RTL and
settings of run signoff-11's fourth layout, from a clean clone with its
build folder under /var/cache, the layouts at eight threads on cores 0 to
7. It found two faults of the repair stage, which were mended in the flow,
and the base was then built again from that stage on.

2 Base Layout
=============

The stages of the base are given below.

==================================  ==============  =============
Stage                               Setup WNS (ns)  Hold WNS (ns)
==================================  ==============  =============
Clock tree, after repair            +0.079          +0.032
Global route, after repair          +0.038          +0.100
Final, extracted by corner          -0.075          +0.022
Repair stage                        +0.097          +0.031
==================================  ==============  =============

Global routing ended its first round with no overflow (8 min 4 s), and
detailed routing ended with no violation before the antenna rounds.

3 Repair Stage
==============

The repair stage stopped with signal 11 at the first move of repair_timing,
a pin swap and then, with pin swaps left out, an upsizing::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The global router follows every cell change through a callback, and with
no session of its own open the callback fails. Run signoff-9 did not meet
this in the base, whose setup needed no move there. The repairs now run
between ``global_route -start_incremental`` and ``-end_incremental``
(commit a83bb9d). A trial on this database repaired setup from -0.075 ns
to +0.030 ns with one pin swap, and hold with two buffers.

``signoff run`` of the base then passed the lock, design, size, structure,
bench, crossings, antenna, placement and coverage groups, and failed
equivalence::

    fail registers: 106 of 10657 registers' next states differ from the synthesised netlist:
    u_rx1.g_word[4].low_bits[0]_reg, ...

The 106 registers were 32 of u_rx1.g_word[4].low_bits and 74 of the slot
walk's entry registers. The repair stage moves a register far from its
clock's mean arrival to a nearby leaf of the same clock, and it took the
clock's name from timing, where the leaves of every clock gate carry
clk_core. So u_rx1.g_word[4].low_bits[0]_reg had moved from the tree of
u_rx1.g_word[4].u_low_gate to a leaf of u_rx1.g_word[1].u_low_gate. A
register now moves only to a leaf below its own clock gate or trunk root
(commit 8933985). The run and its checks were stopped there, together with
eco1's layout, which had started on that database.

4 Base Sign-off
===============

The repair stage at commit 8933985 moved 14 registers, each within its own
clock gate's tree, and met setup by 0.097 ns and hold by 0.031 ns.
``signoff run`` of the base, at fourteen threads on cores 0 to 13, passed
24 groups, equivalence, bench (16 of 16 items), coverage, mutants (2 of 2
items), gate simulation (24 of 24), slack, LVS and power among them, and
failed three::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_out_gate_9/X 325.3 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 183.71 ps (at most 150), u_scheduler.entry_low[391]_reg/CLK; 1 of 10657 pins over
    error drop/VDD: power.sources: ['TopMetal1', 2329.52, 14.7] lies on no wire of VDD

In the functional mode the scan output gate carries a constant, so the
repair stage's search for drivers near a limit did not see its load. The
search now frees scan_en and test_mode, and the upsizing runs inside the
incremental session (commit 08dbab8). The feed points were those of the
former floorplan and are written anew (commit 5d31b97). The clock slew at
entry_low[391]_reg, on a leaf of the tree below the clock gate of entry 35,
has no mend yet. The run was stopped before its DRC, goals and record
groups had ended.

The four-state check and the scan check ran on the base netlist of commit
8933985::

    xcheck: PASS, 21 outputs known for 800 clk_core and 700 clk_host cycles after reset
    scan trace: PASS, 16 chains traced

The scan check first stopped on four chains, whose output gates repair had
sized or swapped at their inputs. Its tracer now passes through any and2
gate of a scan output on either input (commit 0b54409).

5 Base Built Again
==================

The repair stage of commit 5d31b97 on the same final database upsized
scan_out_gate_9 to sg13g2_and2_2 and two fanout buffers of the scan ports,
and met setup by 0.107 ns and hold by 0.031 ns. A ``signoff run --only``
of the timing, power and IR groups on it passed electrical (19 of 19
items), slack (39 of 39) and corners, and failed clocks on the same pin::

    fail slew/func/typ_1p20V_25C: 184.19 ps (at most 150), u_scheduler.entry_low[391]_reg/CLK; 1 of 10657 pins over

Its power and IR groups had not ended when this record was written, so the
new feed points are not yet seen to pass. The slew stands in
signoff/pending.

6 Not Run
=========

eco1 and eco2 of this RTL were not laid out, and ``make signoff`` was not
run to its end, so no revision of this RTL is signed off.
