F2: both levels on the RTL with the FIFO reset handshake
========================================================

Review cases V4 and V5 changed the partition's RTL (commits cb485df and
bbb3c45): each asynchronous FIFO side now has a reset handshake
(`swc_fifo_reset`), and the transmit path counts in `TX_DISCARDS` the
frames that a transmit reset removes after their last word entered the
FIFO. The top's RTL is unchanged, but it reads the partition's new views,
so both levels are laid out again. The build folder of run F1 was gone with
the machine, so the run started empty, with `make final-top` at four
threads for the partition and eight for the top. Excerpts are in
`excerpts/F2-reset-handshake.txt`.

Before any layout, the bench passed all twelve runs on the new RTL once
`reset_tx` checked the counters against the frames seen whole at the pins
(commit 3d3f4fe), the FIFO unit test passed where the earlier FIFO failed
with 1,023 errors, and `.ci/run` on a clean clone of commit 3d3f4fe passed
9 of 9 steps in 1,144 s.

Partition
---------

The first build, at commit dee04ad, was stopped during detailed routing.
Its global route showed paths from `core_rst_n` into the receive FIFO's
storage in `rx_clk`, 0.93 ns over the 8.51 ns crossing bound, and 739 ns
of total negative slack:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_rx_path.u_fifo.storage[6][12]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by rx_clk)
                                    -0.93   slack (VIOLATED)

The flow leaves `test_mode` free, and the FIFO's busy outputs went through
the test-mode multiplexer of the reset pins into its write enable and
flags. Only the pointers need the raw resets in test mode, so commit
bbb3c45 drives the FIFO's data from the busy flags alone and muxes the
receive decoder's reset in the receive path. The second build then took
the partition to GDS in 36 minutes.

.. list-table::
   :header-rows: 1

   * - Stage (flow's report, `test_mode` free)
     - Commit dee04ad
     - Commit bbb3c45
   * - Clock tree, WNS and TNS (ns)
     - -0.68, -24.71
     - -0.71, -28.45
   * - Global route, WNS and TNS (ns)
     - -0.93, -738.62
     - -0.09, -1.30
   * - Final report, WNS (ns)
     - not reached
     - 0.00

`signoff run signoff/swc_port.toml -j 4 --record` (signoff 1.6d) at
commit a32c9d1 gives SIGNOFF PASS with 28 checks in 31 minutes, and
writes the partition's rows of `signoff.csv`:

.. code-block:: text

   figures: ... synth_cells=24530 ... cell_area_um2=5.6109e+05 wire_length_um=1.6047e+06 power_mw=44.848 period_ns=8.51 setup_slack_ns=0.1384 hold_slack_ns=0.012597 ...
   SIGNOFF PASS swc_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P9 (RTL of 975e35b)
     - Run F2
   * - Cells after synthesis
     - 24,161
     - 24,530
   * - Setup, hold slack (ns)
     - +0.148, +0.032
     - +0.138, +0.013
   * - Cell area (um2), utilization
     - 556,596, 58.9%
     - 561,092, 59.3%
   * - Power (mW)
     - 44.96
     - 44.85
   * - `core_clk` skew, SRAM lead at slow (ns)
     - 0.17, 0.41 to 0.45
     - 0.19, 0.425 to 0.452

The project's clock report on sign-off's extraction passes at every
corner. An earlier sign-off run, before the bench was changed, failed only
the bench, the gate-level runs, coverage and mutants on the old `reset_tx`
check and the record check on the number of excepted endpoints (4,479
against 4,421), which the new RTL's paths change.

Top
---

Synthesis, floorplan, placement, clock tree and routing of the top's base
took about two hours. Detailed routing began with 39,842 violations (run
F1: 39,951) and ended with none after 1 hour 31 minutes. The flow's final
report gives WNS -2.15 ns and TNS -29.08 ns before the ECO rounds, against
-1.93 ns and -23.81 ns in run F1.

The ECO rounds then run in order, each on sign-off's extraction of the
round before. Round `eco1` repairs most: on the base's extraction it
starts from -3.00 ns worst setup slack (TNS -76.2 ns) and ends its repair
at -2.39 ns (TNS -16.8 ns), with hold at +0.050 ns. In run F1 the flow's
report had no setup miss from round `eco3` on. Round `eco1` needed three
rounds of antenna repair, each with a detailed route of the whole top,
and ended at 21:45 UTC with the flow's report at WNS -1.79 ns and TNS
-22.56 ns, about two hours after the base's GDS (run F1: 76 minutes).
Round `eco2` had begun when this record was written, and the build went
on beyond it.

Not run yet
-----------

The top's sign-off, the project's own checks on the top (flat timing, hold
report, clock reports, scan shift, four-state run, NWell check,
utilization) and `make handoff` on the top wait for the last ECO round.
