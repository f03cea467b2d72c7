.. ==========================================================================
.. verification.rst : Pingyao-CTC testbench and test plan
.. ==========================================================================

=============================
Pingyao-CTC Verification Plan
=============================

1 Testbench
===========

The testbench ``ctc_tb`` instantiates ``ctc`` once and plays every part
around it. It is the MAC on both receive ports, the transmit sink, the
source of Sync reports, the AXI4 host and the cycle-start consumer. Each run
is chosen with ``+test=NAME``, with ``+seed=N`` for the random data and the
host clock phase, and takes the clk_core period from ``+period_ns``.
clk_host runs at 10.0 ns.

Inputs are driven on the falling edge of their clock and outputs are sampled
on the rising edge, so the same bench runs on RTL and on gate-level netlists.
No output is judged before the first reset has been released, and nothing is
read from an SRAM before the memory clear of Pingyao-CTC Block
Specification, section 7.3.

The bench is made of the files below.

==========================  ====================================================
File                        Content
==========================  ====================================================
``model/ctc_model_pkg.sv``  reference model, frame builder and parser, encodings
``tb/ctc_bench_pkg.sv``     drivers, monitors and checks in one bench class
``tb/ctc_tb.sv``            clocks, resets, design instance and the runs
==========================  ====================================================

1.1 Reference model
-------------------

The model follows the specification, not the RTL. It holds both receive
copies bit by bit, the tables, the refreshed flags, the counters and the
configuration registers. A segment is applied when its last beat is taken,
a record when its third beat is taken, and copy-forward and the swap when
``cycle_start`` is seen. The front copy of every cycle is kept with the
status of the cycle before it, so that a host read is compared with the copy
in force while it was in flight.

Some bits have no single correct value. A segment cut by the swap, a
truncated segment whose copy-forward was abandoned and a transmit word
written by a transfer lost in a host reset are marked unknown and are not
compared until they are written again. A transmit frame is compared with the
copy sent in its cycle, with and without the host writes that were in
flight at the swap, and must match one of them as a whole.

Local time, the servo and the cycle boundaries are modelled as in
Pingyao-CTC Block Specification, section 6. The bench keeps a master time
and reports the Sync offset as master less local less the peer delay.

1.2 Checks in every run
-----------------------

The monitors below run in every run. Each failure prints one line that
starts with ``BENCH FAIL`` and gives the run, the time and the values. The
last line of a run is ``BENCH PASS`` only when no check failed.

================  ============================================  ===========
Check             Rule                                          Section
================  ============================================  ===========
Local time        each cycle adds the increment in use, ns      6.1, 6.2
                  stays below 10^9, a step moves time by
                  exactly e in one cycle
Cycle start       within 4 cycles of every boundary crossing,   6.3
                  never without one
Receive close     no frame starts after receive close until     4.4, 6.4
                  the swap
Open ports        tready low for at most 500 cycles while a     4.4
                  port is open
Front copy reads  every word equals the model copy of a cycle   4.2
                  in force during the read
Transmit slots    first beat within 6 cycles of slot time, no   5.3, 6.2
                  frame before its start, a closed window
                  skips its slot, no frame from a step to the
                  next cycle start
Transmit frames   length and every beat against the copy of     5.1, 5.3
                  the cycle the frame started in
Host responses    ID, order, rlast, per-beat response, data 0   Interface 3
                  on error beats
Status page       each register against the model for the       Interface 4
                  cycles the read spanned
Core reset        no transfer accepted during reset or memory   7.2, 7.3
                  clear, transfers in flight end with SLVERR
                  and data 0
Watchdog          every wait has a limit, and every run ends    none
                  within 6 ms
================  ============================================  ===========

Each run also checks at its end that its checks ran, for example the number
of front words, transmit frames or cycle starts compared.

1.3 Tolerances
--------------

The tolerances below absorb latencies that the specification leaves open.

==================================  ============  ==============================
Tolerance                           Value         Reason
==================================  ============  ==============================
Frame start after receive close     4 cycles      time outputs are registered
Front read window                   60 ns         swap and cycle start may
                                                  differ by up to 4 cycles
Counter windows                     4.5 us        a frame may be counted at its
                                                  first or its last beat
Increment window                    48 cycles     servo update within 40 cycles
Boundary choice                     600 ns        the choice ends about 40
                                                  cycles after a record or a
                                                  step
