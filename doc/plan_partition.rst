Port partition physical plan
============================

The port partition `swc_port` is hardened once and placed four times,
`u_port0` to `u_port3`, in a row along the south edge of the top with 30 um
channels between them. Its PCS pins face the die's south edge and its
top-facing pins lie on its north edge. Inside, the ingress (`swc_rx_path`)
takes the west half and the egress (`swc_tx_path`) the east half. The
descriptor queue SRAM stands along the east edge.

You build the partition with the flow in `flow/swc_port`, which uses the
procedures in `flow/common` and the constraints in `constraints`. The
commands are at the end of this page.

Outline and utilization
-----------------------

The partition's area follows from its netlist and its shape from the top.
The netlist of run P2 has 24,704 cells with the SRAM, 4,438 of them
flip-flops, about 1.5 times the 16,000 cells first planned. It is placed at
a utilization of 54%, counted as standard cells and the SRAM over the core
area.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells at floorplan, scan flip-flops included (run P2)
     - 476,105 um2
   * - Growth from placement buffering and setup repair (run P2)
     - 5.5%
   * - Descriptor queue SRAM, 702.83 x 136.97 um
     - 96,267 um2
   * - Core area, (1.055 x cells + SRAM) / 0.54
     - 1,108,400 um2

The top must keep a 1.5:1 outline with the four partitions in one row and
the band of 400 um above them. For a partition of w x h um its die is
4w + 120.48 um wide (two margins of 14.88 um and three channels of 30.24 um)
and about h + 1,251 um tall (the south gap, the band, the SRAM row and the
north strip). Setting the width to 1.5 times the height and the core to the
area above gives a core about 1,234 um tall, which is rounded up to whole
rows and then filled out to the area with whole sites.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core, 1,868 sites of 0.48 um by 327 rows of 3.78 um
     - 896.64 x 1,236.06 um (1,108,301 um2)
   * - Core corners
     - (4.80, 7.56) to (901.44, 1,243.62)
   * - Die, with 4.80 um at the sides and 7.56 um at the ends
     - 906.24 x 1,251.18 um
   * - The top's die
     - 3,745.44 x 2,502.36 um (1.50:1)

An earlier outline of 750.24 x 1,512.00 um had the same core area, but it
made the top's die 3,121 x 2,763 um (1.13:1).

The core margin leaves room for the pins and their access only. The
partition has no supply ring, since the top feeds its straps directly.

Scan replacement grows every flip-flop from 49 to 64 um2, so the area is
taken after the swap. Placement then adds the buffers that the fanout limit
of 8 calls for. The floorplan check holds the placed database to 54% within
3 points. Once the fanout limit also held the ports' nets and the scan
enable, placement added 3,301 buffers in 425 nets, and the routed partition
stands at 58.8% (run P7), above that bound. `scripts/utilization.tcl`
reports it as a miss.

Descriptor queue SRAM
---------------------

`u_desc_queue/u_macro` (RM_IHPSG13_2P_256x32_c2_bm_bist) is turned R270, so
that its pins, which lie along the macro's south edge in its own frame, face
west towards the egress logic. It stands against the east edge of the core,
0.31 um from it after snapping to the site grid, and is centred between north
and south on a row boundary, with its lower left corner at (764.16, 272.16)
um. This leaves about 265 um for egress logic above and below it, next to
the north bus pins and the south PCS pins.

Rows are cut 10 um around the macro. No standard cell is placed in that
halo, which keeps the west side free for the pin escape routing.

