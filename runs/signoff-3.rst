.. ==========================================================================
.. signoff-3.rst : whole sign-off run with the pending list
.. ==========================================================================

=====================
Run signoff-3
=====================

1 Purpose
=========

Run signoff-3 repeats run signoff-2 on the same database and GDS with the
pending list of commit 29d7e73 in place, to see every miss stand as open. It
ran on cores 8 to 14 with patience 3 in about 35 minutes.

2 Result
========

Twenty-seven groups passed, among them record against runs/signoff.csv, and
slack and electrical were open with the figures of run signoff-2. Coverage
could not finish::

    ERROR coverage     1 of 2 items passed, 54 s
            error run: run test=workload of ctc_tb does not pass: %Error:
            tb/ctc_bench_pkg.sv:1541: Null pointer dereferenced
    SIGNOFF FAIL ctc-base (not signed off): 27 passed; failed: coverage; open: slack, electrical

3 Diagnosis
===========

Line 1541 is the host monitor's hang check, which reads the first queued
write or read transaction. A rerun of the coverage group alone, with the same
sources, passed (3 of 3 items), as did the coverage of run signoff-2, so the
failure depends on an order of events that is not yet found. The Pingyao-CTC
Verification Plan lists it in section 2.5. A pending row for it would fail
every run in which coverage passes, so it is listed in the README instead.
