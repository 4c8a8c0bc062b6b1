T12: the top's SRAM leads and partition clock pins trimmed by ECO
==================================================================

Run T12 adds ECO rounds `eco7` to `eco10` to the top, on round `eco6` of
run T11. They move the partitions' `core_clk` pins together and
give the read registers of every top SRAM one arrival, with the SRAM clock
pin just under 0.5 ns ahead of them. Each round ran at eight threads with
`flow/swc_core/eco.tcl` and its own edits, on sign-off's extraction of
the round before (`signoff run --only` with the slack, electrical, clocks
and layout checks, `--out build/signoff/ROUND_parts`). Round `eco10` is the
top's final database.

The cause
---------

On round `eco6` the flat clock report found the `core_clk` sinks spread
over 1.40 ns at the slow corner, against 0.8 ns, and the clock report
found 19 SRAM leads outside 0.2 to 0.5 ns over the three corners (run
T11). A probe of sign-off's extraction at the slow corner showed where the
spread came from:

.. code-block:: text

   u_port2 registers   3.479 to 3.653 ns   descriptor queue A_CLK 3.055 ns
   u_port1 registers   3.589 to 3.762 ns   descriptor queue A_CLK 3.166 ns
   u_port3 registers   3.973 to 4.146 ns
   u_port0 registers   4.068 to 4.241 ns
   top registers       3.957 to 4.458 ns   the latest 0.1 ns all SRAM read registers
   top SRAM clocks     3.617 to 3.957 ns

The inner two partitions' pins had arrived about 0.5 ns before the outer
two since round `eco5` gave each pin a driver, and the descriptor queue's
write clock, 0.56 ns ahead of its partition's registers, was the block's
earliest sink. At the top, the read registers of each SRAM sat on 14 to 19
leaf groups of one to five registers. Each group was uniform within 3 ps,
but the groups spread over up to 0.25 ns, behind buffers that the tree
hook had chosen on estimated wires.

The lead shrinks by 2.1 to 2.6 times from the slow to the fast corner,
since the register and SRAM branches diverge at the clock root and differ
by several cells. So the window of 0.2 to 0.5 ns holds at every corner
only for a lead of about 0.47 to 0.50 ns at the slow corner, and only if
all read registers of an SRAM arrive within about 0.02 ns of each other.

Rounds eco7 to eco10
--------------------

Round `eco7` (`flow/swc_core/edits_eco7.tcl`) delays the pins of
`u_port1`, `u_port2` and `u_port3` toward `u_port0` with a delay cell in
front of each pin's driver. It takes out the 103 buffers that stood in
front of single groups of read registers and gives every group cells of
its own, chosen from a ladder of buffers and delay cells, one or two a
group and 285 in all, so that every group arrives at 4.40 ns at the slow
corner. Each SRAM clock pin is then tuned on its own delay chain to lead
the latest group by 0.49 ns. Since the later partition clocks broke
setup on three scan outputs of `u_port1` and `u_port2`, five partition
outputs on failing paths get an 8x buffer beside the pin, and three hold
delay cells on failing setup paths are stepped down where hold keeps
0.1 ns.

The round's own timing sees no wire on the nets that it adds. The first
try of round `eco7` also stepped down the two partition pins' delay
cells as if they were hold cells, since the step-down did not yet skip
clock nets. Fixed, the round was run again:

