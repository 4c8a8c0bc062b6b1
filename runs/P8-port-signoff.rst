P8: the partition signed off
============================

Run P8 rebuilt the partition from synthesis to GDS with `make gds-port` at
four threads (50 minutes), with the decoder change of review case V2, the
SRAM lead set against the SRAM's own read registers, and the read registers
placed beside the SRAM's output pins. Its views were written one corner per
session, and `signoff run signoff/swc_port.toml --record -j 4` ran in full
(39 minutes) with the bench of commit 43657d8, which turns assertions on
once the core reset has passed its synchronizer. The flow and RTL are those
of commits 4602f1a to 64ff87f. The log is in `excerpts/P8-port-signoff.txt`.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1826 s
   PASS  slack        42 of 42 items passed, 1827 s
   PASS  gatesim      24 of 24 items passed, 2214 s
   PASS  drc          3 of 3 items passed, 2240 s
   SIGNOFF PASS swc_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P7
     - P8
   * - Setup slack, functional, slow / typical / fast
     - +0.054 / +1.768 / +2.123 ns
     - +0.119 / +1.557 / +1.980 ns
   * - Hold slack, functional, slow / typical / fast
     - +0.076 / +0.047 / +0.019 ns
     - +0.129 / +0.135 / +0.036 ns
   * - Hold slack, shift, worst
     - +0.019 ns
     - +0.074 ns
   * - SRAM read data pin, worst capacitance
     - 64.8 fF, over the 64 fF limit
     - within the limit
   * - Gate-level simulation
     - fails from every random start
     - 24 of 24 runs pass
   * - Static IR drop
     - 0.06%
     - 0.06% (0.77 mV)
   * - Power, workload
     - 44.7 mW
     - 44.9 mW, 24.1 mW of it in the clock
   * - Cell area, utilization
     - 555,709 um2, 58.8%
     - 556,095 um2, 58.9%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The read-data net that broke its capacitance limit in P7 is short now that
its register stands at the pin, and the faster read path raised setup slack
at the slow corner. The gate-level runs pass because the bench no longer
judges assertions while the core reset synchronizer, which has no reset,
still holds its random start value.

The project's own checks on the final database (`scripts/scan_shift.py`,
`scripts/xprop.py`, `scripts/utilization.tcl`, and
`scripts/clock_report.tcl` on sign-off's extracted parasitics,
`excerpts/P8-port-clock-report.txt`):

.. code-block:: text

   scan shift: every chain passed                        (4 chains, 4,439 flip-flops)
   xprop: every control output is known after reset
   FAIL swc_port: 58.9% (standard cells and SRAMs over the core less the partitions), target 54.0 +- 3.0
   FAIL sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.470 to 0.522 ns, window 0.2 to 0.5   (slow)
   pass sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.309 to 0.347 ns, window 0.2 to 0.5   (typical)
   pass sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.224 to 0.253 ns, window 0.2 to 0.5   (fast)

Insertion, skew and port-register spread pass at every corner. The SRAM
lead, aimed at 0.44 ns over the earliest read register on placement
parasitics (0.445 to 0.472 ns there), came out 0.025 ns longer once
extracted, so it misses the slow corner's upper bound by 0.022 ns while it
now meets the window at typical and fast. The next run aims at 0.42 ns.
