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
after its last ECO round (round `eco6`, run T11): the four partitions along
the south edge, the eight banks, the address table, the link RAM and the
free-list RAM turned with their pins facing west behind 70 um register
columns, and the top's own logic in the band between them (crossbar red,
lookup green, segment manager blue, registers and AHB purple). The routed
partition (run P9) is in `doc/figures/port_final.png`, and the top after
its global route (run T8) in `doc/figures/top_route.png`.

## Status

The design is **not signed off**. The partition is: run P9 builds it from
RTL to GDS and `signoff run signoff/swc_port.toml` gives SIGNOFF PASS with
all 28 checks that apply, DRC, LVS, antennas, equivalence, gate-level
simulation and timing in both modes at every corner among them.

The top is built to GDS and then repaired on its routed database by six
ECO rounds (`make final-top`, runs T9 to T11). Round `eco5` gives each
partition's `core_clk` pin a driver of its own: one leaf buffer had driven
all four pins over 2.8 mm with slews up to 1.1 ns, which the partition's
views did not see, and flat timing had missed setup and hold behind it.
Round `eco6` repairs one hold miss that round `eco5` left. On round `eco6`
sign-off's timing passes in both modes at every corner, with setup
+0.045 ns at the slow corner, hold +0.055 ns at the fast corner and no pin
over a limit, and flat timing of the joined levels passes in both modes at
every corner (+0.045 ns setup, +0.012 ns hold).

The top's full sign-off run on round `eco6` (`--record -j 8`, run T11)
passed every check that had ended when this status was written: logic,
equivalence, crossings, bench, coverage, mutants, gate-level simulation,
LVS, slack, electrical, clocks, constraints, power, IR drop and every
layout check. Of its DRC, every part but one had ended, and they found
only NW.b1 (below); the maximal rule set's front-end part ended after
2 h 47 min without a marker. The latch-up part, at one thread, had not
ended after four hours, so the run has written neither its verdict nor
its figures to `runs/signoff.csv`.

Sign-off's DRC marks NW.b1 inside the nine 512x64 SRAMs. The command
checks each kit SRAM as a black box that keeps its NWell but drops the
taps, contacts and lower metal that tie the NWell strips together, so
every strip of the bit-cell array becomes a net of its own, 1.66 um from
the next. The layout as drawn has none: `scripts/nwell_check.py` runs the
kit's deck (table nwell) on the real GDS and finds no marker on rounds
`eco3` and `eco6`. The item stays open in `signoff/pending` as a fault of
the tool.

RTL freeze is declared at commit 4602f1a, the fix of review case V2. Every
RTL change after it needs a reason from a report, a review or a failing
test. The open items below are layout and clock items of the top, which
call for no RTL change.

