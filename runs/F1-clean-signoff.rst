F1: make signoff from a clean checkout
======================================

The build machine was replaced again without its build folder, so the
build started empty. Run F1 is `make signoff` on a clean clone of commit
725654f, with the build folder linked from `/var/cache`, started at
19:26 UTC on 23 December. It rebuilds the partition from RTL to GDS, writes its views
one corner per session, builds the top to GDS, runs the 13 ECO rounds
(`make final-top`), and then runs `signoff run` on both configurations
and the project's own checks. Excerpts are in
`excerpts/F1-clean-signoff.txt`.

The build's stop ended the first pass during round `eco9`. From 01:15
UTC on 24 December, `make signoff` was taken up in the same clone, pulled
to later commits, and went on from round `eco9` once two faults in taking
a build up again were mended (below). The rebuilt round `eco13` then failed one
pin at sign-off, and so did round `eco14`, which mended it; rounds `eco14`
and `eco15` were added for them. The last full pass of `make signoff` ran
at commit 653f1f1 with `eco14` as the last round, and sign-off's full
configuration then ran on round `eco15` at commit bf9a695.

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
a folder without the locked limits beside it. The partition's sign-off
step of `make signoff` (`signoff run signoff/swc_port.toml`, all cores)
ran twice more, at commits 7571573 and 653f1f1, and gave SIGNOFF PASS with
29 checks each time, the lock check among them, and the same figures.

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

A second detailed route of the rebuilt base on the same machine, from
the same `5_1_grt.odb` at eight threads in a folder of its own (a probe,
stopped after eleven iterations), gave run F1's violation counts after
every one of those iterations (39,951, 14,981, 13,737, 2,287 and so on to
383). So the route repeats on one machine, and the parting from run T16
came with the change of machine. Whether the host or the build of the
tool caused it was not found: the records of run T16 do not name the
tool's version.

So the top's layout is not bit-for-bit the one that runs T16 to T18
signed off. The ECO rounds name the cells and nets that they edit, and
these names come from placement and the clock tree, which did repeat; but
their repairs were sized on run T16's wires, and the margins of round
`eco13` were small (hold +0.041 ns, the worst pin 299.7 fF against
300 fF, slew 2.492 ns against 2.507 ns). Whether the rebuilt rounds keep
SIGNOFF PASS is what the rest of this run decides.

Taking the build up again
-------------------------

The first try to take the stopped build up again wrote the partition's
views anew and merged the base's GDS again, and would have run every
round again from `eco1`:

* `make signoff` called the phony target `views`, which always writes
  them, and the top's synthesis depends on the view libraries through
  the flow's `YOSYS_DEPENDENCIES`. It now asks for
  `build/flow/swc_port/views/swc_port.lef`, which the slow corner's
  session writes last and which is rebuilt only when the partition's
  database is newer (commit 28352c1). The fast view, written again from
  the same database before the run was stopped, came out at the same
  size (662,023 bytes) and was dated back to the first pass. Its content
  could not be compared, since the new file had replaced the old.
* The flow's GDS merge depends on the phony `check-klayout`, so every
  call of the finish step merges the GDS again and dates it now. A round
  was judged against the GDS of the round before, so all thirteen would
  have run again. A round is now judged against the database and
  constraints that it reads from the round before (commit a2bbb2e).

The try also emptied `build/signoff/base`, sign-off's extraction of the
base, which only round `eco1` reads. `make eco-top` for each round then
printed "is newer than its inputs, not run again" up to round `eco8`, and
"is repaired, going on with its detailed route" for round `eco9`.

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
   * - `eco9`
     - 11, 22
     - 0
     - +0.52, 0
   * - `eco10`
     - 105, 174
     - 1
     - +0.52, 0
   * - `eco11`
     - 8, 12
     - 0
     - +0.52, 0
   * - `eco12`
     - 58, 91
     - 0
     - +0.52, 0
   * - `eco13`
     - 83, 140
     - 25
     - +0.54, 0
   * - `eco14`
     - 4, 6
     - 0
     - +0.54, 0
   * - `eco15`
     - 25, 62
     - 8
     - +0.54, 0

Round `eco6` changed one cell here: most of its edits mend pins that
sign-off failed on run T17's round `eco5`, and on the rebuilt wires they
found little to mend. Round `eco7` balances the partition clock pins and
trims the SRAM read groups by name, and its log shows it acting on the
rebuilt layout (for example `u_bank0` read registers moved from 4.029 to
4.158 ns to 4.376 to 4.408 ns, lead 0.464 to 0.497 ns, estimated before
routing). Rounds `eco9` to `eco12` ended at 01:28 to 02:01 UTC.

