.. ==========================================================================
.. model_checking.rst : ordering rules checked in Murphi
.. ==========================================================================

==============================
Pingyao-CTC Model Checking
==============================

1 Models
========

The ordering rules of the link memory refresh and of the host path are
checked in two Murphi models, written from the specification alongside the RTL. Each model is
explored exhaustively by rumur at the smallest size at which requests meet.
The table gives the models and the figures of one run of the commands in
section 7 (rumur 2025.02.02, two threads).

================================  =======================================  =========  =========
Model                             Covers                                   States     Time
================================  =======================================  =========  =========
``model/murphi/edge_pipeline.m``  refresh pipeline, held edge words and    4,636,396  67 s
                                  copy-forward (Pingyao-CTC Block
                                  Specification, sections 4.3 and 4.4)
``model/murphi/host_path.m``      host requests and responses across both  77,218     1 s
                                  resets (Pingyao-CTC Block
                                  Specification, section 7.2, and
                                  Pingyao-CTC Interface, section 3.1)
================================  =======================================  =========  =========

Both models pass. The host path model also passes with four transactions,
an order table of three, FIFOs of their full depth of four and two resets
of each kind (1,734,344 states in 8 s on two threads). Section 4 gives what
the models found in the specification, section 5 the bench cases that
follow from their counterexamples, and section 6 the faults with which
every check was seen to fail.

2 Refresh Pipeline Model
========================

2.1 Structure
-------------

The pipeline model steps the refresh engine one clk_core cycle at a time.
It holds a back copy of four words of two 32-bit groups, three areas of two
stations, two port contexts and the copy-forward context. The layout below
is chosen so that areas of different stations share word 2 and the two
areas of one station share word 3.

====  =======  =========================  ==============================  ==========================
Area  Station  Link memory bits           Words                           Shares
====  =======  =========================  ==============================  ==========================
A     0        32 to 159 (RY, 128 bits)   0 upper half, 1, 2 lower half   word 2 with B
B     1        160 to 223 (RY, 64 bits)   2 upper half, 3 lower half      word 2 with A, word 3 with C
C     1        224 to 255 (RWw, 2 words)  3 upper half                    word 3 with B
====  =======  =========================  ==============================  ==========================

Bits 0 to 31 lie outside every area. Words 0 and 2 are in the even bank and
words 1 and 3 in the odd bank. Each port carries up to two segments, each
of station 0 or 1, good or bad, in any combination. A bad segment fails its
count check at lookup or is cut short in place of any of its words. A port
can hold back its next descriptor or word in any cycle.

A word taken in cycle t is merged and written in cycle t + 4. The stages
are listed below.

=====  ===========================================================================
Stage  Action
=====  ===========================================================================
L      the descriptor reads its station entry in 3 cycles and loads the context
E      the context issues one edge read a cycle for the first and last word of
       each area, in a bank cycle that no write takes, and holds the data 3
       cycles later
S      one payload word is taken, alternating between the port contexts, or
       the copy-forward context issues one front-copy read
A1 A2  aligner (for copy-forward, the front-copy read takes these cycles)
D      merge slice register, where the forward select is formed
M      merge with the held edge word or the forwarded word, and write of the
       whole word
=====  ===========================================================================

2.2 Rules in the model
----------------------

The specification leaves the points below open, and the model settles them
as follows.

1. A held edge word takes each write to its address two cycles after the
   write, because the writes reach the held registers through one register
   stage. The merge in the next cycle takes the merged word of the previous
   cycle directly when the addresses match. This forward is the only bypass.
2. A write that lands between the issue of an edge read and its return sets
   the register's overtaken bit, and the returning data is then dropped.
3. A context takes no payload word until all its edge reads have been
   issued. Apart from the bank arbitration this is the only stall. Edge
   reads yield to writes, and port context 0 goes before port context 1.
4. A context takes its next descriptor only after the last word of its
   segment has been written.
5. A port context waits at its descriptor while the other port context
   holds a segment of the same station. This rule is new (item 1 of
   section 4).
6. The refreshed flag is set when the last word of a good segment is taken
   and cleared when a segment fails. Copy-forward starts once both ports
   have no segments left and both port contexts are idle, and it takes the
   stations in order.

2.3 Checks
----------

