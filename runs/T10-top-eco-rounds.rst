T10: ECO rounds eco2 to eco4 and the top's first full sign-off
===============================================================

Run T10 judges the first ECO round (`eco1`, run T9) with sign-off, takes
the top through three further rounds, and runs the top's first full
sign-off on round `eco3`. Every round ran at eight threads with
`flow/swc_core/eco.tcl` and its own edits (`flow/swc_core/edits_ROUND.tcl`,
procedures in `flow/swc_core/eco_edits.tcl`).

Round eco1 judged
-----------------

`signoff run signoff/swc_core.toml --record -j 7` on round `eco1` ended
every check but DRC, which was stopped after an hour, once round `eco3`
existed, to free its cores. Hold passed in both modes at every corner
(+0.030 ns at fast), the AHB outputs in the shift mode among them.
Setup and the electrical checks did not:

.. code-block:: text

   fail recovery/func/slow_1p08V_125C: -0.89281 ns, u_reset.delayed$_DFF_P_/Q to u_seg_manager.u_refcount.count[1386]$_DFFE_PN0P_/RESET_B; 502 of 1974 endpoints miss
   fail setup/func/slow_1p08V_125C: -1.5729 ns, u_port0/lkp_req to u_lookup.da_q[47]$_DFFE_PP_/D; 80 of 9812 endpoints miss
   fail slew/func/slow_1p08V_125C: 68 pins over; worst partition_antenna_537/A 4.611 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 32 pins over; worst wire12184/X 694.8 fF (at most 300)
   fail other/core_rst_n: core_rst_n: matches no crossing that an earlier entry has not taken

The round's own report had read -0.572 ns after repair. The resizer drops
the extracted parasitics of every net that it touches and then reads those
nets with no wire at all (EST-0027), so each move looks better than it is.
Both failing paths ran through 1x and 2x buffers that the round's
repair_design had put on heavy nets: `fanout12334` (`sg13g2_buf_1`) drove
295 fF at a slew of 1.86 ns on the lookup's request fanout, and
`fanout12102` 196 fF on the segment manager's reset. The crossing entry
that failed was the shift mode's entry for `core_rst_n`, which the shift
constraints no longer time since they hold the resets inactive (run T9's
flat shift-mode finding); it was removed.

The DRC parts that ended found the TM2.bR marker again and nothing else.

Rounds eco2 to eco4
-------------------

Each round starts from the round before, with sign-off's extraction of it.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits ahead of repair
     - Repair
     - Nets routed again, detailed route
     - Antenna loop
   * - eco2
     - narrow TopMetal2 strap, 35 TopVia2 cuts and its pin shape removed;
       both 2P RAMs' write clocks delayed from 1.86 to 3.70 ns by eight
       cells each; 16 weak buffers on failing paths sized up
     - 85 buffers and 25 cells resized for design rules, 7 cells resized for setup, 17 hold buffers
     - 328, 12 iterations, 13 minutes
     - 15 nets and 1 net, 34 diodes, two rounds
   * - eco3
     - 2 weak buffers sized up; an 8x buffer beside 15 gates on failing
       paths with output slews over 0.8 ns
     - 12 buffers and 16 cells resized for design rules, 7 cells resized for setup, 5 hold buffers
     - 142, 5 iterations
     - 5 nets, 9 diodes, one round
   * - eco4
     - 8x drivers and repeaters on the 24 nets over the slew and
       capacitance limits, 38 buffers; a tie cell moved beside its load;
       repair_design skipped
     - 1 cell resized and pins swapped on 3 for setup, no hold buffer
     - 83, 8 iterations
     - none needed

Round eco2's edits and the first try at round eco3's buffering were tried
on run T9's database with sign-off's extraction before the round ran: the
weak-buffer swaps alone took the round's view from -1.573 to -1.247 ns with
the nets' parasitics kept, since a swap keeps them. `insert_buffer` crashed
in `odb::_dbBlock::makeNewInstName` on this database, so the edits make
their cells with odb. The narrow strap is a 3 um VSS strap that the
floorplan's grid left over the SRAM row at y 2,470.5 to 2,473.5 um, 4.27 um
from the 6 um VDD strap above it.

