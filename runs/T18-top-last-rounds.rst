T18: ECO rounds eco11 to eco13 and the top's sign-off
=====================================================

Run T18 adds rounds `eco11` to `eco13` to run T17's ten rounds, each with
`make eco-top` at eight threads on sign-off's extraction of the round
before, and runs sign-off's full configuration and the project's own
checks on rounds `eco10` to `eco13`. Excerpts are in
`excerpts/T18-top-last-rounds.txt`.

Round eco11: the last sign-off misses
-------------------------------------

At commit bd573f7 round `eco11` mends the five pins that sign-off's full
run on round `eco10` failed (run T17), read again on that run's slow
extraction:

* `u_seg_manager.u_refcount.link_wdata[8]` and `u_lookup.tag_q[27]` hung
  directly on the upper tree net `clknet_7_23_0_core_clk_regs`, which
  spans 640 um to three leaf buffers, with clock slews of 212 and 192 ps
  at the slow corner (156.5 ps at typical against 150). A 4x buffer at
  their centre now drives them alone.
* `net11161` runs 900 um with 0.89 pF of wire from an 8x buffer to
  `u_port0/fsi_fcs[70]` and its two diodes, which saw 2.522 ns against
  2.507. It got two 8x repeaters.
* Three 1x buffers on partition outputs drove 0.30 to 0.305 pF. They
  became 8x drivers, with repeaters where the loads lie over 350 um away.

The round changed 11 cells and 17 nets, routed them in one chunk with no
violation and needed no antenna repair. Sign-off's full run on it
(`--record -j 4`) then failed only the clocks and electrical checks
because their pending rows had nothing left under them, and the routing
check, whose OpenROAD process was killed (exit -9) while round `eco12`'s
route ran beside it. Hold fell from +0.060 to +0.015 ns at the fast
corner; that run's report was overwritten before its path was read.

Round eco12: the project's own checks
-------------------------------------

The project's own checks on round `eco10` (and again on `eco11`) found
four misses that sign-off does not judge:

.. list-table::
   :header-rows: 1

   * - Check
     - Round eco10
     - Cause
   * - Flat timing, fast hold
     - -0.068 ns at `scan_out[8]`, both modes
     - the top's timing on the partition's views reads +0.141 ns
   * - Clock report, `core_clk` skew (slow)
     - 0.801 ns (limit 0.80)
     - five registers on upper tree nets at 3.766 to 3.790 ns, the
       latest `u_bank4` read registers at 4.567 ns
   * - Clock report, SRAM lead
     - 6 misses at slow, 5 at fast
     - `u_bank4` and `u_bank5` read groups spread 0.18 ns, others by
       up to 0.03 ns around a lead of 0.49 ns
   * - Flat clock report, `core_clk` skew (slow)
     - 1.110 ns
     - the 2P RAMs' write clock pins at 3.46 ns

Round `eco12` (commit ea78427) swapped the 1x buffer in front of
`scan_out[8]` for `sg13g2_dlygate4sd3_1`, gave the five earliest
registers a 4x buffer each, and raised the early read groups of
`u_bank4` and `u_bank5` with new delay cells. Its first global route wrote
a 6.1 GB database, and its detailed route was killed for memory beside
sign-off's run. The cause was the route guides: the incremental global
route adds many nets' guides again on top of those read, and they had
grown from 16 MB on round `eco1` to 3.3 GB on round `eco11`, 84 million
repeated boxes. Commit 2f8dda5 drops the repeated boxes
(`scripts/guide_dedupe.py`) before a round reads them and after its
global route. Round `eco12` then ran again from its start: 375,000 guide
boxes, a 0.98 GB final database, and a detailed route that peaked at
7.3 GB in place of 23 GB.

On round `eco12` flat timing and the flat hold report pass in both modes
at every corner (hold +0.055 ns at the fast corner), and sign-off's full
run gives SIGNOFF PASS with 30 checks:

