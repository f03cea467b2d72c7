.. ==========================================================================
.. spec.rst : Pingyao-CTC block specification
.. ==========================================================================

=================================
Pingyao-CTC Block Specification
=================================

1 Design
========

Pingyao-CTC is the cyclic transmission controller of a two-port CC-Link IE
TSN slave chip. It takes cyclic and configuration frames from the two port
buffers of the MAC, places the RY bits and RWw words of every station into
the back copy of link memory, sends our own RX bits and RWr words in the
configured transmit slots, keeps gPTP local time with a PI servo, and gives
a host on its own clock access to the front receive copy and to the back
transmit copy.

The block is one flat level in IHP SG13G2 at 115 MHz with about 31,000
cells and eight single-port SRAM macros. There is no register bus. Tables,
cycle period, servo gains and the transmit header arrive in configuration
frames.

The ports, the host map and the status registers are given in the interface
document (Pingyao-CTC Interface, sections 2 to 5). This document gives the
formats and the behaviour behind them.

1.1 Main figures
----------------

The figures below follow from the targets and are derived in the sections
that follow.

======================================  ==================  ===========
Item                                    Value               Section
======================================  ==================  ===========
clk_core period                         8.695 ns            7.1
clk_host period                         10.0 ns             7.1
Refresh width (``REFRESH_WIDTH``)       64 bits (32 or 64)  4.6
Refresh of 64 stations and 8 KB         at most 1,400       4.6
                                        cycles (2,600 at
                                        width 32)
Longest frame                           381 beats           3.1
Smallest receive-close offset           15,652 ns           6.4
Boundary to copy swap and cycle start   at most 4 cycles    6.3
Slot time to first transmit beat        at most 6 cycles    5.3
Memory clear after a core reset         512 cycles          7.3
======================================  ==================  ===========

2 Units
=======

Every unit runs on clk_core except ``host_bridge``, which runs on clk_host.
The table lists the units and the memories that each one owns.

======================  ===============================================  ==================
Unit                    Function                                         Memories
======================  ===============================================  ==================
``rx_port`` (two)       frame parse, bad-frame drop, 32-to-64-bit        none
                        packing, word and descriptor FIFOs
``config_loader``       configuration records into tables and            none
                        registers
``refresh_engine``      offset lookup, two port contexts, aligner,       none
                        merge slices, held edge words, copy-forward
``link_memory``         four receive banks, copy swap, bank ports        4 x 512x64
``offset_table``        station entries, port mux                        1 x 64x64
``slot_table``          transmit slot entries, port mux                  1 x 64x64
``tx_memory``           two transmit copies, swap, copy to back          2 x 256x64
``tx_scheduler``        slot compare, header, gather shifter, stream     none
``time_unit``           local time, servo, step, cycle start,            none
                        receive close
``host_bridge``         AXI4 slave, bursts, response order               none
``host_port``           host requests into the memories and the          none
                        status page
wrappers                ``sram_*``, ``clock_gate``, ``sync_bit``,        none
                        ``reset_sync``, ``async_fifo``
======================  ===============================================  ==================

Every SRAM has its address, data and enables registered in its wrapper and
its output registered beside its pins, so a read issued in cycle t returns
its data to the requester in cycle t + 3.

3 Frames
========

3.1 Byte order and framing
--------------------------

The receive and transmit streams carry Ethernet frames from the destination
address up to the last payload byte. Preamble and FCS are handled by the
MAC. Byte n of a frame travels in beat n / 4, on ``tdata[8*(n%4)+7 : 8*(n%4)]``.
Frames of this protocol are whole beats long, and the streams have no
``tkeep``. A receive frame has its status on ``tuser`` of its first beat.
Either bit set marks a bad frame, which is dropped whole (section 3.5).

The longest frame is 1,522 bytes, or 381 beats.

3.2 Frame header
----------------

The first four beats of every frame are its header.

====  =========  ====================================================
Beat  Bytes      Content
====  =========  ====================================================
0     0 to 3     destination address, bytes 0 to 3
1     4 to 7     destination address, bytes 4 and 5, then source
                 address, bytes 0 and 1
