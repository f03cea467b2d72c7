.. ==========================================================================
.. function-2.rst : bench, coverage and mutants of the trial netlist
.. ==========================================================================

=====================
Run function-2
=====================

1 Purpose
=========

``signoff run signoff/ctc.toml --only lock,design,bench,coverage,mutants``
at commit d11f4eb judges the bench, its coverage and its mutants after the
refresh engine's station interlock and copy-forward stop.

2 Result
========

The tool's lines::

    PASS  bench        16 of 16 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 229 s
    figures: bench_refresh_cycles=1181 bench_one_port_refresh_cycles=2179

The figures before and after the engine change and the bench additions are
given below. The run before is the bench's first complete run on the RTL of
commit 4cab158 with the engine of that time, with the ``close`` run left out
because it failed.

=========================  ===========  ===========
Figure                     Before       After
=========================  ===========  ===========
Runs passed                10 of 11     12 of 12
refresh_cycles             1,181        1,181
Lines covered              98.69%       99.29%
Branches covered           98.34%       99.05%
Mutants caught, all        24 of 30     27 of 30
Mutants caught, control    18 of 20     16 of 20
=========================  ===========  ===========

3 Diagnosis and fix
===================

The ``close`` run found that a period of 0 arriving during receive close left
the refresh engine in copy-forward, so the ports reopened but their words
were never taken. Copy-forward now stops when receive close ends without a
swap. Three surviving mutants were caught by the new ``limits`` run and
stronger ``resets`` and ``time`` checks. The survivors left are listed, with
their reasons, in the Pingyao-CTC Verification Plan, section 2.3. One of
them, in the engine's kill of a held edge word's update, came with the
engine change and is not yet analysed.
