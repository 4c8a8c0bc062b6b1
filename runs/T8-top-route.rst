T8: the top routed
==================

Run T8 took the top from synthesis to GDS at eight threads on the
partition's views from its routed database (run P7), with the changes that
run T7 called for: a placement density of 0.50 in place of 0.60, a reserve
of a tenth of every layer above Metal3 at global route, and SRAM leads set
against each SRAM's own read registers.

Clock tree
----------

.. code-block:: text

   clock_balance: core_clk registers at 4.328 ns, target 4.333
   clock_balance: hclk registers at 4.321 ns, target 4.328
   sram_clock_lead: u_bank1.u_macro/A_CLK read registers at 4.441 to 4.648 ns, 17 buffers
   sram_clock_lead: u_bank1.u_macro/A_CLK leads its 64 read registers by 0.261 to 0.468 ns, within 0.2 to 0.5
   sram_clock_lead: u_bank7.u_macro/A_CLK leads its 64 read registers by 0.301 to 0.386 ns, within 0.2 to 0.5

Every SRAM port of the top now leads its read registers by 0.26 to 0.47 ns
at the slow corner on placement parasitics (T7: 0.22 to 0.85 ns). The hook
puts 3 to 17 buffers in front of an SRAM's early read registers, leaf by
leaf, before it sets the SRAM's own delay. Its first version delayed the
early registers with whatever buffer the shortfall called for and
overshot, so that the registers of one bank still spread over 0.25 ns and
the flow stopped. A buffer that overshoots the latest register is now
swapped for a stronger one. After the tree, repair met setup by +0.003 ns
and inserted 168 hold buffers.

Global route
------------

The first global route met its capacity after 19 rounds, but repair after
it then stalled. After 40 minutes it was still inside repair's fanout pass,
rerouting each net it split (a stack trace showed
`RepairDesign::makeFanoutRepeater` in `GlobalRouter::updateDirtyRoutes`).
The nets it worked on were those that the partition diodes had taken past
the fanout limit of 8. The diode hook now places diodes only as far as that
limit allows, beside the farthest gates first (3,618 diodes, 1,220 gates
left to the router's antenna repair), and repair runs before routing on
placement parasitics (827 buffers in 323 nets).

.. code-block:: text

   partition_antennas: 3618 diodes, 1220 gates left to the router's antenna repair
   [INFO RSZ-0034] Found 320 slew violations.
   [INFO RSZ-0038] Inserted 827 buffers in 323 nets.
   Total          3648053       1142773           31.33%             1 /  0 /  7
   [ERROR GRT-0116] Global routing finished with congestion.

With those buffers, 30 rounds left 7 gcells over capacity (823, 394, 117,
38 and 17 after rounds 5 to 25), so the limit was raised to 60. The third
global route met capacity after about 40 rounds. Repair after it inserted
539 buffers for slew and capacitance on the routed lengths, and timing
repair met setup by +0.004 ns and hold with 11 buffers. The router's
antenna repair then added 1,009 diodes, and its check found no violation.
The stage took 48 minutes.

.. code-block:: text

   Total          3648053       1149676           31.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9295466 um
   [INFO RSZ-0038] Inserted 539 buffers in 311 nets.
       final |       4 |      43 |       12 |      0 |    19 |    +0.0% |    0.004 |     -140.9 |        0.0 |      0 | u_seg_manager.u_refcount.write_count\[1\]$_DFF_P_/D
   [INFO ANT-0002] Found 0 net violations.

The wire length grew from 7.69 m (T7) to 9.30 m with the lower density and
the reserve.

Detailed route
--------------

Detailed routing at eight threads met every rule after 22 iterations and
66 minutes, against T7's 7,374 violations after six iterations at four
threads. The router's antenna check then found 199 violations, and the
flow's antenna loop added 642 diodes and routed again, which took another
21 iterations and ended clean. The third check found 36 violations (187
diodes, clean after 9 more iterations), and the fourth found 9 (39
diodes), each costing a new routing pass of 10 to 45 minutes.

.. list-table::
   :header-rows: 1

   * - Iteration
     - T7
     - T8
   * - 0
     - 58,442
     - 44,312
   * - 1
     - 27,619
     - 17,858
   * - 3
     - 10,705
     - 3,987
   * - 5
     - 7,374
     - 1,725
   * - 21
     - not reached
     - 0

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Took 3941 seconds: detailed_route ...
   [INFO GRT-0012] Found 199 antenna violations.
   [INFO GRT-0015] Inserted 642 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 36 antenna violations.
   [INFO GRT-0015] Inserted 187 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 9 antenna violations.
   [INFO GRT-0015] Inserted 39 diodes.

Most of the antenna violations after detailed routing are likely on nets
that a partition drives into more than four top gates, where the diode hook
left 1,220 gates to the router. This was not traced net by net.

Clock report
------------

`scripts/clock_report.tcl` read the global-route database at each corner
with the partition's view of that corner, on placement parasitics
(`excerpts/T8-top-clock-report.txt`).

.. code-block:: text

   pass insertion core_clk: mean 4.366, 4.149 to 4.708 ns over 3464 registers and 4 partitions, limit 5.1
   pass skew core_clk: 0.559 ns, limit 0.80
   pass skew tx_clk: 0.202 ns, limit 0.80
   pass sram u_bank0.u_macro A_CLK: leads its 64 read registers by 0.228 to 0.402 ns, window 0.2 to 0.5   (slow)
   FAIL sram u_bank0.u_macro A_CLK: leads its 64 read registers by 0.148 to 0.282 ns, window 0.2 to 0.5   (typical)
   FAIL sram u_bank5.u_macro A_CLK: leads its 64 read registers by 0.054 to 0.121 ns, window 0.2 to 0.5   (fast)

Insertion, skew, `hclk` and the `tx_clk` balance pass at every corner, and
every SRAM lead passes at the slow corner. At typical all SRAM ports but
bank 3 miss the lower bound, and at fast all of them do, since the lead
shrinks with the corner's delays. The partition meets the window at every
corner with 0.41 to 0.45 ns at slow over read registers that spread by
0.04 ns (run P9). The top's read registers still spread by up to 0.2 ns
after the equalizing buffers, so a lead near 0.45 ns at slow would put the
latest register past 0.5 ns. The leaf groups of the top's read registers
must be tighter before the lead can be raised.

Final database and GDS
----------------------

A fifth antenna check found one violation (9 diodes), the last routing
pass ended clean, and the router's last antenna check found none. The flow
then wrote the final database and merged the GDS with run P9's partition
GDS (144 MB). Detailed routing took 2 hours 50 minutes in all, of which the
antenna loop took 1 hour 45 minutes.

The flow's final report (`excerpts/T8-top-final-report.txt`, its own
extraction, the flow constraints with `scan_en` free) shows what the
antenna loop and the rerouting did to the electrical and timing figures
that global route had met:

.. code-block:: text

   worst slack max -1.31
   tns max -18.19
   max slew violation count 220
   max fanout violation count 111
   max cap violation count 18
   setup violation count 47
   hold violation count 29

The worst path ends at `u_seg_manager.u_refcount.read_value[2]`, behind an
`o21ai_1` whose output slew is 1.05 ns. The worst slews (up to 3.15 ns
against 2.51 ns) are on nets that carry partition or router diodes, and the
fanout violations are most likely the router's diodes, which the fanout
limit does not bound. An ECO stage on the routed database must repair
slew, capacitance, fanout, setup and hold, and route incrementally, before
the top's sign-off run can pass. Sign-off's own run was started on this
database but did not end before the session did, so no sign-off figure of
the top exists yet.
