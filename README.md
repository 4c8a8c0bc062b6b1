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
after its last ECO round (round `eco25` of run F3): the four partitions
along the south edge, the eight banks, the address table, the link RAM and
the free-list RAM turned with their pins facing west behind 70 um register
columns, and the top's own logic in the band between them (crossbar red,
lookup green, segment manager blue, registers and AHB purple). The routed
partition of run F3 after its round `eco1` is in
`doc/figures/port_final.png`, the routed base of run F3's top before its
ECO rounds in `doc/figures/top_base_f3.png`, and that of run T16 in
`doc/figures/top_base_t16.png`.

## Status

The block is not signed off. The design is signed off when one run gives
SIGNOFF PASS at both levels and the project's own checks pass. Run F3
gives SIGNOFF PASS at both levels on the current RTL, and three of the
project's own checks still fail: utilization at both levels, and the top
SRAMs' clock lead on two read ports in the clock report and the flat
clock report (see Open and `signoff/pending`).

* The current RTL (commit addaa74) runs each FIFO side's reset handshake
  during the reset, so the receive decoder takes a frame from the third
  `rx_clk` edge after `pcsN_rx_rst_n` rises and from the fifth after
  `core_rst_n` rises (for resets of at least 100 ns and 12 core cycles),
  and counts a frame that underran once in `TX_DISCARDS`. The bench's
  twelve runs, with cases for both windows and the count that fail on the
  RTL before it, pass.