Slot window edge                    40 ns         walk decision latency for a
                                                  slot reached as a frame ends.
                                                  None for a slot that falls
                                                  due with the stream idle
Frame after the frame before it     16 cycles     looser than the 5 cycles of
                                                  specification 5.3, because
                                                  the bench does not count the
                                                  slots skipped after a frame.
                                                  Run transmit measures the 5
                                                  cycles behind closed slots
Transfer accepted after core reset  6 host and 3  reset reaches the bridge
                                    core cycles   through a synchronizer
==================================  ============  ==============================

2 Runs
======

The runs below make up the bench. Cycle periods are 40 to 125 us with a
receive-close offset of 15.7 us, so that each run is a few cycles long. The
``limits`` run raises the increment instead, so that local time covers a
34 ms cycle in about 130,000 clock cycles while the counters saturate. All
runs together take about 5 s of simulation on the RTL, as the bench check of
sign-off reports it (``rtl_simulation_s``).

================  ==============================================  ==================  ======
Run               Covers                                          Section             Review
================  ==============================================  ==================  ======
``workload``      64 stations and 8 KB split evenly, both port    4.3, 4.6, 5         R8
                  buffers full at the swap, host reads of the
                  whole front copy, transmit frames and host
                  writes. Asserts refresh_cycles at most 1,400
                  and prints FIGURE refresh_cycles.
``one_port``      the same 64 stations on port 0. Prints FIGURE   4.6                 R8
                  one_port_refresh_cycles and checks it lies
                  within 2,000 to 3,000.
``edges``         misaligned and adjacent areas sharing edge      4.1, 4.3            R1
                  words across the ports, a 12,000-bit first
                  area, an area that wraps past bit 65,535,
                  random stalls on either port, then cases C1
                  to C6 of the model-checking record, and 20
                  trials with a segment of one station at both
                  port heads, released 1 to 6 cycles after the
                  first such segment drains, under a watchdog
                  on both ports
``copy_forward``  odd stations missing, then even ones, then      4.4                 R2, R4
                  every station missing while the host reads the
                  front copy at full rate, with an overrun count
                  of 0
``close``         a frame straddling receive close, a frame held  3.4, 4.4, 6.4       R3, R4
                  across the boundary (overrun count 1 and data
                  from two cycles before), refused timing
                  records, an unknown record, a timing record
                  and a period of 0 that take effect after
                  receive close
``transmit``      slot order, skipped slots, slots reached after  5.1 to 5.3          R5
                  their start, 6-cycle bound, frame format, data
                  written once and sent in later cycles, frames
                  crossing the boundary, reads and read-modify-
                  writes just after the swap, slot 63 behind 63
                  unused entries at starts of 0 to 400 ns, slots
                  15 and 31 at 100 ns, two cycles with every
                  slot entry used, each sending exactly one
                  frame in index order, slots behind 0 to 63
                  closed slots at one start (at most 6 cycles)
                  and behind 0 to 62 slots closed during a
                  frame (at most 5 cycles after its last beat),
                  slots whose windows close in turn at one
                  start or around a frame's last beat (2.8),
                  host writes of the whole
                  transmit copy with a frame that the MAC holds
                  across one or two swaps, and the same before a
                  2,274 ns last cycle of a second
``time``          step by 1.8 x 10^9 s, lock, second rollover at  5.3, 6.1 to 6.4     R6
                  the largest increment with a carry through 16
                  bits of seconds after a 16 us last cycle of a
                  48 us period, a 60 us step in a 125 us cycle
                  near its boundary, the smallest increment, a
                  70 us step back over the last boundary, servo
                  Syncs inside the clamps with gains of mixed
                  bits, last cycles of a second of 1 to 35 ns,
                  two boundaries crossed in one cycle included,
                  and a period of 10^9 - 1 ns at exactly 9 ns a
                  cycle with slots on values of t after its last
                  two boundaries whose windows leave no margin
``unused``        minimum resets from power-up, a core reset in   3.5, 4.1, 7.2, 7.3  R7
                  mid-traffic with transfers in flight and an
                  access in its first host cycle, memories zero
                  after the clear, ten stations over entries
                  left to the clear, table read-back
