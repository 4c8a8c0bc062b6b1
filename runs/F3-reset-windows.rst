F3: both levels on the RTL with the handshake inside the reset
==============================================================

The FIFO reset handshake of run F2 made the receive decoder leave a
receive reset four `rx_clk` edges later than the RTL before it, and a core
reset three edges later, and a frame that underran and then met a transmit
reset counted twice in `TX_DISCARDS`. Commit addaa74 runs the handshake on
the clock edges during the reset and follows the frame that underran to
its last word (Behaviour at the edges in the specification). Both levels
are laid out again from an empty top, with `make views` for the partition
at four threads and `make final-top` at eight. The top's layout of run F2,
with its rounds, was kept outside the build for the probes below.
Excerpts are in `excerpts/F3-reset-windows.txt`.

RTL and testbench
-----------------

On the RTL of commit addaa74 the bench's twelve runs, `make unit` with its
two mutants and the reset-state runs pass, and sign-off's crossings check
passes on the partition's synthesized netlist. The testbench cases for the
two release windows and the single count (commit 0927e3e) fail on the RTL
of run F2 (commit 14b4783) and pass on this one:

.. code-block:: text

   fail run/test=reset_core: port 2: 69-byte frame from port 0 with its Start at rx_clk0 edge 5 after a core reset of 12 cycles reached ports 0000 whole ... expected 0100 good
   fail run/test=reset_rx: port 3: 69-byte frame from port 1 with its Start at rx_clk1 edge 3 after a receive reset of 100.0 ns reached ports 0000 whole ... expected 1000 good
   fail run/test=reset_tx: port 1: 1242-byte frame from port 0 whose source stopped after 720 bytes, with a transmit reset 126.7 ns after its Error column for 414.6 ns raised TX_DISCARDS by 2, expected 1

On the RTL of run F2 the sweeps received no frame sampled at edges 3 to 6
after a receive reset, none at edges 5 and 6 after a core reset and some
at edge 7, and counted all 12 early underrun cases twice. On the new RTL
every swept case passes. `make bench` at commit 0927e3e passes the mutant
bars with 28 of 30 and 19 of 20 caught (Runs, under Verification runs).

Partition
---------

The first build (F3a, commit addaa74) took the partition to GDS in 37
minutes and gave SIGNOFF PASS with 28 checks (setup +0.127 ns, hold
+0.030 ns). Its clock report on sign-off's extraction missed one target:

.. code-block:: text

   FAIL sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.189 to 0.209 ns, window 0.2 to 0.5

The lead shrinks 2.1 times from the slow corner to the fast one (0.399 to
0.434 ns at slow), so the window holds at both only for about 0.43 to
0.5 ns at slow. The clock-tree stage had aimed at 0.42 ns and estimated
0.434 to 0.465 ns, and the routed lead came out 0.035 ns under that
estimate. Taking out a whole delay buffer moves the lead by 0.03 to
0.06 ns, so a higher aim alone stopped at the same lead with no buffer left
to take out. Timed on placement parasitics, the cell in front of the pin
gave 0.432 ns as `sg13g2_buf_4` and 0.460 ns as `sg13g2_buf_8`. Commits
68181de and a445aaf give `sram_clock_lead` a margin argument and a last
step that sizes that cell, and the partition asks for 0.47 ns with 0.005 ns
under the window's top. A build between the two (F3b, commit 68181de, aim 0.455 ns
with 0.01 ns of room) came out of its clock-tree stage with the same
0.434 to 0.465 ns and was stopped there. The last build (F3c, on the same
placement) estimated 0.459 to 0.491 ns at the clock-tree stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F2
     - F3a
     - F3c
   * - Cells after synthesis
     - 24,530
     - 25,183
     - 25,183
   * - Setup, hold slack (ns)
     - +0.138, +0.013
     - +0.127, +0.030
     - +0.097, +0.034
   * - Cell area (um2)
     - 561,092
     - 567,570
     - 567,310
   * - Power (mW)
     - 44.85
     - 45.45
     - 45.34
   * - SRAM lead, slow and fast (ns)
     - 0.425 to 0.452, 0.207 to 0.222
     - 0.399 to 0.434, 0.189 to 0.209
     - 0.454 to 0.473, 0.212 to 0.226
   * - `core_clk` insertion mean, skew at slow (ns)
     - 1.89, 0.19
     - 1.885, 0.169
     - 2.045, 0.169