2     8 to 11    source address, bytes 2 to 5
3     12 to 15   EtherType 0x890F (byte 12 is 0x89), frame type
                 (byte 14), count (byte 15)
====  =========  ====================================================

Frame type 0x01 is a cyclic frame and its count is the number of station
segments. Frame type 0x02 is a configuration frame and its count is the
number of records. A frame with another EtherType or frame type is dropped
without effect. Addresses are not checked.

3.3 Cyclic frames and station segments
--------------------------------------

A cyclic frame holds ``count`` station segments after its header. Each
segment starts on a beat with the segment header below, followed by the RY
payload and then the RWw payload.

=========  ==========  =======================================
Bits       Field       Meaning
=========  ==========  =======================================
5:0        station     station number, 0 to 63
7:6        reserved    0
19:8       ry_bits     RY bit count, 0 to 4,095
30:20      rww_words   RWw word count (16-bit words), 0 to 2,047
31         reserved    0
=========  ==========  =======================================

The RY payload is ceil(ry_bits / 32) beats. Bit j of the RY area is bit
j % 32 of payload beat j / 32. The RWw payload is ceil(rww_words / 2)
beats. RWw word k is bits 16*(k%2)+15 to 16*(k%2) of its beat, and bit j of
the RWw area is bit j % 16 of word j / 16. Unused bits of a last payload
beat are ignored.

A segment is good when its station's offset-table entry is in use and both
counts equal the entry's lengths (section 4.1). A good segment writes its
two areas into the back copy and sets the station's refreshed flag. A
segment that fails the check writes nothing, clears the station's refreshed
flag and counts one segment error. Its payload is still consumed, so the
next segment is found.

Segments beyond ``count`` are ignored. A station may be refreshed more than
once in a cycle. Its segments are then applied one after the other in the
order of their lookups, which on one port is the order of arrival. A segment
waits at its lookup while the other port's context holds a segment of the
same station, from that segment's lookup until its last payload word is
taken. Every word of the later segment is therefore written after the whole
earlier segment, and the refreshed flag follows the later result, set if the
segment is good and cleared if it fails. Segments of different stations are
not delayed.

3.4 Configuration frames and records
------------------------------------

A configuration frame holds ``count`` records of three beats each. Beat 0
holds the record type in bits 7:0 and the index in bits 13:8. Bits 31:14 are
ignored. Beats 1 and 2 hold the 64-bit value, low word first. Each record
takes effect when its third beat is received and every segment that arrived
before it on the same port has been looked up, so the records of a frame
apply in order, and a record cut short by the end of the frame is dropped.
The records are listed below.

======  ==================  ==================================================
Type    Record              Value
======  ==================  ==================================================
0x01    offset entry        the station entry ``index`` (section 4.1)
0x02    slot entry          the slot entry ``index`` (section 5.2)
0x10    cycle timing        bits 31:0 cycle period in ns, bits 63:32
                            receive-close offset in ns
0x11    servo               bits 15:0 Kp, bits 31:16 Ki, bits 63:32 step
                            threshold in ns
0x12    increment           bits 31:0 nominal increment, 8.24 fixed point ns
0x13    transmit header 0   header bytes 0 to 7 (byte 0 in bits 7:0)
0x14    transmit header 1   header bytes 8 to 15
0x15    transmit segment    bits 5:0 station, bits 19:8 rx_bits, bits 30:20
                            rwr_words, bits 45:32 rx_offset, bits 59:46
                            rwr_offset
0x16    hold timeout        bits 3:0 lost-cycle limit (section 9.1)
======  ==================  ==================================================

A cycle timing record is refused when the receive-close offset is below
15,652 ns (section 6.4), or when the period is neither 0 nor larger than the
offset. A period of 0 stops cycle starts and ends receive close. A refused
record, and a record of an unknown type, changes nothing and counts one
configuration reject. A table write from a configuration record and a
lookup of the same entry in the same cycle are ordered with the write
first. An entry record leaves the station's refreshed flag as it is.
Between a record on one port and traffic on the other the order is
free.

All configuration registers reset to zero, except the nominal increment,
which resets to 0x08B21640 (8.695652 ns).

3.5 Bad, truncated and foreign frames
-------------------------------------