Round `eco13` stopped in its edits. Its delay of the earliest `core_clk`
registers has a guard on the number of clock nets that it buffers, three
on run T18's layout, and the rebuilt one has four (five registers at
3.794 to 3.807 ns, before the floor of 3.82 ns):

.. code-block:: text

   [ERROR FLW-0942] edits: 4 nets with core_clk registers before 3.82 ns, more than the round's 3

The guard now allows four (commit 7571573), which changes nothing on run
T18's layout, and the round ended at 02:33 with the four new buffers at
3.927 to 3.938 ns.

Sign-off on round eco13
-----------------------

`make signoff` (second pass, at commit 7571573) ran the partition's
sign-off (SIGNOFF PASS, 29 checks) and then `signoff run
signoff/swc_core.toml` on round `eco13`:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 270 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire11989/X 301.9 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst wire11989/X 301.9 fF (at most 300)
   PASS  drc          3 of 3 items passed, 2869 s
   figures: ... cell_area_um2=6.0522e+05 wire_length_um=7.3319e+06 power_mw=255.69 period_ns=8.51 setup_slack_ns=0.036645 hold_slack_ns=0.047669 ...
   SIGNOFF FAIL swc_core (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

Every other check passed, DRC with the kit's main rules and LVS among
them. Against run T18's `eco13`, setup fell from +0.085 to +0.037 ns at
the slow corner and hold rose from +0.041 to +0.048 ns at the fast one.
`wire11989` is a 1x buffer on the partition output `lkp_vid[22]`, whose
Liberty limit is 0.30 pF. That pass was stopped at its first own check,
since a new round was needed.

Rounds eco14 and eco15
----------------------

Round `eco14` (commit 653f1f1) drives every net over the slew or
capacitance limit as round `eco4` does: `wire11989` became an 8x buffer
with two 8x repeaters toward its loads, 4 cells and 6 nets, routed with no
violation. The third pass of `make signoff`, at commit 653f1f1, took every
round up to `eco14` as built, ran the partition's sign-off again (SIGNOFF
PASS, 29 checks), and failed the top's on one other pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 247 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire11998/X 307 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst wire11998/X 307 fF (at most 300)

The third pass ran to its end in 2 hours 34 minutes and counted four
failed steps: the top's sign-off, the clock report, utilization and the
flat clock report. The last three are the targets in `signoff/pending`,
with round `eco14`'s figures within a picosecond of round `eco15`'s
below (the link RAM's lead at slow, 0.500 ns in both, is just over the
window on `eco14` and just inside it on `eco15`). Flat timing, the flat hold report, the scan
shift, the four-state run, the NWell check and the reset-state runs
passed.

`wire11998` is the 1x buffer on the next partition output, `lkp_da[75]`,
and drove less than 300 fF on round `eco13`, so the repeaters' new wires
beside it pushed it over. A probe on sign-off's slow extraction of round
`eco14` (OpenROAD, `set_max_capacitance 0.285` on the design, then back to
100 so that the Liberty limits rule again) lists 26 single-drive cells
over 95% of their 0.30 pF limit: 23 1x buffers on partition outputs
(`wire11997` at 0.2996 pF, `wire11990` at 0.2991, `wire11964` at 0.2990)
and three flip-flops of the segment manager (up to 0.2942 pF). Any round
that routes beside them can push one over. Round `eco15` (commit
bf9a695) gives each its 2x version, whose limit is 0.60 pF. It resized
25 cells (the round's own view put the last under 95%) and routed 62 nets
with no violation after one antenna round of 8 diodes. Setup and hold in
the round's view stayed at +0.037 and +0.051 ns.

Sign-off on round eco15
-----------------------

`signoff run signoff/swc_core.toml -D
flow=build/flow/swc_core/results/ihp-sg13g2/swc_core/eco15 --out
build/signoff/core_eco15 --record -j 8`, at commit bf9a695, beside the
third pass's own checks, took 50 minutes (DRC 2,969 s):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 529 s
   PASS  slack        36 of 36 items passed, 532 s
   PASS  lvs          12 of 12 items passed, 1559 s
   PASS  drc          3 of 3 items passed, 2969 s
   figures: ... cell_area_um2=6.0539e+05 wire_length_um=7.3331e+06 power_mw=255.69 period_ns=8.51 setup_slack_ns=0.036693 hold_slack_ns=0.051358 ...
   SIGNOFF PASS swc_core: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T18, `eco13`
     - Run F1, `eco13`
     - Run F1, `eco15`
   * - Setup, slow (ns)
     - +0.085
     - +0.037
     - +0.037
   * - Hold, fast (ns)
     - +0.041
     - +0.048
     - +0.051
   * - Worst capacitance (fF, limit 300)
     - 299.7
     - 301.9
     - 288.8
   * - Worst slew, slow (ns, limit 2.507)
     - 2.492
     - 2.479
     - 2.479
   * - IR drop on VDD
     - 0.76%
     - 0.76%
     - 0.76%
   * - Verdict
     - PASS
     - FAIL (electrical)
     - PASS

The worst setup path runs from
`u_seg_manager.u_refcount.link_wdata[3]` to
`u_seg_manager.u_refcount.write_count[0]`. The figures went to
`runs/signoff.csv`.

The project's own checks on round eco15
---------------------------------------

Run one by one from the Makefile's targets, with `build/signoff/core_eco15`
as the top's sign-off folder (`CORE_OUT`, and a folder of links as
`SIGNOFF_OUT` for the clock report) and scratch folders of their own, so
that they did not meet the third pass's own checks on round `eco14`, which
ran at the same time. The reset-state runs read only the RTL and ran in
the third pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Round `eco15`
   * - Flat timing
     - passes; setup +0.037 ns (func slow), hold +0.051 ns (func fast)
   * - Flat hold report
     - passes; hold buffers 0.34% (partition) and 0.96% (top)
   * - Clock report, `core_clk` skew over registers and partitions
     - 0.752, 0.564, 0.454 ns at slow, typical, fast (limit 0.8)
   * - Clock report, top SRAM leads
     - 3 of 11 ports over 0.5 ns at slow (0.431 to 0.508), typical
       passes (0.269 to 0.424), 4 under 0.2 ns at fast (0.181 to 0.370)
   * - Flat clock report, `core_clk` sinks
     - 1.101, 0.769, 0.595 ns at slow, typical, fast (limit 0.8)
   * - Utilization
     - partition 58.9%, top 45.1% (targets 54% and 52%)
   * - Scan shift
     - every chain of both levels passes
   * - Four-state run
     - every control output of both levels is known after reset
   * - NWell rules
     - no marker (the deck ran 1,445 s)