``resets``        a host reset in mid-traffic, a 32-step sweep    7.2, 7.3            R7
                  of a host reset and another of a core reset
                  over a read and a write, each followed by a
                  read of other data, a host reset in test_mode
                  over a waiting B response, write bursts whose
                  data arrives only after the memory clear, both
                  resets together and overlapping, then cases
                  C7 to C11 of the model-checking record, each
                  reset at every cycle of a two-word transfer
                  and exact minimum resets at random points
``frames``        bad, foreign, truncated and miscounted frames,  3.2 to 3.5          none
                  a zero-length segment, segments beyond the
                  count, stations refreshed again on the same
                  and on the other port, configuration frames
                  between cyclic frames and on both ports at
                  once, a cut record, and an entry record behind
                  a segment of its station on the same port,
                  after twelve other segments or while the
                  segment waits for the other port's
``host``          INCR, WRAP and FIXED bursts, narrow and         Interface 3         none
                  unaligned transfers, strobes, refused bursts,
                  DECERR, bursts leaving a region, write data
                  ahead of its address and trickling in, many
                  transfers in flight, table reads racing
                  configuration writes, table and status read-
                  back
``limits``        slot windows of 1 to 9 ns against exact local   3.5, 5.2, 5.3,      none
                  time at an increment of 9.0 ns, a step to 8 us  6.1 to 6.3,
                  before a second and one to just before receive  Interface 4
                  close, a 34 ms cycle at an increment of 255 ns
                  whose second slot is reached past t = 2^25 ns
                  behind a frame that the MAC holds, and 65,540
                  bad frames on each port, 65,790 failed
                  segments and 65,760 refused records, which
                  saturate every 16-bit counter
================  ==============================================  ==================  ======

2.1 Failure modes
-----------------

Each failure mode below is exposed by the run named beside it.

=======  ============================================  ================
Section  Failure mode                                  Run
=======  ============================================  ================
7.3      Unused table entries overwrite fresh station  ``unused``
         data because memories are not cleared
7.2      A reset of one domain hangs the host or       ``resets``
         shifts its read data
5.1      A transmit frame across the boundary mixes    ``transmit``
         two cycles
6.3      A time step brings the swap forward before    ``time``
         copy-forward has finished
5.1      Host reads of the transmit copy return old    ``transmit``
         data just after a swap
5.3      A slot behind slots whose windows close in    ``transmit``
         turn starts late or is not sent
=======  ============================================  ================

2.2 Interpretations
-------------------

The bench settles the points below where the specification is silent.

1. A segment cut by the end of its frame counts one segment error.
2. The first frame on each port after a core reset is dropped even when the
   MAC was idle, so every run sends a short foreign frame first.
3. A write burst that mixes error beats with beats in the transmit copy
   gets its response checked, but the words of its good beats are not
   compared afterwards.
4. A step is seen on ``ptp_time_sec`` and ``ptp_time_ns`` in a single
   cycle, without an intermediate value.
5. A period of 0 that takes effect during receive close reopens the ports,
   and frames taken after it are refreshed as usual.
6. A slot that falls due after the stream has been idle for 16 cycles, and
   after every slot before it fell due at least 16 cycles earlier, is judged
   on the first value of t at or after its start. Its window edge is
   therefore exact to the nanosecond. A slot reached as a frame ends keeps
   the tolerance of 1.3.
7. A cycle timing record, like a step, may stop transmit until the next cycle
   start, so the runs send timing records before the first cycle start or
   while no slot is pending.
8. Two configuration records that complete in the same cycle on the two ports
   may apply in either order, so no run sends records for one entry or one
   register on both ports at once.

2.3 Survivors of the mutation check
-----------------------------------

The mutation check of sign-off draws nine changes that the runs of earlier
benches did not catch. Three of them now fail a run that was added for
them. None of the other six changes a port behaviour that the specification
defines. Three are settled by a proof on the smallest unit that holds them,
and the other three remain listed misses, each with the reason below.

The table below gives each change and how it is answered.

======  ======================================  ================================================
Mutant  Change                                  Answer
======  ======================================  ================================================
7       ``time_cycle`` counts t from the        Caught by ``time``, task
        earlier of two boundaries crossed in    ``slot_after_double_crossing``. With a period of
        one cycle (``!boundary_sec_gt`` stuck   10^9 - 1 ns and local time at exactly 9 ns a
        at 1 in ``base_ns``)                    cycle, both boundaries at the end of a second
                                                fall in one cycle, and t counts from the later
                                                one (Pingyao-CTC Block Specification, sections
                                                5.3 and 6.3). Slot 0 starts on a value that t
                                                takes and has a 1 ns window. The change makes
                                                t 1 ns larger, so the slot is skipped. Slot 1
                                                does the same for the guard band of revision
                                                eco2, with a window of the frame's wire time
                                                plus 27 ns.