Round eco3 signed off
---------------------

`signoff run signoff/swc_core.toml --record -j 8 --out
build/signoff/eco3_full` on round `eco3` (excerpt in
`excerpts/T10-eco3-signoff.txt`). Every check but DRC had ended after
1,588 s. Two of the deck's parts, the maximal rule set's front-end rules
and the latch-up rules, each at one thread, had not ended after 2 hours
55 minutes, when this record was written, so the run had written neither
its verdict nor its figures to `signoff.csv`.

.. code-block:: text

   OPEN  electrical   9 of 19 items passed
   fail slew/func/slow_1p08V_125C: 30 pins over; worst partition_antenna_641/A 3.242 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 15 pins over; worst wire12880/X 484 fF (at most 300)
   OPEN  slack        35 of 36 items passed
   fail setup/func/slow_1p08V_125C: -0.006682 ns, u_seg_manager.u_refcount.link_wdata[2]$_DFF_P_/Q to u_seg_manager.u_refcount.write_count[2]$_DFF_P_/D; 1 of 9812 endpoints miss

Every other check that had ended passed, LVS (1,588 s), equivalence,
gate-level simulation, crossings, IR drop, routing and antennas among
them. The DRC parts that had ended found only the NW.b1 markers described
below.

.. list-table::
   :header-rows: 1

   * - Sign-off, slow corner
     - Run T8
     - Round eco1
     - Round eco3
   * - Setup, worst (ns), failing endpoints
     - -1.982, 80
     - -1.573, 80
     - -0.007, 1
   * - Recovery, worst (ns)
     - +0.215
     - -0.893
     - met
   * - Hold, worst over modes and corners (ns)
     - -0.315
     - +0.030
     - met
   * - Pins over the slew limit
     - 933
     - 68
     - 30
   * - Pins over the capacitance limit
     - 45
     - 32
     - 15

Of the 24 nets behind the remaining electrical misses, 14 are driven by 1x
buffers that round eco3's own repair_design had inserted (`wire12879` to
`wire12885`, `fanout12828` to `fanout12888`), each at the driver's end of a
wire of up to 950 um, because the nets that repair adds carry no
parasitics in the round. Most of the others are partition outputs, NAND
and AOI gates and two flip-flops that drive long wires, several of them to
a partition pin and its antenna cell, and one is a tie cell 1,500 um from
the flip-flop whose reset it ties. Round eco4 repairs these
with its own edits and runs no repair_design.

Its first try stopped in legalization (DPL-0033): the moved tie cell kept
its master, so the round locked it where it overlapped its flip-flop. The
round now locks only cells whose master, place and orientation are all
unchanged.

Round eco4 judged
-----------------

`signoff run signoff/swc_core.toml --only timing,layout,lvs -j 6 -D
flow=.../eco4 --out build/signoff/eco4_parts` (excerpt in
`excerpts/T10-eco4-signoff-parts.txt`) passes every check that it ran.
Slack and electrical failed only on their pending rows, which nothing
failed under any more, and the rows were removed.

.. code-block:: text

   func slow_1p08V_125C setup 0.0010 hold 0.2557 slew 0 capacitance 0 fanout 0
   func fast_1p32V_m40C setup 2.4732 hold 0.0503 slew 0 capacitance 0 fanout 0
   shift fast_1p32V_m40C setup 17.9081 hold 0.0503 slew 0 capacitance 0 fanout 0
   figures: ... power_mw=253.18 period_ns=8.51 setup_slack_ns=0.001022 hold_slack_ns=0.050332
   PASS  lvs          12 of 12 items passed, 1346 s

The round has had no full run. Its DRC, logic and gate-level checks rest
on round eco3's full run; round eco4 adds 38 buffers and moves one tie
cell, and reroutes 83 nets.

