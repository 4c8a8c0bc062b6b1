Runs
====

Each run that decided something has a record in this folder. Slack is the
worst `core_clk` setup slack at the slow corner with 5% derates and the
setup uncertainty. Up to run T5 it was taken with ideal clocks before the
clock tree; later rows say where it was taken. Hold is not judged before
the tree. Area is the standard-cell area as placed or routed.
`signoff.csv` holds the figures that the last full sign-off run recorded.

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
   * - T6
     - top
     - global route of the placement, 70 um columns
     -
     -
     -
     - 236 (five rounds)
     - not run
     - as T4
     - `T6-top-columns.rst`
   * - P6
     - partition
     - GDS and full sign-off
     - +0.087 (functional, slow, extracted)
     - 0
     - +0.024 functional; -0.771 in shift
     - 0
     - 0 (kit's deck), LVS clean
     - 559,918, 59.2%
     - `P6-port-signoff.rst`
   * - T7
     - top
     - clock tree, global route, detailed route stopped
     - +0.010 (global route)
     - 0
     - met at global route
     - 0
     - 7,374 router violations after six iterations
     - 44.2% at global route
     - `T7-top-first-route.rst`
   * - P7
     - partition
     - GDS and full sign-off
     - +0.054 (slow, extracted)
     - 0
     - +0.019
     - 0
     - 0 (kit's deck), LVS clean
     - 555,709, 58.8%
     - `P7-port-signoff.rst`
   * - P8
     - partition
     - GDS and full sign-off, SIGNOFF PASS
     - +0.119 (slow, extracted)
     - 0
     - +0.036
     - 0
     - 0 (kit's deck), LVS clean
     - 556,095, 58.9%
     - `P8-port-signoff.rst`
   * - P9
     - partition
     - GDS and full sign-off, SIGNOFF PASS
     - +0.148 (slow, extracted)
     - 0
     - +0.032
     - 0
     - 0 (kit's deck), LVS clean
     - 556,596, 58.9%
     - `P9-port-signoff.rst`
   * - T8
     - top
     - GDS, sign-off not ended
     - +0.004 (global route); -1.31 (flow's final report)
     - -18.19 (final report)
     - met at global route; 29 endpoints missed in the final report
     - 0
     - 0 router violations, 0 antenna violations; kit's deck not run
     - 44.7% at global route
     - `T8-top-route.rst`
   * - T9
     - top
     - sign-off in parts on T8's layout; ECO round `eco1` routed, its antenna loop unfinished
     - -1.982 (sign-off, slow, extracted)
     - -57.76 (sign-off, 80 endpoints)
     - -0.085 functional, -0.315 shift (AHB outputs)
     - 0
     - LVS clean; kit's deck: 2,322 NW.b1 and one TM2.bR in the parts that ended
     - 44.7% at global route
     - `T9-top-eco.rst`
   * - T10
     - top
     - ECO rounds `eco2` to `eco4`; full sign-off run on `eco3`, sign-off's timing, layout and LVS on `eco4`
     - -0.007 (`eco3`), +0.001 (`eco4`; sign-off, slow, extracted)
     - -0.007 (`eco3`, 1 endpoint), 0 (`eco4`)
     - +0.050 (`eco4`, fast, both modes)
     - 0
     - LVS clean; kit's deck through sign-off: 2,322 NW.b1 from its black-box view of the kit SRAMs (`eco3`), none on the drawn GDS; two deck parts unfinished
     - 607,124, 45.1%
     - `T10-top-eco-rounds.rst`
   * - T11
     - top
     - ECO rounds `eco5` (a clock driver at each partition pin) and `eco6`; full sign-off run on `eco6`
     - +0.045 (`eco6`; sign-off and flat, slow, extracted)
     - 0
     - +0.055 (sign-off, fast, both modes); flat +0.012
     - 0
     - LVS clean; kit's deck through sign-off: 2,322 NW.b1 from its black-box view of the kit SRAMs, none on the drawn GDS; the latch-up part unfinished after four hours
     - 611,836 (the hold report's standard-cell area), 45.2%
     - `T11-top-partition-clocks.rst`
   * - T12
     - top
     - ECO rounds `eco7` to `eco10`: partition clock pins balanced, SRAM read registers and clock pins trimmed; sign-off in parts on each
     - +0.047 (`eco10`; sign-off and flat, slow, extracted)
     - 0
     - +0.020 (sign-off, fast); flat +0.015
     - 0
     - LVS clean; DRC on `eco10`: four parts with no marker, the rest cut off by the machine's shutdown
     - 618,226 (the hold report's standard-cell area), 45.3%
     - `T12-top-clock-trim.rst`
   * - P10
     - partition
     - rebuilt from RTL to GDS on a new machine; full sign-off run
     - +0.148 (sign-off, slow, extracted)
     - 0
     - +0.032 (sign-off, fast, both modes)
     - 0
     - clean; SIGNOFF PASS, the record check within 2% of run P9
     - 556,596 (sign-off's cell area), 59%
     - `P10-port-rebuild.rst`
   * - T13
     - top
     - rebuilt on the partition of run P10; first try failed at global route (partition clock net), second try with a driver at each partition pin passed it; detailed routing not ended
     - -0.007 (after global route, repaired, slow)
     - 0
     - -0.370 at one endpoint (after global route)
     - 0
     -
     - not taken
     - `T13-top-rebuild.rst`
   * - T14
     - top
     - run T13's base routed to GDS in 4 h 18 min (five antenna rounds, no violation left); round `eco1` started
     - -2.53 (flow's final report, slow); -3.554 on sign-off's extraction
     - -90.39 (flow's final report)
     - 148 endpoints miss (flow's final report)
     - 0
     - 0 (router)
     - not taken
     - `T14-top-base-route.rst`
   * - T15
     - top
     - round `eco1` on run T14's base: repair as in run T14, detailed route of 2,037 nets at 2,543 violations after 12 iterations and about 4 h; the ECO route made resumable in chunks
     - -1.888 (round's own view after repair, slow)
     -
     - +0.051 (round's own view after repair, fast)
     -
     - 2,543 (router, iteration 12)
     - not taken
     - `T15-top-eco1-route.rst`
   * - T16
     - top
     - placement densities 0.40 and 0.32 tried, the top rebuilt from placement at 0.32 with each partition clock chain started beside its leaf; detailed route with antenna loop in 40 min; round `eco1` to GDS in about an hour
     - -2.808 (sign-off, slow, extracted, base); -2.657 (round `eco1`)
     - -68.28 (base, 94 endpoints); -24.79 (`eco1`, 27 endpoints)
     - base -0.078 (fast, functional), AHB outputs -0.334 in shift mode; `eco1` +0.041 (both modes, every corner)
     - 0 (22 rounds of overflow repair)
     - 0 (router)
     - not taken
     - `T16-top-density.rst`
   * - T17
     - top
     - ECO rounds `eco2` to `eco10` on run T16's base, 6 to 20 min each; full sign-off run on `eco10`: 25 checks pass, clocks and electrical miss by little
     - +0.085 (sign-off, all modes and corners)
     - 0
     - +0.060 (sign-off, all modes and corners)
     - 0
     - 0 (sign-off, kit's main rules); LVS clean
     - 605,384 (sign-off's cell area)
     - `T17-top-eco-rounds.rst`
   * - T18
     - top
     - ECO rounds `eco11` to `eco13` (the last sign-off misses, flat hold at `scan_out[8]`, clock skew and SRAM leads), route guides kept once per net; full sign-off run on `eco13`: SIGNOFF PASS with 30 checks
     - +0.085 (sign-off, all modes and corners); flat +0.037
     - 0
     - +0.041 (sign-off and flat, all modes and corners)
     - 0
     - 0 (sign-off, kit's main rules); LVS clean
     - 605,970 (sign-off's cell area), 45.1%
     - `T18-top-last-rounds.rst`
   * - F1
     - both
     - `make signoff` from a clean checkout of commit 725654f, taken up after the build's stop at commits 28352c1 to 653f1f1: partition to GDS and its sign-off (SIGNOFF PASS, 29 checks); top base to GDS, ECO rounds `eco1` to `eco14`, sign-off failing one pin over its capacitance limit on `eco13` and on `eco14`; round `eco15` at commit bf9a695: SIGNOFF PASS (30 checks) and the own checks
     - partition +0.148, top +0.037 (sign-off, `eco15`); top base -1.93 (flow's report, before the rounds)
     - top base -23.81; 0 from round `eco3` on (flow's report)
     - partition +0.032, top +0.051 (sign-off)
     - 0
     - 0 at both levels (sign-off; the partition with the extra rules); LVS clean
     - partition 556,600, top 605,389 (sign-off's cell area)
     - `F1-clean-signoff.rst`
   * - H1
     - partition
     - partition of commit 7c78433 rebuilt to GDS, full sign-off run, then `make handoff HANDOFF_DESIGN=swc_port`; the read-back of the set in OpenSTA gives sign-off's slack within 4 ps
     - +0.148 (sign-off, slow, extracted)
     - 0
     - +0.032 (sign-off, fast, both modes)
     - 0
     - clean; SIGNOFF PASS
     - 556,600 (sign-off's cell area)
     - `H1-port-handoff.rst`
   * - F2
     - both
     - RTL with the FIFO reset handshake: partition to GDS and its sign-off (SIGNOFF PASS, 28 checks); top base to GDS, 17 ECO rounds (new rounds `eco16` and `eco17` for the slew of one net and the scan ports' clock skew), sign-off on round `eco17` (SIGNOFF PASS, 30 checks), the project's own checks and `make handoff` on the block; both levels recorded
     - partition +0.138, top +0.261 (sign-off, slow, extracted); flat +0.138
     - 0
     - partition +0.013, top +0.047 (sign-off, fast, both modes); flat +0.011
     - 0
     - 0 at both levels (sign-off; the partition with the extra rules); LVS clean
     - partition 561,092, top 606,051 (sign-off's cell area)
     - `F2-reset-handshake.rst`
   * - F3
     - both
     - RTL with the handshake inside the reset and one discard count: partition to GDS twice (the second with the SRAM lead aimed at both corners), its ECO round `eco1` (the descriptor queue's write clock with its read clock) and its sign-off (SIGNOFF PASS, 28 checks); top base to GDS and 25 ECO rounds (new rounds `eco18` to `eco25` for the SRAM leads at both corners, the `hclk` crossing, the partitions' clock pins and a late tree buffer for the `core_clk` skew, one slew and three scan-output holds), sign-off on round `eco25` (SIGNOFF PASS, 30 checks), the project's own checks; both levels recorded
     - partition +0.101, top +0.132 (sign-off, slow, extracted); flat +0.101
     - 0
     - partition +0.033, top +0.060 (sign-off, fast, both modes); flat +0.013
     - 0
     - 0 at both levels (sign-off; the partition with the extra rules); LVS clean
     - partition 568,147, top 608,149 (sign-off's cell area)
     - `F3-reset-windows.rst`

Verification runs
-----------------

The testbench's twelve runs pass in `signoff run signoff/swc_core.toml
--only lock,design,bench,coverage,mutants` (`make bench`) at commit
0927e3e (the RTL with the handshake inside the reset, and the bench with
the release windows), with the figure `bench_line_rate_pct` = 100, in 108 s
for the bench with its build and 278 s for the mutants. The mutant bars
pass: 28 of 30 caught over all modules (93.3%, bar 85%) and 19 of 20 in
control logic (95%, bar 70%, one more proved equivalent). The survivors
are mutants 7, 10 and 108 (table below). At commit a32c9d1 (the RTL with
the first handshake) 27 of 30 and 19 of 20 were caught, and a FIFO side
that dropped its reset request early survived there.

Mutants 7 and 10 take the asynchronous reset off a register whose input is itself held
in reset, so the register is right again from the first clock edge of the
reset, and no pin shows the difference. Only a check inside the design can
see it, and the command's bench may not reach inside the design (its help
on the function checks). Its mutant runs also simulate a flattened design
(`mutants/mutated.v` in the run's folder), in which no flip-flop keeps its
RTL name.

The reset-state runs (`python3 scripts/reset_state.py`) catch both. They
build the same bench with `tb/swc_tb_reset_state.sv` bound into the RTL,
and run each of its twelve runs from a start of zeros and from a start of
ones, as the command's mutant runs start. That file is not in the bench's
file list in `design.json`, so no build of the command reads it. At each
fall of a covered reset, the check waits 1 ps, which is before any clock
edge, and compares the group with its reset value.

.. list-table::
   :header-rows: 1

   * - Module
     - Registers
     - Reset
   * - `swc_sync`
     - `stage1`, `stage2`
     - `rst_n`
   * - `swc_reset_sync`
     - `stage1`, `stage2`
     - `rst_n`
   * - `swc_async_fifo`
     - `wbin`, `wgray`
     - `wside_rst_n`
   * - `swc_async_fifo`
     - `rbin`, `rgray`
     - `rside_rst_n`
   * - `swc_rx_path`
     - `rx_in_reset`, `lkp_rsp_q`, `seg_alloc_valid_q`,
       `seg_free_empty_q`, `seg_link_ack_q`
     - `core_rst_n`
   * - `swc_tx_path`
     - `seg_next_valid_q`, `fsi_done_q`, `underrun_toggle_seen`,
       `done_toggle_seen`, `frames_unsent`, `cut_stored`, `cut_coming`,
       `wreset_q`, `wreset_qq`, `discard_backlog`, `tx_discard_event`
     - `core_rst_n`

The registers of `swc_fifo_reset` have no reset since commit addaa74 and
follow the reset level on each edge, so they are not in the table. On the
RTL all 24 runs pass, in about three minutes with the build (commit
addaa74). The self-test (`--self-test`) takes the reset off
the register instance of each survivor in a copy of the RTL, keeping its
clock, and requires the check to fail there. Both fail in the first run
from a start of ones, and the self-test takes about three minutes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why the command's bench misses it
     - Caught by
   * - 7
     - `swc_sync.sv` line 14: a synchronizer stage of the transmit FIFO's
       read pointer never reset
     - No pin shows it. During a write-side reset `wbin` is 0, so a stale
       1 in bit 3 of the synchronized read pointer makes the level 1 and
       leaves the full flag at 0. The stage loads 0 at the first `core_clk`
       edge of the reset, and `wlevel` is not connected.
     - The reset-state runs: in `workload` from ones,
       `u_port3.u_tx_path.u_tx_fifo.g_rgray_sync[3].u_sync` reads 01
       against 00 at 0.5 ns, when the resets first assert.
   * - 10
     - `swc_rx_path.sv` line 123: `seg_alloc_valid_q` never reset
     - No pin shows it. A stale 1 lasts only the first cycle of the
       partition's reset, while the ingress is itself in reset.
     - The reset-state runs: in `workload` from ones, `u_port0.u_rx_path` reads 10100 against
       10000 at 21.8 ns, when the partition's reset asserts on the third
       `core_clk` edge.
   * - 108
     - `swc_ingress.sv` line 408: `spare_id` loaded from `frame_head` in
       every cycle, not only when a frame is dropped
     - Equivalent by reasoning, not proved: `spare_id` is read only while
       `spare_valid` is set, which only a drop sets, and while it is set
       `frame_head` changes only to `spare_id` itself, so the register
       holds the same value at every read.
     - Not caught, and no test can catch it if the reasoning holds.

Mutants 15 (the tag's top bit in the egress) and 101 (a link wait that
survived a core reset) survived an earlier bench and are now caught by
`back_to_back` and `reset_core`. Mutants 28, 96 and 99 are caught since the
bench holds the core clock or `tx_clk` for a few periods. In `flood` a
dropped frame and the next one then wait together in the receive FIFO, and
mutant 28 sends them to wrong ports. In `crc_stomp` a dropped filler fills
the receive FIFO before a Start, and mutant 96 loses the next frame. In
`back_to_back` the encoder must send a waiting Start on the third `tx_clk`
edge after the clock resumes, and mutant 99 sends it 42 to 55 ns late
instead of at 29.2 ns.

The partition's own sign-off draws its mutants from the partition alone.
`signoff run signoff/swc_port.toml --only bench,gatesim,coverage,mutants`
on run F3's partition with the bench of commit 0927e3e catches 28 of 30
(93.3%) and 18 of 20 in control logic (90%). Its survivors are mutants 0
(`swc_ingress.sv` line 328, `!frame_drop` stuck at 1 in the verdict's
capture), 14 (`swc_sync.sv` line 14, the core side of the receive FIFO
taking the write side's answer as given), 94 (`swc_rx_decoder.sv` line
180, a condition of the idle and fault handling stuck at 0) and 104
(`swc_rx_path.sv` line 133, `seg_free_empty_q` inverted). Mutant 14 moves
no pin in the bench's runs, since both sides' synchronizers take about as
long as the answer. The FIFO unit test now stops the other side's clock
around a reset and requires the side to stay in reset until that clock
runs. The same change in `swc_fifo_reset` fails it (every side leaves its
reset with the other clock stopped), and `make self-test` repeats that.

Mutant 94 sticks the decoder's idle-or-fault condition at 0 in the logic
of `buffer_next` alone, so the frame still ends at the idle or fault
column and only a half of the buffer takes that column. The next frame
writes both halves before it releases a word from them, so the mutant is
equivalent by reasoning, and the command's proof does not decide it within
its minute. `unplug` run with it prints the same frame ends as without it.
`unplug` now also stops a unicast frame to an idle port with idle columns
and with fault columns, and requires its end at the output within
`LATENCY_BOUND_NS` (588 ns) of the source's last byte: the design ends it
after 450 and 439 ns. That case catches the whole condition stuck at 0,
put into a copy of the RTL by hand (1,525 ns), which is a different mutant.

Mutant 104 makes the ingress wait where the free list is empty, instead of
cutting a frame that needs its next segment or dropping one that starts
with none in hand. Only the first phase of `exhaust` met those cases on
port 0, and it took every frame there as lossy. `exhaust` now first holds
the transmit clock, fills the buffer from ports 1 to 3 until `STATUS`
reads no free segment, and sends two 64-byte frames from port 0. The
first must leave port 1 stomped and count in `RX_FRAMES` and `RX_ERRORS`,
the second must count in `RX_DROPS` and never leave. With the mutant put
into a copy of the RTL by hand the run fails on both counts:

.. code-block:: text

   exhaust: port 0 on the empty free list, RX_FRAMES +0, RX_DROPS +0, RX_ERRORS +0
   BENCH FAIL at 33637.3 ns: frame from port 0 that ran out of segments: RX_FRAMES +0 and RX_ERRORS +0, expected one errored frame
   BENCH FAIL at 33637.3 ns: frame from port 0 with no segment in hand: RX_DROPS +0, expected 1

The partition's mutant run with it (`--only mutants`, own `--out`)
catches mutant 104 in `exhaust` and leaves 0, 14 and 94. Mutant 0
(`!frame_drop` stuck at 1 in `verdict_capture`) differs only in the cycle
after a close that meets a zero-mask lookup answer. It then reloads
`close_fcs` and `close_bad`, which are read only when an end record is
published, and no record can be published before the next close loads
them again. A probe run of runts to an entry with no destination met the
case seven times and printed the same output with and without the mutant.
It is equivalent by reasoning, not proved.

With these runs the bench covers 98.3% of the RTL's lines and 97.2% of its
branches (the command's coverage check at commit 0927e3e, bar 90%), with
no exclusion.

`make model` passes both Murphi models in about three minutes, and its six
must-fail variants fail as they must (Verification models).