26      ``rst_n`` of the host reset             Caught by ``resets``, task
        synchronizer stuck at 1 in its          ``test_mode_host_reset``. With ``test_mode``
        ``test_mode`` bypass                    high and ``scan_en`` low, a host reset must drop
                                                a waiting B response and the ready outputs at
                                                once (Pingyao-CTC Block Specification, section
                                                7.2). Under the change they stay high.
100     the write enable of slot entry 58's     Caught by ``transmit``, task
        registers in ``tx_scheduler``           ``slot_through_other_records``. Slot 58 is
        without ``cfg_valid && cfg_ready``,     sent in every cycle while records of every
        so the entry takes any record with      other type with index 58 are applied. Under the
        index 58                                change the walk's copy of the entry takes
                                                their values, and the frame goes early or is
                                                not sent.
109     ``time_cycle`` clears the remainder     Proved equivalent. The remainder is read only
        in every cycle of TARGET_WRAP, not      in DIVIDE, ROUND_DOWN and ROUND_UP, and the last
        only in the last one                    cycle of TARGET_WRAP clears it in both designs.
16      ``served_one`` of ``config_loader``     Proved equivalent whenever the two ports do not
        stuck at 0, so port 1 wins when both    offer a record in the same cycle. In that case
        ports offer a record                    the order, and the cycle in which the later
                                                record is taken, are free (Pingyao-CTC Block
                                                Specification, section 3.4, and Pingyao-CTC
                                                Interface, section 3.2). Listed miss for that
                                                case.
27      ``w_bursts[1]`` of ``host_bridge``      Proved equivalent under the AXI4 rules that
        stuck at 0 in ``busy``                  write data follows the write addresses in order
                                                and that ``s_axi_wlast`` marks the last beat of
                                                each burst and no other (Pingyao-CTC Interface,
                                                section 2.1). A burst still waiting for data is
                                                then held in the write burst sequencer, so
                                                ``write_busy`` keeps the abort. Without the rule
                                                on ``s_axi_wlast`` the outputs differ at step
                                                13.
103     ``active_valid`` stuck at 0 in          Listed miss. After a core reset the abort can
        ``busy`` of the write burst sequencer   end as soon as the last beat of an aborted write
                                                burst is issued, before that beat leaves the
                                                bridge's queue of outstanding beats, so new
                                                transfers are accepted at least two host cycles
                                                earlier, and as long before as the host holds
                                                ``s_axi_bready`` low. The specification gives no
                                                cycle for the first transfer accepted once the
                                                core is ready. At the ports of ``host_bridge``,
                                                where ``core_ready`` can rise again two host
                                                cycles after it fell, the abort also ends with
                                                beats of an aborted burst still held (task bad
                                                of ``host_bridge.sby``). In the chip
                                                ``core_ready`` stays low through the memory
                                                clear of 512 clk_core cycles, so that case is
                                                not reached.
104     ``held[1]`` of ``host_port`` stuck at   Listed miss. ``host_port`` keeps one request in
        1                                       flight instead of three, so it takes a request
                                                at most every third clk_core cycle and the host
                                                read bandwidth is lower. The specification gives
                                                no figure for it. ``host_port.sby`` shows the
                                                second of two requests refused at step 2.
91      ``kill`` stuck at 0 in the update       Listed miss. The held last word of edge pair 2
        enable of ``g_pair[2].u_last`` in       takes a write that a swap outside copy-forward
        ``refresh_engine``                      killed. Every segment in a context is stale
                                                after that swap and writes nothing more, the
                                                aligner and the merge slices drop the killed
                                                words, and a reloaded word is read again, so the
                                                held data never reaches link memory. The word
                                                becomes ready without its read, however, and a
                                                read that returns to another held word in the
                                                next cycle is dropped and issued again. The
                                                ports' words are then taken a few cycles
                                                earlier or later. ``refresh_engine.sby`` shows
                                                ``word0_ready`` and ``word1_ready`` differing at
                                                step 11. The specification gives no cycle for
                                                it.