At every merge the model checks that the edge word used is the current
content of its address, which is the ordering rule of the Pingyao-CTC Block
Specification, section 4.3. When copy-forward has finished, it checks every
bit group. A group outside every area keeps its value, a group of a station
whose flag is set holds the data of the segment that set the flag, and a
group of any other station holds the front copy's data. A finished cycle
starts again, so a state in which no rule changes the pipeline can only be
a stuck pipeline, and rumur reports it as a deadlock.

2.4 Left out
------------

The model leaves out the parts below, which are covered by the bench or do
not change the order of writes to a word.

* Host reads of the front copy, which lose to copy-forward and never stall it.
* Overrun at the swap, receive close timing and frames in progress at the
  boundary. The model ends each cycle when copy-forward is done.
* Configuration writes to the offset table during a refresh.
* The aligner's extra partial word, the refresh width of 32 and the wrap at
  bit 65,535. Data is carried as the identity of the segment that wrote it.
* Prefetch of the next lookup while a context drains (item 5 of section 4).

3 Host Path Model
=================

3.1 Structure
-------------

The host path model is a message model. The AXI master and ``host_bridge``
run on clk_host, ``host_port`` runs on clk_core, and the request and
response FIFOs sit between them. The master issues three transactions, each
a read or a write of one or two 64-bit words, and the bridge keeps up to two
in its order table. Each FIFO holds two messages and ``host_port`` holds two
requests. ``rst_core_n`` can be asserted twice and ``rst_host_n`` once, at
any point and in any order, and each synchronizer releases on its own. A
reset reaches every synchronizer in the instant it is asserted, so the model
needs no reset length. Each message carries the tag of its transaction for
checking only.

3.2 Rules in the model
----------------------

The model settles the points below, which the specification does not fix.

1. The order table of ``host_bridge`` is reset by ``rst_host_n`` alone. When
   the FIFO reset is asserted, every entry in the table is marked failed.
   The bridge answers the open beats of a failed read with SLVERR and data
   0, and answers a failed write with one SLVERR response once it has taken
   and dropped the write's remaining data beats. Beats already returned keep
   their OKAY response.
2. A failed entry sends no further requests.
3. A response is taken from the response FIFO only when every older entry
   of the same kind has finished, so the SLVERR beats of an older read are
   given before the data of a newer one.
4. Write responses are not posted. A write gets OKAY only from the response
   that ``host_port`` returns.
5. ``core_ready`` crosses into clk_host through a ``sync_bit`` that is reset
   by the host side of the FIFO reset, so the bridge stops accepting in the
   instant either reset is asserted, without relying on the reset length.
   The bridge accepts an address only when its side of the FIFOs is out of
   reset and this bit is high.
6. The bridge takes the write data beats of an accepted burst during a core
   reset, so the master can finish its burst.
7. The master is reset with ``rst_host_n``, and its open transactions are
   dropped then.

3.3 Checks
----------

Each response is checked against the master's oldest open transaction of
its kind. A response that no transaction expects, an ID of another
transaction, read data or a beat index of another request, a write response
before its data and an SLVERR without a core reset during the transaction
are errors. The model also fails when an address is accepted while the core
is in reset or clear, and when a request reaches a memory during the clear.
A run ends when every transaction is answered and every reset has released,
and it must leave no table entry or message behind. A finished run starts
again, so a state without a way out is a hang, and rumur reports it as a
deadlock.

3.4 Left out
------------

The model leaves out burst types, sizes and address decoding, the packing
of 32-bit beats into words, the Gray pointers, memory contents, the read
latency of the memories and the back pressure of ``s_axi_rready`` and
``s_axi_bready``. A FIFO is a queue whose two sides are reset together and
released apart. A memory read returns to ``host_port`` in a fixed cycle and
its expectation is cleared with ``host_port``, so a read in flight across a
reset cannot pair with a later request.

4 Findings
==========

The models found the points below in the specification. Items 1 and 2 are
counterexamples that the text as written admits.

1. A station that arrives on both ports in one cycle, with one copy cut
   short, can end with a word of the failed copy while its refreshed flag is
   set, so copy-forward never repairs it (case C1). The specification
   (section 3.3) now holds a segment at its lookup while the other port
   holds a segment of the same station, so the segments of one station are
   written one after the other and the later one is applied whole. The
   Pingyao-CTC Interface, section 3.2, follows this rule.