* Run F3 lays both levels out on that RTL. The partition, after its ECO
  round `eco1` (the descriptor queue's write clock), gives SIGNOFF PASS
  with 28 checks (setup +0.101 ns, hold +0.033 ns), and its clock report
  passes at every corner. The top, after 25 ECO rounds, gives SIGNOFF PASS
  with 30 checks on round `eco25` (setup +0.132 ns, hold +0.060 ns).
  Flat timing, the flat hold report, the scan shift, the four-state run
  and the NWell check pass on it, and the reset-state runs pass on the
  RTL. The top's `core_clk` skew over registers and partitions
  (0.771 ns at slow) and the flat `core_clk` skew (0.763 ns at slow) meet
  0.8 ns at every corner, and the `hclk` crossing is met. The top SRAMs'
  lead misses the window of 0.2 to 0.5 ns on `u_bank5` at slow by
  0.002 ns and on `u_addr_table` at fast by 0.007 ns, and utilization
  misses at both levels.
* Run F2 laid out the RTL before it (commit 14b4783) and gave SIGNOFF
  PASS at both levels; its figures are in its record.

RTL freeze is declared at commit 4602f1a. Every RTL change after it needs a
reason from a report, a review or a failing test; the FIFO reset handshake
and the discard count (commits cb485df and bbb3c45) follow review cases V4
and V5 and their failing tests, and the handshake inside the reset and the
single discard count (commit addaa74) follow the bench cases that the RTL
before it fails.

The figures below come from run F3 unless the table names another run:
the partition built at commit a445aaf, its round `eco1` and its sign-off
at commit ebe7210; the top's base built at commit a445aaf, its rounds to
`eco19` at commit 582538a and rounds `eco20` to `eco25` with the top's
sign-off and the project's own checks at commit ebe7210; run T8 (top
floorplan at commit cd68f50), run T2 (the top's synthesis), run F2 and
the bench at commit c09950e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns (117.5 MHz) | partition +0.101 ns setup, top +0.132 ns (sign-off, extracted, slow corner); flat +0.101 ns (slow) | F3 |
| Hold, every mode and corner | met | partition +0.033 ns, top +0.060 ns (sign-off, both modes, all three corners); flat +0.013 ns (both modes, fast) | F3 |
| Line rate, sustained workload | 100% | 100% | bench `test=workload` |
| Cut-through latency | at most 32 core cycles | 410 ns from the first data column at the receive pins to the Start column at the transmit pins, against the bound of 588 ns derived from it | bench `test=back_to_back` |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.2% of branches | bench |
| Partition cells | about 16,000 | 25,183 after synthesis | F3 |
| Top's own cells | about 15,000 | 20,119 after synthesis, less synthesis buffers | T2 |
| Partition utilization | 54% | 59.9% routed | F3 |
| Top utilization | 52% | 45.1% routed | F3 |
| Outline | 1.5:1, partitions in a row along the south | 3,745 x 2,502 um, partitions 906 x 1,251 um | T8 |
| Partition `core_clk` insertion, skew | at most 3.0 ns, 0.5 ns | 2.05 ns mean, 0.167 ns at the slow corner, extracted | F3 |
| Top `core_clk` insertion, skew | 5.1 ns, 0.8 ns | 4.77 ns at most (mean 4.27 ns), 0.771 ns over registers and partitions at the slow corner (0.560 typical, 0.394 fast); across every sink with the SRAM clock pins (flat) 0.763 ns at slow, 0.490 ns at typical, 0.394 ns at fast | F3 |
| SRAM clock lead | 0.2 to 0.5 ns | partition 0.453 to 0.476 ns at slow, 0.212 to 0.228 ns at fast; top 0.311 to 0.502 ns at slow (`u_bank5` outside), typical inside, 0.193 to 0.278 ns at fast for `u_addr_table` (under 0.2), the other read ports inside | F3 |
| Hold buffers | under 8% (partition), 10% (top) | 0.25% and 0.97% of each level's cell area (flat hold report) | F3 |
| Static IR drop | 1.0% (partition), 2.0% (top) | partition 0.07% (0.84 mV), top 0.79% (9.48 mV on VDD) | F3 |
| DRC and LVS | clean | partition clean with the kit's extra rules, LVS clean; top clean with the kit's main rules, LVS clean; NWell rules clean on the drawn GDS with the SRAMs as drawn | F3 |

Closed:

* Specification, interface and design review table (`doc/`).
* RTL of both levels at full size, with all 15 SRAMs behind wrappers, frozen
  at commit 4602f1a and changed since only for review cases V4 and V5 and
  for the reset release windows and the discard count that followed them.
* Self-checking testbench with twelve runs, all passing, and the reference
  model. The mutant bars and the coverage bar are met, and CI runs both.
  The FIFO unit test (`make unit`, in CI) resets either side of the
  asynchronous FIFO at random phases and checks that each side changes
  only on its own clock edges and reads no stale word.
* Murphi models of the segment protocol and the count pipeline (`make
  model`, outside CI).
* The partition on the current RTL, from RTL to GDS, with scan, its
  clock tree and one ECO round: SIGNOFF PASS (run F3). Its clock report
  passes at every corner, and it misses only utilization.
* The top on the current RTL, from RTL to GDS with 25 ECO rounds on its
  routed database: SIGNOFF PASS on round `eco25` (run F3); flat timing of
  both levels joined and the flat hold report in both modes at every
  corner; the top's 24 scan chains (21,459 flip-flops) and the
  four-state run; the top's and the flat `core_clk` skew and the `hclk`
  crossing at every corner.
* `make handoff` writes the block's hand-off views from the signed-off
  layout and checks them (run F3 on the block's round `eco25`, where the
  check misses one item, see Open; run H1 on the partition); chip
  integration notes in `doc/integration.rst`.
* The project's own checks: `scripts/clock_report.tcl`,
  `scripts/utilization.tcl`, `scripts/flat_timing.tcl`,
  `scripts/hold_report.tcl`, `scripts/clock_flat.tcl`,
  `scripts/scan_shift.py`, `scripts/xprop.py`,
  `scripts/nwell_check.py` and `scripts/reset_state.py`, each seen to fail
  on a bad input. Flat timing joins both levels' extracted wires at the
  partition pins (`scripts/spef_stitch.py`).

Open:

* The ECO rounds are written for the layouts they met. Rounds `eco1` to
  `eco15` were written on runs T8 to F1, rounds `eco16` and `eco17` on
  run F2, rounds `eco18` and `eco19` on a copy of run F2's last round, and
  rounds `eco20` to `eco25` and the partition's round `eco1` on run F3;
  each finds its cells by rule or by name and stops on a guard where it
  finds more than it was written for (round `eco17` goes on when there is
  nothing to tune). Rounds `eco23` to `eco25` name one limit and three
  scan outputs that run F3's layout missed, and a rebuild can need
  other ones.
* The block's Liberty models (`make handoff`, run F3) carry no
  clock-tree path, and so no insertion delay, for `rx_clk0` to `rx_clk3`:
  each of these pins reaches only one partition's clock pin, with no cell
  of the top between, and OpenSTA's `write_timing_model` writes no such
  path there. The hand-off check fails on these four clocks at each
  corner (12 items). Their setup, hold and clock-to-output arcs are in the
  models (74 arcs name `rx_clk0` at slow). The path written for `tx_clk`
  ends at the partitions' clock pins (1.03 ns at slow), not at their
  registers (about 1.70 ns in the clock report). A chip tree balanced on
  these models would need the partitions' insertion added by hand.
* The partition's views count the delay of the driving cell in their
  constraints (`sg13g2_buf_2`) at the clock pins into the clock latency,
  since `set_drive 0` in `flow/swc_port/views.tcl` leaves the driving
  cell in place: a probe on run F3's partition read its registers 0.33 ns
  later at the slow corner behind that cell than behind a `sg13g2_buf_16`.
  The top's flow and its clock report therefore read the partitions'
  registers about 0.3 ns later than flat timing does; round `eco20` sets
  the partitions' clock pins by the view, and flat timing and the flat
  clock report read the real tree. Writing the views without the driving
  cell changes the top's inputs and so its layout; not done.
* The partition's views that the top reads (`make views`) are timed with
  the flow's own extraction at every corner. Against sign-off's corner
  extractions their slow clock-to-output is 21 to 148 ps early and their
  fast one 9 to 61 ps late (run H1). Sign-off and flat timing of the top
  use sign-off's extractions, so this affects only the top's flow.
* Mutants 7 and 10 are caught only by the reset-state runs (Runs, under
  Verification runs), and the partition's mutant 14 only by the FIFO unit
  test. Three survivors are equivalent by reasoning but not proved, since
  sign-off's proof does not decide them within its minute: the top's
  mutant 108 and the partition's mutants 0 and 94. Mutant 0 (`!frame_drop`
  stuck at 1 in the ingress's `verdict_capture`) only reloads `close_fcs`
  and `close_bad` in a cycle after which no end record can be published
  before they are loaded again, and a probe run that met the case seven
  times gave the same output with and without it. Mutant 94 (the
  decoder's idle-or-fault branch stuck off in the logic of `buffer_next`
  alone) only writes halves of the buffer that the next frame overwrites
  before any word is released from them. The `unplug` case of a link lost
  on an idle switch catches the whole condition stuck off, put into the
  RTL by hand, which is a different mutant.
* The specification drops a frame that finds no head segment in hand at
  its start (Early drop, Ingress). The ingress drops it only when the free
  list is empty as well, and otherwise waits for the segment already
  granted. The testbench checks the empty-list case (`exhaust`) but not
  the wait.

* The top SRAMs' clock lead misses the window of 0.2 to 0.5 ns on
  `u_bank5` at the slow corner (0.311 to 0.502 ns) and on `u_addr_table`
  at the fast corner (0.193 to 0.278 ns), round `eco25` of run F3; every
  other read port and corner is inside. Each read group's lead shrinks
  1.7 to 2.6 times from slow to fast with its share of wire and cells, so
  the window holds at both corners only for a narrow band of slow leads,
  and on these two ports the rounds' swaps land within 10 ps of its edge:
  round `eco22` fitted them to 2 ps of room and -7 ps on its own timing,
  and the routed wires of the swapped cells moved them by under 10 ps.
  Rounds `eco18`, `eco19` and `eco21` with `eco22` each fitted both
  corners. Sign-off's timing passes on these paths.
* Utilization is above plan in the partition (59.9% in run F3, the fanout
  limit's buffers) and below it at the top (45.1%, set by the 1.5:1 outline).
* The kit's extra DRC rules, the latch-up part among them, are not
  checked on the top. Its configuration sets `[decks] extra_rules = false`,
  as sign-off does for a release run on a block of over 10,000 cells; the
  latch-up part never ended on an earlier top (over four hours, runs T11
  and T12). The partition passes the extra rules (runs P9, P10 and F1).
* The antenna repairs load long nets that a partition drives with dozens
  of diodes, since the partition's abstract gives its pins no gate area or
  diffusion, and sign-off's antenna check cannot see the partition's
  inputs. The kit's antenna deck made stricter, so that a small diode
  earns no credit, read 18 cells over the ratio of 200 on round `eco15`
  of run F1 (and the same on `eco13` and `eco14`), eight of them over 220
  (up to 355 on the 2x buffer `wire11950`, and three partition input
  buffers at 238 to 259). Sign-off's notes on closing let a ratio up to
  220 stand, and no round repairs these eight yet. That deck was not run
  on run F2's layout.
* The router's antenna repair puts more diodes on a net than the routed
  wires need (up to six a gate), and repair then buffers them for the
  fanout limit, which sign-off does not apply to diodes.
* `duplicates` lists 202 pairs of places that share six or more lines,
  145 of them within the frozen RTL (most in its port lists) and the rest
  in the gate-level benches, scripts, models and ECO scripts. The clock
  report keeps its own search for each SRAM's read registers, the same as
  the clock hook's, and its own reading of the partition view's latency,
  the same as round `eco20`'s, so that the check does not rest on the
  code that it checks. The partition's ECO round repeats the loading and
  legalization of the top's (`flow/swc_port/eco.tcl`,
  `flow/swc_core/eco.tcl`), which rounds `eco1` to `eco25` read as it is.
* Mutants 7 and 10 survive sign-off's bench too. Neither can be seen at
  the pins, and sign-off allows no check inside the design in its bench.
  The reset-state runs (`scripts/reset_state.py`), which sign-off does not
  run, catch both (Runs, under Verification runs).
* The top's detailed route repeats on one machine but not across
  machines. Run F1 rebuilt the base identically up to global route, but
  its detailed route parted from run T16's at the first iteration (39,951
  against 39,985 violations). A second route of the same global route on
  the same machine gave run F1's counts after each of its first eleven
  iterations. The cause of the change between machines, host or tool
  build, was not found. The ECO rounds find their cells by rule and by
  name, but a rebuild can still need a new round, as rounds `eco14` and
  `eco15` were for run F1 and rounds `eco16` and `eco17` for run F2, so a
  hand-off keeps the routed database.