======  ======================================  ================================================

Every proof is made on a miter of the original unit and a copy that
``formal/mutate.sh`` derives from the RTL, and starts from reset with every
input free except the rules named in the table. Each asserts that all
outputs of the two copies are equal in every cycle. Proofs by k-induction
also assert that every register of the two copies is equal, except those
named below, together with the facts that make this inductive. For mutant 109 the
exceptions are the one-hot state and the remainder, which must agree
wherever it is read. For mutant 27 a model of the AXI4 host counts the
bursts still waiting for data and the beats received, and relates them to
the write burst sequencer and the data queue.

``make formal`` runs each proof together with a bad input, which must fail,
and each listed miss that a BMC shows at the ports of its unit, which must
also fail. It fails itself on any other result, an undecided one included.
The results below come from one run of the target on seven cores of its own.

=============================  ================================  ===========================  ========
File and task                  Design                            Engine and result            Time (s)
=============================  ================================  ===========================  ========
``config_loader.sby`` proof    mutant 16, ports never offer a    abc pdr, pass                6
                               record in the same cycle
``config_loader.sby`` bad      port 0 ready whatever the         abc pdr, outputs differ,     1
                               arbiter picks                     fail
``host_bridge.sby`` proof      mutant 27, AXI4 write data rules  smtbmc yices, k-induction    5
                                                                 of depth 2, pass
``host_bridge.sby`` bad        mutant 103                        smtbmc yices, BMC,           2
                                                                 ``s_axi_awready`` and
                                                                 ``s_axi_arready`` differ at
                                                                 step 10, fail
``host_bridge.sby`` free       mutant 27 without the rule on     smtbmc yices, BMC, outputs   66
                               ``s_axi_wlast``                   differ at step 13, fail
``host_bridge.sby`` reach      mutant 27, two write bursts wait  smtbmc yices, cover, step    0
                               for data while the bridge aborts  9, pass
                               with the core up
``time_cycle.sby`` proof       mutant 109                        smtbmc yices, k-induction    3
                                                                 of depth 3, pass
``time_cycle.sby`` bad         remainder set to 1 before a       smtbmc yices, BMC, ``swap``  103
                               division                          and ``cycle_start`` differ
                                                                 at step 43, fail
``host_port.sby`` changed      mutant 104                        smtbmc yices, BMC,           <1
                                                                 ``req_ready`` differs at
                                                                 step 2, fail
``refresh_engine.sby``         mutant 91                         abc bmc3, ready outputs      54
changed                                                          differ at step 11, fail
=============================  ================================  ===========================  ========

Only ``host_bridge.sby`` has the tasks free and reach. Task free drops the
rule that the proof assumes and must fail, which shows that the rule is
needed. Task reach covers the states in which the change acts, which shows
that the proof is not vacuous. The whole target took 232 s.

2.4 Results
-----------

``signoff run`` of the base in run signoff-12 (commit 8933985) passed the
bench, coverage and mutant groups on this RTL. Its percentages were not
read out before the run was stopped. ``make function`` on the RTL of run
signoff-10 gave the figures below, for comparison.

=========================  ================================================
Figure                     Value
=========================  ================================================
Runs passed                16 of 16 items
Simulation time            12.9 s
refresh_cycles             1,181
one_port_refresh_cycles    2,179
Lines covered              99.31% (1,725 of 1,737)
Branches covered           99.18% (851 of 858)
Mutants caught, all        28 of 30 (1 proved equivalent by sign-off)
Mutants caught, control    16 of 20 (2 proved equivalent by sign-off)
=========================  ================================================

2.5 Guards on Class Handles
---------------------------

In run signoff-3 the coverage build's tests ``workload`` and ``host``
stopped at once with a null handle in the host monitor's hang check. Its
condition read the first queued transaction behind a size test in the same
``&&``, and the simulator's generated code for that build evaluated both
operands (a bitwise AND of the two), so an empty queue was dereferenced.
Other builds of the same sources kept the short circuit, which is why runs
signoff-2 and a rerun passed. The bench therefore tests such a guard in an
``if`` of its own wherever the second operand reads a class handle: the hang
check, the deferred read checks, the receive item loop and the receive
driver. The failing binary of run signoff-3 still stops on both tests, and a
coverage build with the guards passes them.

2.6 Resets
----------