DRC and the NWell rule
----------------------

On round eco3 the deck's parts that ended found only NW.b1, 2,322 times,
258 inside each of the nine 512x64 SRAMs; TM2.bR is gone with the narrow
strap. The markers come from the layout that sign-off checks
(`drc/checked.gds`), not from the flow's GDS. Sign-off replaces each kit
SRAM by a black box that keeps its NWell, most of Metal2 and Metal3 and
all of Metal4 upward, but drops Activ, poly, Cont, Via1 to Via3 and nearly
all of Metal1. The SRAM's NWell strips, 1.15 um
wide at a pitch of 2.81 um with 1.66 um of PWell between them, are tied
together through n-taps, contacts and the metal above, and without those
each strip counts as a net of its own. Run on the flow's GDS, the kit's
deck (table nwell) finds no marker on run T8's and on round eco3's layout,
and the kit's 1P SRAM alone with only its contacts removed reproduces the
258 markers exactly. `scripts/nwell_check.py` now runs the kit's deck on
the drawn GDS (`make nwell-check`, 1,476 s at three threads on round
eco3) and fails on any marker; its self-test on the SRAM without contacts
fails as it must.

The project's own checks
------------------------

On round eco3 (excerpt in `excerpts/T10-eco3-own-checks.txt`) and round
eco4 (`excerpts/T10-eco4-own-checks.txt`):

* Flat timing, with the shift constraints of run T9's finding, passes the
  shift mode's hold on every partition port. It misses setup at the slow
  corner on two paths from the crossbar's read select into a partition's
  transmit path (-0.223 ns on round eco4, `u_xbar.read_select[31]` to
  `u_port3/u_tx_path.br_data_q[29]`), which the views do not see: a
  `sg13g2_nand4_1` drives 109 fF there at a slew of 1.95 ns, and the
  partition's 1x input buffer 127 fF inside it. Round eco3's buffering
  took only gates on paths that failed at sign-off, so it left this one.
* Flat hold misses by 0.008 ns at the fast corner on three address pins
  of the partitions' descriptor-queue SRAMs (`u_port3/u_desc_queue.u_macro/B_ADDR[0]`),
  inside the partition, which met them by 0.032 ns alone (run P9). The
  partition's hold margin does not cover the top's clock at its pins.
* Hold buffers take 0.34% of the partition's and 0.84% of the top's cell
  area.
* The flat clock report finds the `core_clk` sinks across the block within
  1.11 ns at slow, 0.65 ns at typical and 0.50 ns at fast (2.56, 1.62 and
  1.19 ns on run T8), since the write clocks now arrive with the read
  ports. The slow corner still misses the plan's 0.8 ns.
* The clock report still finds SRAM leads outside 0.2 to 0.5 ns at every
  corner, as on run T8.
* The top's 24 scan chains shift, and no control output is unknown after
  reset, on both rounds.
* Utilization is 45.1% at the top.
* The flat clock report on round eco4 also finds the partitions'
  descriptor-queue SRAMs leading by 0.197 to 0.200 ns at the fast corner,
  up to 3 ps under the window, where the partition alone meets it by 3 ps.

Stricter antenna deck
---------------------

The kit's antenna deck, changed as sign-off's notes on closing describe so
that a diode earns no credit, ran on round eco4's GDS in about 45 minutes
(excerpt in `excerpts/T10-eco4-antenna-strict.txt`; the changed deck is
made from the kit's by three `sed` edits and is not kept). It writes 58
markers over the cumulative ratio of 200 (a buffer's input shows two
markers, a flip-flop's six), twelve of them over 220 and up to 459, on
six cells. Sign-off's antenna check and the router's pass on the same
layout. This record first counted the 58 markers as 29 gates, with one
inside a partition; run T11 maps round eco6's markers to their cells, and
the same six cells over 220 are three partition input buffers inside the
partitions, two buffers just above the partitions' north edge and one
link-RAM input.
