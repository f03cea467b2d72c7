.. ==========================================================================
.. paths-base.rst : worst paths and margins of the signed-off block
.. ==========================================================================

=====================
Run paths-base
=====================

1 Purpose
=========

Run paths-base records the worst setup and hold path of each path group on
the signed-off database, the repair stage ``6_1_eco`` of run route-5 at
commit 6861e2f, with its extraction and the run-time SRAM views of that
run. flow/report_paths.tcl was run on a copy of that build folder, on two
threads::

    FLOW_BUILD=<copy of build/flow/base> taskset -c 13-14 \
        openroad -no_init -no_splash -exit -threads 2 flow/report_paths.tcl

It times setup at the slow corner and hold at the fast corner, each corner
and mode in an OpenROAD session of its own, and reads the extraction at the
corner's capacitance before the constraints, as sign-off does. The groups
are registers to registers, inputs to registers (clock pins excluded),
registers to outputs, SRAMs to registers and registers to SRAMs. The
excerpts stand in ``reports/6_1_eco_paths.txt`` and the full paths in
``reports/6_1_eco_paths_CORNER_MODE_full.txt``.

2 Result
========

Every group meets its limit in both modes. The worst slack of each group is
given below in ns.

=============  ===========  ===========  ==========  ==========
Group          Setup func   Setup shift  Hold func   Hold shift
=============  ===========  ===========  ==========  ==========
reg to reg     +0.070       +2.644       +0.045      +0.045
in to reg      +0.871       +3.464       +0.117      +0.117
reg to out     +2.039       +27.244      +0.152      +0.152
SRAM to reg    +0.897       +32.202      +1.705      +1.705
reg to SRAM    +5.915       +37.220      +0.050      +0.050
=============  ===========  ===========  ==========  ==========

The setup paths at the slow corner in func are excerpted below::

    func  slow setup reg-reg    slack +0.070 ns, 13 cells on the data path
    Startpoint: u_host_port.s3_source[0]_reg
    Endpoint: u_response_fifo.storage[37]_reg
       2.056    2.056   clock network delay (propagated)
       1.118    6.076 v place16824/X (sg13g2_buf_1)
                9.900   data arrival time
       1.832   10.527   clock network delay (propagated)
      -0.397    9.970   library setup time
                0.070   slack (MET)

    func  slow setup in-reg     slack +0.871 ns, 9 cells on the data path
    Startpoint: ptp_sync_valid (input port clocked by clk_core)
    Endpoint: u_time.u_sync.kp_bits[10]_reg
       3.500    5.557 v input external delay
       1.107    7.978 v _080438_/Y (sg13g2_nand2_1)
                9.171   data arrival time
      -0.369   10.041   library setup time
                0.871   slack (MET)

    func  slow setup reg-out    slack +2.039 ns, 4 cells on the data path
    Startpoint: u_time.ns_q[5]_reg
    Endpoint: ptp_time_ns[5] (output port clocked by clk_core)
       0.967    3.575 ^ fanout20922/X (sg13g2_buf_1)
                4.553   data arrival time
      -3.900    6.592   output external delay
                2.039   slack (MET)

    func  slow setup macro-reg  slack +0.897 ns, 1 cells on the data path
    Startpoint: u_link_memory.u_a_odd.g_macro.u_macro
    Endpoint: u_link_memory.u_a_odd.rdata[4]_reg
       2.305    2.305   clock network delay (propagated)
       6.785    9.089 ^ u_link_memory.u_a_odd.g_macro.u_macro/A_DOUT[4] (RM_IHPSG13_1P_512x64_c2_bm_bist)
       1.751   10.446   clock network delay (propagated)
      -0.330    9.987   library setup time
                0.897   slack (MET)

    func  slow setup reg-macro  slack +5.915 ns, 5 cells on the data path
    Startpoint: u_link_memory.u_a_even.row[2]_reg
    Endpoint: u_link_memory.u_a_even.g_macro.u_macro
       1.104    5.135 ^ wire24518/X (sg13g2_buf_8)
                5.152   data arrival time
       0.609   11.068   library setup time
                5.915   slack (MET)

In shift the worst setup paths are those bounded by set_max_delay, which
the 40 ns clocks do not relax::

    shift slow setup reg-reg    slack +2.644 ns, 24 cells on the data path
    Startpoint: u_request_fifo.storage[342]_reg
    Endpoint: u_request_fifo.rd_gray[1]_reg
    Path Group: path delay
                5.697   data arrival time
       8.695    8.695   max_delay
      -0.354    8.341   library setup time
                2.644   slack (MET)

    shift slow setup in-reg     slack +3.464 ns, 9 cells on the data path
    Startpoint: rst_core_n (input port)
    Endpoint: u_rx1.g_word[2].low_bits[29]_reg
    Path Group: path delay
       1.094    1.500 ^ _101795_/X (sg13g2_mux2_1)
                4.886   data arrival time
      -0.345    8.350   library recovery time
                3.464   slack (MET)

