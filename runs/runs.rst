Runs
====

Each run that decided something has a record in this folder. Slack is the
worst `core_clk` setup slack at the slow corner with 5% derates and the
setup uncertainty, taken with ideal clocks before the clock tree. Hold is
not judged before the tree. Area is the standard-cell area as placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2), utilization
     - Record
   * - P1
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 632,268 with the SRAM
     - `P1-port-first-synthesis.rst`
   * - P2
     - partition
     - clock tree, views
     - +0.167
     - 0
     - repaired by the flow after the tree
     - 0 (on the 750 x 1,512 um trial)
     - not run
     - 502,202, 54.0%
     - `P2-port-place.rst`
   * - P3
     - partition
     - clock tree report
     -
     -
     -
     -
     -
     -
     - `P3-port-clock-tree.rst`
   * - P4
     - partition
     - global route
     - +0.002 (estimate)
     - 0
     - no violation
     - 0
     - not run
     - as P2
     - `P4-port-global-route.rst`
   * - P5
     - partition
     - detailed route
     -
     -
     -
     -
     - 0 (router)
     - as P2
     - `P5-port-detailed-route.rst`
   * - T2
     - top
     - global route of the placement
     - -2.87
     -
     -
     - 856 at best
     - not run
     - 461,090, 49.9%
     - `T2-top-band.rst`
   * - T3
     - top
     - placement
     - -0.571
     - -11.4
     -
     - not run
     - not run
     - 470,534, 42.2%
     - `T3-top-place.rst`
   * - T4
     - top
     - placement
     - +0.076
     - 0
     -
     - not run
     - not run
     - 467,954, 42.2%
     - `T4-top-place.rst`
   * - T5
     - top
     - global route of T4
     -
     -
     -
     - 799
     - not run
     - as T4
     - `T5-top-congestion.rst`

Verification runs
-----------------

The testbench's twelve runs pass in `signoff run signoff/swc_core.toml
--only lock,design,bench,mutants`, with the figure `bench_line_rate_pct` =
100. The mutant bars pass (26 of 30 over all modules and 14 of 20 in control
logic, the command's own bars). These mutants survive the current bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why no run fails
   * - 7
     - `swc_sync.sv` line 14: a synchronizer stage of the transmit FIFO's
       read pointer never reset
     - No test at the pins can see it. Every write-side reset lasts at
       least two clock edges, in which the stage loads 0 anyway, and the
       full flag stays 0 in the part-cycle before.
   * - 10
     - `swc_rx_path.sv` line 123: `seg_alloc_valid_q` never reset
     - No test at the pins can see it. A stale 1 lasts only the first cycle
       of the reset, while the ingress is itself in reset.
   * - 28
     - `swc_parser.sv` line 25: `capture` inverted in the
       destination-address register
     - It changes the address only when words 0 and 1 wait together in
       the receive FIFO right after a dropped frame. No stimulus found
       builds that backlog.
   * - 96
     - `swc_rx_decoder.sv` line 168: a constant bit inverted in the logic
       of `tail_valid_next`
     - It adds one word after a Start inside an open frame, which the
       ingress discards. It shows only when the receive FIFO is full then.
   * - 99
     - `swc_tx_encoder.sv` line 233: `gap < GAP_FULL` stuck at 1
     - It delays a Start by up to three columns after a long idle. The
       specification now requires the Start in the first column that the
       gap and the start level allow, and a bench check for that rule is
       still to be written.

Mutants 15 (the tag's top bit in the egress) and 101 (a link wait that
survived a core reset) survived an earlier bench and are now caught by
`back_to_back` and `reset_core`.

`make model` passes both Murphi models in about three minutes, and its six
must-fail variants fail as they must (Verification models).