A frame whose first-beat ``tuser`` is not zero is dropped whole and counts
one bad frame on its port. A frame that ends before its segments or records
are complete is truncated. The segment in progress fails and counts one
segment error. Part of its
areas may already be written, but its station's refreshed flag is cleared,
so copy-forward restores both areas. The segments that did not arrive are
missing for this cycle. After a reset
of clk_core, each port drops beats up to and including the first ``tlast``,
because the MAC may hold a frame in its middle.

4 Link Memory and Refresh
=========================

4.1 Station entries
-------------------

The offset table holds one 64-bit entry for each station.

=========  ==============  ================================================
Bits       Field           Meaning
=========  ==============  ================================================
15:0       ry_offset       bit address of the RY area in link memory
27:16      ry_bits         RY area length in bits
43:28      rww_offset      bit address of the RWw area
54:44      rww_words       RWw area length in 16-bit words
58:55      lost_count      lost cycles (section 9.1), 0 in the base
59         fault           area cleared by the timeout (section 9.2), 0 in
                           the base
63:60      reserved        0
=========  ==============  ================================================

An entry with ry_bits and rww_words both 0 is unused: it does nothing, its
segments fail, and it is never copied forward. An area of length 0 is
unused on its own. Areas of used entries must not overlap. Bits of
overlapping areas take the last write. Link memory bit b is bit b % 64 of
word b / 64, and an area that runs past bit 65,535 wraps to bit 0.

4.2 Copies and swap
-------------------

Link memory has two receive copies, A and B, of 1,024 words of 64 bits.
Each copy is split into an even bank (words 0, 2, 4 and so on) and an odd
bank. In each communication cycle one copy is the back copy, which the
refresh engine writes, and the other is the front copy, which the host and
copy-forward read. The copies swap at the cycle start. Copy A is the back
copy after reset.

At the swap every refreshed flag is cleared. The front copy that the host
reads during cycle n + 1 therefore holds, for each used station, the data
of its last segment of cycle n when that segment was good, or otherwise the
data that the front copy held during cycle n. Bits outside
every area keep their values.

4.3 Refresh pipeline
--------------------

Each port hands the engine segment descriptors and 64-bit payload words.
The engine keeps one context for each port and one for copy-forward. A
descriptor reads its station entry and loads its context ahead of its data.
The context then reads the first and last words of each area into held edge
registers. Payload words are taken one a cycle, alternating between the two
port contexts when both have data. A two-stage aligner shifts a 128-bit
window of the current and the carried word by bytes and then by bits, which
gives the aligned word, its mask and its word address. The word is then
merged in the even or the odd merge slice, by address parity, and written.

A context merges no word of an area until the reads of the area's held
edge words have returned or been overtaken by a write to the same address.
Words that an area covers are written whole. The first and last words of an
area are merged with their held edge word, and the merged word is written
whole. A held edge word takes every later write to its own address, from
either port context or from copy-forward, including a write that overtakes
its read. An edge word that is read at lookup therefore stays current
however long its area takes to arrive, and two areas that share an edge
word both keep their bits.

4.4 Receive close and copy-forward
----------------------------------

Receive close falls a configured time before each cycle boundary (section
6.4). At receive close each port finishes the frame in progress and then
holds ``tready`` low until the swap, so later frames wait in the MAC's
buffer and count for the next cycle. The MAC must deliver the rest of a frame
in progress at receive close before the swap. Otherwise the swap counts an
overrun, and the areas of the segment then in progress are undefined in the
next cycle.

Once both ports are idle and both port contexts have drained, every used
station whose refreshed flag is clear is copied forward, in station order.
For each of its areas the engine reads the front copy and writes the back
copy through the merge slices, so only the area's own bits change, and a
refreshed neighbour's share of an edge word is kept. Copy-forward reads of
the front copy have priority over host reads.

If copy-forward has not finished at the swap, the overrun count is
incremented, the rest of the copy-forward is abandoned, and the stations not
yet copied show data from two cycles before in the next cycle. When receive
close ends without a swap, because the period was set to 0, copy-forward
stops where it is, no overrun is counted, and the ports' later frames are
refreshed into the same back copy.

4.5 Refresh measurement
-----------------------