2. The Pingyao-CTC Block Specification, section 4.2, says that the front
   copy holds the data of the last good segment. A later failing segment of
   the same station clears the flag (sections 3.3 and 3.5), and
   copy-forward then restores the data of the cycle before (case C2).
   Section 4.2 now gives the data of the last segment of the cycle when
   that segment was good.
3. Without rule 3 of section 2.2 the first word of an area can reach the
   merge before its edge read returns (case C6). The specification, section
   4.3, now states the rule.
4. The Pingyao-CTC Block Specification, section 7.2, does not say whether a
   write lost in a host reset is applied, and the model lets it be applied
   or not. The rule of the Pingyao-CTC Interface, section 3.1, that a write
   with a response is seen by later reads holds across a host reset but not
   across a core reset, which clears the memories.
5. Under rule 4 of section 2.2 the next segment on a port takes its first
   word 11 or 12 cycles after the last word of the segment before, because
   its lookup and edge reads wait for the drain. Whether the port word FIFOs
   hide this gap within the refresh bound of the Pingyao-CTC Block
   Specification, section 4.6, is for the workload run to show. Overlapping
   the lookup with the drain needs a second set of held edge registers,
   which the model does not cover.

5 Bench Cases
=============

Each case below comes from a counterexample. Cases C1 to C6 use the layout
of section 2.1, with the start of the port 1 frame swept over 0 to 12
cycles after the port 0 frame, so that each collision falls in every cycle
of its window. Cases C1 to C6 follow findings R1 and R2 and cases C7 to C11
follow findings R7 and S2 of the Pingyao-CTC Design Review Record.

===  ============================  ======================================  ==============================================
No.  Case                          Stimulus                                Expected
===  ============================  ======================================  ==============================================
C1   station on both ports, one    port 0 and port 1 carry station 1,      station 1 shows either the whole segment of
     copy cut short                and the port 1 frame ends after the     port 0 with its flag set, or the data of the
                                   first payload word of station 1         cycle before with its flag clear
C2   good then failing segment     one port carries station 0 twice, the   station 0 shows the data of the cycle before,
     of one station                second time with wrong counts           and its flag is clear
C3   shared edge word written by   port 0 carries station 0 and port 1     word 2 holds area A from port 0 and area B
     the other port (finding R1)   station 1, and port 1 writes word 2     from port 1
                                   while port 0's read of it is in flight
                                   and after it has returned
C4   writes of one word in         port 1 carries station 1 while port 0   word 3 holds areas B and C of the segment
     consecutive cycles            is idle, so B and C merge word 3 in
                                   consecutive cycles
C5   copy-forward beside a         station 0 refreshed and station 1       word 2 holds area A from the segment and area
     refreshed station (finding    missing, then the reverse               B from the front copy, then the reverse
     R2)
C6   first word before its edge    both ports start together with their    every edge word used by a merge is current
     read                          payload waiting, so the edge reads of
                                   both contexts queue for one bank
C7   core reset in a read burst    a two-word read with its first request  both beats end with SLVERR and data 0, and no
     (finding S2)                  sent when ``rst_core_n`` is asserted    request of the read is sent after the release
C8   host reset with a request in  a read held in ``host_port`` when       the lost read gets no response, and the new
     ``host_port`` (finding S2)    ``rst_host_n`` is asserted, then a      read returns its own data
                                   read after the release
C9   access while the core clears  a ``rst_core_n`` pulse, then an         the address is accepted only after the memory
                                   address in the first host cycle after   clear ends
                                   the FIFO host side releases
C10  failed read before a new      a read failed by ``rst_core_n`` before  the SLVERR of the failed read comes before the
     read                          its SLVERR is given, then a new read    data of the new read
                                   after the memory clear
C11  core reset before the data    a write accepted before ``rst_core_n``  the bridge takes the first write's data beats
     of a write                    sends its data beats after it, and a    and answers SLVERR, and the new write is
                                   new write follows the release           written with its own data
===  ============================  ======================================  ==============================================

5.1 Cases in the bench
----------------------

