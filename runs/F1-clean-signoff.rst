F1: make signoff from a clean checkout
======================================

The build machine was replaced again without its build folder, so the
build started empty. Run F1 is `make signoff` on a clean clone of commit
725654f, with the build folder linked from `/var/cache`, started at
19:26 UTC. It rebuilds the partition from RTL to GDS, writes its views
one corner per session, builds the top to GDS, runs the 13 ECO rounds
(`make final-top`), and then runs `signoff run` on both configurations
and the project's own checks. Excerpts are in
`excerpts/F1-clean-signoff.txt`.

Status of this record: it was last brought up to date at 00:59 UTC, with
rounds `eco1` to `eco8` ended (their GDS at 00:42 and 00:54 for the last
two) and round `eco9` running. Sign-off and the project's own
checks on the rebuilt top had not run yet; the build's stop ends the
run there, and `make signoff` takes it up from the last round that ended.
The figures of the top that the README gives remain those of run T18.

Partition
---------

`make gds-port` at four threads took about 35 minutes (detailed routing
22 minutes, against 12 in run P10; this machine is slower). The three
views were written in sessions of their own. Their clock-to-output
delays, read from the first entry of each output arc's `cell_rise`
table, are 0.96 to 1.38 ns in the fast view, 1.40 to 2.03 ns in the
typical view and 2.19 to 3.16 ns in the slow view, so the fast view
carries fast delays.

`signoff run signoff/swc_port.toml -j 6 --out build/signoff/port_s14`
(signoff 1.6d, without `--record`), run beside the top's flow, gives
SIGNOFF PASS with 28 checks, DRC with the kit's extra rules, LVS,
antennas, equivalence and the gate-level runs among them:

.. code-block:: text

   figures: ... cell_area_um2=5.566e+05 wire_length_um=1.5824e+06 power_mw=44.956 period_ns=8.51 setup_slack_ns=0.14793 hold_slack_ns=0.032257 ...
   SIGNOFF PASS swc_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Setup and hold slack, cell area, wire length and power are those of runs
P9 and P10, so the partition flow repeats from a clean checkout. The
lock check was not applicable in this run only because the clone sat in
a folder without the locked limits beside it; the partition's sign-off
step of `make signoff` runs it again with them.

Top base
--------

Synthesis, floorplan, placement, clock tree and global route of the top
repeat run T16's rebuilt base exactly: placement area 520,064 um2, the
same partition clock drivers and balance figures, 111 hold buffers after
the tree, 19 after global route, and 8,241,559 um of global wiring.

Detailed routing does not repeat. At the same eight threads its first
iteration left 39,951 violations against run T16's 39,985, and the two
routes part from there: the first pass reached no violation at iteration
19 in both, but this one then had 159 antenna violations where run T16
had none, ran five antenna rounds and ended with one. The stage took
78 minutes (run T16: 40). The flow's final report reads -1.93 ns worst
setup slack and -23.81 ns in all (run T16: -2.01 and -26.56) before the
ECO rounds, on the flow's nominal extraction.

So the top's layout is not bit-for-bit the one that runs T16 to T18
signed off. The ECO rounds name the cells and nets that they edit, and
these names come from placement and the clock tree, which did repeat; but
their repairs were sized on run T16's wires, and the margins of round
`eco13` were small (hold +0.041 ns, the worst pin 299.7 fF against
300 fF, slew 2.492 ns against 2.507 ns). Whether the rebuilt rounds keep
SIGNOFF PASS is what the rest of this run decides.

ECO rounds
----------

Each round runs on sign-off's extraction of the round before, at eight
threads. From one round's GDS to the next took 11 to 24 minutes (round
`eco1`, which repairs most, 76 minutes from the base's GDS). The flow's
final report of each round (nominal extraction, not sign-off's) read:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed, nets routed again
     - Antenna diodes
     - Worst setup, all setup (ns)
   * - `eco1`
     - 790, 1,538 (run T16: 785, 1,560)
     - 306
     - -1.51, -8.34
   * - `eco2`
     - 146, 341
     - 17
     - -1.41, -6.52
   * - `eco3`
     - 55, 157
     - 8
     - +0.44, 0
   * - `eco4`
     - 63, 96
     - 6
     - +0.30, 0
   * - `eco5`
     - 45, 94
     - 6
     - +0.52, 0
   * - `eco6`
     - 1, 2
     - 0
     - +0.52, 0
   * - `eco7`
     - 369, 582
     - 11
     - +0.52, 0
   * - `eco8`
     - 274, 440
     - 0
     - +0.50, 0

Round `eco6` changed one cell here: most of its edits mend pins that
sign-off failed on run T17's round `eco5`, and on the rebuilt wires they
found little to mend. Round `eco7` balances the partition clock pins and
trims the SRAM read groups by name, and its log shows it acting on the
rebuilt layout (for example `u_bank0` read registers moved from 4.029 to
4.158 ns to 4.376 to 4.408 ns, lead 0.464 to 0.497 ns, estimated before
routing).

Flat clock report on the rebuilt base
-------------------------------------

The flat clock report now names the earliest and latest sink of each
clock (commit 6bbbf94). Run on the rebuilt base before its ECO rounds
(`PORT_OUT=build/signoff/port_s14 CORE_OUT=build/signoff/base
CORNERS=slow`, a probe, not a sign-off figure), it names
`u_free_ram.u_macro/A_CLK` at 1.760 ns as the earliest `core_clk` sink,
which round `eco2` moves to about 3.5 ns, and
`u_xbar.bank_q[301]` at 4.580 ns as the latest. The earliest sink of
round `eco13` (3.457 ns in run T18) will be named by this run's own
checks.