The status register ``refresh_cycles`` gives, for the last completed
cycle, the number of clk_core cycles from the swap that opened it to the
last link-memory write of its refresh (before copy-forward). It is 0 for a
cycle with no refresh write. Its value for the first cycle after a core reset
or a cycle timing record is not defined.

4.6 Throughput
--------------

8 KB is 1,024 words of 64 bits. Each of the 128 areas (RY and RWw of 64
stations) can add one partial word, so the engine needs at most 1,152 write
cycles at a refresh width of 64. With both port buffers full and the
stations split evenly, each port carries about 1,100 beats with headers, at
one beat a cycle. The bound of 1,400 cycles leaves about 200 cycles for
pipeline fill and arbitration. It holds while neither port carries more than
about 55% of the data. With all stations on one port the input alone needs
about 2,200 cycles. At a refresh width of 32 the engine needs 2,176 cycles
against a bound of 2,600. ``REFRESH_WIDTH`` takes the values 32 and 64.

5 Transmit
==========

5.1 Transmit copies
-------------------

The two transmit copies of 256 words of 64 bits hold our RX bits and RWr
words. The host writes and reads the back copy, and the scheduler gathers
from the front copy. They swap with the receive copies.

After each swap the new front copy is copied word by word into the new back
copy in 256 cycles, yielding to the gather. The copy starts only when no
frame is being gathered from the new back copy, because a frame that runs
across a swap keeps reading the copy on which it started until its last
beat. A swap that finds the copy unfinished leaves both transmit copies in
place, and the copy runs on to its end. Host reads and writes of the
transmit copy wait until the copy ends.
Data that the host writes once is therefore sent in every later cycle, and
a host read after a swap returns the last value written.

5.2 Slot entries
----------------

The slot table holds 64 entries of 64 bits.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
23:0       start       slot start in ns after the cycle start
47:24      window      window length in ns; 0 marks an unused entry
63:48      reserved    0
=========  ==========  ======================================================

5.3 Transmit frames
-------------------

In each cycle the scheduler walks the slot entries in index order and skips
unused ones. Used entries must be in order of start. An entry written during a
cycle is used from the next cycle start. In the cycle of the write the walk
may use the old or the new value. Let t be local time in ns less the last
boundary crossed (section 6.3). A slot is due when t reaches its start. When a
due slot is reached and no frame is being sent, the frame starts if t is below
start + window, and the slot is skipped otherwise. Slots whose windows have
closed are skipped at once, however many lie ahead, so they cost no cycle. The
first beat is valid within 6 cycles of the cycle in which t first reaches the
start, when no earlier frame is in progress. A slot that falls due while a
frame is being sent is checked against its window when that frame ends. If it
is the next slot to send, its first beat is valid within 5 cycles of the cycle
in which the last beat of the earlier frame is taken. At each cycle start the
walk returns to entry 0, and a frame in progress completes. No frame is sent
before the first cycle start.

A transmit frame has the layout below. The frame is
5 + ceil(rx_bits / 32) + ceil(rwr_words / 2) beats long.

==================  ==============================================================
Beats               Content
==================  ==============================================================
0 to 3              transmit header bytes 0 to 15, from configuration records
4                   segment header (section 3.3) with station, rx_bits and
                    rwr_words from the transmit segment record
next                RX area: rx_bits bits from the front transmit copy at bit
                    rx_offset, packed as the RY payload of section 3.3
next                RWr area: 16 x rwr_words bits at bit rwr_offset, packed as
                    the RWw payload
==================  ==============================================================

Each header beat is sent from the header records in force when it is sent,
so header records, like the segment record, should be written when no slot
is pending.

Unused bits of the last beat of each area are 0. ``tlast`` marks the last
beat, and ``tvalid`` stays high until ``tready`` takes each beat. Transmit
copy bit b is bit b % 64 of word b / 64, and an area that runs past bit
16,383 wraps.

6 Time
======

6.1 Local time
--------------