The figures below come from the runs named in the table: run P9 (partition
at commit 975e35b, signed off with the constraints and bench of that
commit), run T8 (top flow at commit cd68f50), run T10 (the ECO rounds and
their sign-off, with the scripts and configuration of commits b510895 to
ef91b20), run T11 (rounds `eco5` and `eco6`, their full sign-off run at
commit f9b4bb9 and the project's own checks on them) and the bench at
commit 975e35b.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns (117.5 MHz) | partition +0.148 ns setup (extracted, slow corner); top +0.045 ns at the slow corner (sign-off, extracted, round `eco6`), +1.64 ns at typical; flat +0.045 ns (slow) | P9, T11 |
| Hold, every mode and corner | met | partition +0.032 ns, both modes, all three corners; top +0.055 ns (sign-off, both modes, fast, round `eco6`); flat +0.012 ns (functional, fast) and +0.033 ns (shift, fast) | P9, T11 |
| Line rate, sustained workload | 100% | 100% | bench `test=workload` |
| Cut-through latency | at most 32 core cycles | pin-to-pin 410 ns against the bound of 588 ns derived from it | bench `test=back_to_back` |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.2% of branches | bench |
| Partition cells | about 16,000 | 24,161 after synthesis | P9 |
| Top's own cells | about 15,000 | 20,119 after synthesis, less synthesis buffers | T2 |
| Partition utilization | 54% | 58.9% routed | P9 |
| Top utilization | 52% | 45.2% routed (round `eco6`) | T11 |
| Outline | 1.5:1, partitions in a row along the south | 3,745 x 2,502 um, partitions 906 x 1,251 um | T8 |
| Partition `core_clk` insertion, skew | at most 3.0 ns, 0.5 ns | 1.93 ns, 0.17 ns at the slow corner, extracted | P9 |
| Top `core_clk` insertion, skew | 5.1 ns, 0.8 ns | 4.49 ns, 0.59 ns over registers and partitions at the slow corner, extracted (round `eco6`); 1.40 ns across all sinks with the SRAM clock pins (flat, slow), 0.86 ns (typical), 0.62 ns (fast) | T11 |
| SRAM clock lead | 0.2 to 0.5 ns | partition 0.41 to 0.45 ns at slow, 0.20 to 0.23 ns at fast (0.21 to 0.23 ns in flat timing, round `eco6`); top 0.20 to 0.62 ns at slow, 0.12 to 0.40 ns at typical, 0.08 to 0.27 ns at fast, 19 ports missed over three corners (all extracted, round `eco6`) | P9, T11 |
| Hold buffers | under 8% (partition), 10% (top) | 0.34% and 0.92% of each level's cell area (flat hold report, round `eco6`) | T11 |
| Static IR drop | 1.0% (partition), 2.0% (top) | partition 0.06% (0.76 mV); top 0.56% (6.8 mV, round `eco6`) | P9, T11 |
| DRC and LVS | clean | partition clean; top LVS clean (round `eco6`), sign-off's DRC 2,322 NW.b1 from its black-box view of the kit SRAMs and nothing else in the parts that ended, the latch-up part unfinished (round `eco6`); NWell rules clean on the drawn GDS | P9, T11 |

Closed:

* Specification, interface and design review table (`doc/`).
* RTL of both levels at full size, with all 15 SRAMs behind wrappers, frozen
  at commit 4602f1a.
* Self-checking testbench with twelve runs, all passing, and the reference
  model. The mutant bars and the coverage bar are met, and CI runs both.
* Murphi models of the segment protocol and the count pipeline (`make
  model`, outside CI).
* The partition, from RTL to GDS, with scan and its clock tree: SIGNOFF
  PASS (run P9). Its own checks pass too, but utilization: the clock report
  at every corner on sign-off's parasitics (SRAM lead included), the scan
  shift simulation through all four chains, and the four-state run.
* The top's floorplan routes globally and in detail without violations
  (review finding R7, run T8), and its clock hook balances the partitions,
  the top's registers and `hclk` within the plan's bounds at every corner.
* ECO rounds on the routed top (`make final-top`, `flow/swc_core/eco.tcl`
  with each round's edits). Round `eco6`, the last, meets setup, hold,
  slew and capacitance in both modes at every corner at sign-off (run
  T11).
* The top's full sign-off run on round `eco6` (run T11), with
  `--record`: logic, equivalence, crossings, bench, coverage, mutants,
  gate-level simulation, LVS, slack, electrical, clocks, constraints, IR
  drop and every layout check pass; of DRC, every part that ended found
  only NW.b1 (Open).
* The top's 24 scan chains (21,307 flip-flops) shift correctly, every scan
  flip-flop's enable is `scan_en`, and no control output is unknown after
  reset (rounds `eco3`, `eco4` and `eco6`).
* The shift mode's constraints hold the resets inactive, as the
  specification's Modes section says, and flat timing of the shift mode
  passes hold on every partition port (run T10; run T9 had read -2.72 ns).
* Flat timing of both levels joined, and the flat hold report, pass in
  both modes at every corner on round `eco6` (run T11), with hold buffers
  at 0.34% of the partition's and 0.92% of the top's cell area.
* The project's own checks: `scripts/clock_report.tcl`,
  `scripts/utilization.tcl`, `scripts/flat_timing.tcl`,
  `scripts/hold_report.tcl`, `scripts/clock_flat.tcl`,
  `scripts/scan_shift.py`, `scripts/xprop.py` and
  `scripts/nwell_check.py`, each seen to fail on a bad input. Flat timing
  joins both levels' extracted wires at the partition pins
  (`scripts/spef_stitch.py`).

Open:

* Sign-off's DRC fails NW.b1 2,322 times inside the kit's 512x64 SRAMs,
  because its black-box view of a kit SRAM keeps the NWell without the taps
  and metal that tie it (a fault of the tool, see Status; tried again with
  signoff 1.6d on round `eco6`, with the same count); the kit's deck on the
  drawn GDS finds no NWell marker (`make nwell-check`). The deck's latch-up
  part had not ended on round `eco6` after four hours at one thread, so
  the top's full run has no verdict and no recorded figures yet.
* The top's SRAM leads miss the window at every corner (clock report on
  sign-off's extraction). The lead shrinks about 2.4 times from slow to
  fast, so the window holds at every corner only for 0.48 to 0.5 ns at
  slow, and the top's read registers spread by up to 0.25 ns. The SRAM
  pins' delay chains and the read registers' leaves need a new clock tree
  of the top. The flat clock report finds the `core_clk` sinks within
  1.40 ns at slow and 0.86 ns at typical against 0.8 ns (0.62 ns at fast
  passes) on round `eco6`: the partitions' registers arrive 0.25 ns before
  the top's on average, and the two outer partitions, whose clock pins now
  have two repeaters more, about 0.5 ns after the inner two (1.11 ns at
  slow on round `eco4`, before the partitions' pins had drivers of their
  own). The top's tree was balanced to the old pin arrivals.
* The router's antenna repair loads nets with more diodes than the routed
  wires need (up to six a gate), and repair then buffers them for the
  fanout limit, which sign-off does not apply to diodes.
* Utilization is above plan in the partition (58.9%, the fanout limit's
  buffers) and below it at the top (45.2%, set by the 1.5:1 outline).
* 1,220 top gates driven by a partition have no diode of their own, since
  the fanout limit leaves no room, and rely on the router's antenna repair
  (run T8). Sign-off's antenna check cannot see the partition's inputs,
  whose LEF has no gate area. The kit's antenna deck, made stricter so that
  a diode earns no credit, writes 64 markers on 18 cells over the
  cumulative ratio of 200 on round `eco6`'s GDS (58 markers on round
  `eco4`). Six cells are over 220, up to 459: the input buffers of three
  partition pins, inside the partitions, whose top nets carry a diode
  within 30 um of the pin; two buffers just above the partitions' north
  edge, one of them with a diode on its net; and one input of the link
  RAM. The deck credits a diode only from the metal layer at which it
  joins the gate's net (`runs/excerpts/T11-eco6-antenna-strict.txt`, run
  T11). Sign-off's antenna check and the router's pass there.
* Two mutants survive the bench, and neither can be seen at the pins
  (Runs, under Verification runs).

## Building and testing

The test command is:

    make ci

It runs `signoff run signoff/swc_core.toml --only
lock,design,bench,coverage,mutants`, the partition's flow through placement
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
xprop nwell-check`), and counts the steps that failed. It takes hours.
`make self-test` shows the scan and four-state checks failing on a cut
chain, a cut scan enable and a forced unknown, flat timing stopping on the
top's wires alone, and the NWell check failing on the kit's SRAM without
its contacts.

Other targets: `make place`, `make route` and `make gds` for both levels
(`-port` or `-top` for one), `make views` for the partition's views, `make
model` for the Murphi models, `make congestion-top` for a global route of
the placed top. Build output goes to `build/`.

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
