P1: first synthesis of the partition
====================================

The first synthesis of `swc_port` at full size, with `PREFETCH_DEPTH` = 16
and a 16-entry transmit FIFO, gave twice the planned cell count.

.. code-block:: text

       35602 6.32E+05 cells
      Chip area for module '\swc_port': 632267.525500
       5522 2.71E+05 sg13g2_dfrbpq_1
       7413 5.38E+04 sg13g2_buf_1

Flip-flops were almost half of the area. The largest stores were the
transmit FIFO (16 x 70 bits), the prefetch buffer (16 x 64 bits), the
receive FIFO (8 x 75 bits) and the input registers of the four frame-status
buses (296 bits). The prefetch depth is the plan's own knob, and 8 is the
smallest depth it accepts. The transmit FIFO was cut to eight entries, which
still holds the encoder's start level of six words. The transmit path's unit
bench passed at line rate with both changes, at link-RAM latencies of 1 to
12 cycles.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flip-flops
     - Area (um2, SRAM included)
   * - P1, prefetch 16, transmit FIFO 16
     - 35,602
     - 5,522
     - 632,268
   * - P2, prefetch 8, transmit FIFO 8
     - 24,704
     - 4,438
     - 497,607

The partition stays above the plan's 16,000 cells. The difference is in the
RTL's flip-flops, which the plan had not counted, and it is within the
locked ceiling of 32,000 cells.