The flat clock report names the earliest `core_clk` sink at every corner:
the write clock pin of a partition's descriptor-queue SRAM, at 3.495 ns
(`u_port0`) at slow, 2.207 and 1.489 ns (`u_port2`) at typical and fast,
against the latest register at 4.596 ns
(`u_xbar.bank_q[372]`) at slow. Run T18's earliest pin (3.457 ns) was
never named, and this pin is a likely one. The partition's tree leaves that write-only port
about 0.9 ns after the partition's clock pin, ahead of its registers, and
the partition's own clock report counts only registers in its skew.

Stricter antenna deck
---------------------

The kit's antenna deck, changed by the three `sed` edits of sign-off's
notes on closing (the changed copy is written outside the repository and
not kept), ran on the GDS of rounds `eco13`, `eco14` and `eco15` in 39,
37 and 42 minutes. All three give the same 186 markers on 44 gate polygons, which make 18
cells, 8 of them over a cumulative ratio of 220 (run T11 on round `eco6`:
64 markers, 18 cells, six over 220). A probe mapped each marker to the
cell whose outline holds it, in the top's database or, inside a
partition, in the partition's:

.. list-table::
   :header-rows: 1

   * - Ratio
     - Cell
     - Net at the gate
   * - 355.4
     - `wire11950` (2x buffer)
     - `bw_addr[21]`
   * - 297.8
     - `fanout11844` (1x buffer)
     - `bw_data[184]`
   * - 295.8
     - `wire12016` (2x buffer)
     - `bw_data[124]`
   * - 258.8
     - `input4320` inside `u_port2`
     - `fsi_seg[3]`
   * - 239.5
     - `load_slew11127` (8x buffer)
     - `fs_length[31]`
   * - 239.0
     - `input4154` inside `u_port3`
     - `fsi_fcs[16]`
   * - 238.5
     - `input4170` inside `u_port1`
     - `fsi_fcs[30]`
   * - 228.5
     - link RAM `u_link_ram.u_macro`
     - an input pin, not resolved to one

The other ten lie between 200.2 and 214.6, under the 220 that sign-off's
notes let stand. Sign-off's antenna check and the router's own check pass
on the same layouts.

Flat clock report on the rebuilt base
-------------------------------------

The flat clock report now names the earliest and latest sink of each
clock (commit 6bbbf94). Run on the rebuilt base before its ECO rounds
(`PORT_OUT=build/signoff/port_s14 CORE_OUT=build/signoff/base
CORNERS=slow`, a probe, not a sign-off figure), it names
`u_free_ram.u_macro/A_CLK` at 1.760 ns as the earliest `core_clk` sink,
which round `eco2` moves to about 3.5 ns, and
`u_xbar.bank_q[301]` at 4.580 ns as the latest. Round `eco15`'s
earliest sink is named above.