Each reset must be held for at least 3 cycles of its own clock
(Pingyao-CTC Block Specification, section 7.2), which is 26.1 ns for
rst_core_n and 30.0 ns for rst_host_n. The task ``core_reset_pulse`` or
``host_reset_pulse`` holds its reset for the given number of periods and
then until the next falling edge of its clock, so a length of 3 gives 3 to
4 periods with at least 3 rising edges. The task ``minimum_reset`` holds
each reset for exactly 3 periods of its own clock from a point between
edges. The model-checking cases (Pingyao-CTC Model Checking, section 5.1)
are run in ``reset_cases`` at the end of ``test_resets``.

The table gives, for each reset and each property, the run and task that
test it. Entries marked added are new in this revision of the bench.

=======================  =========================================  =========================================
Property                 rst_core_n                                 rst_host_n
=======================  =========================================  =========================================
Alone in mid-traffic     ``unused``, ``test_unused``: frames on     ``resets``, ``test_resets``: reads of the
                         both ports, a transmit frame, a 256-beat   front copy, the transmit copy and the
                         read and a 16-beat write in flight.        status page and a write in flight, with
                         ``resets``, ``reset_cases``: random        cycles running. ``resets``,
                         point 0, with two host transfers open      ``reset_cases``: random points 1 and 4,
                         (added)                                    with two host transfers open and, at
                                                                    point 4, both ports inside a frame
                                                                    (added)
Access in the first      ``unused``, ``test_unused``: status read.  ``resets``, ``test_resets``: a 4-beat
cycle after it ends      ``resets``, ``test_resets``: read after    read after the reset in mid-traffic and
                         each of 32 swept resets. ``resets``,       after each of 32 swept resets.
                         ``reset_cases``: C9 in each of the first   ``resets``, ``reset_cases``: read after
                         five host cycles, and a read or write      every reset of the sweeps, of C8 and of
                         after every reset of the sweep, C10 and    the random points (added)
                         C11 (added)
Minimum length, alone    ``unused`` and ``resets``, length 3 of     ``resets``, ``test_resets``: length 3 of
                         ``core_reset_pulse``. ``resets``,          ``host_reset_pulse``. ``resets``,
                         ``reset_cases``: exactly 3 periods in      ``reset_cases``: exactly 3 periods in
                         every sweep and case (added)               every sweep and case (added)
Minimum length, both     ``unused`` and ``resets``: both 3 from     the same entries
together                 power-up. ``resets``, ``test_resets``:
                         ``both_reset_pulse`` of 3, and
                         overlapping resets. ``resets``,
                         ``reset_cases``: exactly 3 periods each,
                         random points 2 and 5 (added)
From a random start      ``resets``, ``reset_cases``: random        ``resets``, ``reset_cases``: random
state                    points 0, 2, 3 and 5, at a seeded time     points 1, 2, 4 and 5 (added)
                         into frames and host transfers (added).
                         Power-up of every run from random flop
                         and memory contents only in the gate
                         simulation of sign-off
Every cycle of a         ``resets``, ``test_resets``: 32 transfers  ``resets``, ``test_resets``: 32 transfers
transfer between the     hit 0 to 15 host cycles after their        hit 0 to 15 host cycles after their
clocks                   handshake. ``resets``,                     handshake. ``resets``,
                         ``core_reset_sweep``: every clk_core       ``host_reset_sweep``: every clk_host
                         falling edge from the handshake to past    falling edge from the handshake to past
                         the response, 18 for a two-word read (C7)  the response, 16 for a two-word read and
                         and 19 for a two-word write (added)        18 for a two-word write (added)
Asserted in test_mode,   none                                       ``resets``, ``test_mode_host_reset``: a
with scan_en low                                                    waiting B response and the ready outputs
                                                                    low at once and at three host edges, then
                                                                    a read after leaving test_mode (added)
=======================  =========================================  =========================================

A sweep measures an undisturbed transfer first and fails unless its first
reset finds the transfer open and its last finds it answered, so it always
spans the whole transfer. The RTL runs start from zeros, because the
simulator clears every variable, so power-up from an unknown state is left
to the gate simulation, which runs every run of the bench from three
random starts and from all ones, and to the four-state check of section
3.2. A random point of the RTL runs is a state reached by seeded traffic.

