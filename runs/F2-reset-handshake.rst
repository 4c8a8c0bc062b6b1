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
round before, at eight threads. Round `eco1` repairs most: on the base's
extraction it starts from -3.00 ns worst setup slack (TNS -76.2 ns) and
ends its repair at -2.39 ns (TNS -16.8 ns), with hold at +0.050 ns. It
needed three rounds of antenna repair, each with a detailed route of the
whole top, and took about two hours from the base's GDS (run F1: 76
minutes). The build was stopped after it, during round `eco2`'s detailed
route, and `make final-top` took it up from the build folder: round
`eco2`'s detailed route, started again, and its finish took 24 minutes,
and rounds `eco3` to `eco16` took 10 to 23 minutes each from one round's
GDS to the next. The flow's final report of each round
(nominal extraction, not sign-off's) read:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed, nets routed again
     - Antenna diodes
     - Worst setup, all setup, worst hold (ns)
   * - `eco1`
     - 757, 1,464 (run F1: 790, 1,538)
     - 399
     - -1.79, -22.56, -0.069
   * - `eco2`
     - 166, 352
     - 16
     - -1.13, -4.55, +0.024
   * - `eco3`
     - 46, 122
     - 1
     - +0.47, 0, +0.025
   * - `eco4`
     - 58, 87
     - 6
     - +0.47, 0, +0.026
   * - `eco5`
     - 62, 130
     - 8
     - +0.57, 0, +0.026
   * - `eco6`
     - 0, 0
     - 0
     - +0.57, 0, +0.028
   * - `eco7`
     - 323, 508
     - 5
     - +0.53, 0, -0.051
   * - `eco8`
     - 213, 356
     - 0
     - +0.56, 0, -0.016
   * - `eco9`
     - 7, 14
     - 2
     - +0.56, 0, +0.019
   * - `eco10`
     - 131, 215
     - 0
     - +0.56, 0, +0.039
   * - `eco11`
     - 1, 2
     - 0
     - +0.56, 0, +0.039
   * - `eco12`
     - 51, 78
     - 0
     - +0.56, 0, +0.039
   * - `eco13`
     - 75, 128
     - 8
     - +0.56, 0, +0.021
   * - `eco14`
     - 2, 4
     - 0
     - +0.56, 0, +0.033
   * - `eco15`
     - 22, 72
     - 0
     - +0.56, 0, +0.033
   * - `eco16`
     - 3, 6
     - 0
     - +0.56, 0, +0.034

The flow's report reads hold with both corners loaded in one session. It
read hold misses after rounds `eco7` and `eco8`, which the hold repair of
round `eco9` on sign-off's extraction removed; sign-off did not run on
those two rounds.

Round `eco6` changed no cell on this layout: its edits mend pins of run
T17's layout, and its hold repair found nothing to repair. Round `eco11`
changed one cell: its clock-pin slews found no register to buffer, and its
repair of long nets found one net and added no repeater (below); so did
round `eco14`'s. Rounds `eco12` and `eco13` acted on this layout by rule:
round `eco12` brought the early read groups of `u_bank4` and `u_bank5` to
their latest group (4.70 to 4.76 ns with the late derate), and round
`eco13` tuned them back to 4.54 to 4.75 ns with the SRAM clock pins
leading by 0.28 to 0.51 ns. Every round stays in `ECO_ROUNDS`, since the
build runs each of them in turn.

Sign-off's timing of rounds on the way
--------------------------------------

To find what the rounds would leave, `signoff run signoff/swc_core.toml`
ran on three of them with an `--out` of their own, beside the build:

.. list-table::
   :header-rows: 1

   * - Round, checks run
     - Result
   * - `eco1`: slack, electrical
     - setup -2.376 ns (from `u_seg_manager.next_valid[1]` to the link
       RAM's `B_MEN`), hold -0.054 ns; 54 pins over the slew limit and 57
       over the capacitance limit at the slow corner
   * - `eco4`: full run
     - every check passed but three: setup -0.002 ns on one endpoint,
       one pin over the slew limit (`wire10998/A`, 2.872 ns against
       2.507) and the port skew of `core_clk` at the slow corner (0.567 ns
       against 0.5); DRC (2,800 s) and LVS passed
   * - `eco11` and `eco12`: slack, electrical, clocks
     - setup +0.259 ns, hold +0.047 ns; `wire10998/A` at 2.877 ns,
       `wire11982/X` at 300.8 fF against 300, and the port skew of
       `core_clk` at the slow corner at 0.544 and 0.534 ns

`wire10998` is an 8x repeater of the partition output `fsi_fcs[28]`. Its
input net runs from the 8x buffer `wire10999` (x 758 um) to `u_port0`'s
pin and a diode beside the driver, and on to `wire10998`, 942 um east.
The repair of long nets in rounds `eco4`, `eco11` and `eco14` chains
repeaters toward the centre of all loads, which lies within 350 um of the
driver here, so it left the net alone. The capacitance miss is the kind
that round `eco15` mends (it gave `wire11982` and 21 other cells over 95%
of their limit their 2x version).

The port skew counts the registers on the paths of ports that are timed
against `core_clk`. `u_xbar.bank_q[368]`, a read register of `u_bank5`
whose latest read group arrives late on the tree's own wires, ends the
top's scan chain to `scan_out[2]`, and `u_xbar.bank_q[369]` takes a scan
input. Both arrived 0.54 ns after the mean of the block's `core_clk`
registers (3.969 ns at the slow corner). Run F1's layout ended its chains
on other registers. The read path from `u_bank5` to `bank_q[368]` had
1.163 ns of setup slack on round `eco11`.

Round `eco16` (commits 67a45c1 and d55e95b) mends both: it moves the far
load of each net over the slew limit to an 8x repeater halfway to it, and
moves each late port register up the clock tree behind a clock cell of its
own, fitted to 0.40 ns after the mean. On round `eco15`'s extraction it
took `net10998`'s far load (repeater at x 1,231 um) and moved both
registers one level up behind a `sg13g2_dlygate4sd3_1`, from 0.540 to
0.421 ns after the mean, where `u_bank5`'s clock pin still leads them.

Sign-off on round eco16
-----------------------

`signoff run signoff/swc_core.toml --record -j 8` on round `eco16` (commit
d55e95b, 41 minutes) passed 29 checks and failed one:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 380 s
   PASS  slack        36 of 36 items passed, 403 s
   FAIL  clocks       15 of 16 items passed, 663 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.69848 ns (at most 0.5), u_xbar.bank_q[369]$_DFF_P_/CLK at 4.67, mean 3.972; 2 of 15 port registers over
   PASS  lvs          12 of 12 items passed, 1233 s
   PASS  drc          3 of 3 items passed, 2350 s
   figures: ... cell_area_um2=6.0605e+05 wire_length_um=7.3107e+06 power_mw=256.09 period_ns=8.51 setup_slack_ns=0.26062 hold_slack_ns=0.046757 ...
   SIGNOFF FAIL swc_core (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The slew and the capacitance misses were gone, but both port registers
came out 0.25 ns later than round `eco16` had aimed. Its timing gave the
new branch of the upper tree net `clknet_7_62_0_core_clk_regs`, which
feeds the two delay cells, no wire: extracted, the branch adds 0.146 ns
and a 0.33 ns slew at the cells' inputs, which slows them to 0.67 ns.
Round `eco17` (commit 14ea615) reads round `eco16`'s extraction, where
both nets of each cell carry their wires, and swaps each cell along the
ladder to bring its register to 0.35 ns after the mean: both became
`sg13g2_dlygate4sd1_1`, with the registers at 0.31 ns after the mean in
the round's timing. It changed 2 cells and routed 3 nets again in 7
minutes.

The project's own checks on round `eco16` gave, for the record: flat
timing passes (setup +0.138 ns, hold +0.011 ns), the flat hold report
passes, the scan shift, the four-state run and the NWell check pass, the
clock report misses the top SRAMs' lead window on five read ports, and
the flat clock report reads the block's `core_clk` sinks within 1.344 ns
at the slow corner, its latest sink being `u_xbar.bank_q[369]`.

Sign-off on round eco17
-----------------------

`make final-top` ran round `eco17` alone (every earlier round newer than
its inputs) and pointed the link `final` at it. `signoff run
signoff/swc_core.toml --record -j 8` at commit 14ea615 took 44 minutes
(DRC 2,390 s) and wrote the top's rows of `signoff.csv`:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 552 s
   PASS  slack        36 of 36 items passed, 561 s
   PASS  clocks       16 of 16 items passed, 694 s
   PASS  ir           2 of 2 items passed, 884 s
   PASS  lvs          12 of 12 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 2390 s
   figures: ... cell_area_um2=6.0605e+05 wire_length_um=7.3107e+06 power_mw=256.09 period_ns=8.51 setup_slack_ns=0.26072 hold_slack_ns=0.046757 ...
   SIGNOFF PASS swc_core: 30 passed; not applicable: frozen, rebuilt, faults, record

The port skew of `core_clk` at the slow corner is now 0.306 ns, with
`u_xbar.bank_q[369]` at 4.277 ns against a mean of 3.971 ns (round
`eco17`'s own timing had 0.31 ns). IR drop is 0.76% on VDD (9.07 mV) and
0.56% on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F1, `eco15`
     - Run F2, `eco17`
   * - Setup, slow (ns)
     - +0.037
     - +0.261
   * - Hold, fast (ns)
     - +0.051
     - +0.047
   * - Cell area (um2)
     - 605,390
     - 606,051
   * - Wire length (mm)
     - 7,333
     - 7,311
   * - Power (mW)
     - 255.7
     - 256.1

The project's own checks on round `eco17`
-----------------------------------------

Run beside sign-off, on its extraction where they read one:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (`make flat-timing`)
     - passes in six sessions: setup +0.138 ns (func slow), hold
       +0.011 ns (func fast)
   * - Flat hold report (`make hold-report`)
     - passes: no hold miss, worst +0.011 ns (the scan path from
       `u_seg_manager.u_refcount.count[100]` to `scan_out[0]`); hold
       buffers 0.29% of the partition's and 0.91% of the top's cell area
   * - Scan shift (`make scan-shift`)
     - passes: all 24 chains of the block (21,447 flip-flops) and the
       partition's four shift their length
   * - Four-state run (`make xprop`)
     - passes: every control output known after reset
   * - NWell check (`make nwell-check`)
     - passes, no marker
   * - Reset-state runs (`make reset-state`)
     - pass, all 24 runs
   * - Utilization (`make utilization`)
     - misses: partition 59.3%, top 45.1%, against 54% and 52% within
       3 points
   * - Clock report (`make clock-report`)
     - the partition passes at every corner; the top's skew passes
       (0.716 ns at slow, 0.486 typical, 0.355 fast, limit 0.8), and its
       SRAMs' lead misses the window of 0.2 to 0.5 ns on 9 of 11 read
       ports at slow (0.150 to 0.545 ns), 2 at typical and 5 at fast
   * - Flat clock report (`make clock-flat`)
     - misses: `core_clk` sinks within 1.063 ns at slow (limit 0.8,
       earliest `u_port2/u_desc_queue.u_macro/A_CLK` at 3.560 ns, latest
       `u_xbar.bank_q[269]` at 4.623 ns), 0.675 and 0.475 ns at typical
       and fast; the `hclk` and `core_clk` register pairs within -0.544 to
       0.406 ns at slow (limit 0.5); the top SRAMs' leads as in the clock
       report

The SRAM leads were 0.43 to 0.51 ns at slow on run F1's layout. Here the
latest read groups of `u_bank4` and `u_bank5` arrive late on the tree's
own wires, rounds `eco12` and `eco13` raise and trim the other groups
around them, and the leads of banks 0 to 3, 6, 7 and the address table
came out 0.015 to 0.045 ns over 0.5 ns after routing. No round was added
for these, since each round with a sign-off run costs about an hour and
sign-off's timing passes on every such path. The rows of `signoff/pending`
carry these figures.

Hand-off views of the block
---------------------------

`make handoff` on round `eco17`, after sign-off's PASS, wrote the twelve
files in about ten minutes (four sessions, one corner or mode each, then
the GDS, the netlists and the three joined SPEFs). Its check failed with
a Python error right after its first failed item, since it took the
largest insertion delay of a clock that had none. Commit a118d9b of
`scripts/handoff_check.py` records the item and goes on, and the check
run again on the same files reads:

.. code-block:: text

   handoff_check: LEF: swc_core 3745.44 x 2502.36 um, 453 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   handoff_check: SDC func: clocks core_clk hclk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk, case analysis scan_en=0 test_mode=0
   handoff_check: FAIL, slow_1p08V_125C: clock rx_clk0 has no insertion delay
   ... (rx_clk1 to rx_clk3, and the same at typ and fast)
   handoff_check: slow_1p08V_125C model: 453 pins, clocks core_clk hclk tx_clk, 208 hold_rising, 3 max_clock_tree_path, 3 min_clock_tree_path, 203 rising_edge, 230 setup_rising, mean clock-to-output 4.331 ns
   handoff_check: slow_1p08V_125C SPEF: 161586 nets, 2691.8 pF of wire capacitance
   handoff_check: GDS: top cell swc_core, 444 cells, 55 kinds placed and drawn
   handoff_check: FAIL, 12 problems

`rx_clk0` to `rx_clk3` each reach one partition's clock pin with no cell
of the top between, and OpenSTA's `write_timing_model` writes no
clock-tree path for them; their setup, hold and clock-to-output arcs are
in the models (74 arcs name `rx_clk0` at slow). The path written for
`tx_clk`, 1.03 ns at slow, ends at the partitions' clock pins, where the
clock report puts the partitions' `tx_clk` registers at about 1.70 ns.
The integration notes say so. The hand-off set of the block was not read
back in OpenSTA as run H1 did for the partition.
