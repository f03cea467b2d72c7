.. ==========================================================================
.. synth-1.rst : first synthesis and cell count
.. ==========================================================================

=====================
Run synth-1
=====================

1 Purpose
=========

The first full synthesis counts the cells against the estimate of about
31,000 and decides the refresh width. Both widths were synthesized with
``make synth`` at commit d11f4eb (``REFRESH_WIDTH=64`` into build/flow/base,
``REFRESH_WIDTH=32`` into build/flow/w32).

2 Result
========

The counts below are from Yosys's statistics of the flat netlist. Buffers are
the sg13g2_buf cells that the ABC script inserts. The floorplan removes them
before sizing the core, and repair rebuilds what timing needs.

=====================  ============  ============
Figure                 Width 64      Width 32
=====================  ============  ============
Cells                  55,535        55,273
Buffers                12,970        12,718
Cells without buffers  42,565        42,555
Flops                  7,966         7,914
Clock gates            42            42
Macros                 8             8
Area (um2)             1,731,669     1,722,079
=====================  ============  ============

Yosys reports::

    55535 1.73E+06 cells
     7966 4.19E+05   sg13g2_dfrbp_1
    Chip area for module '\ctc': 1731669.328000

3 Diagnosis
===========

The design is about 37% over the estimate with either width. The refresh width
changes only the aligner and merge datapath of the refresh engine, which the
packing logic needed at width 32 nearly offsets, so width 32 saves 10 cells
without buffers and 0.6% of area. The excess lies in the time unit (about
9,900 cells in a hierarchy-kept count, against 4,500 planned), the transmit
scheduler (5,900 against 4,000) and the refresh engine (12,200 against
7,000), whose adders, held edge words and gather shifter are larger than the
plan allowed for. The hierarchy-kept count by unit is given in the
Pingyao-CTC Implementation document.

4 Decision
==========

``REFRESH_WIDTH`` stays at 64. Width 32 comes no nearer to 31,000 cells and
would raise the refresh of the workload from about 1,200 to about 2,200
cycles, over the locked goal of 1,400. The count of 42,565 cells is reported
as it is, and the design is neither padded nor cut.
