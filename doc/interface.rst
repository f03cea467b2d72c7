.. ==========================================================================
.. interface.rst : Pingyao-CTC ports, host map and registers
.. ==========================================================================

=========================
Pingyao-CTC Interface
=========================

1 Overview
==========

Pingyao-CTC connects to the MAC on its west edge, to the host fabric and the
cycle-start consumer on its north edge, and to reset and test control on its
south edge. Its clock enters at the southeast corner. Frame formats and
behaviour are given in the specification (Pingyao-CTC Block Specification).

2 Ports
=======

2.1 Port list
-------------

Every input is driven by ``sg13g2_buf_2`` and every output is loaded with
20 fF in the constraints. Budgets are external delays in the functional mode,
counted from the mean clock arrival at the block's registers. In scan shift
every port has 10.0 ns in and out against a 40 ns clock.

======================  ===  =====  ========  ====  ======  ==================================
Port                    Dir  Width  Clock     Edge  Budget  Function
======================  ===  =====  ========  ====  ======  ==================================
clk_core                in   1                SE            core clock, 115 MHz
rst_core_n              in   1      async     S             core reset, active low
clk_host                in   1                N             host clock, 100 MHz
rst_host_n              in   1      async     N             host reset, active low
scan_en                 in   1      static    S             scan shift enable
test_mode               in   1      static    S             test mode, bypasses reset
                                                            synchronizers
scan_in                 in   16     both      S     10.0    scan chain inputs (shift only)
scan_out                out  16     both      S     10.0    scan chain outputs (shift only)
rx0_tdata, rx1_tdata    in   32     clk_core  W     3.5     receive data
rx0_tuser, rx1_tuser    in   2      clk_core  W     3.5     frame status, first beat
rx0_tlast, rx1_tlast    in   1      clk_core  W     3.5     last beat of a frame
rx0_tvalid, rx1_tvalid  in   1      clk_core  W     3.5     beat valid
rx0_tready, rx1_tready  out  1      clk_core  W     3.9     beat taken
tx_tdata                out  32     clk_core  W     3.9     transmit data
tx_tlast                out  1      clk_core  W     3.9     last beat of a frame
tx_tvalid               out  1      clk_core  W     3.9     beat valid
tx_tready               in   1      clk_core  W     3.5     beat taken by the MAC
ptp_sync_valid          in   1      clk_core  W     3.5     Sync report, one cycle
ptp_offset_sec          in   48     clk_core  W     3.5     master less local, seconds, signed
ptp_offset_ns           in   32     clk_core  W     3.5     master less local, ns, signed
ptp_delay_ns            in   32     clk_core  W     3.5     peer delay, ns
ptp_time_sec            out  48     clk_core  W     3.9     local time, seconds
ptp_time_ns             out  32     clk_core  W     3.9     local time, ns
cycle_start             out  1      clk_core  N     4.3     cycle start, one cycle high
s_axi_aw*               in   33     clk_host  N     5.0     write address channel
s_axi_awready           out  1      clk_host  N     5.5
s_axi_w*                in   38     clk_host  N     5.0     write data channel
s_axi_wready            out  1      clk_host  N     5.5
s_axi_b*                out  7      clk_host  N     5.5     write response channel
s_axi_bready            in   1      clk_host  N     5.0
s_axi_ar*               in   33     clk_host  N     5.0     read address channel
s_axi_arready           out  1      clk_host  N     5.5
s_axi_r*                out  40     clk_host  N     5.5     read data channel
s_axi_rready            in   1      clk_host  N     5.0
======================  ===  =====  ========  ====  ======  ==================================

The AXI4 channels carry ``s_axi_awid[3:0]``, ``s_axi_awaddr[15:0]``,
``s_axi_awlen[7:0]``, ``s_axi_awsize[2:0]``, ``s_axi_awburst[1:0]`` and
``s_axi_awvalid``, then ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wlast`` and ``s_axi_wvalid``, then ``s_axi_bid[3:0]``,
``s_axi_bresp[1:0]`` and ``s_axi_bvalid``, the read address channel with the
same fields as the write address channel, and ``s_axi_rid[3:0]``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rlast`` and
``s_axi_rvalid``. Lock, cache, protection and QoS signals are not used.

2.2 Pin order
-------------

The MAC-side pins lie on the west edge in the MAC's order, listed from south
to north. Each bus runs from bit 0 upward.

===  ===========================================================
No.  Group
===  ===========================================================
1    rx0_tdata, rx0_tuser, rx0_tlast, rx0_tvalid, rx0_tready
2    rx1_tdata, rx1_tuser, rx1_tlast, rx1_tvalid, rx1_tready
3    ptp_sync_valid, ptp_offset_ns, ptp_offset_sec, ptp_delay_ns
4    ptp_time_ns, ptp_time_sec
5    tx_tdata, tx_tlast, tx_tvalid, tx_tready
===  ===========================================================

The north edge holds, from west to east, the AXI4 write address, write data,
write response, read address and read data channels, then ``clk_host``,
``rst_host_n`` and ``cycle_start``. The south edge holds, from west to east,
``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.
``clk_core`` lies at the east end of the south edge.

3 Host Map
==========

The host sees a 64 KB map of 32-bit registers. Byte a of a region is byte a % 8
of its 64-bit memory word a / 8, so the lower address of a word is its low
half.

================  =====  ======  ====================================
Address           Size   Access  Content
================  =====  ======  ====================================
0x0000 to 0x1FFF  8 KB   R       front receive copy, words 0 to 1,023
0x2000 to 0x27FF  2 KB   R/W     back transmit copy, words 0 to 255
0x3000 to 0x31FF  512 B  R       offset table, entries 0 to 63
0x3400 to 0x35FF  512 B  R       slot table, entries 0 to 63
0x3800 to 0x383F  64 B   R       status page (section 4)
other                            DECERR
================  =====  ======  ====================================

