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
plan allowed for.

The count by unit below comes from ``make synth-units`` at commit 9773f38,
which keeps the hierarchy. Equal registers are then not merged across units
and buffers are placed differently, so its total of 49,680 cells without
buffers lies above the flat count. Macros are counted in their memory units.

==================  ======  =======  ======  ============
Unit                Cells   Buffers  Logic   Plan
==================  ======  =======  ======  ============
u_engine            13,474  983      12,491  7,000
u_time              10,852  898      9,954   4,500
u_scheduler         6,414   473      5,941   4,000
u_link_memory       2,991   210      2,781   1,500
u_rx0, u_rx1        5,208   484      4,724   4,000
u_config            2,223   404      1,819   1,500
u_host_bridge       2,354   176      2,178   5,000 with the
u_host_port         1,825   230      1,595   host FIFOs and
u_request_fifo      2,033   157      1,876   status page
u_response_fifo     1,580   122      1,458
u_status            1,299   55       1,244
u_tx_memory         1,837   114      1,723   800 with both
u_offset_table      1,048   117      931     tables
u_slot_table        1,047   117      930
resets and top      51      16       35
Total               54,236  4,556    49,680  31,000
==================  ======  =======  ======  ============

4 Decision
==========

``REFRESH_WIDTH`` stays at 64. Width 32 comes no nearer to 31,000 cells and
would raise the refresh of the workload from about 1,200 to about 2,200
cycles, over the locked goal of 1,400. The count of 42,565 cells is reported
as it is, and the design is neither padded nor cut.
