# boninite-swc

boninite-swc is the cut-through switching core `swc_core` of a four-port
2.5 Gb/s industrial Ethernet switch in IHP SG13G2. Frames from four PCS
receivers are stored in a shared buffer of 512 segments of 64 bytes in
eight SRAM banks, and each frame is forwarded to its destinations as soon as
its destination address and VLAN tag are in. The design has two levels: the
port partition `swc_port`, hardened once and placed four times, and the top,
which holds the buffer, the address table, the segment manager and an
AHB-Lite subordinate. The core runs at 117.5 MHz.

![Top after its last ECO round](doc/figures/top_final.png)

The picture, drawn by `scripts/layout_picture.py`, shows the routed top
after its last ECO round on the base rebuilt at a placement density of
0.32 (round `eco10`, run T17): the four partitions
along the south edge, the eight banks, the address table, the link RAM and
the free-list RAM turned with their pins facing west behind 70 um register
columns, and the top's own logic in the band between them (crossbar red,
lookup green, segment manager blue, registers and AHB purple). The routed
partition (run P9) is in `doc/figures/port_final.png`, and the top after
its global route (run T8) in `doc/figures/top_route.png`, and the top
rebuilt on the current partition after its global route (run T13) in
`doc/figures/top_route_t13.png`. The routed base of run T14, placed at a
density of 0.50, is in `doc/figures/top_base_t14.png`, and the routed base
of run T16, placed at 0.32, in `doc/figures/top_base_t16.png`.

## Status

The design is **not signed off**. The partition is: run P9 builds it from
RTL to GDS and `signoff run signoff/swc_port.toml` gives SIGNOFF PASS with
all 28 checks that apply, DRC, LVS, antennas, equivalence, gate-level
simulation and timing in both modes at every corner among them. Rebuilt
from RTL on the replacement machine (run P10), it passes again under
signoff 1.6d with 29 checks, its figures within 2% of run P9's record
and its slack equal to it.

The top is built to GDS and then repaired on its routed database by ten
ECO rounds (`make final-top`, runs T9 to T12). Round `eco5` gives each
partition's `core_clk` pin a driver of its own. Rounds `eco7` to `eco10`
bring the four partition pins within 0.08 ns of each other and give the
read registers of each top SRAM delay cells of their own, tuned on
sign-off's extraction to one arrival, with the SRAM clock pin just under
0.5 ns ahead of them (run T12). On round `eco10` sign-off's timing passes
in both modes at every corner, with setup +0.047 ns at the slow corner,
hold +0.020 ns at the fast corner and no pin over a limit. Flat timing of
the joined levels passes in both modes at every corner (+0.047 ns setup,
+0.015 ns hold), and the block's `core_clk` sinks meet within 0.69 ns at
slow, 0.52 ns at typical and 0.42 ns at fast.

On round `eco10` sign-off has run every check but DRC, in two parts
(`--only`), and every one passed: logic, equivalence, crossings, bench,
coverage, mutants, gate-level simulation, LVS, slack, electrical, clocks,
constraints, power, IR drop and the layout checks. A full run with
`--record` on round `eco10` was then started: every check but DRC and
routing passed; the routing check's OpenROAD process was killed (exit
-9, most likely for memory beside the DRC parts), and four DRC parts
ended with no marker before the build machine was shut down with the
rest unfinished. The full run on round `eco6`, started again for run
T12, passed every check but DRC within 1,000 s, as in run T11; of its
DRC, every part but the latch-up part ended and found only NW.b1
(below), and the latch-up part, at one thread, had not ended after
4 h 50 min. No full run of the top has yet written its verdict or its
figures to `runs/signoff.csv`.

The build machine was replaced after run T12 without its build folder,
and the reports of the last checks of run T12 were lost with it (run
T12 says which). The top's figures in this README come from runs T8 to
T12 as recorded; its databases are being rebuilt from the committed
files by `make final-top`, which takes longer than one stretch of the build machine and
goes on from the last stage that ended (`scripts/restamp.py` dates a new
checkout's files by their last commit so that make does not redo the
stages whose inputs are unchanged). The partition has been rebuilt (run
P10); until the top's rebuild ends, none of the top's figures has been
made again on the current machine.