The 24 read registers are moved after global placement to the halo's west
edge, each at the height of its `B_DOUT` pin, and detailed placement
legalizes them there. The read data nets are driven by the macro alone, and
repair does not buffer them, so their length must be kept short by placement
(one of them carried 64.8 fF against the pin's 64 fF in run P7).

Pins
----

The pins are placed by the flow in a fixed order, so that the four copies
line up under the top's wiring. Buses run from bit 0 in the west to the
highest bit in the east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, west to east
     - Span (um)
     - Layers, step
   * - South
     - `rx_rst_n`, `rx_clk`, `pcs_rx_c`, `pcs_rx_d`
     - 109.9 to 252.0
     - Metal2, 3.84 um
   * - South
     - `pcs_tx_d`, `pcs_tx_c`, `tx_clk`, `tx_rst_n`
     - 519.8 to 661.9
     - Metal2, 3.84 um
   * - North
     - Ingress: `bw_*`, `lkp_*`, `seg_alloc_*`, `seg_free_empty`,
       `seg_link_*`, `fs_*`
     - 10.1 to 313.4
     - Metal2 and Metal4 in turn, 1.112 um
   * - North
     - Shared: `slot_bank`, `seg_dec_*`, `scan_en`, `test_mode`, `scan_in`,
       `scan_out`, `core_rst_n`, `core_clk`, `reg_*`
     - 314.9 to 424.8
     - Metal2 and Metal4 in turn, 1.112 um
   * - North
     - Egress: `br_*`, `dq_*`, `seg_next_*`, `fsi_*`
     - 425.8 to 896.2
     - Metal2 and Metal4 in turn, 1.112 um

`tx_clk` and `tx_rst_n` sit with the transmit pins, because the top routes
them along the south margin from the middle of the die's south edge.
`core_clk` lands at 343.7 um on the north edge, between the ingress and
egress groups.

Power grid
----------

The partition's supply pins are its TopMetal1 straps. The top joins them
from its TopMetal2 straps with a macro grid that has only connections.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - Metal1
     - Rails of 0.44 um on every row
   * - TopMetal1
     - Straps of 2.2 um, VDD and VSS once every 37.8 um, offset 9.0 um,
       from the south to the north edge; the partition's pins
   * - Metal1 to TopMetal1
     - Stacked vias where a strap crosses a rail of its net

The SRAM's supply pins (VDD!, VDDARRAY! and VSS!) run on Metal4 across the
macro's width in its own frame. Turned R270, they run east-west, parallel to
Metal5, so no Metal5 stripe can cross them. The SRAM's grid instead drops
stacked vias through Metal5 wherever a TopMetal1 strap crosses one of them.
About four straps of each net cross the macro.

The static drop limit is 1.0% of the supply (12 mV). At an assumed 40 mW,
about 30 mA/mm2 over the core, a Metal1 rail (0.135 ohm per square) carries
0.1 uA per um and is fed every 37.8 um, which drops a few microvolts. A
TopMetal1 strap (0.021 ohm per square) fed only at its two ends would drop
about 2 mV over the partition's height. The top's TopMetal2 straps cross
it far more often.

Port budgets
------------

Every partition port is registered inside the partition, and every delay
counts from the mean clock arrival at the partition's registers
(`at_mean_arrival`). The core clock period is 8.51 ns with 0.256 ns of setup
uncertainty.

A core-domain bus spends 3.0 ns inside the partition, from its register to
the pin or from the pin to its register, and 5.5 ns outside. The outside
share covers the top's wiring to the band north of the partitions (about
1 mm, 0.4 ns at the slow corner with a buffer every millimetre on Metal4)
and the bank multiplexers. Between two partitions, `fs_*` to `fsi_*`, the
outside share is the sender's 3.0 ns and up to 3.5 mm of wire (about 1.4 ns)
from `u_port0` to `u_port3`, which leaves the receiver its 3.0 ns with
margin.

The core reset comes from a register that the top places beside each
partition's `core_rst_n` pin. It is given 3.5 ns outside, so that the reset
tree inside the partition, which reaches every register, has 4.75 ns.

The PCS budgets are the top's, less the top's own path between its pin and
the partition's pin. That path is one port buffer and about 50 um of wire,
0.3 ns at most when late. Early, it can be 0.1 ns shorter than the top's
clock path to the partition, which takes 0.1 ns off both hold budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
   * - Core buses
     - `core_clk`
     - 5.5 / 0.1
     - 5.5 / 0.0
   * - `core_rst_n`
     - `core_clk`
     - 3.5 / 0.1
     -
   * - `pcs_rx_d`, `pcs_rx_c`
     - `rx_clk`
     - 6.1 / 0.9
     -
   * - `pcs_tx_d`, `pcs_tx_c`
     - `tx_clk`
     -
     - 6.1 / -0.6
   * - Every port in scan shift
     - test clock
     - 18.0 / 0.8
     - 18.0 / -0.5

`rx_rst_n` and `tx_rst_n` assert asynchronously and are released through
reset synchronizers. They have no input delay. Their paths are bounded to
12.798 ns and have no hold check. In the functional mode the scan ports carry
nothing, but the scan multiplexers still pass their paths to flip-flops of
every clock, so they are bounded to 8.51 ns the same way. Each crossing
between `core_clk` and `rx_clk` or `tx_clk` is bounded to one period of its
source clock, also without a hold check. Every port is driven by
`sg13g2_buf_2` and loaded with 20 fF.

Scan
----

Every flip-flop is swapped for its scan twin at floorplan, before the power
grid exists, and the scan enables are tied to `scan_en`. After global
placement the flops are stitched into four chains, `scan_in[k]` to
`scan_out[k]`, each behind a buffer at its pin. The flow leaves `scan_en`
free (`constraints/swc_port.flow.sdc`), so that repair buffers its 4,439
loads; with it held at 0, as the functional constraints do, repair left one
unbuffered net (run P6).

The flops are ordered by clock domain, `rx_clk` first, then `tx_clk` and
`core_clk`, and within a domain in a snake over bands 40 um high, from north
to south. The sequence is cut into four chains of equal length, so every
chain ends in the core domain that the scan outputs are timed against
(chain 3 ended in `tx_clk`, 1.2 ns early, in run P6). Where a
chain changes domain, a lockup latch (`sg13g2_dllrq_1`, reset tied off) is
clocked by the launching flop's clock. Each synchronizer first stage is
followed at once by its second stage, so no chain ends on a first stage.