.. code-block:: text

   edits: u_port1/core_clk from 2.218 to 2.726 ns, aim 2.700            (round's view)
   clock_report: u_port1/core_clk at 2.950 ns, its registers at 4.741   (extracted)

The pins came out 0.2 to 0.25 ns later than aimed, and the read register
groups up to 0.2 ns later, so every SRAM led by more than 0.5 ns at the
slow corner. Round `eco8` (`edits_eco8.tcl`) therefore tunes the round's
cells on its extraction by swapping them along the ladder, which keeps
every net and its extracted wires. A lone cell whose ladder steps straddle
the aim gets a 16x partner (28 of them), and the upper of two cells is
taken out where even the fastest pair arrives late (8). The partition pins
go 0.1 ns after the earliest, so that the descriptor queues' write clocks
stay within 0.8 ns of the top's read registers at 4.40 ns. The partner
cells are new nets again, and the partition pins came out at 2.84 to
3.06 ns where 2.78 ns was aimed. Round `eco9` (`edits_eco9.tcl`) tunes
the pins again by swaps alone and repairs hold, and round `eco10`
(`edits_eco10.tcl`) tunes the read register groups and the SRAM clock
pins again by swaps alone. A round that only swaps cells reads its
result well: round `eco9` aimed its pins at 2.839 to 2.903 ns and they
came out at 2.839 to 2.910 ns.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells new, resized or moved
     - Nets routed again
     - Hold buffers
     - Antenna loop
   * - eco7
     - 325
     - 511
     - 9
     - one round
   * - eco8
     - 241
     - 390
     - 6
     - one round
   * - eco9
     - 11
     - 19
     - 3
     - one round
   * - eco10
     - 128
     - 212
     - 0
     - none needed

Each round took 10 to 12 minutes to GDS, and sign-off in parts on it
10 to 15 minutes.

Results
-------

All on sign-off's extraction of each round (`clock_flat.tcl`,
`make clock-report`, and sign-off in parts):

.. list-table::
   :header-rows: 1

   * - Check
     - eco6 (run T11)
     - eco7
     - eco8
     - eco9
     - eco10
   * - Partition pins at slow, `u_port0` to `u_port3`
     - 2.70, 2.22, 2.11, 2.61 ns
     - 2.68, 2.95, 2.90, 2.90 ns
     - 2.90, 3.06, 2.99, 2.84 ns
     - 2.91, 2.84, 2.86, 2.84 ns
     - as eco9
   * - Flat `core_clk` spread, slow / typical / fast
     - 1.40 / 0.86 / 0.62 ns
     - 0.97 / 0.54 / 0.39 ns
     - 0.84 / 0.57 / 0.42 ns
     - 0.69 / 0.52 / 0.42 ns
     - 0.69 / 0.52 / 0.42 ns
   * - Top SRAM leads outside 0.2 to 0.5 ns, slow / typical / fast
     - 6 / 2 / 11
     - 11 / 0 / 2
     - 6 / 0 / 7
     - 2 / 0 / 9
     - 6 / 0 / 7
     - 2 / 0 / 9
   * - Leads at slow, fast
     - 0.20 to 0.62, 0.08 to 0.27 ns
     - 0.47 to 0.68, 0.19 to 0.29 ns
     - 0.43 to 0.53, 0.18 to 0.25 ns
     - 0.41 to 0.52, 0.19 to 0.25 ns
     - 0.43 to 0.53, 0.18 to 0.25 ns
     - 0.41 to 0.52, 0.19 to 0.25 ns
   * - Sign-off setup at slow, hold at fast
     - +0.045, +0.055 ns
     - +0.046, -0.098 ns (9 endpoints into `u_port2`)
     - +0.046, -0.129 ns (7 endpoints into `u_port1`)
     - +0.047, +0.020 ns
     - +0.047, +0.020 ns

On round `eco10` the flat `core_clk` spread passes at every corner
(0.69, 0.52 and 0.42 ns against 0.8), and so do the clock report's
insertion (4.70 ns at most, over the top's registers and the partitions
through their views) and skew (0.74 ns at slow). The 11 SRAM leads that
miss lie within 0.015 ns of the window: `u_free_ram` and `u_link_ram`
lead by up to 0.509 and 0.515 ns at slow, and nine ports lead by as
little as 0.185 ns at fast; at typical every lead is inside. Within one
SRAM the read registers still spread by 0.01 to 0.07 ns at slow, since
some groups have no cell of their own or already the fastest, and the
lead shrinks 2.2 to 2.6 times from slow to fast, so no choice of the
SRAM clock pin alone meets both corners for most ports. `u_free_ram`
and `u_link_ram` shrink 2.6 times, which leaves no lead at slow that
holds at fast.

Sign-off in parts on round `eco10` (excerpt in
`excerpts/T12-signoff-parts.txt`) passes every check that it ran:

.. code-block:: text

   func slow_1p08V_125C setup 0.0469 hold 0.2552 slew 0 capacitance 0 fanout 0
   func fast_1p32V_m40C setup 2.3800 hold 0.0200 slew 0 capacitance 0 fanout 0
   shift fast_1p32V_m40C setup 17.9070 hold 0.0433 slew 0 capacitance 0 fanout 0
   ir drop 0.572 % (VSS), 6.86 mV

The project's own checks on round `eco10` (excerpt in
`excerpts/T12-eco10-own-checks.txt`): flat timing passes both modes at
every corner (setup +0.047 ns, hold +0.015 ns), and so does the hold
report (hold buffers 0.34% of the partition's and 0.96% of the top's cell
area); the scan shift simulation passes all 24 chains, the four-state run
finds every control output known after reset, and utilization stays at
58.9% and 45.3%.

What was not run on round `eco10`: sign-off's DRC (its maximal front-end
part took 2 h 32 min and its latch-up part over four hours on round
`eco6`), the NWell check and the full run with `--record`. Sign-off's
other checks ran in a second part on round `eco10` (`--only
lock,design,size,structure,equiv,crossings,bench,coverage,mutants,gatesim,rtl,lvs`,
at commit 2b6911c) and passed, LVS among them (same excerpt).

Weaknesses seen
---------------

* The rounds' own timing sees no wire on the nets that they add, so
  every round that adds a clock cell needs a round of swaps after it.
* `route.guide` grows with each round, since a round reads the guides of
  the round before into a database that already holds them, and writes
  both: 15 MB after the flow, 112 MB after round `eco6`, 794 MB after
  round `eco9` and 1.57 GB after round `eco10`, with the database at
  1.67 GB. A further round should clear the guides before it reads them.
  This was found after round `eco9` and not changed, since it changes
  every round's routing.
* The window of 0.2 to 0.5 ns at every corner is met by few of the top's
  SRAM ports. A tree that clocks each SRAM and its read registers from
  one local branch, with the lead made by cells of one kind, would shrink
  the spread and hold the ratio.

Full sign-off on round eco6, again
----------------------------------

`signoff run signoff/swc_core.toml --record -j 8 --out
build/signoff/eco6_full2` on round `eco6` (commit 910f693), started at
the beginning of this run while the rounds above were built. Every check
but DRC passed within 997 s (LVS the last), with the same figures as in
run T11. Of the DRC parts, seven ended within 50 minutes and the maximal
rule set's front-end part after 9,085 s, and they found the 2,322 NW.b1
markers of sign-off's black-box view of the kit SRAMs and nothing else.
The latch-up part had not ended after four hours when this record was
written.

End of the run: checks on round eco10 whose reports were lost
-------------------------------------------------------------

Late in run T12 these were started on round `eco10` (commit a580f1c) and
on round `eco6`. The build machine was then shut down and replaced before
their reports were committed, so no excerpt of them exists; the figures
below are as read from their reports and logs while they ran, and none of
them is recorded in `signoff.csv`.

* `make nwell-check` on round `eco10`'s GDS: passed, no NWell marker, in
  1,011 s.
* `signoff run signoff/swc_core.toml --record -j 8` on round `eco10`:
  every check but DRC and the routing check passed. The routing check
  ended in an error, "openroad exited with -9" with no output: the
  process was killed, most likely for memory, since it loads the 1.67 GB
  database with its 1.57 GB of guides while the DRC parts ran beside it
  on the 47 GB machine. Of the DRC parts, `back`, `extra1`, `extra2` and
  `extra5` ended with no marker; the others had not ended when the
  machine was shut down. So this run too has no verdict.
* The full run on round `eco6` above: its latch-up part (`extra4`) had
  still not ended after about 4 h 50 min when the machine was shut down.
* The kit's antenna deck made stricter (run T11) on round `eco10`'s GDS,
  as on round `eco9`'s: it stopped making progress at rule Ant.i and was
  stopped, so the strict antenna figures stay those of round `eco6`.

The replacement machine came without the build folder. Every database of
runs P9 to T12 is rebuilt from the committed files by `make final-top`
(the partition, its views, the top and the ten rounds), which takes more
than one working session; `scripts/restamp.py` dates a new checkout's
files by their last commit, so that the rebuild goes on from the last
stage that ended rather than from the start.
