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
logic, the command's own bars). These mutants survived and need better
tests:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
   * - 7
     - `swc_sync.sv` line 14: a synchronizer stage of the transmit FIFO's read pointer never reset
   * - 10
     - `swc_rx_path.sv` line 123: `seg_alloc_valid_q` never reset
   * - 15
     - `swc_egress.sv` line 168: `run_tag[12]` stuck at 0
   * - 28
     - `swc_parser.sv` line 25: `capture` inverted in the destination-address register
   * - 96
     - `swc_rx_decoder.sv` line 168: a constant bit inverted in the logic of `tail_valid_next`
   * - 99
     - `swc_tx_encoder.sv` line 233: `gap < GAP_FULL` stuck at 1
   * - 101
     - `swc_ingress.sv` line 313: `link_wait` never reset

`make model` passes both Murphi models in about three minutes, and its six
must-fail variants fail as they must (Verification models).
