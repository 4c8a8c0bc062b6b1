T7: the top through its clock tree and routing
===============================================

Run T7 took the top from synthesis to detailed routing with `make
route-top` at four threads (commit 43ad420), on the partition's views
written after its clock tree in run P5's flow. Detailed routing was still
running when the session ended, with 7,374 violations after six
iterations.

Clock tree
----------

The tree builder drove the partitions' `core_clk` pins at 2.4 to 2.8 ns,
level with the top's registers, and it ignores the 1.8 to 1.9 ns tree
behind each pin. The hook `flow/swc_core/clock_balance.tcl` took the delay
buffers out above the partitions, delayed the top's register tree and `hclk`
at their roots, and set each SRAM's lead with 13 buffers and 26 delay cells
in front of their clock pins. The clock report read the global-route
database at the slow corner on placement parasitics
(`excerpts/T7-top-clock-report.txt`).

.. code-block:: text

   clock_report: u_port0/core_clk at 2.768 ns, its registers at 4.695
   clock_report: u_port1/core_clk at 2.418 ns, its registers at 4.345
   pass insertion core_clk: mean 4.543, 4.333 to 4.977 ns over 3464 registers and 4 partitions, limit 5.1
   pass skew core_clk: 0.643 ns, limit 0.80
   pass insertion hclk: mean 4.559, 4.546 to 4.566 ns over 88 registers, limit 5.1
   pass insertion tx_clk: mean 1.881, 1.769 to 1.984 ns over 0 registers and 4 partitions, limit 4.6
   FAIL sram u_bank0.u_macro A_CLK: leads its 64 read registers by 0.519 to 0.845 ns, window 0.2 to 0.5
   FAIL sram u_bank4.u_macro A_CLK: leads its 64 read registers by 0.234 to 0.512 ns, window 0.2 to 0.5

Insertion, skew across partitions and top, the `hclk` crossing and the
`tx_clk` balance meet the plan. Every SRAM misses its lead window, because
the hook aimed each SRAM at the mean of all core registers, while the 64
read registers in its column spread over 0.3 to 0.5 ns of the tree. The
hook must aim at the column's own registers, and the column's registers
need a tighter leaf group.

Global route
------------

.. code-block:: text

   partition_antennas: 5062 diodes
   [INFO RSZ-0035] Found 177 fanout violations.
   [INFO RSZ-0038] Inserted 906 buffers in 492 nets.
       final |       1 |      12 |        4 |      0 |    14 |    +0.0% |    0.010 |     -142.1 |        0.0 |      0 | u_seg_manager.u_refcount.read_value\[1\]$_DFF_P_/D
   Total          4039558        950507           23.53%             0 /  0 /  0
   [INFO GRT-0015] Inserted 513 diodes.

The top routes globally with no overflow, which meets the covering run of
review finding R7. Timing estimated from the global route met setup by
+0.010 ns after repair, and hold was met. The 177 fanout violations that
repair found at this stage are most likely nets that the partitions' diodes
widened, since placement had met the limit. This was not traced.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 58442.
   [INFO DRT-0199]   Number of violations = 27619.
   [INFO DRT-0199]   Number of violations = 26058.
   [INFO DRT-0199]   Number of violations = 10705.
   [INFO DRT-0199]   Number of violations = 8118.
   [INFO DRT-0199]   Number of violations = 7374.
   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5 To..l1
   Metal Spacing      898      0     96    112    197     16
   Short             1661      0    443    369   3576      4

The iterations took 15 to 40 minutes each at four threads, and after the
fourth the count falls slowly. The router's report after the sixth
iteration puts most violations in one area:

.. list-table::
   :header-rows: 1

   * - Layer
     - x (um)
     - y (um)
     - Violations
   * - Metal2
     - 1,500 to 2,000
     - 1,500 to 1,750
     - 1,803
   * - Metal5
     - 1,000 to 2,000
     - 1,500 to 1,750
     - 1,996
   * - Metal5
     - 1,000 to 2,000
     - 1,750 to 2,000
     - 1,138

That is the crossbar's cluster at the band's centre and the entries of
banks 3 to 7 above it, where global routing had shown its last overflow
in run T6. The global route reserved nothing above Metal3 (adjustment 0),
so its zero overflow left the router no room there. The next run must give
the router that room: a reserve of about 0.15 above Metal3, which the 70 um
columns now allow at the bank entries, a lower density in the band's
centre, and a check at global route before routing in detail.

Not done in this run: the top's GDS, its parasitic extraction and every
sign-off check. Utilization (`scripts/utilization.tcl` on the global-route
database) is 44.2% against 52%.
