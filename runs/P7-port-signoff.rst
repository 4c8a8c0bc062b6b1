P7: the partition signed off but for three checks
==================================================

Run P7 rebuilt the partition from synthesis to GDS with `make gds-port` at
four threads (flow at commit 0ae2ed6, 51 minutes, 33 of them in detailed
routing) with the fixes that run P6 called for and the decoder change of
review case V1, and ran `signoff run signoff/swc_port.toml --record` in
full with the constraints of commit 5ad4283 (34 minutes, most of it the
kit's DRC deck with its extra rules). The log is in
`excerpts/P7-port-signoff.txt`.

.. code-block:: text

   PASS  lock, design, size, structure, placement, antenna, crossings, equiv,
         bench, grid, parasitics, slack, corners, routing, macros, mutants,
         lvs, exceptions, clocks, constrained, sdc, power, rtl, ir, drc
   FAIL  electrical   u_desc_queue.u_macro/B_DOUT[13] 64.8 fF (at most 64)
   FAIL  coverage     lines 86.4%, branches 84.2% (at least 90)
   FAIL  gatesim      swc_bank_xbar.sv:98 assertion at the first clock edges, from every start
   SIGNOFF FAIL swc_port (not signed off): 25 passed; failed: coverage, gatesim, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - P6
     - P7
   * - Setup slack, slow / typical / fast
     - +0.087 / +1.407 / +1.883 ns
     - +0.054 / +1.768 / +2.123 ns
   * - Hold slack, functional, slow / typical / fast
     - +0.078 / +0.044 / +0.024 ns
     - +0.076 / +0.047 / +0.019 ns
   * - Hold slack, shift, worst
     - -0.771 ns
     - +0.019 ns
   * - Static IR drop
     - not measured
     - 0.68 mV (0.06%, limit 1.0%)
   * - Power, workload
     - not measured
     - 44.7 mW, 24.0 mW of it in the clock
   * - Cell area, utilization
     - 559,918 um2, 59.2%
     - 555,709 um2, 58.8%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Every check that the layout decides now passes but one. The SRAM read-data
pin `B_DOUT[13]` still carries 0.8 fF over its limit, even with 20% of the
limit kept back in repair, because repair leaves nets that a macro drives
alone. Its register must stand closer to the pin.

Coverage failed because the partition's bench ran the workload alone. It
now runs all twelve bench runs, and `signoff run signoff/swc_port.toml
--only design,bench,coverage` then passes.

Gate-level simulation failed from every random start at the first core
clock edges, in an assertion of the top's crossbar, which this bench
simulates as RTL around the gate-level partition. The top synchronizes the
core reset in both edges, so its internal reset stays at its random start
value for two core edges, and the assertions that it disables read random
state. The bench now asserts every reset with a falling edge before the
clocks start, which does not reach that synchronizer, and the failure
remains. The assertions need a condition that a random start cannot meet,
such as a flag that the raw reset clears. This is still open.

The project's own checks on the routed partition (commit e1f872e):

.. code-block:: text

   scan shift: every chain passed                        (scripts/scan_shift.py, 4 chains, 4,439 flip-flops)
   xprop: every control output is known after reset      (scripts/xprop.py)
   FAIL swc_port: 58.8% (standard cells and SRAMs over the core less the partitions), target 54.0 +- 3.0
   pass sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.252 to 0.371 ns   (slow)
   FAIL sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.168 to 0.244 ns   (typical)
   FAIL sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.121 to 0.173 ns   (fast)

The clock report on sign-off's extracted parasitics (`excerpts/P7-port-
clock-report.txt`) meets insertion, skew and port-register spread at every
corner. The SRAM lead, set to 0.39 ns on placement parasitics at the slow
corner, shrinks with the corner's delays and misses the window at typical
and fast.