Local time has 48 bits of seconds, 32 bits of nanoseconds (0 to
999,999,999) and 24 bits of fraction. In every clk_core cycle the increment
(8.24 fixed point ns) is added to nanoseconds and fraction. When the sum
reaches 10^9 ns, 10^9 is taken off and the seconds are incremented. The sum
and the sum less 10^9 are formed in parallel, so the loop is one adder
deep. Local time resets to 0 and drives ``ptp_time_sec`` and
``ptp_time_ns`` from registers.

6.2 Servo and step
------------------

The MAC reports each Sync on ``ptp_sync_valid`` with the offset of the
master's time from local time (``ptp_offset_sec``, signed, and
``ptp_offset_ns``, signed with a magnitude below 10^9) and the current peer
delay (``ptp_delay_ns``). The corrected offset e is the offset plus the
delay. Cycles after a Sync are counted from the cycle in which
``ptp_sync_valid`` is high.

The time unit first normalizes e to whole seconds and nanoseconds, with the
nanoseconds in 0 to 999,999,999. When e is 1 s or more in magnitude, or its
magnitude reaches the step threshold, the time unit steps. A threshold of 0
therefore steps on every Sync. Local time becomes exactly what it would have
been without the step, plus e, fraction included. The stepped time is formed
outside the one-adder loop and is in use 9 + k cycles after the Sync, where k
(0 to 5) is the number of whole seconds folded in the normalization. The
integrator is cleared, the increment is held until the stepped time is in use
and returns to the nominal value then, ``locked`` is cleared, and the next
cycle boundary is chosen again (section 6.3). No cycle start is given for
boundaries that the step passes over, and no transmit frame starts until the
first cycle start after the stepped time is in use.

Otherwise the servo acts on e in ns. The integrator I (signed, 40 bits,
saturating at -2^39 and 2^39 - 1) takes e, and the increment becomes

    increment = nominal + clamp(floor((Kp * e + Ki * I) / 256), -2^20, 2^20)

in units of 2^-24 ns, modulo 2^32. Kp and Ki are unsigned and are sampled with
the Sync. The products are formed iteratively, one gain bit a cycle, so no
multicycle path is needed, and the new increment is in use 25 + k cycles
after the Sync. ``locked`` is set by a servo Sync. A Sync that arrives less
than 24 + k cycles after a servo Sync, or less than 9 + k cycles after a step
Sync, is ignored.

A new nominal increment is in use 4 cycles after the cycle in which the third
beat of its record is taken, or later while earlier records wait in the
configuration loader. It is added to the servo's last correction, which is
kept.

6.3 Cycle boundaries and cycle start
------------------------------------

Cycle boundaries fall at the nanosecond values k x period (k = 0, 1, 2 and
so on) of every second, so each second starts a cycle and a period that
does not divide 10^9 gives a shorter last cycle. After a cycle timing
record, a step or the end of the memory clear, the next boundary is chosen
again as the first boundary B for which B less the receive-close offset is
still ahead of local time when the choice ends, about 40 cycles after it
starts. The first receive window is therefore whole. After each crossing, the
next boundary is the one that follows.

The boundary is crossed in the first cycle in which local time reaches it.
Within 4 cycles of that cycle the copies swap and ``cycle_start`` is high
for one cycle. This holds also for the shorter last cycle of a second. When
local time passes two boundaries in one cycle, because the last cycle is
shorter than one clock, one swap and one cycle start follow within 4 cycles
of that cycle, and the new cycle counts from the later boundary. A last
cycle shorter than the receive-close offset is closed from its start, so
the ports stay closed through it and no station is refreshed in it (section
4.4). A cycle period of 0 gives no boundaries. After a cycle timing record, as
after a step, no transmit frame starts until the next cycle start.

6.4 Receive close
-----------------

Receive close starts when local time reaches the next boundary less the
receive-close offset, and lasts until the swap. No frame starts later than 4
cycles after local time reaches that point. If a step or a timing record
moves the boundary while the ports are closed, they stay closed until the
swap. While the next boundary is chosen again after a step or a timing record,
receive close waits for the chosen boundary. Setting the period to 0 ends
receive close.

The offset must cover one longest frame (381 beats), the copy-forward of
the whole link memory (1,400 cycles) and the pipeline drain (about 19
cycles), 1,800 cycles in all, or 15,652 ns at 8.695 ns. The configuration
loader refuses a smaller offset.

