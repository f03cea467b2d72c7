.. ==========================================================================
.. eco2-3.rst : scan-enable source and guard-band structure on signoff-7
.. ==========================================================================

===========
Run eco2-3
===========

1 Purpose
=========

Run eco2-3 measured two more ways to shrink the ECO patches on the
databases of run signoff-7, with the patch tool alone. No variant was
placed, routed or timed, and none was kept in the project.

The first way changes the tool. A new register takes its scan enable from
the nearest routed register with the same scan-enable source and room under
the fanout limit, not from the register it goes in front of, which can lie
in a far chain. The second way is the guard band's structure v7 of run
eco2-2, a synthesized 21-bit compare of ``remaining[24:5]`` with a low-bits
term, measured again on the eco1 database of run signoff-7.

2 Results
=========

The table below gives the proved patches. Each was proved against the
revision's flat synthesis by the tool.

=========  =======================  =====================  =====  ======
Revision   Guard-band structure     Scan enable from       Cells  Drive
=========  =======================  =====================  =====  ======
eco1       none                     register in front      404    53
eco1       none                     nearest with room      398    47
eco2       as in the project        register in front      260    45
eco2       as in the project        nearest with room      254    39
eco2       v7                       register in front      210    45
eco2       v7                       nearest with room      202    37
=========  =======================  =====================  =====  ======

3 Result
========

The scan-enable source saves 6 cells in each revision, and v7 with it
brings eco2 to 202 cells, still 52 over the goal. Neither was adopted,
because both revisions would have to be laid out and signed off again for a
goal that stays missed. The goal stays open for eco2 at 260 cells (run
signoff-7), with 202 as the smallest proved patch that was not laid out.
