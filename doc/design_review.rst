.. ==========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ==========================================================================

=================================
Pingyao-CTC Design Review Record
=================================

1 Scope
=======

The architecture plan was reviewed against the requirements alone, by working
concrete cases through it: pin and area counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second review of the plan worked further cases through
its memories, resets, transmit copies and time step. Each finding below gives
the failing case, its severity, the fix that the specification now carries, and
the bench run or flow run that covers it. Bench runs are named by their
``+test`` argument (Pingyao-CTC Verification Plan).

2 Findings
==========

The table lists the findings of the first review and, from R11 on, those of
the review of both ECOs against the frozen RTL.

===  ========  ===============================================  =======================================  ==================
No.  Severity  Failing case                                     Fix                                      Covered by
===  ========  ===============================================  =======================================  ==================
R1   high      Two areas share word 64, one on each port. Both  A held edge word takes every later       ``edges``
               contexts read the word at lookup, port 1         write to its address, from any context
               writes it early, and port 0 merges into its      or copy-forward, including a write
               stale copy late, so port 1's bits revert.        that overtakes its read (specification
                                                                4.3).
R2   medium    Station 4 is refreshed and station 3, which      Copy-forward passes through the merge    ``copy_forward``
               shares word 10 with it, is copied forward as a   slices and writes only its area's bits
               whole word, so station 4's bits go back a        (4.4).
               cycle.
R3   high      A frame that starts before the boundary runs     At receive close each port finishes      ``close``
               into copy-forward and the swap, and the front    its frame and then holds tready low
               copy shows torn areas for a cycle.               until the swap. Copy-forward starts
                                                                with both ports idle (4.4).
R4   medium    Both links drop and the host reads at full       Copy-forward has priority over host      ``copy_forward``
               rate, so copy-forward loses bank cycles and      reads, and the loader refuses a          ``close``
               part of link memory is not restored before the   receive-close offset below 15,652 ns
               swap.                                            (4.4, 6.4).
R5   medium    The host writes a word once and the copies       After each swap the new front transmit   ``transmit``
               swap every cycle, so the word is sent only in    copy is copied to the back copy, and
               every other cycle.                               host accesses wait for that copy (5.1).
R6   high      Local time starts at 0 s against a master near   The Sync offset carries seconds, and a   ``time``
               1.8 x 10^9 s, which the servo alone can never    large offset steps the time outside
               close.                                           the one-adder loop (6.2).
R7   high      A reset of the host alone returns its FIFO       Both FIFO sides reset on either reset,   ``resets``
               pointer to 0 while the core side keeps 4, so     ready stays low until the core is
               stale entries replay. A core reset alone         ready, and each receive port drops
               leaves the bridge accepting transfers and the    beats up to the first tlast (7.2).
               port parsing a mid-frame beat as a header.
R8   medium    With 70% of the data on one port the refresh     The bound is stated for an even split    ``workload``
               needs about 1,540 cycles before pipeline fill.   and holds up to about 55% on one port.   ``one_port``
                                                                The one-port figure is reported (4.6).
R9   medium    The horizontal leg of the clock trunk was        Horizontal legs on Metal5 in a gap of    insertion and skew
               planned on Metal4, a vertical layer.             the straps, the spine on Metal4.         measurement after
                                                                                                         the clock tree
R10  medium    SRAM data pins were placed by a wrong formula,   Merge-slice positions are read from      placed timing,
               and the macro clock pin could sit 0.6 ns from    the macro pins by query, and each        hold repair count
               its data registers.                              macro clock pin shares a leaf cluster
                                                                with its data registers.
R11  high      Stations 5 and 6 share word 100, station 5       A clear flag that follows each copied    ``copy_forward``
               holding bits 0 to 9. Station 6 is refreshed and  word gates the new data, so the select
               station 5 reaches its limit in the same cycle.   of the new data is the mask gated by
               No select of the frozen merge writes zeros on    the flag. The base select is kept
               station 5's bits alone, and turning a select     (specification 9.5).
               off zeroes station 6's new bits.
R12  high      The engine's table write is tied off, so         One register drives the mask pins, and   ``copy_forward``
               synthesis folds the table's bit mask to          walk writes pass the arbiter into the    ECO patch cell
               constants and drops the unloaded limit           SRAM request registers through one mux   count
               register. A mask register per bit would take 59  each. The limit register is loaded
               registers and their hold cells at the macro      again (9.3, 9.5). The logic patch adds
               pins.                                            159 cells before timing repair.
R13  medium    With the count updated only when the walk reads  The walk updates every used station      ``copy_forward``
               a lost station, a station lost twice, refreshed  from its final refreshed flag. Unused
               for 98 cycles and lost once is cleared at a      entries are not written, and stations
               limit of 3. With the count reset at a good       not reached at an overrun keep their
               lookup, a station cut in every cycle alternates  count (9.1, 9.3).
               0 and 1 and is never cleared.
R14  medium    Limit 10 at a count of 7 is lowered to 5, and    Limit 0 turns the timeout off, the       ``copy_forward``
               an equal compare never clears. Limit 0, the      count saturates at 15, and the area
               reset value, would clear every station after     clears at or above a nonzero limit. The
               one lost cycle. The fault can read 1 beside old  fault clears with the first good frame
               data until the swap.                             and leads the front copy by up to the
                                                                receive-close offset (9.1, 9.2).
R15  medium    The remaining window is taken about three        The length is the frame's time on the    ``guard_band``
               clocks before the first beat, so a 140-byte      wire and the instant is its first beat,  ``guard_rollover``
               frame (1,120 ns) admitted with 1,121 ns left     27 ns after the sampled time. The
               ends 25 ns past its window. Stream bytes alone   compare is at or above, and windows end
               leave out padding, FCS and preamble, so a        within the shortest cycle of a second
               24-byte frame (576 ns on the wire) is admitted   (specification 10.1 to 10.3). The
               with 200 ns left.                                6-cycle latency stays.
===  ========  ===============================================  =======================================  ==================

3 Second Review
===============

The table lists the cases of the second review and how each stands.

===  ========  ===============================================  ======================================  ============
No.  Severity  Failing case                                     Fix                                     Covered by
===  ========  ===============================================  ======================================  ============
S1   high      Memories power up with random contents. An       Every SRAM is written to zero after a   ``unused``
               unused offset entry that covers a configured     core reset before any ready rises, and
               station's area copies old data over it every     a zero-length entry is unused (4.1,
               cycle.                                           7.3).
S2   high      A core reset alone drops a read already in the   Every accepted transaction completes    ``resets``
               request FIFO, so the host waits forever. A       with SLVERR across a core reset, and
               host reset alone leaves a read in host_port,     host_port's requests are cleared with
               whose response then shifts every later read.     the FIFOs (7.2).
S3   medium    The last slot starts 115 cycles before the       A frame keeps the transmit copy on      ``transmit``
               boundary with a 1,000-byte segment, so the swap  which it started, and the copy to the
               lands inside the frame and its tail comes from   back copy starts after its last read
               the next cycle's data.                           (5.1).
S4   high      A forward step of 60 us in a 125 us cycle moves  After a step the next boundary is the   ``time``
               the boundary to 575 cycles away, too short for   first one at least the receive-close
               copy-forward, and stations are left two cycles   offset ahead, and receive close is
               old.                                             computed for it (6.3).
S5   medium    The host writes a word, the copies swap, and     Host reads of the transmit copy wait    ``transmit``
               a read 50 cycles later returns the old value     for the copy to the back copy, as
               from the back copy, so a read-modify-write       writes do (5.1).
               loses a bit.
===  ========  ===============================================  ======================================  ============