* The top cannot be rebuilt as runs T8 to T12 had it, since those runs
  used partition views that the committed files no longer make; run F2
  rebuilt it on the current partition.

## Building and testing

The test command is:

    make ci

It runs `signoff run signoff/swc_core.toml --only
lock,design,bench,coverage,mutants`, the FIFO unit test (`make unit`),
the reset-state runs of the bench (`make reset-state`), the partition's flow through placement
and its clock tree, `signoff run --early` on the placed partition, the
floorplan check, the partition's views written after its clock tree, the
top's synthesis and `signoff run --early` on the top's netlist. It prints
one line per step and ends with a count of passed and failed steps.
`.ci/run` calls it after checking the tools.

`make signoff` builds the partition to GDS and runs its ECO round (`make
final-port`, on sign-off's extraction of the flow's result), writes its
views from that routed database (one corner per session), builds the top
to GDS and runs its ECO rounds (`make final-top`, one variant per round,
each on sign-off's extraction of the one before), runs `signoff run`
on both configurations and then the project's own checks (`make
clock-report utilization flat-timing hold-report clock-flat scan-shift
xprop nwell-check reset-state`), and counts the steps that failed. From an
empty build folder it takes about ten hours on this machine (run F2):
the partition 36 minutes, the top's base two hours, the ECO rounds about
six (round `eco1` two of them), sign-off 31 minutes for the partition and
about 45 for the top, and the own checks about an hour.
A build folder that outlives its checkout (kept under `/var/cache` and
linked as `build/`) is taken up again: `make final-top` and `make signoff`
first run `make restamp`, which dates each tracked file that matches its
last commit by that commit, so that the flow redoes only the stages whose
inputs changed. The partition's views are written again only when its
database is newer than them, and a view whose content has not changed
keeps its file and date; an ECO round of either level whose GDS is newer
than its inputs and the database and constraints of the round before is
not run again. Run F3's top was built from synthesis to round `eco19` on
the views of the partition's flow result, and its rounds `eco20` to
`eco25` ran on those of the partition's round `eco1`, which differ in
their timing arcs by at most 2.5 ps and in the earliest clock-tree path
(`make views` wrote the three Liberty views and the GDS copy again and
kept the LEF); the top's flow stages before the rounds do not depend on
them in make. A rebuild from an empty folder runs the whole top on the
later views. The flow's finish step merges each GDS again on every call, so a
GDS's date says nothing of its round. Each level's sign-off configuration
reads the layout through the link `final` in that level's results, which
`make final-port` points at the partition's last round and `make
final-top` and `make signoff-top` at the top's (`make final-link`).
`make self-test` shows the FIFO unit test failing on a copy whose write
pointers follow the read side's reset pin and on one whose side drops its
reset request without the other side's answer, the scan and four-state
checks failing on a cut
chain, a cut scan enable and a forced unknown, flat timing stopping on the
top's wires alone, the NWell check failing on the kit's SRAM without
its contacts, and the reset-state runs failing on a copy of the RTL in
which one synchronizer stage and one partition input register lose their
reset, and the hand-off refusing a partition database that sign-off did
not judge.

Other targets: `make place`, `make route` and `make gds` for both levels
(`-port` or `-top` for one), `make views` for the partition's views, `make
model` for the Murphi models, `make congestion-top` for a global route of
the placed top, `make grt-timing-top` for the timing of the top's clock
tree database after a global route. `make handoff` writes the block's
hand-off views (GDS, abstract LEF, Liberty and SPEF at each corner, the
netlist of both levels and SDC by mode) into `build/handoff/swc_core/` from
the signed-off layout and sign-off's extraction of it, as Chip
integration describes. Build output goes to `build/`.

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
| `doc/` | Specification, interface, physical plans, integration notes, review table |
| `runs/` | Run table and run records |