Routing
-------

Signals are routed on Metal2 to Metal5 and supplies stay on TopMetal1, so
TopMetal2 is free for the top. The routing tracks of Metal1 to Metal5 follow
the cell grid, 0.48 um in x and 0.42 um in y. Global routing keeps 65% of
Metal2, 50% of Metal3 and 15% of the layers above in reserve.

No global route has been run on this outline yet. A trial route of the
earlier 750 x 1,512 um placement in run P2 had no overflow (Metal2 65%,
Metal3 46%, Metal4 40% and Metal5 6% used) and found 147 antenna violations
before repair.

Placed results
--------------

Run P2 placed the partition on this outline and built its clock tree. Slack
is taken at the slow corner with 5% derates and the setup uncertainty, with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run P2
   * - Cells placed
     - 29,982, of which 3,436 buffers
   * - Cell area
     - 502,202 um2, with the SRAM's 96,267 um2 beside it
   * - Utilization
     - 54.0% (54 +- 3 required)
   * - Slow, `core_clk` setup
     - +0.167 ns, 0 of 7,294 endpoints failing
   * - Slow, `rx_clk` and `tx_clk` setup
     - +5.654 ns and +3.300 ns
   * - Fast, `core_clk` setup
     - +2.068 ns
   * - Slow, `core_clk` hold before the clock tree
     - -0.566 ns
   * - Scan chains
     - 4, of 1,109 to 1,110 flip-flops (4,438 of 4,438 stitched)
   * - Floorplan check
     - Every target met

The worst setup paths are the CRC update and the staging buffer's write
data, both in the receive path, at 24 to 33 levels of logic. Hold is
negative before the tree, mostly at the SRAM's inputs. After the tree the
flow's repair found no setup violation and inserted 125 hold buffers.
Routing, antennas, the supply drop and timing with extracted parasitics have
not been checked on this outline.

Running the flow
----------------

From the project root:

.. code-block:: sh

   make place-port       # synthesis, floorplan, power grid, scan and placement
   make floorplan-check  # hold the placed database to this plan
   make views            # clock tree, then the LEF and one Liberty view per corner

Setup is repaired on the global placement, to a margin of 0.3 ns, before
the cells are legalized. The flow stops with an error in these cases:

* `check_setup` reports anything after floorplan, global placement or the
  clock tree, other than the missing port delays of the asynchronous resets
  and of the scan ports in the functional mode.
* The SDC names a port that does not exist.
* The SRAM is not fixed, lies off the grid or outside the core, overlaps
  another macro, or is not turned R270.
* A supply pin is on no supply net, or a supply net is in pieces.

The floorplan check reads
`build/flow/swc_port/results/ihp-sg13g2/swc_port/base/3_place.odb`, reports
each target of this plan that the database misses, and fails if there is
any. The cell count, utilization and slack
of the placed database, and its worst paths with their logic depth, come
from:

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/swc_port/config.mk \
     WORK_HOME=$PWD/build/flow/swc_port run RUN_SCRIPT=$PWD/flow/swc_port/report_place.tcl

After the clock tree is built the flow reads the constraints again, so that
the port delays count from the registers' mean clock arrival, and then
repairs setup and hold.

`make views` writes the views into `build/flow/swc_port/views`, where the
top reads them: by default from the partition's final database after
routing and its ECO round (`VIEW_STAGE=6_final`), and in CI from the flow's
database after the clock tree (`VIEW_STAGE=4_cts`). Their arcs therefore
carry the partition's own clock latency. Each corner's view is written in
a session of its own, because with several corners loaded the fast view
gets the slow clock-to-output. A view whose content has not changed keeps
its file and date. The views count the delay of the constraints' driving
cell (`sg13g2_buf_2`) at the clock pins into the clock latency, since
`set_drive 0` leaves a driving cell in place: on the partition of run F3
its registers arrive 0.33 ns later at the slow corner than behind a
`sg13g2_buf_16`, which the top's clock report reads as latency and flat
timing does not.

ECO round on the routed partition
---------------------------------

`make final-port` takes the routed partition through its ECO rounds
(`PORT_ROUNDS` in the Makefile, `flow/swc_port/eco.tcl`), each a variant
of its own on sign-off's extraction of the database before it, with the
top's detailed-route and antenna scripts, and links the last as `final`,
which sign-off and the own checks read. Round `eco1` clocks the
descriptor queue's write-only port `A_CLK` with its read port `B_CLK`. The
tree builder hangs `A_CLK` on its own net next to the root, about 1.1 ns
before the registers at the slow corner, where it is the block's earliest
`core_clk` sink. The round puts a `sg13g2_buf_4` and delay cells in front
of the pin until it arrives within 0.1 ns of `B_CLK`. The SRAM's hold time
at its write pins is up to 0.88 ns at the slow corner, so each write pin
that then holds for under 0.2 ns gets delay cells of its own; their setup
has over 5 ns to spare. The round stops if the write port then misses
setup or that margin, and repairs nothing else.
