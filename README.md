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
clock tree and global route (run T8): the four partitions along the south
edge, the eight banks, the address table, the link RAM and the free-list
RAM turned with their pins facing west behind 70 um register columns, and
the top's own logic in the band between them (crossbar red, lookup green,
segment manager blue, registers and AHB purple). The routed partition (run
P9) is in `doc/figures/port_final.png`.

## Status

The design is **not signed off**. The partition is: run P9 builds it from
RTL to GDS and `signoff run signoff/swc_port.toml` gives SIGNOFF PASS with
all 28 checks that apply, DRC, LVS, antennas, equivalence, gate-level
simulation and timing in both modes at every corner among them. The top is
routed with no router or antenna violation and has a GDS (run T8), but the
flow's final report shows 1.31 ns of negative setup slack and slew,
fanout, capacitance and hold violations that the antenna loop left, and its
sign-off has not been run, so every check of the top stays in
`signoff/pending`.

RTL freeze is declared at commit 4602f1a, the fix of review case V2. Every
RTL change after it needs a reason from a report, a review or a failing
test. The open items below are layout and clock items of the top, which
call for no RTL change.

The figures below come from the runs named in the table: run P9 (partition
at commit 975e35b, signed off with the constraints and bench of that
commit), run T8 (top flow at commit cd68f50) and the bench at
commit 975e35b.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns (117.5 MHz) | partition +0.148 ns setup (extracted, slow corner); top +0.004 ns at global route, -1.31 ns in the flow's final report | P9, T8 |
| Hold, every mode and corner | met | partition +0.032 ns, both modes, all three corners; top met at global route, 29 endpoints missed in the flow's final report | P9, T8 |
| Line rate, sustained workload | 100% | 100% | bench `test=workload` |
| Cut-through latency | at most 32 core cycles | pin-to-pin 410 ns against the bound of 588 ns derived from it | bench `test=back_to_back` |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.2% of branches | bench |
| Partition cells | about 16,000 | 24,161 after synthesis | P9 |
| Top's own cells | about 15,000 | 20,119 after synthesis, less synthesis buffers | T2 |
| Partition utilization | 54% | 58.9% routed | P9 |
| Top utilization | 52% | 44.7% at global route | T8 |
| Outline | 1.5:1, partitions in a row along the south | 3,745 x 2,502 um, partitions 906 x 1,251 um | T8 |
| Partition `core_clk` insertion, skew | at most 3.0 ns, 0.5 ns | 1.93 ns, 0.17 ns at the slow corner, extracted | P9 |
| Top `core_clk` insertion, skew across the block | 5.1 ns, 0.8 ns | 4.71 ns, 0.56 ns at the slow corner (global-route database, placement parasitics) | T8 |
| SRAM clock lead | 0.2 to 0.5 ns | partition 0.41 to 0.45 ns at slow, 0.20 to 0.23 ns at fast, extracted; top 0.23 to 0.49 ns at slow, but 0.12 to 0.31 ns at typical and 0.02 to 0.22 ns at fast, missed (placement parasitics) | P9, T8 |
| Hold buffers | under 8% (partition), 10% (top) | partition 0.3% of cell area on the clock-tree database of the build before P6 (`scripts/hold_report.tcl`); not measured on a routed layout | none routed |
| Static IR drop | 1.0% (partition), 2.0% (top) | partition 0.06% (0.76 mV); top not measured | P9 |
| DRC and LVS | clean | partition clean; top has a GDS, not checked | P9, T8 |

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
  the top's registers and `hclk` within the plan's bounds at every corner
  on placement parasitics.
* The project's own checks: `scripts/clock_report.tcl`,
  `scripts/utilization.tcl`, `scripts/flat_timing.tcl`,
  `scripts/hold_report.tcl`, `scripts/clock_flat.tcl`,
  `scripts/scan_shift.py` and `scripts/xprop.py`, each seen to fail on a bad
  input.

Open:

* An ECO stage on the top's routed database for the slew, fanout,
  capacitance, setup and hold violations that the flow's antenna loop left
  (run T8), then the top's full `signoff` run, and with it flat timing, the
  flat hold report with hold-buffer area, the flat clock report and the
  top's scan shift and four-state runs. These stand in `signoff/pending`.
* The top's SRAM leads meet the window at the slow corner but fall below
  0.2 ns at typical and fast (run T8, placement parasitics). A lead that
  scales with the corner's delays needs 0.42 to 0.5 ns at the slow corner,
  and the top's read registers still spread by up to 0.2 ns. The
  partition's lead meets the fast corner's lower bound by 3 ps only (run
  P9).
* Utilization is above plan in the partition (58.9%, the fanout limit's
  buffers) and below it at the top (44.2%, set by the 1.5:1 outline).
* 1,220 top gates driven by a partition have no diode of their own, since
  the fanout limit leaves no room, and rely on the router's antenna repair
  (run T8). The kit's stricter antenna deck has not been run on the top.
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
