P3: partition clock tree
========================

Run P3 reads the partition's database after its clock tree, from the
continuous-integration run of commit 70c947c (the partition's RTL and flow
are those of run P2), with `scripts/clock_report.tcl` at the slow corner
and placement parasitics (`make clock-report-port`).

.. code-block:: text

   pass insertion core_clk: mean 1.987, 1.862 to 2.023 ns over 3474 registers, limit 3.0
   pass skew core_clk: 0.161 ns, limit 0.50
   pass insertion rx_clk: mean 1.058, 0.921 to 1.073 ns over 816 registers, limit 4.6
   pass skew rx_clk: 0.151 ns, limit 0.50
   pass insertion tx_clk: mean 0.689, 0.678 to 0.697 ns over 152 registers, limit 4.6
   pass skew tx_clk: 0.019 ns, limit 0.50
   FAIL sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.115 to 0.133 ns, window 0.2 to 0.5
   pass ports core_clk: 95 registers within 0.096 ns of their mean 1.980, limit 0.25
   pass ports rx_clk: 11 registers within 0.009 ns of their mean 1.062, limit 0.25
   pass ports tx_clk: 6 registers within 0.004 ns of their mean 0.690, limit 0.25

The stock tree meets the insertion and skew targets of the partition. The
descriptor queue's read clock leads its read registers by only 0.12 ns,
below the 0.2 to 0.5 ns that the clock plan asks for (review finding R8),
so the SRAM's clock pin needs its own earlier tap in the partition's
clock-tree hook. This is the first miss that the script reports.

The port-register check finds a register behind a port only through
buffers, so registers behind an enable multiplexer are not counted yet (95
of the core-domain input and output registers). Only the slow corner was
read, with placement parasitics.