Every case is a directed case of the top-level bench. The bench check of
sign-off therefore runs it on the RTL, and the gate simulation of sign-off,
which repeats every run of the bench on the synthesized and the final
netlist, runs it on both netlists. The runs ``edges``, ``copy_forward`` and
``resets`` test the same rules with other layouts and timing, but none of
them sends the stimulus of a case on the layout of section 2.1, so no case
relies on them. Cases C1 to C6 run at the end of the ``edges`` run in task
``refresh_cases``, and cases C7 to C11 at the end of the ``resets`` run in
task ``reset_cases``. Each case prints a line that starts with its number,
with its number of trials and of failures.

For cases C1 to C6 the station table is loaded with the layout of section
2.1 and a cycle period of 20 us. Each trial takes one cycle. Its frames are
sent early in the cycle, and front words 0 to 7 and the refreshed flags are
read early in the next cycle. Words 0 to 3 are compared with a value built
from the payload of the frames and from the words read in the two cycles
before, because bits 0 to 31 keep the value of their own copy. These bits
hold data of the wrapped area of the ``edges`` layout, which differs between
the copies, so a whole-word write or a copy from the wrong copy shows. The
reads also pass the model check of the Pingyao-CTC Verification Plan,
section 1.2. Each case frame has its own scrambled seed, and every trial
checks that the two ports carry different payload.

The table gives the stimulus of each case at the top level.

===  ==================================================================  ========================  ======
No.  Stimulus in the bench                                               Task                      Trials
===  ==================================================================  ========================  ======
C1   station 1 on both ports, the port 1 frame cut after its first       ``refresh_cases``         70
     payload beat or after its first payload word, with the port 1
     frame started 12 cycles before to 12 cycles after the port 0
     frame (50 trials). Then the frame cut after its first word, port
     1 started 0 to 4 cycles after port 0 and the last beat of port 0
     held 16, 20, 24 or 28 cycles (20 trials)
C2   port 0 carries station 0 and then station 0 with an RWw count of    ``refresh_cases``         13
     1, and port 1 carries station 1, started 0 to 12 cycles later
C3   station 0 on port 0 and station 1 on port 1, the port 1 frame       ``refresh_cases``         13
     started 0 to 12 cycles later
C4   station 1 on port 1 with port 0 idle                                ``refresh_cases``         2
C5   station 0 alone, then station 1 alone                               ``refresh_cases``         2
C6   both frames whole and waiting at the same start, first station 0    ``refresh_cases``         2
     on port 0 and station 1 on port 1, then the reverse
C7   rst_core_n for three clk_core cycles at each clk_core falling edge  ``core_reset_sweep``      18
     from the address handshake of a two-word read (four beats) to
     past its last response, and a read of the increment register from
     the first host cycle after the release
C8   a read of the transmit copy issued at a swap and held 6, 10, 20,    ``reset_cases``           5
     60 or 150 host cycles while the copy to the back copy runs, then
     rst_host_n for three host cycles and a read of another word in
     the first host cycle after the release
C9   rst_core_n for three clk_core cycles, then an address in the        ``reset_cases``           5
     first to the fifth host cycle after the release
C10  a two-word read failed by rst_core_n in the cycle after its         ``reset_cases``           3
     address handshake while rready is low, a new read from the first
     host cycle after the release, and rready high again 20, 440 or
     700 host cycles after the release
C11  a two-word write taken without data, rst_core_n, the data sent      ``reset_cases``           3
     during the reset, during the memory clear or after it, and a new
     write to the same words issued in the first host cycle after the
     release
===  ==================================================================  ========================  ======

The checks follow the Expected column of the table above. C1 accepts
either outcome for station 1, so the model leaves station 1 and its flag
unchecked in those cycles. C2 to C6 require one exact value of words 0 to 3
and of the flags of stations 0 and 1. C7 requires every beat that leaves
after the reset has reached the bridge to carry SLVERR and data 0, the
transfer to complete, and the following read to return the reset value of
the increment register (0x08B21640). A request of the failed read that
reached a memory after the release would return memory data, which is zero
after the clear, so it cannot pass for that value. C8 requires that the
held read has no response at the reset, that no response for it follows,
and that the read after the release returns the other word's data. C9
requires that no address is accepted until 512 clk_core cycles after the
release. C10 requires four SLVERR beats with data 0 before the data of the
new read. C11 requires SLVERR for the first write, OKAY for the new one
and the new data in both words.