The top's rebuild is not a repeat of run T8 (run T13). Run T8 placed the
top on the views of run P7, which the committed files no longer make;
the flow now reads the current partition's views. On them the first
rebuild failed at global route, because all four partitions' `core_clk`
pins hung on one leaf buffer whose routed net delayed them by 2.5 ns.
The clock hook then gave each partition pin a driver of its own, as
round `eco5` did, and run T14 routed that base to GDS in 4 h 18 min.
On sign-off's extraction it missed setup by 3.55 ns, and round `eco1`'s
detailed route of 2,037 changed nets on it had not ended after four
hours in the band's crowded middle (run T15).

Run T16 found the cause in the placement: on round `eco1`'s repaired
database neither a route of every net from its guide nor a new global
route found room (the latter failed with 61 overflows after 60 rounds
of repair). The top is now placed at a density of 0.32 in place of 0.50,
and the clock hook starts each partition clock chain with a buffer
beside the tree's leaf, so that the four chains no longer share one long
leaf net. Rebuilt from placement (`make final-top` at commit 714d71e),
the base needs 22 rounds of global overflow repair in place of 29, and
its detailed route, antenna loop included, took 40 minutes. On
sign-off's extraction it misses setup by 2.81 ns on 94 endpoints and
fast hold by 0.08 ns, with 1,221 slew misses, 728 of them on antenna
diodes of partition output nets; the reset tree's recovery now passes.
Round `eco1` then ran to GDS in about an hour, its detailed route of
1,560 changed nets in 25 minutes, and on sign-off's extraction it meets
hold in both modes at every corner (+0.041 ns) but misses setup by
2.66 ns on 27 endpoints, with 72 slew and 40 capacitance misses and two
crossbar port registers 0.53 ns from their group's mean (limit 0.5).
Rounds `eco2` to `eco10` then ran in 6 to 20 minutes each (run T17).
Sign-off's full run with `--record` on round `eco10` ended in about 30
minutes: 25 checks pass, slack among them with setup +0.085 ns and hold
+0.060 ns over both modes and every corner, with DRC (the kit's main
rules) and LVS clean, and its figures are in `runs/signoff.csv`. It
fails on two checks that miss by little and stand in `signoff/pending`:
one register clock pin with a 156.5 ps slew at the typical corner
(limit 150), and at the slow corner two partition input diodes at
2.522 ns of slew (limit 2.507) and three buffers at up to 304.7 fF
(limit 300). The top is therefore not signed off yet.

Sign-off's DRC marked NW.b1 inside the nine 512x64 SRAMs in runs T10 to
T12. The command checks each kit SRAM as a black box that keeps its NWell
but drops the taps, contacts and lower metal that tie the NWell strips
together, so every strip of the bit-cell array became a net of its own,
1.66 um from the next. The layout as drawn has none: `scripts/nwell_check.py`
runs the kit's deck (table nwell) on the real GDS and finds no marker on
rounds `eco3`, `eco6` and `eco10`. On run T14's base, signoff 1.6d's DRC
with the kit's main rules ended in 25 minutes and no longer counts these
markers, although its wells part still writes all 2,322 of them. Its one
item left is a TM2.bR marker, which round `eco2` is written to remove.

RTL freeze is declared at commit 4602f1a, the fix of review case V2. Every
RTL change after it needs a reason from a report, a review or a failing
test. The open items below are layout and clock items of the top, which
call for no RTL change.

