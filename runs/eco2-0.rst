.. ==========================================================================
.. eco2-0.rst : ECO 2 patch, bench and size estimate
.. ==========================================================================

===========
Run eco2-0
===========

1 Purpose
=========

Run eco2-0 checks the transmit guard band (specification, section 10) before
any layout: eco/guard_band.patch applied after eco/hold_timeout.patch to a
copy of the sources, its bench, and the patch tool's count against the
unit-by-unit netlist of revision eco1.

2 Result
========

``signoff run --only design,bench`` on the patched copy passed its 16 bench
items in 12 runs, with the refresh figures unchanged at 1,181 and 2,179
cycles; the design check failed only on files that the copy leaves out
(doc/spec.rst, flow/flow.mk, constraints). The guard-band cases run inside
``transmit`` (``+test=transmit +guard``), so the twelve runs stay. On the
first version of the patch, coverage was 99.18% of lines and 98.95% of
branches and 27 of 30 and 16 of 20 mutants were caught. The bench's new
check, that no frame leaves the wire past its window, was seen to fail with
a 26 ns lead in both the RTL and the model.

The patch tool, run on the first versions of both patches against the
base's routed netlist with eco1's unit netlist as the reference, found 11
new registers (``u_scheduler.wire_beats``) and 297 scheduler registers whose
next state changes, all through ``start_frame`` and ``skip_slot``. It builds
them with 110 cells, most of
the change going through one-gate substitutions on the routed start and
skip nets. This is an estimate against the base, not against eco1's routed
database, and no layout of eco2 was made.