7 Clocks, Resets and Test
=========================

7.1 Clocks
----------

clk_core runs at 115 MHz (8.695 ns) and clk_host at 100 MHz (10.0 ns).
They are asynchronous. In scan shift both run at 25 MHz. Crossings pass
only through ``async_fifo``, with Gray pointers, and through ``sync_bit``.

7.2 Resets
----------

``rst_core_n`` and ``rst_host_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. Both sides of
each ``async_fifo`` are cleared when either reset is asserted. The side in the
other clock domain is cleared on its own clock edges, after a two-stage
synchronizer. The words held in a FIFO have no reset, and a word is read only
while the FIFO shows it valid. In ``test_mode`` the synchronizers are
bypassed.

A reset of one domain alone has the effects below.

==============  ==============================================================
Reset           Effect
==============  ==============================================================
rst_core_n      The core units, the memories' contents and both FIFOs are
                cleared. The memories are written to zero in 512 cycles
                after release (7.3). Every host transaction already
                accepted completes with SLVERR, read data 0, except an R
                beat or B response already valid when the reset is
                asserted, which stays unchanged until the host takes it, as
                AXI4 requires. No new transaction is accepted until the
                core is ready. Each receive port drops beats up to the
                first ``tlast``.
rst_host_n      The host bridge and both FIFOs are cleared, and so are the
                requests that ``host_port`` holds. Core traffic, link memory
                and time continue. Responses to transactions lost in the
                reset are never given.
==============  ==============================================================

After ``rst_core_n`` is asserted the bridge can still accept an address for
up to 2 clk_host cycles, or 3 when its synchronizer resolves late, and that
transaction completes with SLVERR.

Each reset must be held for at least 3 cycles of its own clock. Both may be
asserted together in any order.

7.3 Memory clear and ready
--------------------------

After a core reset every SRAM is written to zero, 512 cycles for the largest.
Until the clear ends, ``rx0_tready`` and ``rx1_tready`` are low, no cycle starts,
the transmit stream is idle and the host bridge accepts no transaction.

7.4 Scan and clock gates
------------------------

Scan is full scan on ``sg13g2_sdfrbp`` cells in 16 chains, each within one clock
domain and balanced in length, shifted at 25 MHz with ``scan_en`` high and
``test_mode`` high. The scan ports stand in the RTL with ``scan_out`` tied low,
and the flow stitches the chains. Clock gates use the ``clock_gate`` wrapper on
``sg13g2_slgcp_1``, with its test enable driven by ``scan_en``.

8 ECO Provisions
================

The base carries what both planned ECOs need.

1. Every station entry reserves a 4-bit lost-cycle count and a fault flag,
   which are 0 in the base and are read back through the offset-table window.
   The hold timeout record reserves a 4-bit limit.
2. The offset table's bit mask is driven from logic, so an engine write can
   change only the reserved bits. Synthesis folds the mask to constants while
   no write uses it, so revision eco1 drives it again (section 9.5).
3. The merge write data is an AND-OR mux with one-hot selects. The select of
   the new data equals the merge mask, so no select writes zeros on one
   station's bits alone, and revision eco1 adds a gate on each bit of the new
   data (section 9.5).
4. Every slot entry holds a window length, and the scheduler skips a frame
   whose window has closed, so the guard band adds only a compare of the
   remaining window with the frame length times 8 ns.

9 Revision eco1: hold timeout
=============================

Revision ``ctc-eco1`` counts, for every station, the cycles that end without
a good segment. At a configured limit the station's areas in the back copy
are written as zeros instead of being copied forward, and a fault flag is
set. Count and fault are kept in the station's own entry (section 4.1) and
the host reads them through the offset table window. Ports, memories, the
host map and the status page are unchanged.

9.1 Count and limit
-------------------

The hold timeout record (type 0x16, section 3.4) sets the limit L from bits
3:0 of its value, and L resets to 0. The copy-forward walk of section 4.4
visits every station in station order and updates its entry from the
station's refreshed flag, as listed below, where c is the count that the walk
reads and c' = min(c + 1, 15).