On the RTL, 26 of the 70 trials of C1 end with the whole port 0 segment
and its flag set, all with port 1 first, and 44 end with the data of the
cycle before and the flag clear. In this RTL the context of port 1 takes its
first word about 12 cycles after its descriptor, so the start sweep alone
never lets port 1 fail its copy before port 0 ends, and a missing interlock
would not show. Holding the last beat of port 0 opens that window. A frame
cut after one beat writes nothing, because the port flushes the partial
word as bad.

5.2 Bench checks seen to fail
-----------------------------

Each check of the cases was seen to fail on a copy of the bench with one
fault put in, built and run like the bench check of sign-off, and passes
without it. The table gives the fault, the run and the checks that failed.

=========================================================  ========  ==========================================
Fault                                                      Run       Failed check
=========================================================  ========  ==========================================
lookup interlock of ``refresh_lookup`` tied off in a copy  edges     C1, 19 of the 20 held trials (words 0 to
of the RTL                                                           3 hold the cut copy's word with the flag
                                                                     set)
expected words 0 to 3 with bit 3 inverted                  edges     C1 to C6, every trial
expected flag of station 0 inverted                        edges     C2 to C6, every trial
same seed for both ports' frames                           edges     payload guard, every trial of C1
port 1 frame released one cycle late                       edges     start offset of C1 to C3
last beat of port 0 released one cycle early               edges     stall length of C1
expected increment register value with bit 0 inverted      resets    C7, C9, C10 and the four random core
                                                                     resets
expected word after a host reset with bit 5 inverted       resets    both host reset sweeps and C8
read held 400 host cycles instead of 150                   resets    C8, read answered before the host reset
memory clear bound raised by 20 cycles                     resets    C9, address accepted too early
OKAY expected on the failed read                           resets    C10, every beat
failed write's data expected after the new write           resets    C11, every beat
sweeps ended four cycles before the response               resets    span of every sweep
SLVERR expected on the read after a host reset             resets    random resets 1 and 4
=========================================================  ========  ==========================================

6 Checks Seen to Fail
=====================

Each check was seen to fail on a copy of a model with one fault put in. The
copies were run as in section 7 but on one thread, so that the figures
repeat. The table gives the fault, the check that failed, the case that its
trace became, the states explored up to the error and the steps of the
trace, the start state included.

=====================================================  ====================================  ====  ==========  =====
Fault                                                  Failed check                          Case  States      Steps
=====================================================  ====================================  ====  ==========  =====
no overtaken bit                                       merge with a stale edge word          C3    1,153,416   18
no forward from the merge output                       merge with a stale edge word          C4    593,170     15
held edge words take no writes                         merge with a stale edge word          C3    577,104     15
copy-forward writes whole words                        area data at the swap                 C5    3,415,191   28
payload taken before the edge reads                    merge without a held edge word        C6    215,935     10
edge reads only in busy bank cycles                    deadlock                                    8,375       5
no station interlock                                   area data at the swap                 C1    11,771,131  27
expected data of the Block Specification, section 4.2  area data at the swap                 C2    3,971,080   31
failed entries not marked                              read data of another request          C7    13,281      14
``host_port`` kept over a host reset                   response that no request expects      C8    7,859       12
``core_ready`` bit kept at the FIFO reset              transaction accepted while the core   C9    108         5
                                                       is in reset
responses taken out of order                           read beat with another ID             C10   17,243      15
order table cleared at the FIFO reset                  write data out of order               C11   2,931       10
=====================================================  ====================================  ====  ==========  =====

7 Running the Models
====================

The models need the Debian package ``rumur``. Each model is translated to
C, compiled and run, and the run fails on an error, a deadlock or a
time-out of five minutes. The commands below run from the repository root.

.. code-block:: sh

   mkdir -p build/murphi
   for model in edge_pipeline host_path; do
       rumur --threads 2 --output build/murphi/$model.c model/murphi/$model.m &&
       cc -std=c11 -O2 -mcx16 -o build/murphi/$model build/murphi/$model.c -lpthread &&
       timeout 300 build/murphi/$model || exit 1
   done

A verifier exits with 0 when it finds no error. A counterexample is printed
as the sequence of rules that leads to it, each with the state changes it
makes.
