# boninite-swc

boninite-swc is the cut-through switching core `swc_core` of a four-port
2.5 Gb/s industrial Ethernet switch in IHP SG13G2. Frames from four PCS
receivers are stored in a shared buffer of 512 segments of 64 bytes in
eight SRAM banks, and each frame is forwarded to its destinations as soon as
its destination address and VLAN tag are in. The design has two levels: the
port partition `swc_port`, hardened once and placed four times, and the top,
which holds the buffer, the address table, the segment manager and an
AHB-Lite subordinate. The core runs at 117.5 MHz.

![Top after global routing](doc/figures/top_route.png)

The picture, drawn by `scripts/layout_picture.py`, shows the top after its
clock tree and global route (run T7): the four partitions along the south
edge, the eight banks, the address table, the link RAM and the free-list
RAM turned with their pins facing west behind 70 um register columns, and
the top's own logic in the band between them (crossbar red, lookup green,
segment manager blue, registers and AHB purple). The routed partition (run
P7) is in `doc/figures/port_final.png`.

## Status

The design is **not signed off**. The partition is built to GDS and has a
full `signoff` run (P7) that is clean in DRC, LVS, antennas, equivalence,
routing and timing in every mode and corner. The top is placed, its clocks
are balanced and it routes globally without overflow, but its detailed
route was still at 7,374 violations after six iterations when the session
ended (run T7), so the top has no GDS and no full `signoff` run yet. RTL freeze is not declared: case V2 of the review table
still asks for an RTL change, and the top's layout is still open.

The figures below come from the runs named in the table: run P7 (partition
built at commit 0ae2ed6, signed off at commit 5ad4283), run T7 (top at commit
43ad420, clock report at commit 5ad4283) and the bench at commit e1f872e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns (117.5 MHz) | partition +0.054 ns setup (extracted, slow corner); top +0.010 ns at global route | P7, T7 |
| Hold, every mode and corner | met | partition +0.019 ns, both modes, all three corners; top met at global route, functional mode | P7, T7 |
| Line rate, sustained workload | 100% | 100% | bench `test=workload` |
| Cut-through latency | at most 32 core cycles | pin-to-pin 410 ns against the bound of 588 ns derived from it | bench `test=back_to_back` |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.2% of branches; the partition's own check passes with all twelve runs | bench |
| Partition cells | about 16,000 | 24,020 after synthesis (21,904 without synthesis buffers) | P7 |
| Top's own cells | about 15,000 | 20,119 after synthesis, less synthesis buffers | T2 |
| Partition utilization | 54% | 58.8% routed | P7 |
| Top utilization | 52% | 44.2% at global route | T7 |
| Outline | 1.5:1, partitions in a row along the south | 3,745 x 2,502 um, partitions 906 x 1,251 um | T7 |
| Partition `core_clk` insertion, skew | at most 3.0 ns, 0.5 ns | 1.93 ns, 0.19 ns at the slow corner, extracted | P7 |
| Top `core_clk` insertion, skew across the block | 5.1 ns, 0.8 ns | 4.98 ns, 0.64 ns (placement parasitics) | T7 |
| SRAM clock lead | 0.2 to 0.5 ns | partition 0.25 to 0.37 ns at slow, 0.12 to 0.24 at typical and fast, missed; top 0.22 to 0.85 ns at slow, missed | P7, T7 |
| Hold buffers | under 8% (partition), 10% (top) | partition 0.3% of cell area on the clock-tree database of the build before P6 (`scripts/hold_report.tcl`); not measured on a routed layout | none routed |
| Static IR drop | 1.0% (partition), 2.0% (top) | partition 0.06% (0.68 mV); top not measured | P7 |
| DRC and LVS | clean | partition clean; top has no GDS | P7 |

Closed:

* Specification, interface and design review table (`doc/`).
* RTL of both levels at full size, with all 15 SRAMs behind wrappers.
* Self-checking testbench with twelve runs, all passing, and the reference
  model. The mutant bars and the coverage bar are met, and CI runs both.
* Murphi models of the segment protocol and the count pipeline (`make
  model`, outside CI).
* The partition, from RTL to GDS, with scan and its clock tree. Its full
  `signoff` run passes 25 checks, among them DRC, LVS, antennas,
  equivalence, crossings, IR drop and timing in both modes at every corner.
  Of the three that fail, coverage passes since with all twelve bench runs,
  and the other two are in `signoff/pending`.
* The top's floorplan routes globally without overflow (review finding R7),
  and its clock hook balances the partitions, the top's registers and
  `hclk` within the plan's bounds.
* The project's own checks: `scripts/clock_report.tcl`,
  `scripts/utilization.tcl`, `scripts/flat_timing.tcl`,
  `scripts/hold_report.tcl`, `scripts/clock_flat.tcl`,
  `scripts/scan_shift.py` and `scripts/xprop.py`, each seen to fail on a bad
  input. On the partition's final layout the scan shift simulation passes
  all four chains and no control output is unknown after reset.

Open:

* The top's detailed route converges too slowly (7,374 violations after
  six iterations, in the band's centre and the bank entries above it, run
  T7). The next run reserves routing room above Metal3 and spreads the
  band's centre, judged at global route first.
* The top's SRAM clocks miss their lead window against their own column's
  registers (run T7).
* With no routed top, flat timing, the flat hold report, the flat clock
  report and the top's scan shift and four-state runs have no final input
  yet. These and every check of the top stand in `signoff/pending`.
* One read-data pin of the partition's SRAM carries 64.8 fF against 64 fF
  (run P7).
* Gate-level simulation fails from random starts: the top's crossbar
  assertions read random state before the doubly synchronized core reset
  has acted (run P7).
* The partition's SRAM clock lead, set on placement parasitics at the slow
  corner, shrinks below 0.2 ns at the typical and fast corners (run P7).
* Utilization is above plan in the partition (58.8%, the fanout limit's
  buffers) and below it at the top (44.2%, set by the 1.5:1 outline).
* Review case V2 (a Start inside an open frame while the receive FIFO
  overflows) needs an RTL change and a bench case.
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
database (one corner per session), builds the top to GDS, runs `signoff run`
on both configurations and then the project's own checks (`make
clock-report utilization flat-timing hold-report clock-flat scan-shift
xprop`), and counts the steps that failed. It takes hours. `make self-test`
shows the scan and four-state checks failing on a cut chain and a forced
unknown.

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