No simulation without delays shows a reset of one domain that changes what
a register of the other domain samples between that domain's clock edges.
``make reset-check``, which CI runs, reads the flattened RTL and lists every
register that takes, through logic, a register that a reset clears while
that reset leaves the first one alone. Only the first stage of a
synchronizer may take such a register, and only by a wire. A register
without a reset is judged by the registers that gate its write, or without
a write enable by the registers that its data reads. On the RTL before the
reset mend the check lists 102 registers (51,113 bit pairs), the host
bridge's registers behind the FIFOs' host sides and the memories' request
registers behind ``host_port`` among them. It passes on the current RTL
with 14 synchronizer inputs allowed.

2.7 Revisions
-------------

The bench of each ECO revision is the base's with that revision's cases
(specification, sections 9 and 10), applied to the patched copy in the
same twelve runs. The table below gives the figures of run function-3 on
the netlists of run clean-2, on release 1.1's RTL. On the mended RTL the
benches of both revisions pass all twelve runs; their coverage and mutants
are not yet measured, because neither revision has a layout of it.

=========================  ==========================  ==========================
Figure                     eco1                        eco2
=========================  ==========================  ==========================
Runs passed                12 of 12                    12 of 12
refresh_cycles             1,181                       1,181
Lines covered              99.18% (1,698 of 1,712)     99.19% (1,705 of 1,719)
Branches covered           98.95% (849 of 858)         98.95% (852 of 861)
Mutants caught, all        27 of 30                    27 of 30
Mutants caught, control    16 of 20                    16 of 20
=========================  ==========================  ==========================

In run eco2-4, the sign-off of eco2's written patch gave the same coverage
and mutant figures on release 1.1's RTL, and the gate simulation of its new
netlist passed all 24 items.

Mutant 28 of the revisions holds the offset table's host grant on
(``~eng_we`` stuck at 1 in ``host_grant & ~eng_we``), so a host request is
granted in a cycle in which the walk writes an entry. The ``copy_forward``
run kills it with host reads of used entries from the frames of a cycle to
the start of the next, in two-beat bursts that never read the same entry
twice in a row. It survived runs eco1-2 and eco2-1, whose table reads all
ended before receive close.

2.8 Slots Closing in Turn
-------------------------

The task ``slots_closing_in_turn`` of the ``transmit`` run checks the
latency of Pingyao-CTC Block Specification, section 5.3, behind slots whose
windows close one after another while the walk passes them. Local time moves
by exactly 9 ns a cycle and the period is 31,500 ns, so t first reaches each
start at a known 0 to 8 ns past it. Up to three groups share a cycle, and
their entries are written in the cycle before. Each group must send its
first beat within the bound and exactly the frames that a decision on the t
of some cycle within the bound would give. Frames carry no slot number.
While the task runs, the slot check of 1.2 therefore also accepts a frame as
a later due slot's when the slot it chose closes within the 40 ns of 1.3.

The groups are listed below, with t measured as in section 5.3.

=========  =================================================  ==================
Group      Entries                                            Bound
=========  =================================================  ==================
Case 1     K slots at S, slot j open while t <= S + s x j,    6 cycles after t
           then one of 3,000 ns. K = 8, 16, 32, 62 and s =    first reaches S
           1, 2, 4, 8 over 16 groups, every phase of t
Case 2     slot 0's frame of 40 beats, held by the MAC for    5 cycles after its
           200 to 400 cycles, slots 1 to K due during the     last beat
           hold and closing s ns apart within 60 ns of its
           last beat, then one open slot. K = 8, 32, 62 and
           s = 2, 4, 8 over 9 groups
Probe 3a   K slots at S + j, each closing one or two clocks   6 cycles after t
           after its start, 4 groups                          first reaches S
Probe 3b   as case 2 with slots 1 to K due in the 60 ns       5 cycles after its
           before the last beat, 3 groups                     last beat
=========  =================================================  ==================

In revision eco2 every window of the task is longer by the frame's wire time
and 26 ns (specification, section 10.2), so that each window admits a frame
on the same values of t as in the base.

The bench transmit run on commit 01a40df gave the first beats below, eco2
with ``+guard``. Every group sent the frames expected.

=========================  ==========  ====  ====  ====
Figure                     Bound       base  eco1  eco2
=========================  ==========  ====  ====  ====
``closing_idle_*``         6 cycles    3     3     3
``closing_distinct_*``     6 cycles    3     3     3
``closing_after_frame_*``  5 cycles    5     5     5
``closing_before_end_*``   5 cycles    5     5     5
Run ``transmit``                       pass  pass  pass
=========================  ==========  ====  ====  ====