The figures below come from the runs named in the table: run P9 (partition
at commit 975e35b, signed off with the constraints and bench of that
commit, and repeated by run P10 at commit 67cce26), run T8 (top flow at
commit cd68f50, on run P7's partition views), run T11 (rounds `eco5` and
`eco6` and the full sign-off run on round `eco6`) and run T12 (rounds
`eco7` to `eco10` with the scripts of commits e21997e and 2b6911c, their
sign-off in parts and the project's own checks on them), run T14 (the
rebuilt top's base at commit 74b4448, with its sign-off timing, DRC,
layout checks and LVS), run T15 (round `eco1` on that base), run T16 (the
top rebuilt from placement at commit 714d71e, with sign-off's timing of
its base and of round `eco1` at commit ece1b90), run T17 (rounds `eco2`
to `eco10` at commit ece1b90 and sign-off's full run on round `eco10` at
commit 3d63c30) and the bench at commit 975e35b. The table's top rows
still quote runs T8 to T12 where run T17 has no figure of its own; its
own are in `runs/T17-top-eco-rounds.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns (117.5 MHz) | partition +0.148 ns setup (extracted, slow corner); top +0.047 ns at the slow corner (sign-off, extracted, round `eco10`), +1.55 ns at typical; flat +0.047 ns (slow) | P9, T12 |
| Hold, every mode and corner | met | partition +0.032 ns, both modes, all three corners; top +0.020 ns (sign-off, functional, fast, round `eco10`), +0.043 ns (shift, fast); flat +0.015 ns (both modes, fast) | P9, T12 |
| Line rate, sustained workload | 100% | 100% | bench `test=workload` |
| Cut-through latency | at most 32 core cycles | pin-to-pin 410 ns against the bound of 588 ns derived from it | bench `test=back_to_back` |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.2% of branches | bench |
| Partition cells | about 16,000 | 24,161 after synthesis | P9 |
| Top's own cells | about 15,000 | 20,119 after synthesis, less synthesis buffers | T2 |
| Partition utilization | 54% | 58.9% routed | P9 |
| Top utilization | 52% | 45.3% routed (round `eco10`) | T12 |
| Outline | 1.5:1, partitions in a row along the south | 3,745 x 2,502 um, partitions 906 x 1,251 um | T8 |
| Partition `core_clk` insertion, skew | at most 3.0 ns, 0.5 ns | 1.93 ns, 0.17 ns at the slow corner, extracted | P9 |
| Top `core_clk` insertion, skew | 5.1 ns, 0.8 ns | 4.70 ns, 0.74 ns over registers and partitions at the slow corner, extracted (round `eco10`); 0.69 ns across all sinks with the SRAM clock pins (flat, slow), 0.52 ns (typical), 0.42 ns (fast) | T12 |
| SRAM clock lead | 0.2 to 0.5 ns | partition 0.41 to 0.45 ns at slow, 0.20 to 0.23 ns at fast (0.21 to 0.23 ns in flat timing, round `eco10`); top 0.41 to 0.52 ns at slow, 0.27 to 0.33 ns at typical, 0.19 to 0.25 ns at fast, 11 ports missed over three corners, each by at most 0.015 ns (all extracted, round `eco10`) | P9, T12 |
| Hold buffers | under 8% (partition), 10% (top) | 0.34% and 0.96% of each level's cell area (flat hold report, round `eco10`) | T12 |
| Static IR drop | 1.0% (partition), 2.0% (top) | partition 0.06% (0.76 mV); top 0.57% (6.9 mV, round `eco10`) | P9, T12 |
| DRC and LVS | clean | partition clean; top LVS clean (round `eco10`); on round `eco6` 2,322 NW.b1 from sign-off's black-box view of the kit SRAMs and nothing else in the parts that ended, the latch-up part unfinished; on round `eco10` four DRC parts ended with no marker, the rest unfinished; NWell rules clean on the drawn GDS (rounds `eco6` and `eco10`); rebuilt base, kit's main rules: one TM2.bR, for round `eco2` | P9, T11, T12, T14 |

Closed:

* Specification, interface and design review table (`doc/`).
* RTL of both levels at full size, with all 15 SRAMs behind wrappers, frozen
  at commit 4602f1a.
* Self-checking testbench with twelve runs, all passing, and the reference
  model. The mutant bars and the coverage bar are met, and CI runs both.
* Murphi models of the segment protocol and the count pipeline (`make
  model`, outside CI).
* The partition, from RTL to GDS, with scan and its clock tree: SIGNOFF
  PASS (run P9, and again on its rebuild in run P10 with signoff 1.6d). Its own checks pass too, but utilization: the clock report
  at every corner on sign-off's parasitics (SRAM lead included), the scan
  shift simulation through all four chains, and the four-state run.
* The top's floorplan routes globally and in detail without violations
  (review finding R7, run T8), and its clock hook balances the partitions,
  the top's registers and `hclk` within the plan's bounds at every corner.
* ECO rounds on the routed top (`make final-top`, `flow/swc_core/eco.tcl`
  with each round's edits). Round `eco10`, the last, meets setup, hold,
  slew and capacitance in both modes at every corner at sign-off (run
  T12).
* The block's `core_clk` sinks, registers, partitions and SRAM clock pins
  alike, meet within 0.8 ns at every corner in the flat clock report
  (0.69, 0.52 and 0.42 ns on round `eco10`, run T12; 1.40 ns at slow on
  round `eco6`).
* Sign-off on round `eco10` (run T12), in two parts: logic,
  equivalence, crossings, bench, coverage, mutants, gate-level
  simulation, LVS, slack, electrical, clocks, constraints, power, IR drop
  and every layout check but DRC pass.
* The top's full sign-off run on round `eco6` (runs T11 and T12), with
  `--record`: every check but DRC passes; of DRC, every part that ended
  found only NW.b1 (Open).
* The top's 24 scan chains (21,307 flip-flops) shift correctly, every scan
  flip-flop's enable is `scan_en`, and no control output is unknown after
  reset (rounds `eco3`, `eco4`, `eco6` and `eco10`).
* The shift mode's constraints hold the resets inactive, as the
  specification's Modes section says, and flat timing of the shift mode
  passes hold on every partition port (run T10; run T9 had read -2.72 ns).
* Flat timing of both levels joined, and the flat hold report, pass in
  both modes at every corner on round `eco10` (run T12), with hold buffers
  at 0.34% of the partition's and 0.96% of the top's cell area.
* The project's own checks: `scripts/clock_report.tcl`,
  `scripts/utilization.tcl`, `scripts/flat_timing.tcl`,
  `scripts/hold_report.tcl`, `scripts/clock_flat.tcl`,
  `scripts/scan_shift.py`, `scripts/xprop.py`,
  `scripts/nwell_check.py` and `scripts/reset_state.py`, each seen to fail
  on a bad input. Flat timing
  joins both levels' extracted wires at the partition pins
  (`scripts/spef_stitch.py`).

Open:

* The kit's extra DRC rules, the latch-up part among them, are not
  checked on the top. Its configuration sets `[decks] extra_rules = false`,
  as sign-off does for a release run on a block of over 10,000 cells, so
  its DRC runs the kit's main rules alone: clean on round `eco10` in the
  full run of run T17. The latch-up part never ended on round `eco6`
  (twice over four hours, runs T11 and T12). The partition's configuration
  keeps the extra rules, and the partition passes them (runs P9 and P10).
* The databases of runs P9 to T12 were lost with the build machine and
  are being rebuilt (`make final-top`, see Status). The top cannot be
  rebuilt as runs T8 to T12 had it, since run T8 used partition views
  that the committed files no longer make. The rebuilt top passes
  global route with a driver at each partition clock pin (run T13), and
  was rebuilt from placement at a lower density with each partition clock
  chain started beside its leaf (run T16), and its ten ECO rounds have
  run on it (run T17). The project's own checks (clock report, flat
  timing, hold report, scan shift, four-state and reset-state runs,
  utilization) have not yet been run on the new round `eco10`.
* Sign-off's clocks and electrical checks on round `eco10` (run T17): one
  clock pin's slew at the typical corner and five pins' slew or
  capacitance at the slow corner, each within 3% of its limit.
* The antenna repairs at global route and in the router's loop come
  after the flow's timing repair, and they load long nets that a
  partition drives with dozens of diodes (65 on `bw_data[106]`, 69 on
  `bw_data[123]`), since the partition's abstract gives its outputs no
  diffusion. 728 of the rebuilt base's 1,221 slew misses are on such
  diodes (run T16). `repair_antennas -ratio_margin` had no effect at
  global route in this OpenROAD, so it cannot move that work ahead of the
  timing repair.
* 11 of the 33 SRAM leads of the top (eleven ports at three corners) miss
  the window of 0.2 to 0.5 ns on round `eco10`, each by at most 0.015 ns:
  the two 2P RAMs lead by up to 0.515 ns at slow, and nine ports by as
  little as 0.185 ns at fast (19 misses by up to 0.12 ns on round `eco6`).
  The lead shrinks 2.2 to 2.6 times from slow to fast, so the window holds
  at every corner only for a lead of about 0.47 to 0.50 ns at slow, and
  the read registers of one SRAM still spread by up to 0.07 ns after the
  trim of rounds `eco7` to `eco10` (run T12). A clock branch that serves
  each SRAM and its read registers together would shrink both.
* In runs T9 to T12 each ECO round read the guides of the round before
  into a database that already held them, so `route.guide` doubled with
  every round (1.57 GB and a 1.67 GB database after round `eco10`, run
  T12). The rounds now clear the database's guides first. No round has
  yet been routed to its end with this change.
* The kit's antenna deck made stricter stops making progress at rule
  Ant.i on the GDS of rounds `eco9` and `eco10`, so its figures below are
  still round `eco6`'s.
* The router's antenna repair loads nets with more diodes than the routed
  wires need (up to six a gate), and repair then buffers them for the
  fanout limit, which sign-off does not apply to diodes.
* Utilization is above plan in the partition (58.9%, the fanout limit's
  buffers) and below it at the top (45.3%, set by the 1.5:1 outline).
* 1,220 top gates driven by a partition have no diode of their own, since
  the fanout limit leaves no room, and rely on the router's antenna repair
  (run T8). Sign-off's antenna check cannot see the partition's inputs,
  whose LEF has no gate area. The kit's antenna deck, made stricter so
  that a diode earns no credit, writes 64 markers on 18 cells over the
  cumulative ratio of 200 on round `eco6`'s GDS. Six cells are over 220,
  up to 459: the input buffers of three partition pins, inside the
  partitions, whose top nets carry a diode within 30 um of the pin; two
  buffers just above the partitions' north edge, one of them with a diode
  on its net; and one input of the link RAM. The deck credits a diode
  only from the metal layer at which it joins the gate's net
  (`runs/excerpts/T11-eco6-antenna-strict.txt`, run T11). Sign-off's
  antenna check and the router's pass there.
* `duplicates` lists 191 pairs of places that share six or more lines,
  most of them in the frozen RTL's port lists and in the gate-level
  benches. The clock report keeps its own search for each SRAM's read
  registers, the same as the clock hook's, so that the check does not
  rest on the code that it checks.
* Two mutants survive sign-off's bench. Neither can be seen at the pins,
  and sign-off allows no check inside the design in its bench. The
  reset-state runs (`scripts/reset_state.py`), which sign-off does not
  run, catch both (Runs, under Verification runs).

## Building and testing

The test command is:

    make ci

It runs `signoff run signoff/swc_core.toml --only
lock,design,bench,coverage,mutants`, the reset-state runs of the bench
(`make reset-state`), the partition's flow through placement
and its clock tree, `signoff run --early` on the placed partition, the
floorplan check, the partition's views written after its clock tree, the
top's synthesis and `signoff run --early` on the top's netlist. It prints
one line per step and ends with a count of passed and failed steps.
`.ci/run` calls it after checking the tools.

`make signoff` builds the partition to GDS, writes its views from the routed
database (one corner per session), builds the top to GDS and runs its ECO
rounds (`make final-top`, one variant per round, each on sign-off's
extraction of the one before), runs `signoff run`
on both configurations and then the project's own checks (`make
clock-report utilization flat-timing hold-report clock-flat scan-shift
xprop nwell-check reset-state`), and counts the steps that failed. It takes hours.
A build folder that outlives its checkout (kept under `/var/cache` and
linked as `build/`) is taken up again: `make final-top` and `make signoff`
first run `make restamp`, which dates each tracked file that matches its
last commit by that commit, so that the flow redoes only the stages whose
inputs changed, and an ECO round whose GDS is newer than its inputs and
the round before is not run again.
`make self-test` shows the scan and four-state checks failing on a cut
chain, a cut scan enable and a forced unknown, flat timing stopping on the
top's wires alone, the NWell check failing on the kit's SRAM without
its contacts, and the reset-state runs failing on a copy of the RTL in
which one synchronizer stage and one partition input register lose their
reset.

Other targets: `make place`, `make route` and `make gds` for both levels
(`-port` or `-top` for one), `make views` for the partition's views, `make
model` for the Murphi models, `make congestion-top` for a global route of
the placed top, `make grt-timing-top` for the timing of the top's clock
tree database after a global route. Build output goes to `build/`.

## Tools

The project needs these tools on the machine, as installed there:

* `signoff`, the project's sign-off command, configured in `signoff/`. Only
  SIGNOFF PASS from it counts as signed off.
* OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, which reads
  SystemVerilog through its built-in `read_slang`.
* Verilator 5 for the testbench, Icarus Verilog for the scan shift and
  four-state checks, OpenSTA (`sta`) for flat timing, KLayout, and the IHP
  SG13G2 kit in `$PDK_ROOT`.
* Rumur (Debian package `rumur`) and gcc for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | Testbench, reference model and Murphi models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Flow configuration and Tcl hooks of both levels |
| `signoff/` | Sign-off configurations and the locked limits |
| `scripts/` | The project's own checks and the layout picture |
| `doc/` | Specification, interface, physical plans, review table |
| `runs/` | Run table and run records |