The hold paths at the fast corner are the same in both modes::

    func  fast hold  reg-reg    slack +0.045 ns, 3 cells on the data path
    Startpoint: u_time.u_sync.ki_bits[4]_reg
    Endpoint: u_time.u_sync.ki_bits[5]_reg
       0.887    0.887   clock network delay (propagated)
                1.114   data arrival time
       1.178    1.178   clock network delay (propagated)
      -0.068    1.160   clock reconvergence pessimism
                0.045   slack (MET)

    func  fast hold  in-reg     slack +0.117 ns, 2 cells on the data path
    Startpoint: s_axi_awlen[4] (input port clocked by clk_host)
    Endpoint: u_host_bridge.u_write_burst.skid_len[4]_reg
       0.000    0.318 ^ input external delay
       0.058    0.424 ^ _090407_/X (sg13g2_mux2_1)
      -0.096    0.307   library hold time
                0.117   slack (MET)

    func  fast hold  reg-out    slack +0.152 ns, 2 cells on the data path
    Startpoint: u_rx1.s_tready_reg
    Endpoint: rx1_tready (output port clocked by clk_core)
       0.137    0.961 v u_rx1.s_tready_reg/Q (sg13g2_sdfrbp_1)
                1.038   data arrival time
       0.836    0.836   clock network delay (propagated)
       0.000    0.886   output external delay
                0.152   slack (MET)

    func  fast hold  macro-reg  slack +1.705 ns, 1 cells on the data path
    Startpoint: u_offset_table.u_sram.g_macro.u_macro
    Endpoint: u_offset_table.u_sram.rdata[30]_reg
       1.771    2.652 v u_offset_table.u_sram.g_macro.u_macro/A_DOUT[30] (RM_IHPSG13_1P_64x64_c2_bm_bist)
      -0.090    0.948   library hold time
                1.705   slack (MET)

    func  fast hold  reg-macro  slack +0.050 ns, 3 cells on the data path
    Startpoint: u_link_memory.u_b_odd.din[12]_reg
    Endpoint: u_link_memory.u_b_odd.g_macro.u_macro
       0.245    1.461 ^ hold22445/X (sg13g2_dlygate4sd3_1)
       0.380    1.411   library hold time
                0.050   slack (MET)

The reference registers that the constraints picked for the port budgets
were ``u_response_fifo.storage[261]_reg`` (clk_core) and
``u_host_bridge.u_read_burst.active_addr[7]_reg`` (clk_host) at the slow
corner, and ``u_engine.since_swap[30]_reg`` and
``u_response_fifo.g_sync[1].u_wr_gray_sync.meta_reg`` at the fast corner.
These are the registers of sign-off's constraints at the fast corner.

3 Limiting Causes
=================

The limiting cause of each group is given below.

=============  ==========================================================
Group          Cause
=============  ==========================================================
reg to reg     Setup is set by the host read return from host_port's
               source select to the response FIFO, where weak buffers
               drive nets that detour round the macro rows (place16824
               takes 1.118 ns). Hold is set by clock skew, since
               u_time.u_sync.ki_bits[5]_reg is clocked 0.291 ns after its
               neighbour at the latest sinks of the tree.
in to reg      Setup is set by ptp_sync_valid, which after its 3.5 ns
               budget enables the servo's sample registers through one
               heavily loaded nand2_1. Hold is set by an AXI4 input that
               reaches a skid register through a single mux against a
               minimum delay of 0.
reg to out     Setup is set by the wire from the time unit to the west
               edge against the 3.9 ns output budget. Hold is set by
               rx1_tready, a register that drives its pin directly against
               a minimum delay of 0.
SRAM to reg    Setup is set by the SRAMs' clock-to-output of 6.785 ns at
               the slow corner, with the read registers fixed beside the
               pins. Hold has 1.7 ns to spare for the same reason.
reg to SRAM    Hold is set by the SRAMs' data hold time of 0.380 ns at the
               fast corner, which sg13g2_dlygate4sd3_1 cells cover with
               0.05 ns left. Setup has 5.9 ns to spare.
=============  ==========================================================

In shift the 40 ns clocks relax every clocked path, and the worst setup
paths are the FIFO crossing and, with test_mode bypassing the
synchronizers, the reset from rst_core_n to every register, both bounded
by 8.695 ns. The register D pins stay timed while
shifting, so the hold paths are the functional ones.

4 Unchecked
===========

With the constraints read before the extraction, as the flow's stages read
them, the fast session picked a reference register whose latency is
1.056 ns against 0.836 ns, and rx1_tready read a hold slack of -0.068 ns.
The script therefore reads the extraction first. The typical corner was not
timed here, and neither setup at the fast corner nor hold at the slow one.