On commit 11babd3 the task fails 24 of the 32 groups. The first beat came
7 to 59 cycles after the start in case 1 and 7 to 12 cycles after the last
beat in case 2 and probe 3b, and 17 groups sent a frame fewer than expected.
Only probe 3a and four groups of 8 slots passed.

3 Netlist Checks
================

Two simulations of the final gate netlist cover what the sign-off command
does not judge. Both run in Icarus with the PDK's cell and SRAM models, in
which every flip-flop model takes a clock-to-output delay of 0.1 ns, because
the clock tree carries no delay in simulation and a flop on a deep leaf could
otherwise sample the new value of a flop on a shallow one. Both fail on a
missing tool, model or netlist, on a crash and after 900 s.

3.1 Scan Shift
--------------

``make scan-check`` traces every chain from scan_in[i] through buffers, hold
cells and each scan flop's SCD to Q up to scan_out[i], and fails if a chain
stops, branches, loops, ends on another port, mixes clocks or holds no flop,
or if any flop of the netlist lies on no chain. It also fails if the
chains of one clock differ in length by more than one flop, the balance
that the base's stitching gives. With test_mode and scan_en at
1, both clocks at 25 MHz and clk_host 13 ns behind clk_core, every chain then
shifts three times the longest chain's length of its own pseudo-random
pattern, and every bit at scan_out[i] is compared: zeros from reset for the
chain's length, then the pattern. The FIFO words have no reset
(specification, section 7.2), so a flop without a reset value, found by its
tied reset pin, is not compared until the pattern has passed it. The bench
counts the rising edges between the reset release and its first compare,
which have already shifted zeros in, to find the flop behind each early
bit. ``BREAK_CHAIN=N`` forces the SCD of the
middle flop of chain N to 0 to show the check failing.

3.2 Four-state Reset
--------------------

``make xcheck`` starts the netlist with every flop and SRAM unknown, holds
both resets for three cycles of each clock with test_mode, scan_en and
scan_in at 0, and then samples every output each cycle from 8 cycles after
the release, for 800 clk_core and 700 clk_host cycles. Every output, data
included, must be 0 or 1 throughout, and rx0_tready must rise within the
window, which shows the memory clear finishing. ``SKIP_RESET=1`` leaves the
resets released to show the check failing.

3.3 Results
-----------

On the final netlist of run route-4 the checks gave the results below, and
on the repair stage's netlist of run route-5 both passed again in run
signoff-5 with the same figures. The failing inputs were shown on the
netlist of run signoff-1, which has the same chains, and the balance
failure on eco2's netlist of run clean-2. These netlists are of release
1.1's RTL. The table after it gives the results on the base netlist of run
signoff-9, of the mended RTL.

=====================  ==============================================  ========
Check                  Result                                          Time (s)
=====================  ==============================================  ========
scan-check             16 chains of 525, 526 and 304 flops, 1,578      60
                       bits each, 7,966 flops on chains, pass
scan-check, break 14   646 bits wrong from shift 304, fail
scan-check, unequal    eco2's clk_core chains of 525 to 530 flops in
                       run clean-2, fail
xcheck                 21 outputs known for 800 clk_core and 700       12
                       clk_host cycles, rx0_tready high at cycle 516,
                       pass
xcheck, no reset       21 of 21 outputs unknown, fail
=====================  ==============================================  ========

On the base netlist of run signoff-9 the checks gave the results below.

=====================  ==============================================
Check                  Result
=====================  ==============================================
scan-check             16 chains of 538, 539 and 306 flops, 1,617
                       bits each, 8,152 flops on chains, 484 of them
                       without a reset value, pass
scan-check, break 12   549 bits wrong from shift 540, fail
xcheck                 **fail**: scan_out[13:0] and scan_out[15:14]
                       unknown after reset; the other 19 outputs known
=====================  ==============================================

The xcheck failure is a miss of the netlist, and it stays listed. In
functional mode each scan output carries the last flop of its chain, where
the RTL ties the scan outputs low. Chain 14 ends on a request FIFO word,
which has no reset, and the clk_core chains end on registers that load
SRAM or FIFO data, which is unknown until written. A scan output gated by
test_mode at scan insertion would give the RTL's zeros.