==========================  ==============  =============  ==================
Station at the walk         Count written   Fault written  Areas in back copy
==========================  ==============  =============  ==================
Refreshed flag set          0               0              as refreshed
Used, flag clear, L = 0     no write        no write       copied forward
Used, flag clear, c' < L    c'              unchanged      copied forward
Used, flag clear, c' >= L   c'              1              written as zeros
Unused, flag clear          no write        no write       untouched
==========================  ==============  =============  ==================

The flag is final when the walk starts, because both port contexts have
drained. A station whose last segment of the cycle failed or was cut counts a
lost cycle even after a good segment in the same cycle, so a station whose
frame is cut in every cycle reaches the limit. The count saturates at 15, and
at L = 15 a station is cleared at its fifteenth lost cycle and at every lost
cycle after it.

Every update compares with the limit in force at that update, at or above
it. A limit lowered below a count therefore clears the station at its next
lost cycle (limit 10 lowered to 5 at a count of 7 clears at the count of 8),
and a raised limit stops further clears. L = 0 is the base behaviour, in
which no lost cycle is counted and no area is cleared. A refreshed station is
still written with count 0 and fault 0, which changes nothing after a reset,
because every entry then holds 0 in those bits.

An entry record (type 0x01) writes the whole entry, bits 58:55 and 59
included, so it restarts the count and clears the fault with its own bits,
which should be 0.

9.2 Fault
---------

The fault is set by the update that first writes the areas as zeros. It
stays set while the station has no good segment, also when the limit is
raised or set to 0, and the areas then keep their zeros, because copy-forward
copies them from the front copy. The walk of the first cycle in which the
station is refreshed clears the fault together with the count, and so does an
entry record.

The walk runs between receive close and the swap, so count and fault change
up to the receive-close offset (at least 15,652 ns) before the front copy
changes at the swap. A fault of 1 can be read beside the station's old data
for that time, and a fault of 0 beside the zeros when the station returns.
From the cycle start to receive close the fault and the front copy describe
the same cycle. A host that needs both reads them in that window and checks
``cycle_count`` before and after.

9.3 Order against other requests
--------------------------------

The walk reads the entry of every station whose flag is clear and, for a
used one, writes bits 59:55 back in the cycle in which the entry returns. A
refreshed station is written without a read. Every walk write goes through the table's bit
mask, so the walk never changes the other fields. The cases below settle
where the walk meets other requests.

==========================================  ==========================================
Case                                        Outcome
==========================================  ==========================================
An entry record reaches the table between   The update is dropped and the walk reads
the walk's read of the entry and its        the entry again, so the update always
update, or in the update's cycle            follows the record. The ports are closed
                                            during the walk, so only a record staged
                                            before copy-forward started can meet it.
A host read of an entry against its update  The read returns the entry before or after
                                            the update. Count and fault lie in one
                                            32-bit word and are read together.
A hold timeout record against the walk      Each update uses the limit in force in its
                                            own cycle.
The swap ends an unfinished walk            Stations already visited keep their
                                            update, and the others keep their count
                                            and fault.
A port is still inside a frame at the swap  Copy-forward does not start, no
                                            lost-cycle count changes in that cycle,
                                            and the overrun count is incremented
                                            (section 4.4).
Receive close ends without a swap           The walk stops where it is, as at the
(period 0)                                  swap.
==========================================  ==========================================

9.4 Throughput
--------------

The walk writes at most one entry for each station, 64 in a cycle. A
refreshed station takes one table cycle, as its skip did in the base, and the
update of a lost station takes the table in the cycle in which its entry
returns, while the walk waits for that return in any case. Copy-forward
therefore takes as long as in the base, and an update refused by a record
adds one read of 4 cycles. Updates follow the refresh, so the refresh bound
of 1,400 cycles (section 4.6) and the receive-close offset of section 6.4 are
unchanged. Host reads of the offset table wait for the walk's writes as they
wait for its reads.

9.5 Implementation
------------------

Provisions 2 and 3 of section 8 do not hold in the synthesized base, so the
revision brings its own gates. They are listed below. Every new register is
a plain clk_core register with the block's asynchronous reset, and no port,
SRAM or clock gate is added.

