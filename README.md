# boninite-swc

boninite-swc is the cut-through switching core `swc_core` of a four-port
2.5 Gb/s industrial Ethernet switch in IHP SG13G2. Frames from four PCS
receivers are stored in a shared buffer of 512 segments of 64 bytes in
eight SRAM banks, and each frame is forwarded to its destinations as soon as
its destination address and VLAN tag are in. The design has two levels: the
port partition `swc_port`, hardened once and placed four times, and the top,
which holds the buffer, the address table, the segment manager and an
AHB-Lite subordinate. The core runs at 117.5 MHz.

![Top placement](doc/figures/top_place.png)

The picture, drawn by `scripts/layout_picture.py`, shows the placed top
(run T4): the four partitions along the south edge, the eight banks, the
address table, the link RAM and the free-list RAM turned with their pins
facing west, and the top's own logic
in the band between them (crossbar red, lookup green, segment manager blue,
registers and AHB purple).

## Status

The design is **not signed off**. The RTL, the testbench, the reference
model, the Murphi models, the constraints of both levels and the flow
through placement of both levels are in place, and the partition has a
clock tree and a detailed route with no violation left by the router (run
P5). GDS and a full `signoff` run have not been done at either level, and
the top has no clock tree or route yet. The figures below come from the runs named in the table:
run P2 at commit bab31a9, run P3 at commit 70c947c, runs T4 and T5 at
commit 96e8d43, and the bench at commit 6d62421.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns (117.5 MHz) | partition +0.167 ns and top +0.076 ns setup slack placed, slow corner with 5% OCV | P2, T4 |
| Line rate, sustained workload | 100% | 100% | bench `test=workload` |
| Cut-through latency | at most 32 core cycles | pin-to-pin 410 ns against the bound of 588 ns derived from it | bench `test=back_to_back` |
| CRC verdict at the stomp point | no later than the last word | held by the commit rule, checked by the stomp runs | bench `test=crc_stomp` |
| Partition cells | about 16,000 | 24,704 after synthesis (22,563 without synthesis buffers) | P2 |
| Top's own cells | about 15,000 | 20,119 after synthesis, less synthesis buffers | T2 |
| Partition utilization | 54% | 54.0% placed | P2 |
| Top utilization | 52% | 42.2% placed | T4 |
| Outline | 1.5:1, partitions in a row along the south | 3,745 x 2,502 um, partitions 906 x 1,251 um | T4 |
| Partition `core_clk` insertion, skew | at most 3.0 ns, 0.5 ns | 2.02 ns, 0.16 ns at the slow corner | P3 |
| Top `core_clk` insertion, skew | 5.1 ns, 0.8 ns | not built | none |
| Hold buffers | under 8% (partition), 10% (top) | not measured | none |
| Static IR drop | 1.0% (partition), 2.0% (top) | not measured | none |
| Setup and hold in every mode and corner | met | not timed on a routed design | none |
| DRC and LVS | clean | no GDS yet | none |

Closed:

* Specification, interface and design review table (`doc/`).
* RTL of both levels at full size, with all 15 SRAMs behind wrappers.
* Self-checking testbench with twelve runs, all passing, and the reference
  model (`make bench`). The mutant bars are met (`make bench` runs them).
* Murphi models of the segment protocol and the count pipeline (`make
  model`, outside CI).
* Constraints by mode for both levels, and both levels placed on the
  designed floorplan with scan stitched, within the placed timing bound.

Open:

* Clock trees, routing, GDS, the hand-off views and a full `signoff` run at
  both levels. No full run has been made, so `signoff/pending` has no rows
  yet.
* The top's utilization is 42.2% against 52%, because the 1.5:1 outline
  and the band that routing needs leave it more room than its logic needs
  (run T4).
* The top's global route overflows at the bank columns and their entries
  (799, run T5), so the covering run of review finding R7 is not met yet.
* Cell counts are above the plan at both levels (runs P1 and T2).
* Five mutants survive the bench. Two cannot be seen at the pins, and
  three still need a test (listed in Runs, under Verification runs).
* The project's own scripts for flat timing, hold reports, the scan shift
  simulation and the four-state simulation are not written yet.
  `scripts/check_floorplan.tcl`, `scripts/clock_report.tcl` and
  `scripts/layout_picture.py` exist.
* The descriptor queue's SRAM clock leads its read registers by 0.12 ns
  against the plan's 0.2 to 0.5 ns (run P3).
* Coverage is not measured yet.

## Building and testing

The test command is:

    make ci

It runs `signoff run signoff/swc_core.toml --only lock,design,bench,mutants`,
the partition's flow through placement and its clock tree, `signoff run
--early` on the placed partition, the floorplan check, the partition's
views, the top's synthesis and `signoff run --early` on the top's netlist.
It prints one line per step and ends with a count of passed and failed
steps. `.ci/run` calls it after checking the tools.

Other targets: `make place`, `make route`, `make gds` and `make signoff` for
both levels (`-port` or `-top` for one), `make views` for the partition's
views, `make model` for the Murphi models. Build output goes to `build/`.

## Tools

The project needs these tools on the machine, as installed there:

* `signoff`, the project's sign-off command, configured in `signoff/`. Only
  SIGNOFF PASS from it counts as signed off.
* OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, which reads
  SystemVerilog through its built-in `read_slang`.
* Verilator 5 for the testbench, KLayout, and the IHP SG13G2 kit in
  `$PDK_ROOT`.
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
