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

Round `eco1` starts on the base's extraction from -2.414 ns worst setup
slack (TNS -63.2 ns) and ends its repair at -1.260 ns (TNS -8.1 ns), with
hold at +0.053 ns (run F2: from -3.00 ns to -2.39 ns, TNS -16.8 ns). Its
detailed route of the whole top was running when this record was last
written, and the later rounds had not started.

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

Not run
-------

The ECO rounds of this run, its top sign-off, the project's own checks on
the top and `make handoff` had not run when this record was written.
