T13: the top rebuilt on the current partition
=============================================

The build machine of runs T8 to T12 was replaced without its build
folder, so `make final-top` at commit 67cce26 rebuilt the top from RTL on
the partition of run P10. This is not a repeat of run T8. Run T8 placed
and repaired the top on the views of run P7, before the partition's RTL
fix for review case V2, its read registers beside the SRAM and its SRAM
lead of runs P8 and P9, and its GDS was then merged with run P9's
partition. The committed flow reads the current partition's views from
the start, so the databases of runs T8 to T12 cannot be rebuilt as they
were, and the ECO rounds `eco1` to `eco10` will meet a different base.
The log lines are in `excerpts/T13-top-rebuild.txt`.

First try: global route fails
-----------------------------

Synthesis, placement and the clock tree ran as in run T8, with the same
SRAM leads to the picosecond (0.261 to 0.468 ns on `u_bank1`) and a clock
balance target of 4.339 ns in place of 4.333. After the tree, repair met
setup by +0.002 ns and hold with 177 buffers.

Global routing met capacity (9.30 m of wire, as in run T8), but then
repair left setup at -0.580 ns and found 672 endpoints failing hold, the
worst -1.962 ns at `u_port1/slot_bank[2]` (TNS -626 ns). Run T8 met setup
by +0.004 ns and hold with 11 buffers at this point. Hold repair ran for
about 100 minutes and 350 iterations without moving the worst endpoint,
and the stage then stopped after 2 h 02 min:

.. code-block:: text

   [INFO RSZ-0046] Found 672 endpoints with hold violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The project's own timing of the tree's database, with both corners
loaded as the flow loads them, found hold met (+0.047 ns) on placement
parasitics. The flow's own global route of that database, run
as a separate step with the commands that are now
`flow/swc_core/grt_timing.tcl` (`make grt-timing-top`), then showed the
cause: all four partitions' `core_clk` pins hang on one leaf buffer, and
on the routed lengths that net (1.32 pF, fanout 8 with the partition
diodes) takes 2.49 ns to `u_port1` with a 4.70 ns slew at the slow
corner. The partition registers move about 2 ns later, and every top
path into a partition fails hold, while setup falls to -6.0 ns.

.. code-block:: text

   8    1.318    0.133    0.241    2.001 ^ clkbuf_leaf_3_core_clk/X (sg13g2_buf_16)
                 4.701    2.485    4.487 ^ u_port1/core_clk (swc_port)
                                  -1.143   slack (VIOLATED)
   after global route: worst slack min -1.901, tns min -593.746, worst slack max -6.011

Round `eco5` of run T11 had already given each partition pin a driver of
its own on the routed database. Run T8 passed global route without one,
most likely because the hold times at the P7 views' input pins were
shorter (1.25 to 1.42 ns at slow now); those views were lost with the
machine, so this was not checked.

Fix
---

The clock hook (`flow/swc_core/clock_balance.tcl`) now puts a 16x
buffer beside each partition's `core_clk` pin after the tree, with
repeaters every 700 um toward the leaf, as round `eco5` did, before it
balances the top's registers against the partitions.

.. code-block:: text

   edits: u_port0/core_clk driven by sg13g2_buf_16 beside the pin, 1415 um from clkbuf_leaf_3_core_clk, 2 repeaters
   edits: u_port1/core_clk driven by sg13g2_buf_16 beside the pin, 479 um from clkbuf_leaf_3_core_clk, 0 repeaters
   clock_balance: core_clk registers at 4.229 ns, target 4.238

After the tree, repair met setup by +0.002 ns and hold with 121 buffers.
The partition pins still differ by 0.41 ns (2.24 ns for the middle two,
2.65 ns for the outer two at slow on placement parasitics), as in run T8
before round `eco7` balanced them.

Second try: global route passes
-------------------------------

With the fix, the global route stage ran in 21 minutes (run T8: 48). It
met capacity with 9.07 m of wire, repair added 457 buffers for slew and
capacitance on the routed lengths (T8: 539), and timing repair left one
endpoint at -0.007 ns of setup and one at -0.370 ns of hold,
`u_port0/lkp_rsp`, after 4 hold buffers. The router's antenna check found
no violation.

.. code-block:: text

   Total          3648053       1121325           30.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9072900 um
       final |       5 |      33 |        9 |      0 |    17 |    +0.0% |   -0.007 |     -139.7 |       -0.0 |      1 | u_seg_manager.next_valid\[1\]$_DFFE_PN0P_/D
       final |      27 |       4 |            0 |    +0.2% |  -0.370 |  -0.370 | u_port0/lkp_rsp

.. list-table::
   :header-rows: 1

   * - After global route
     - T8
     - T13, first try
     - T13, second try
   * - Overflow
     - 0
     - 0
     - 0
   * - Wire length
     - 9.30 m
     - 9.30 m
     - 9.07 m
   * - Setup after repair
     - +0.004 ns
     - -0.580 ns
     - -0.007 ns
   * - Hold after repair
     - met, 11 buffers
     - -1.962 ns, 672 endpoints, stage failed
     - -0.370 ns at one endpoint, 4 buffers
   * - Stage time
     - 48 min
     - 2 h 02 min
     - 21 min

The layout after this stage is in `doc/figures/top_route_t13.png`.
Detailed routing started from it at eight threads. Its first pass
reached no violation at iteration 19, in about 50 minutes, converging
somewhat slower than run T8 at first:

.. list-table::
   :header-rows: 1

   * - Iteration
     - T8
     - T13
   * - 0
     - 44,312
     - 50,293
   * - 1
     - 17,858
     - 21,942
   * - 3
     - 3,987
     - 6,077
   * - 5
     - 1,725
     - 2,762
   * - 11
     -
     - 328
   * - 19
     -
     - 0

The antenna check then found 265 nets over the rule, and the stage's
antenna loop routed again after repair. That pass had reached 1,106
violations at its iteration 7 (30,339, 9,760, 8,978, 3,585, 2,121,
1,668, 1,326, 1,106) when the build was stopped. An earlier version
of this record gave these counts of the antenna pass as the first
pass's.

With the antenna loop it takes about three hours (run T8), so it was
ended by the build's stop before it wrote its database. The stage
starts again from the saved global route (`5_1_grt.odb`) when the build
is taken up again. The one hold miss
at `u_port0/lkp_rsp` and the one setup miss are left to the ECO rounds.

What this leaves open
---------------------

* The ECO rounds `eco1` to `eco10` were written for run T8's database.
  They are procedures, not lists of cells, so they run on the new base,
  but their targets were tuned on the old one, and round `eco5` will now
  put a second driver in front of each partition pin. Each round must be
  read again on the new base.
* The partition pins differ by 0.41 ns after the tree. Round `eco7`'s
  balance of the partition pins could move into the clock hook as well.
* None of the top's sign-off figures has been made again on this
  machine.