`signoff run signoff/swc_port.toml -j 4 --record` on F3c gives SIGNOFF
PASS with 28 checks in 33 minutes, and its clock report passes at every
corner. That run's bench, gate-level runs and mutants were those of commit
a445aaf, before the testbench's new cases. `signoff run
signoff/swc_port.toml --only bench,gatesim,coverage,mutants` with the
testbench of commit 0927e3e then passed all four on the same layout (an
`--out` of its own, 12 minutes).

The partition has 653 cells more than run F2 after synthesis, of which the
mended logic is a small part. Synthesis with the hierarchy kept gives the
changed modules 74 cells more (40 in the four `swc_fifo_reset`, 32 in the
transmit path) and the whole partition 257 fewer, with the unchanged CRC
and stomp logic 170 and 90 cells smaller. The flat netlist moves with
Yosys's name order alone: 31 netlists of the RTL of run F2 that differ
only in that order have 24,065 to 25,227 cells (mean 24,637), and 21 of
this RTL 24,497 to 25,183 (mean 24,906). So about 270 cells are a shift
of ABC's mapping over the whole flat design, most of it in the CRC, and
the flow's netlist of this RTL is the largest of its 21. The flow's ABC
script takes no delay target, so ABC maps against its own minimum delay,
which grew from 1,499 to 1,536 ps. No equivalence check of the unchanged
logic was run.

Top
---

`make final-top` started from an empty top on F3c's views at commit
a445aaf. The base took 1 hour 39 minutes to GDS, detailed routing 57
minutes of it (run F2: 1 hour 31 minutes), from 27,928 violations to none.
Its layout is in `doc/figures/top_base_f3.png`.

.. list-table::
   :header-rows: 1

   * - Top base (flow's reports)
     - Run F2
     - Run F3
   * - WNS and TNS at global route (ns)
     - not recorded
     - -0.07, -0.07
   * - WNS and TNS in the final report (ns)
     - -2.15, -29.08
     - -1.67, -21.77
   * - Detailed-route violations at the first pass
     - 39,842
     - 27,928

`make final-top` took round `eco1` up from its routed database and went
on with the later rounds at eight threads, from `eco2` on 10 to 40
minutes a round. Each round starts from sign-off's extraction of
the round before; its repair figures below are on that extraction, with
hold at the fast corner, and the final report's on the flow's own.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, hold at the start (ns)
     - Setup, hold after repair (ns)
     - Cells new, resized or moved
     - Setup, hold in the flow's final report (ns)
   * - `eco1`
     - -2.414, -0.333
     - -1.260, +0.053
     - 776
     - -0.526, +0.051
   * - `eco2`
     - -1.163, +0.055
     - -0.542, +0.054
     - 180
     - -0.285, +0.020
   * - `eco3`
     - -0.905, +0.026
     - -0.259, +0.050
     - 53
     - +0.372, +0.043
   * - `eco4`
     - +0.011, +0.051
     - +0.011, +0.051
     - 95
     - +0.374, +0.038
   * - `eco5`
     - -0.010, +0.051
     - +0.037, +0.051
     - 63
     - +0.564, -0.008
   * - `eco6`
     - +0.131, +0.003
     - +0.131, +0.051
     - 1
     - +0.564, +0.038
   * - `eco7`
     - +0.131, +0.051
     - +0.131, +0.054
     - 277
     - +0.318, -0.047
   * - `eco8`
     - +0.091, -0.042
     - +0.131, +0.051
     - 121
     - +0.426, -0.016
   * - `eco9`
     - +0.131, -0.000
     - +0.131, +0.054
     - 7
     - +0.383, +0.031
   * - `eco10`
     - +0.128, +0.049
     - +0.128, +0.056
     - 30
     - +0.383, +0.038
   * - `eco11`
     - +0.131, +0.056
     - +0.131, +0.056
     - 7
     - +0.382, +0.012
   * - `eco12`
     - +0.131, +0.017
     - +0.131, +0.056
     - 57
     - +0.382, +0.038
   * - `eco13`
     - +0.131, +0.056
     - +0.131, +0.056
     - 60
     - +0.382, +0.028
   * - `eco14`
     - +0.127, +0.049
     - +0.127, +0.056
     - 1
     - +0.382, +0.038
   * - `eco15`
     - +0.129, +0.056
     - +0.129, +0.056
     - 18
     - +0.384, +0.038
   * - `eco16`
     - +0.130, +0.056
     - +0.130, +0.056
     - 2
     - +0.384, +0.038
   * - `eco17`
     - +0.130, +0.056
     - +0.130, +0.056
     - 0
     - +0.384, +0.038
   * - `eco18`
     - +0.130, +0.056
     - +0.130, +0.057
     - 263
     - +0.384, +0.011
   * - `eco19`
     - +0.130, +0.033
     - +0.130, +0.057
     - 55
     - +0.384, +0.036

Setup is met on sign-off's extraction from round `eco4`. A hold miss in
the flow's own report (rounds `eco5`, `eco7` and `eco8`) is repaired by the
next round on sign-off's extraction, as the rounds are written to do.

Sign-off's timing, clock and electrical checks were run on two rounds on
the way, each in a folder of its own (excerpts). On round `eco4` one path
missed setup by 0.010 ns, three pins missed the slew limit by at most
0.009 ns and one the capacitance limit (301.8 fF), one clock pin missed
the slew limit at typical (156.6 ps), and the `core_clk` port skew read
0.628 ns at slow against 0.5 (`u_xbar.bank_q[368]`). On round `eco15`
only the port skew is left (0.590 ns at slow, the same two registers).
That is the miss that rounds `eco16` and `eco17` were written for on run
F2's layout, and round `eco16` moved both registers behind a delay cell
two levels up (4.643 to 4.355 ns on its estimate). Round `eco17` found
nothing to tune. All 19 rounds ended at 16:07 UTC, and `make final-top`
linked round `eco19` as the top's final database. Its layout is in
`doc/figures/top_final.png`.

The same three checks on round `eco19`, with sign-off's extraction
written to the top's sign-off folder (`--only
parasitics,slack,clocks,electrical`), pass: setup +0.130 ns, hold
+0.032 ns, every clock and electrical item.

Round `eco18` centred `hclk` with two swaps on its root chain (91
register pairs within 0.188 ns on its estimate, 0.537 before) and fitted
the SRAM leads at both corners with 222 swaps, splitting the long delay
cells of eight ports. Round `eco19` fitted again by swaps (65). The
project's clock reports on round `eco19`, on that extraction:

.. list-table::
   :header-rows: 1

   * - Target
     - Run F1 (`eco15`)
     - Run F2 (`eco17`)
     - Run F3 (`eco19`)
   * - `hclk` to `core_clk` crossing at slow (limit 0.5 ns)
     - passed
     - -0.544 to 0.406 ns
     - -0.181 to 0.196 ns (typical -0.126 to 0.130, fast -0.094 to 0.089)
   * - Top SRAM read ports outside 0.2 to 0.5 ns, slow
     - 3, by at most 0.008 ns
     - 9, by at most 0.050 ns
     - 2, by 0.006 (`u_addr_table`) and 0.026 ns (`u_bank5`)
   * - The same at typical
     - 0
     - 2
     - 0
   * - The same at fast
     - 4, by at most 0.019 ns
     - 5, by at most 0.075 ns
     - 1, by 0.011 ns (`u_bank5`)
   * - Top `core_clk` skew over registers and partitions at slow (limit 0.8 ns)
     - 0.752 ns
     - 0.716 ns
     - 0.916 ns (4.004 to 4.920 ns)
   * - Flat `core_clk` skew over every sink at slow (limit 0.8 ns)
     - 1.101 ns
     - 1.063 ns
     - 2.055 ns

The crossing is met again, and the SRAM leads miss on three port-corners
against seven in run F1, but `u_bank5` misses at slow by more than run
F1's worst. Its 64 read registers span 0.214 ns at slow on their own, so
the window holds at both corners only for a narrow band that the round's
swaps did not reach. The top's `core_clk` skew over registers and
partitions is a new miss: the clock report on round `eco17`'s extraction
reads 0.927 ns (4.004 to 4.932 ns), so it stands before rounds `eco18`
and `eco19`. The partitions' registers sit at 4.44 to 4.55 ns and the
latest top registers are read registers of the banks (`u_xbar.bank_q[275]`
at 4.920 ns). The flat skew doubles because the partition of run F3
clocks its descriptor queue's write port `A_CLK` 0.35 ns after its clock
pin (2.865 ns at slow for `u_port0`), where run F2's partition did so
0.9 ns after it. Neither miss has a round yet.

Rounds eco18 and eco19
----------------------

On run F2's round `eco17` the top SRAMs' leads missed the window at every
corner, and the `hclk` and `core_clk` registers that cross read -0.544 to
0.406 ns apart at slow. The probes read every clock arrival of the kept
database, one corner a session, on sign-off's extraction of that round:

* The register tree and each SRAM's branch part at the `core_clk` port,
  so each lead is the small difference of two branches of about 4 ns.
  Cells shrink 2.2 to 2.9 times from slow to fast and wires 1.2 to 1.3
  times, so the read groups' leads shrink 1.7 to 2.6 times. Every round
  aimed the leads at the slow corner alone.
* Round `eco13`'s route took 0.027 ns of wire off an upper net of the
  SRAMs' tree, which raised seven 1P leads to about 0.52 ns at slow, and
  round `eco16` routed an upper net of the register tree again, which
  brought five leaf groups of `u_bank4` and `u_bank5` 0.33 ns earlier.
* `hclk` is balanced once at the clock-tree stage, on placement
  parasitics, where the deep `core_clk` tree reads 0.24 ns later than
  routed. The registers that bind are `u_regs.op_wdata[0]` and
  `op_wdata[12]`, on upper tree buffers at 3.91 ns against `hclk`'s
  4.45 ns. Rounds `eco12` and `eco13` buffer registers earlier than fixed
  floors of 3.79 and 3.82 ns, which these lie above.

Rounds `eco18` and `eco19` (commit 68181de) time both corners in one
session and swap cells to the choice with the most room in the window. On
a copy of run F2's round `eco17`, timed on its own extraction and not
routed, `eco18` brought all 11 read ports inside 0.2 to 0.5 ns at slow,
typical and fast (tightest `u_free_ram`, 0.204 ns at fast) and the
crossing to 0.205 ns, with one swap on `hclk`'s root chain. They run after
round `eco17` on this layout.

Partition round eco1 and top rounds eco20 to eco22
--------------------------------------------------

The clock reports of round `eco19` left three misses at the top: its
`core_clk` skew over registers and partitions (0.916 ns at slow), the flat
`core_clk` skew (2.055 ns at slow, 1.312 typical, 0.946 fast) and two SRAM
leads. Probes on that round's extraction, each in a session of its own,
read where each sink sits:

* The earliest flat sink is the descriptor queue's write-only port
  `A_CLK` in each partition, which the tree builder hangs on its own net
  beside the partition's clock root: 0.848 ns at slow in the partition
  alone, against 1.585 ns for its read port `B_CLK` and 1.915 to 2.082 ns
  for its registers. With it left out, the flat skew would still read
  1.32 ns at slow and 0.85 ns at typical, since each partition's `B_CLK`
  leads its registers by 0.45 ns and the partitions' registers sat at
  3.93 to 4.21 ns flat, against 4.00 to 4.92 ns for the top's.
* The partition's view puts its registers 1.92 ns after its clock pin;
  flat timing puts them 1.35 to 1.52 ns after the partition's first clock
  buffer. Timed alone, the
  partition's registers arrive 0.33 ns later at slow behind the
  `sg13g2_buf_2` that its constraints set as the clock pin's driving cell
  than behind a `sg13g2_buf_16`, and `views.tcl` does not take that cell
  off (`set_drive 0` leaves it). The top's tree therefore clocks the
  partitions about 0.3 ns earlier than it balances them to. This is listed
  in the README; mending the views changes the top's inputs.
* The latest top sinks are read registers of `u_bank4` and `u_bank5`.
  Twenty-one groups later than 4.70 ns sit behind delay cells of their
  own (up to 0.54 ns), and five hang directly on the five leaves of
  `clkbuf_7_62_0_core_clk_regs`,
  which stood beside its parent at (1704, 1671) um, 370 to 640 um from
  its leaves, drove 0.484 pF and gave them 0.75 ns of slew, so that each
  leaf took 0.69 to 0.71 ns.
* The write port cannot simply follow the read port: the SRAM's hold time
  at its write pins is up to 0.88 ns at slow, and they had 0.44 ns of hold
  to spare with the clock early.

Round `eco1` of the partition (`flow/swc_port/eco.tcl`, `make
final-port`) put a `sg13g2_buf_4` and a `sg13g2_dlygate4sd3_1` in front of
`A_CLK` (0.848 to 1.574 ns at slow, 0.300 to 0.583 at fast, against
`B_CLK` at 1.585 and 0.584) and 51 delay cells on 32 write pins, to 0.200
ns of hold on the round's timing; setup at those pins stays over 5.7 ns.
Two first tries stopped: one to a hold margin of 0.1 ns read -0.16 ns on
global-route wires, and one that chose cells by the slow corner's lack
left 0.194 ns after 82 cells, under its margin of 0.25. The round routed 53
new cells in one chunk (363 violations to none) and one antenna round, in
11.5 minutes at four threads. `signoff run signoff/swc_port.toml -j 4
--record` gives SIGNOFF PASS with 28 checks (setup +0.101 ns, hold
+0.033 ns) in 28 minutes, and the partition's clock report passes at
every corner (`B_CLK` leads 0.453 to 0.476 ns at slow and 0.212 to 0.227
at fast). `make views` kept the LEF and wrote the three Liberty views
again: their timing arcs moved by at most 2.5 ps, and the shortest clock
tree path rose from 0.70 to 1.41 ns at slow.

The top's rounds:

* `eco20` delays each partition's clock pin by cells in front of its
  driver to where the partition's registers, by the view, sit 0.05 ns
  inside the 0.8 ns window from the top's earliest register (aim 2.833 ns
  at slow, from 2.521 to 2.627), moves `clkbuf_7_62_0_core_clk_regs` to
  the centre of its leaves at (1279, 1951) um, and steps down hold delay
  cells on failing setup paths (none). Repair resized one cell for
  `scan_out[18]` (-0.077 ns after the edits) and put in 14 hold buffers
  for the partitions' inputs. A first start of this round, without the
  move, was stopped after its route: a trial of the later edits on round
  `eco19` had left the five groups on that buffer's leaves at 4.87 to
  4.90 ns, with no cells of their own to move.
* `eco21`, on `eco20`'s extraction, brought 19 read groups under 4.70 ns
  on their own cells (8 left over it), found no register earlier than
  0.77 ns before the latest, and fitted every read port's lead at both
  corners (56 swaps, none outside on the round's timing). It put in 23
  hold buffers.
* On `eco21`'s extraction the partitions' pins `u_port0` and `u_port3`
  came out at 2.949 and 2.974 ns, 0.12 and 0.14 ns later than aimed (the
  new cells' wires were not in `eco20`'s timing), the top's skew over
  registers and partitions read 0.892 ns at slow, the flat skew passed
  (0.770, 0.497 and 0.398 ns), and `u_addr_table` and `u_bank5` led by
  0.196 and 0.185 ns at fast. `eco22` swaps the partitions' delay cells
  to the same aim (2.831 to 2.827 ns on its timing) and fits the leads
  again by swaps (12).

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, hold at the start (ns)
     - Setup, hold after repair (ns)
     - Cells new, resized or moved
     - Setup, hold in the flow's final report (ns)
   * - `eco20`
     - +0.130, +0.057
     - +0.125, +0.054
     - 22
     - +0.181, -0.038
   * - `eco21`
     - +0.031, -0.013
     - +0.031, +0.054
     - 80
     - +0.181, +0.031
   * - `eco22`
     - +0.031, +0.045
     - +0.128, +0.060
     - 16
     - +0.278, +0.039

Each round took 9 to 14 minutes at eight threads. The project's clock
reports on sign-off's extraction of round `eco22`:

.. list-table::
   :header-rows: 1

   * - Target
     - Round `eco19`
     - Round `eco22`
   * - Top `core_clk` skew over registers and partitions, slow, typical, fast (limit 0.8 ns)
     - 0.916, 0.670, 0.525
     - 0.770, 0.559, 0.394
   * - Flat `core_clk` skew over every sink, slow, typical, fast (limit 0.8 ns)
     - 2.055, 1.312, 0.946
     - 0.763, 0.490, 0.394
   * - Earliest and latest flat sink at slow (ns)
     - 2.865 (`u_port0/u_desc_queue.u_macro/A_CLK`), 4.920 (`u_xbar.bank_q[275]`)
     - 3.914 (`u_port3/u_desc_queue.u_macro/B_CLK`), 4.677 (`u_xbar.bank_q[296]`)
   * - Top SRAM read ports outside 0.2 to 0.5 ns
     - slow 2 (by 0.006 and 0.026), fast 1 (by 0.011)
     - slow 1 (`u_bank5` 0.311 to 0.502, by 0.002), fast 1 (`u_addr_table` 0.193 to 0.278, by 0.007), typical none
   * - `hclk` to `core_clk` crossing at slow (limit 0.5 ns)
     - -0.181 to 0.196
     - -0.182 to 0.186

On round `eco22`'s own timing `u_addr_table` had 2 ps of room and
`u_bank5` missed by 7 ps; the routed wires of the swapped cells moved both
by under 10 ps. The window holds at both corners only for a narrow band
of slow leads on these two ports, which three fitting rounds (`eco18`,
`eco19`, `eco21` with `eco22`) have not held on routed wires; they stay
listed.

Rounds eco23 to eco25
---------------------

`signoff run signoff/swc_core.toml -j 8 --record` on round `eco22` failed
its electrical check: `fs_fcs[58]`, which `u_port1` drives to `u_port0`
beside it and to a buffer 760 um away, read 2.516 ns of slew at slow
against 2.507 (2.50 in the flow's own timing, before the partition's new
views). The run was stopped there. Round `eco23` gives each partition
output with a slew over 2.3 ns an 8x buffer at its pin (nine outputs).
On its extraction sign-off's timing, electrical and clock checks passed,
and the clock reports read as round `eco22`'s within 1 ps. Flat timing
then missed hold at the fast corner on three scan outputs (`scan_out[0]`
by 0.052 ns, `scan_out[7]` by 0.011, `scan_out[9]` by 0.004, in both
modes), which the top's timing on the views read met: their hold budget
counts from the mean arrival of the `core_clk` registers, which the later
partition clocks moved. The full run on round `eco23` was stopped in its
DRC. Round `eco24` puts a delay cell in place of each of those ports'
buffers (`eco_delay_output_ports`, as round `eco12` did for
`scan_out[8]`): `sg13g2_dlygate4sd2_1` for all three, with 1.7 to 2.4 ns
of setup slack at slow. On its extraction sign-off's timing and electrical
checks passed and flat timing read `scan_out[0]` at +0.020 ns and
`scan_out[9]` met, but `scan_out[7]` still 0.010 ns short at fast, in both
modes; the full run was stopped. Round `eco25` makes that port's cell a
`sg13g2_dlygate4sd3_1`.

Sign-off and the project's checks on round eco25
------------------------------------------------

`make final-link` pointed the top's link `final` at round `eco25`, and
`signoff run signoff/swc_core.toml -j 8 --record` at commit ebe7210 gives
SIGNOFF PASS with 30 checks in 33 minutes (DRC 1,991 s): setup +0.132 ns,
hold +0.060 ns, static IR drop 0.79% (9.48 mV on VDD), cell area
608,149 um2. The project's own checks on round `eco25`, on that run's
extraction and the partition's of its round `eco1`:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (`make flat-timing`)
     - passes in both modes at every corner: setup +0.101 ns (func,
       slow), hold +0.013 ns (fast)
   * - Flat hold report (`make hold-report`)
     - passes; hold buffers 0.25% of the partition's cell area and 0.97%
       of the top's
   * - Clock report (`make clock-report`)
     - the partition passes at every corner; the top's `core_clk` skew
       over registers and partitions passes (0.771 ns at slow, 0.560
       typical, 0.394 fast); the top SRAMs' lead misses the window on
       `u_bank5` at slow (0.311 to 0.502 ns) and on `u_addr_table` at fast
       (0.193 to 0.278 ns)
   * - Flat clock report (`make clock-flat`)
     - `core_clk` sinks within 0.763 ns at slow, 0.490 typical and 0.394
       fast (earliest `u_port3/u_desc_queue.u_macro/B_CLK` at 3.914 ns,
       latest `u_xbar.bank_q[296]` at 4.677 ns at slow); the `hclk`
       crossing within -0.182 to 0.187 ns at slow; the same two SRAM
       leads miss
   * - Utilization (`make utilization`)
     - misses: partition 59.9%, top 45.1%, against 54% and 52% within 3
       points
   * - Scan shift, four-state run (`make scan-shift xprop`)
     - the partition's 4 chains (4,477 flip-flops) and the block's 24
       (21,459) shift whole; every control output is known after reset
   * - NWell rules (`make nwell-check`)
     - no marker (the deck ran 958 s)
   * - Reset-state runs (`make reset-state`)
     - pass, on the RTL with the bench of commit c09950e
   * - Hand-off (`make handoff`)
     - writes the set in 3 minutes; its check fails on the same 12 items
       as run F2's (no insertion delay for `rx_clk0` to `rx_clk3` at each
       corner, listed in the README) and passes the rest

The top's rounds and checks ran at eight threads, the partition's at four.
The top's full runs on rounds `eco22` to `eco24` were stopped as above
and left no record; sign-off's run on round `eco19` (own folder, before
the partition's round) gave SIGNOFF PASS with 31 checks and is not
recorded either.