==================  =====================================  ==================
Unit                Change                                 New registers
==================  =====================================  ==================
``refresh_engine``  The select of the new data is the      ``issue_clear``
                    merge mask gated by a clear flag that  (2 bits),
                    follows each copied word from its      ``front_clear``
                    segment. The base select stays the
                    inverse of the mask, so a held edge
                    word keeps the bits of a neighbour on
                    the word that it shares with a
                    cleared area.
``refresh_lookup``  Count update, walk writes and the      ``cfg_seen``
                    record check of section 9.3.
``offset_table``    Walk writes reach the SRAM request     ``walk_masked``
                    registers past the arbiter, and a
                    host read waits in that cycle. One
                    register drives the mask of bits
                    63:60 and 54:0.
``config_loader``   The limit register is read by the      ``timeout_limit``
                    engine.                                (4 bits)
==================  =====================================  ==================

10 Revision eco2: transmit guard band
=====================================

Revision ``ctc-eco2`` is revision ``ctc-eco1`` with a guard band in the slot
compare of section 5.3. A due slot starts its frame only if the window left at
the frame's first beat covers the frame's time on the wire. Otherwise the slot
is skipped and the frame waits for the next slot. Ports, host map, status
registers and the latency of section 5.3 are unchanged.

10.1 Wire time
--------------

The frame is counted as it occupies the wire at 8 ns per byte. The MAC pads a
frame shorter than 60 bytes to 60 bytes and adds the FCS (4 bytes) and the
preamble with its start delimiter (8 bytes). The interframe gap is not
counted. A frame of n beats (section 5.3) therefore takes

    L = 8 x (max(4 x n, 60) + 12) ns

on the wire. The table gives L for some frame lengths.

=====  ============  ==========  =========
Beats  Stream bytes  Wire bytes  L
=====  ============  ==========  =========
5      20            72          576 ns
6      24            72          576 ns
15     60            72          576 ns
16     64            76          608 ns
40     160           172         1,376 ns
381    1,524         1,536       12,288 ns
=====  ============  ==========  =========

The length comes from the transmit segment record in force when the frame is
loaded, after the previous frame ends or at the cycle start. A segment record
that changes the length while frames are sent can have the slots checked
during a frame, and the first slot after it, judged on the previous length,
so it should be written when no slot is pending.

10.2 Compare
------------

Let t be local time in ns less the last boundary crossed (section 6.3), as in
section 5.3. The scheduler decides on a due slot on the t of the clock three
clocks before the clock in which ``tx_tvalid`` rises with the frame's first
beat. It takes the first beat to lie 27 ns after t, which is three clocks at
an increment of 9 ns, and the frame starts if

    start + window - (t + 27) >= L

The compare is at or above, so a frame that fills its window exactly is sent.
A slot whose frame does not fit is skipped at once, and the next slot is
checked against the same frame. A window shorter than L + 27 ns never fits, so
its slot is skipped as soon as the walk reaches it, before it falls due and
also while a frame is sent. The first beat is still valid within 6 cycles of
the cycle in which t first reaches the start, and within 5 cycles of the last
beat of an earlier frame, as in section 5.3.

At the nominal increment of 8.695652 ns three clocks take 26 or 27 ns, so the
compare refuses a frame at most 1 ns early, and the servo's largest
correction keeps three clocks within 27 ns. With an increment of 9 ns the
compare is exact. An increment above 9 ns, a clk_core slower than about
111 MHz, lets a frame end up to 3 x (increment - 9) ns past its window.

10.3 Rollover and cycle boundary
--------------------------------

t is local time in ns less the last boundary crossed (section 6.3) and keeps
counting across the nanosecond rollover until the next boundary is crossed,
by adding 10^9 while the nanoseconds have wrapped. The remaining window is
therefore continuous across
a rollover. No window carries over a cycle start, because the walk returns to
entry 0 and drops the slots that it holds, while a frame in progress
completes.

Each second starts a cycle, so a period P that does not divide 10^9 leaves a
last cycle of 10^9 mod P ns. Every window must end within the shortest cycle
of a second, that is start + window must not exceed P or, if it is not 0,
10^9 mod P. A frame admitted to such a window leaves the wire by the end of
its window, before the next cycle start. A window that ends later is compared
with its configured end, and its frame can run into the next cycle.