.. code-block:: text

   figures: ... cell_area_um2=6.0536e+05 wire_length_um=7.3307e+06 power_mw=255.76 period_ns=8.51 setup_slack_ns=0.085405 hold_slack_ns=0.055817 ...
   SIGNOFF PASS swc_core: 30 passed; not applicable: frozen, rebuilt, faults, record

But the routed cells in front of the two banks' groups came out up to
0.12 ns later than aimed, so those groups arrived at up to 4.68 ns and
led their SRAM by up to 0.596 ns; the clock report's `core_clk` skew rose
to 0.885 ns and the flat clock report's to 1.225 ns.

Round eco13 and the final sign-off
----------------------------------

Round `eco13` (commit 4ea79d5) tuned the read-register cells of
`u_bank4`, `u_bank5` and the address table by swaps alone, on round
`eco12`'s extraction, delayed the 2P RAMs' write clock pins from about
3.49 to 3.92 ns at the slow corner with four 2x buffers each, and gave the
next three earliest registers a 4x buffer. The edits put hold
at -0.154 ns in the round's own view, which its hold repair brought to
+0.050 ns with buffers on 21 endpoints. It changed 74 cells and 125 nets,
routed them in one chunk with no violation, needed one antenna round, and
ran in about 12 minutes from its extraction to its GDS.

`signoff run signoff/swc_core.toml --record -j 4` on round `eco13`, with
nothing else running:

.. code-block:: text

   figures: ... cell_area_um2=6.0597e+05 wire_length_um=7.3315e+06 power_mw=255.83 period_ns=8.51 setup_slack_ns=0.085242 hold_slack_ns=0.041137 ...
   SIGNOFF PASS swc_core: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst hold path is `u_seg_manager.u_refcount.link_wdata[6]` to the
link RAM's `A_DIN[6]` at the fast corner, in both modes. The worst clock
slew at typical is 109.5 ps, the worst slew at the slow corner 2.492 ns
against 2.507 and the worst capacitance 299.7 fF against 300. IR drop is
0.76% on VDD and 0.56% on VSS.

The project's own checks on round eco13
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Round eco10
     - Round eco12
     - Round eco13
   * - Flat timing, worst hold (fast)
     - -0.068 ns, 1 endpoint
     - +0.055 ns
     - +0.041 ns
   * - Flat hold report, hold buffers (top)
     - fails on `scan_out[8]`, 0.84%
     - passes, 0.86%
     - passes, 0.91%
   * - Clock report, `core_clk` skew (slow)
     - 0.801 ns
     - 0.885 ns
     - 0.754 ns
   * - Clock report, SRAM lead misses (slow, typical, fast)
     - 6, 0, 5
     - 6, 1, 4
     - 8, 0, 3
   * - Flat clock report, `core_clk` skew (slow)
     - 1.110 ns
     - 1.225 ns
     - 1.121 ns
   * - Flat clock report, `hclk` crossing (slow)
     - -0.567 ns (limit 0.5)
     - -0.436 ns
     - -0.436 ns

Scan shift through all chains of both levels, the four-state run, the
reset-state runs and the NWell check pass on round `eco13`. Utilization
is 58.9% in the partition and 45.1% at the top (targets 54% and 52%).

On round `eco13` the SRAM leads miss by at most 0.032 ns at slow and
0.013 ns at fast. Its swaps moved every top SRAM's lead at the slow corner
up by 0.005 to 0.01 ns, including those of ports that it did not tune, so
the misses at slow went from six to eight. The window holds at both
corners only for a lead of about 0.48 to 0.50 ns at slow, and each SRAM's
read registers still spread by up to 0.06 ns.

The flat clock report's earliest SRAM clock pin stayed at 3.457 ns after
the top's write clocks moved to 3.92 ns, so the pin that sets the block's
1.121 ns is none of the top's two 2P RAM write clocks. Which pin it is was
not read in this run.

Not run
-------

* The kit's stricter antenna deck, and the kit's extra DRC rules on the
  top (the configuration leaves them out, as a release run does).
* The round `eco13` layout was not compared with `eco12` beyond sign-off's
  figures.