A write to a read-only region gets SLVERR and changes nothing. Reads of
unused status addresses return 0.

Revision ``ctc-eco2`` adds no port, address or status bit. A slot entry keeps
its format, but from the time that the slot is reached its window must hold a
lead of 27 ns and the frame's time on the wire, or the slot is skipped. Every
window must also end within the shortest cycle of a second (Pingyao-CTC Block
Specification, section 10).

3.1 AXI4 behaviour
------------------

The slave takes INCR and FIXED bursts of 1 to 256 beats, WRAP bursts of 2, 4,
8 and 16 beats, and sizes of 1, 2 and 4 bytes. A narrow or unaligned write
changes only the bytes that ``s_axi_wstrb`` enables, and a narrow read returns
the whole 32-bit word. A burst of type 3, a WRAP burst of another length and a
size over 4 bytes get SLVERR on every beat and change nothing. An INCR burst
that crosses a 4 KB boundary, which AXI4 does not allow, wraps within its
4 KB page. Error beats of a read return data 0. Each beat of a write burst
is written or refused on its own, so beats that fall in the transmit copy are
written even when other beats of the burst get an error. A write
burst gets one response, SLVERR or DECERR if any beat did, taken in the order
SLVERR over DECERR. Reads return in the order of their address beats, and
writes likewise, with each ``bid`` and ``rid`` equal to the request's ID.
Between the read and write channels, a write whose response has been given is
seen by every read accepted after it. Other orders between the channels are
free.

Read data and write responses leave the core in one ordered stream, so an R
beat that the host does not take holds back later B responses, and the other
way round. The host must therefore take R and B without waiting for one
another. Requests reach the core in one ordered stream as well, so every
access behind a transmit-copy access that waits for the copy of the
specification, section 5.1, waits with it.

3.2 Requests that meet
----------------------

Where two requests can meet on one address or resource, the outcome is as
below.

=============================================  =============================================
Case                                           Outcome
=============================================  =============================================
A host read burst across a swap                The beats before the swap read the old front
                                               copy and the later beats the new one. The
                                               cycle counter, read before and after the
                                               burst, shows the swap.
A host write against the post-swap transmit    The write waits until the copy to the back
copy                                           copy ends, and is then applied, so it is
                                               sent from the next cycle on.
A host read of the transmit copy after a swap  The read waits until the copy ends and
                                               returns the last value written.
A configuration write against a lookup of      In the same cycle the write goes first. A
the same station                               segment already looked up uses the old entry.
Both ports writing one edge word               Both areas' bits are kept, in any order.
Copy-forward against a host read               Copy-forward goes first. The host read waits
                                               for a free bank cycle.
Two segments of one station in a cycle         The segment looked up second waits until the
                                               first has taken its last word, so it writes
                                               after the whole first segment, and the flag
                                               follows its result.
Two configuration records for one entry or     The order is free.
register that finish in the same cycle on
both ports
A host read of the offset or slot table        The read returns the entry before or after
against a configuration write                  the write. The order is free.
A host read of an offset entry against the     The read returns the entry before or after
hold timeout update of that entry (revision    the update. Count and fault lie in one
``ctc-eco1``)                                  32-bit word and are read together.
An entry record against the hold timeout       A record that reaches the table between
update of the same entry (revision             the update's read and its write makes the
``ctc-eco1``)                                  walk read the entry again, so the update
                                               never overwrites the record's count.
=============================================  =============================================

3.3 Offset Table Window
-----------------------

Entry i of the offset table is read as two words, bits 31:0 at 0x3000 + 8i
and bits 63:32 at 0x3004 + 8i, in the layout of the specification, section
4.1. In revision ``ctc-eco1`` the high word carries the hold timeout fields
below, and both are 0 in the base.

=====  ==========  ==========  =======================================
Bits   Field       Entry bits  Content
=====  ==========  ==========  =======================================
26:23  lost_count  58:55       lost cycles in a row, saturating at 15
27     fault       59          area written as zeros at the limit
=====  ==========  ==========  =======================================

The limit comes from the hold timeout record, type 0x16, whose value carries
it in bits 3:0. It resets to 0, which turns the timeout off. Count, fault and
limit follow the rules of the specification, section 9.

4 Status Page
=============

The status page is read only. Counters are 32 bits, wrap, and reset with
clk_core.

======  ==============  =============================================================
Offset  Name            Content
======  ==============  =============================================================
0x00    cycle_count     incremented at every swap
0x04    overrun_count   cycles in which copy-forward had not finished at the swap
0x08    refresh_cycles  last completed cycle, from the swap to its last refresh write
0x0C    status          bit 0 ready (memory clear done), bit 1 locked, bit 2
                        receive closed, bit 3 cycle period set, bit 4 back copy
                        (0 is A)
0x10    refreshed_lo    refreshed flags of stations 0 to 31, last completed cycle
0x14    refreshed_hi    refreshed flags of stations 32 to 63
0x18    bad_frames      bits 15:0 port 0, bits 31:16 port 1, saturating
0x1C    errors          bits 15:0 segment errors, bits 31:16 configuration rejects,
                        saturating
0x20    time_ns         local time, ns, sampled when the host reads it
0x24    time_sec_lo     local time, seconds 31:0, sampled with time_ns
0x28    time_sec_hi     local time, seconds 47:32, sampled with time_ns
0x2C    increment       the increment in use, 8.24 fixed point
======  ==============  =============================================================

A read of time_ns samples the local time. time_sec_lo and time_sec_hi return
the seconds of that sample, so a read of the three in address order gives one
instant.
