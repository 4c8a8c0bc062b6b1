Top physical plan
=================

The top `swc_core` is built as one block that holds the shared buffer, the
address table, the segment manager, the lookup engine and the AHB-Lite
subordinate. The four port partitions `u_port0` to `u_port3` are placed in
it as hard macros, each a copy of the one described in the Port partition
physical plan. The top's own logic sits between them and eleven kit SRAMs.

You build the top with the flow in `flow/swc_core`, from the targets of the
project's `Makefile`. The commands are at the end of this page.

Outline and utilization
-----------------------

The die must have a 1.5:1 outline. Four partitions and three channels of
30.24 um fill the core from west to east, with a margin of 14.88 um on each
side for the pins' buffers. The height is the sum of the south gap, a
partition, the band, the SRAM row and a strip along the north edge. The
partition's outline of 906.24 x 1,251.18 um was chosen so that these sums
give 1.5:1 (Port partition physical plan, Outline and utilization).
`flow/swc_core/outline.tcl` derives the die and the core from the
partition's LEF, so the top follows the partition when its outline changes.

.. list-table::
   :header-rows: 1

   * - Width
     - um
   * - West margin
     - 14.88
   * - Four partitions
     - 3,624.96
   * - Three channels
     - 90.72
   * - East margin
     - 14.88
   * - Die
     - 3,745.44

.. list-table::
   :header-rows: 1

   * - Height
     - um
   * - South gap, port buffers of the PCS pins
     - 30.24
   * - Partition
     - 1,251.18
   * - Band north of the partitions, 400 um rounded up to a row
     - 400.68
   * - SRAM row, a 512x64 SRAM turned on its side
     - 784.48
   * - North strip, port buffers of the AHB, clock and scan pins
     - 32.00
   * - Row between the core and the die's north edge
     - 3.78
   * - Die
     - 2,502.36

The die is 3,745.44 x 2,502.36 um (1.50:1) and the core runs from
(14.88, 3.78) to (3,730.56, 2,498.58). With the earlier partition of
750.24 x 1,512.00 um the die was 3,121.44 x 2,763.18 um (1.13:1).

Utilization counts standard cells and SRAMs over the core less the
partitions' footprints. It is taken with the cells as placed, because the
fanout limit of 8 adds a buffer tree to every wide net. The plan asked for
52%. In run T3 the top was placed at 42.2%, because the width is fixed by
the outline and the partitions, and the height by the 400 um band that
routing needs (see Channels).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run T3
   * - Cells after placement
     - 29,785 cells, 470,534 um2 (6,000 buffers, 3,745 tie cells)
   * - Nine 512x64 and two 512x16 SRAMs
     - 1,527,885 um2
   * - Core, 3,715.68 x 2,494.80 um
     - 9,269,878 um2
   * - Four partitions of 906.24 x 1,251.18 um
     - 4,535,477 um2
   * - Core less the partitions
     - 4,734,401 um2
   * - Utilization after placement
     - 42.2%

The tie cells hold the SRAMs' test and bit-mask pins, one for each pin.

Floorplan
---------

The partitions stand in port order along the south edge, unturned, so that
their PCS pins face the die's south edge and their bus pins face the band.
The band north of them holds the bank crossbar, the segment manager and the
lookup engine. The placer puts the AHB subordinate below the AHB pins. The
SRAM row ends at 2,949 um, which leaves the north-east corner east of it
free of macros. In run T3 the placer put the 1,536 reference-count
flip-flops of the segment manager into that corner, far from the band.

The SRAMs stand in one row north of the band, turned R270 so that their
pins, which lie along one long edge, face west. Each has a register column of
70.08 um on its pin side. The column is blocked during global placement and
then receives only the SRAM's output registers and the tie cells of its
pins, each at the height of its pin. The write, address and read
multiplexers therefore stay in the band. The banks come first in bank order,
then the address table, the link RAM and the free-list RAM, which brings the
last three towards the AHB pins in the north-east.

`flow/swc_core/macros.tcl` finds the macros in the netlist and places them
in this order. The table gives the lower-left corners, with x measured from
the die's west edge. The partition step of 936.48 um is the partition's
width and a channel of 30 um, rounded up to whole sites.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Turn
     - x, y (um)
   * - `u_port0` to `u_port3`
     - `swc_port`
     - R0
     - 14.88 + 936.48 N, 30.24
   * - `u_bank0/u_macro` to `u_bank7/u_macro`
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R270
     - 84.96 + 261.60 N, 1682.10
   * - `u_addr_table/u_macro`
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R270
     - 2177.76, 1682.10
   * - `u_link_ram/u_macro`
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - R270
     - 2439.36, 1682.10
   * - `u_free_ram/u_macro`
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - R270
     - 2729.28, 1682.10

Channels
--------

Rows are cut 2 um around every macro, which keeps the SRAM and partition
pins reachable on Metal2.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Carries
   * - South gap
     - 30.24
     - PCS port buffers, `tx_clk` and `tx_rst_n` to the four partitions
   * - Between partitions
     - 30.24
     - Little, since nothing runs north-south past a partition
   * - Register column
     - 70.08
     - Output registers, tie cells, and the SRAM's buses on Metal2 and Metal4
   * - Band
     - 400
     - Crossbar, segment manager, lookup engine and the partitions' buses
   * - North strip
     - 32
     - AHB, clock and scan port buffers

The bank entry is the tightest place. Each bank takes 77 nets (data,
address and control) from the band and returns 64 registered read bits, all
running north along its pin edge. Over the SRAM only TopMetal1 runs north,
and in the column Metal2 and Metal4. The band's buses use Metal3 and Metal5.
The repair buffers of the long bank buses also land in the columns, about
a hundred for each bank.

The channels were measured by a global route of the placed top, stopped
after five rounds of rerouting. The first four rows come from run T2, with
the earlier partitions of 750 x 1,512 um on a die 3,121 um wide. On the
1.5:1 die, run T5 still overflowed at the bank entries, where each 30 um
column mouth offers fewer upright tracks than the 141 nets that enter it, so
the router spilled onto TopMetal1 over the SRAMs' south ends. Run T6 widened
every column to 70 um, which the free north-east corner allows. With no
reserve above Metal3, run T7 then routed globally without overflow, but the
detailed router was left 7,374 violations after six iterations in the
band's centre, where every track of Metal5 was in use. Run T8 lowered the
placement density from 0.60 to 0.50, which spreads the band's logic, and
reserved a tenth of every layer above Metal3 for the detailed router.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Where
   * - 200 um band, 1,000 um partitions, 60% utilization
     - 41,751
     - Band, and detours over the partitions
   * - 400 um band, 10% reserve above Metal3
     - 4,865
     - Bank entries on Metal4 and TopMetal1
   * - 340 um band, no reserve above Metal3
     - 2,486
     - Band on Metal5, bank entries
   * - 400 um band, no reserve above Metal3
     - 856
     - Bank entries (445 gcells), band (168 gcells)
   * - 1.5:1 die, 30 um columns (T5)
     - 799
     - Bank entries (392 gcells), band (141 gcells)
   * - 1.5:1 die, 70 um columns (T6)
     - 236
     - Band centre on Metal3 and Metal5 (95 gcells)
   * - 70 um columns, density 0.50, 10% reserve above Metal3 (T8)
     - 0 after about 40 rounds
     - Last overflow beside partition 1's north-east corner

Pins
----

`flow/swc_core/pins.tcl` assigns each group of pins a span of one edge, and
the pin placer orders them within it. Vertical pins use Metal4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
   * - South
     - `rx_clkN`, `pcsN_rx_rst_n`, `pcsN_rx_d`, `pcsN_rx_c`
     - West half of partition N, 20 um in from its edges
   * - South
     - `pcsN_tx_d`, `pcsN_tx_c`
     - East half of partition N
   * - South
     - `tx_clk`, `tx_rst_n`
     - The channel between partitions 1 and 2, at the middle of the edge
   * - North
     - AHB pins, `hclk` and `hresetn`
     - The east 650 um, 50 um from the corner
   * - North
     - `core_clk`, `core_rst_n`
     - 40 um at the middle of the edge
   * - North
     - `scan_en`, `test_mode`, `scan_in`, `scan_out`
     - 100 um to 1,300 um from the west corner

Power grid
----------

The top carries its supply straps on TopMetal2, which run east to west and
reach both die edges, where the chip's core ring feeds them. TopMetal1 is the
top's highest signal layer, and it also holds the vertical straps that join
the cell rails to TopMetal2.

.. list-table::
   :header-rows: 1

   * - Grid
     - Layer
     - Shapes
   * - Cells
     - Metal1
     - Rails of 0.44 um on every row
   * - Cells
     - TopMetal1
     - Straps of 2.2 um, each net every 75.6 um
   * - Cells
     - TopMetal2
     - Straps of 6.0 um, each net every 75.6 um, to both die edges, as the
       top's supply pins
   * - SRAMs
     - TopMetal1
     - Straps of 2.2 um, each net every 75.6 um, with stacked vias to the
       SRAM's Metal4 bars
   * - Partitions
     - TopVia2
     - Vias from the TopMetal2 straps to the partition's TopMetal1 pins

The SRAMs' supply bars (VDD!, VDDARRAY! and VSS!) run upright on Metal4 in
the macro's own frame, so turned R270 they run east-west. Metal5 runs the
same way, so the SRAM grid crosses them with TopMetal1 instead. The cell
grid's TopMetal1 straps would cross the partitions, whose own supply pins are
on TopMetal1. `flow/swc_core/pdn_partitions.tcl` cuts them back to 2 um
outside each partition and keeps only the vias that land on a partition's
pins.

The static drop budget of 3% is split into 1.0% inside a partition and 2.0%
at the top (24 mV). A TopMetal2 strap of 6 um across the 3,745 um die has
9.0 ohm end to end, and fed at both ends it drops an eighth of its current
times that at its middle. At about 220 mW for the whole switch, each of the
33 VDD straps carries 5.6 mA, which drops 6.3 mV (0.5%) at the middle. The
TopMetal1 straps and the rails add a few tenths of a percent. Sign-off feeds
the grid at the strap ends on both die edges.

Clock plan
----------

The trees are built after placement. The targets below set the top's tree
and the partition's pin timing. Insertion counts from the clock port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
   * - `core_clk` inside a partition
     - At most 3.0 ns of insertion, skew at most 0.5 ns
   * - `core_clk` at the top
     - At most 5.1 ns to any sink. The partitions' pins are driven early
       enough that partition and top registers and every SRAM clock pin
       meet within 0.8 ns
   * - SRAM clock pins
     - 0.2 to 0.5 ns ahead of their registers, never behind
   * - `hclk`
     - Its sinks meet the `core_clk` sinks at their crossing within 0.5 ns
   * - `rx_clkN`, `tx_clk`
     - At most 4.6 ns, with `tx_clk` balanced at the four partitions' pins
   * - Registers on port paths
     - Within 0.25 ns of their clock's mean arrival

The root of `core_clk` enters at the middle of the north edge, above the
crossbar, and `tx_clk` at the middle of the south edge, between partitions 1
and 2, so that its four branches are about equal. The Liberty fanout limit
of 8 binds the tree too, so leaves hold at most 8 sinks.

The tree builder balances each partition's `core_clk` pin against the top's
registers and ignores the 1.9 ns tree behind the pin, so the partitions'
registers would lag the top's by that much. The top's clock-tree hook
(`flow/swc_core/clock_balance.tcl`) therefore takes the builder's delay
buffers out above the partitions, then delays the root of the top's
register tree with delay cells and buffers until the top's registers
meet the mean of the partitions' registers, whose latency it reads from the
partition's slow view. `hclk` is delayed at its root to the same arrival,
for the crossing. Each SRAM's lead is then set against its own read
registers, which hang on several leaves and spread by up to 0.35 ns. Buffers
go in front of the early leaves' read registers until they meet the latest
within about 0.1 ns, and the SRAM clock pin then loses delay buffers above
it, or gets buffers in front of it, until it leads the earliest read
register by 0.44 ns, or by less where the latest would leave the window.
The partition's own hook does the same for its descriptor queue SRAM
(`flow/common/sram_clock.tcl`). The lead shrinks with every cell delay at
the faster corners, to about half at the fast corner, so a lead that meets
the window at the slow corner can fall below 0.2 ns there. The balance is judged on placement
parasitics at the slow corner, and the clock reports judge it again on the
routed layout at every corner.

Scan
----

Every top flip-flop is swapped for its scan twin at floorplan, before the
power grid exists, with its scan enable on `scan_en`. After global placement
the top's flip-flops are stitched by location into chains 0 to 7, core
domain first, with a lockup latch (`sg13g2_dllrq_1`) where a chain changes
to `hclk`. Chains 8 + 4N to 11 + 4N run through partition N and reach the top
pins through the RTL. The procedures are the ones the partition uses.

Routing
-------

The top routes signals on Metal2 to TopMetal1. Global routing keeps 30% of
Metal2 and 20% of Metal3 for pin access and nothing on the layers above,
because the bank entries need every upright track of Metal4 and TopMetal1.
The routing tracks of Metal1 to Metal5 follow the cell grid, 0.48 um in x
and 0.42 um in y. If detailed routing later stalls on Metal2, raise its
reserve in `flow/swc_core/fastroute.tcl` before anything else.

ECO on the routed top
---------------------

The flow's last repair runs at global route, so the detailed route's
detours and the router's antenna diodes reach the final layout unrepaired.
In run T8 they left 1.98 ns of negative setup slack and 933 slew
violations at sign-off's slow corner. The top therefore ends with ECO
rounds on its routed database (`make final-top`). Each round is a flow
variant of its own, named in `ECO_ROUNDS`, which starts from the round
before, or from the flow's result, with sign-off's extraction of it.
`flow/swc_core/eco.tcl` does the repair and the global route:

#. Repair slew, capacitance and fanout, then setup at the slow corner and
   hold at the fast corner, with the flow's margins. The hold repair also
   holds the AHB outputs 0.5 ns at the receiver, which the scan shift mode
   requires and the flow's functional constraints do not.
#. Legalize the new and resized cells with every other cell locked.
#. Remove the wires of every net whose pins changed or moved, and route
   those nets again globally: incremental global route on every track,
   with the guides of the round before.

`flow/swc_core/eco_route.tcl` then runs the detailed route in a session of
its own, in chunks of the router's whole schedule of 64 iterations
(`ECO_ROUTE_ITERATIONS`), and saves the database after each, so that a
stopped build takes the route up from the last chunk. It stops at no
violation, or when a chunk makes no progress, or after three chunks, and
fails with more than 20 violations left. On run T14's base the router's
last violations in a round took over 30 minutes an iteration (run T15);
on the base placed at a lower density a round's iterations took one to
five minutes, but chunks of ten iterations, each starting the schedule
again, never reached its later iterations and stopped at 235 markers
(run T16). `flow/swc_core/eco_finish.tcl` then repeats the antenna repair and
detailed route in a session of its own until the antenna check is clean,
and fills the rows. The flow's final report and GDS steps follow.

A round's repair sees the extracted parasitics of a net that it splits and
none on the nets that it adds, so its slack is a guess until the next
extraction, and always a hopeful one. It cannot buffer a net that carries
extracted parasitics (RSZ-0075), and where repair_design buffers a long
net it puts a 1x buffer at the driver's end. A round therefore carries
edits of its own, in `flow/swc_core/edits_ROUND.tcl` with procedures in
`flow/swc_core/eco_edits.tcl`, which run ahead of the repair and read the
extracted parasitics as they are:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
   * - eco2
     - Removes a 3 um TopMetal2 strap that the floorplan's grid left over
       the SRAM row 4.27 um from a 6 um strap (TM2.bR wants 5.0). Delays
       both 2P RAMs' write-only clock pins, which the tree had left about
       2.3 ns ahead of the registers at the slow corner, to the read
       ports' lead of 0.44 ns. Swaps 1x and 2x buffers on failing paths
       with output slews over 0.4 ns for 4x or 8x ones.
   * - eco3
     - The same swaps, and an 8x buffer beside every logic gate on a
       failing path whose output slew exceeds 0.8 ns.
   * - eco4
     - An 8x driver on every net over the slew or capacitance limit, a
       chain of 8x repeaters toward its loads where they lie over 350 um
       away, and a tie cell moved beside its load. The round skips
       repair_design.
   * - eco5
     - Gives each partition's `core_clk` pin a net of its own, driven by
       a 16x buffer beside the pin with 16x repeaters at most 700 um
       apart toward the top's leaf buffer, which had driven all four pins
       over 2.8 mm with slews up to 1.1 ns. An 8x buffer beside every gate
       whose output slew exceeds 0.8 ns and whose setup slack is under
       0.5 ns, since flat timing found such a gate on a path that the
       partition's views pass. The same swaps as eco3; no repair_design.
   * - eco6
     - None: hold repair on round eco5's extraction; no repair_design.
   * - eco7
     - Delays the inner three partitions' `core_clk` pins to the latest,
       with a delay cell in front of each pin's driver. Gives every group
       of SRAM read registers that shares a leaf cells of its own, tuned
       along a ladder of buffers and delay cells to one arrival of
       4.40 ns at the slow corner, after taking out the buffers that the
       tree hook had put there, and moves each SRAM clock pin on its own
       delay chain to lead the latest group by 0.49 ns. Then an 8x buffer
       beside each partition output on a failing path with a slew over
       0.4 ns, hold delay cells on failing setup paths stepped down where
       hold keeps 0.1 ns, and the swaps of eco3; no repair_design.
   * - eco8
     - Tunes the clock cells of eco7 on its extraction, by swapping them
       along the ladder, a second cell beside a lone one and the upper of
       two taken out where needed: the partition pins to 0.1 ns after the
       earliest, the read register groups to 4.40 ns and the SRAM clock
       pins to lead the latest group by 0.495 ns. No repair_design.
   * - eco9
     - Tunes the partition pins again on eco8's extraction, to the
       earliest of them, by swaps alone, and repairs hold. No
       repair_design.
   * - eco10
     - Tunes the read register groups and the SRAM clock pins again on
       eco9's extraction, by swaps alone. No repair_design.
   * - eco11
     - Gives register clock pins whose slew exceeds 0.185 ns at the slow
       corner a 4x buffer of their own, and drives every net over the
       slew or capacitance limit as eco4 does. No repair_design.
   * - eco12
     - Puts a delay cell in front of `scan_out[8]`, where flat timing
       misses hold, a 4x buffer in front of each register that arrives
       before 3.79 ns at the slow corner, and delay cells in front of the
       early read register groups of `u_bank4` and `u_bank5`, whose
       latest group is late on the tree's own wires. No repair_design.
   * - eco13
     - Tunes the read register groups of `u_bank4`, `u_bank5` and the
       address table by swaps alone, delays the 2P RAMs' write clock pins
       to about 3.9 ns at the slow corner, and buffers the registers that
       arrive before 3.82 ns. No repair_design.
   * - eco14
     - Drives every net over the slew or capacitance limit as eco4 does.
       On the layout rebuilt from a clean checkout (run F1) that is one
       1x buffer on a partition output. No repair_design.
   * - eco15
     - Gives every single-drive cell that drives over 95% of its 0.30 pF
       limit at the slow corner its 2x version, since the wires that a
       round adds can push a cell that close over its limit. No
       repair_design.
   * - eco16
     - Moves the loads over 350 um from the driver of each net over the
       slew limit to an 8x repeater halfway to them. eco4's chain aims at
       the centre of all loads, which on run F2's layout lies within
       350 um of the driver of the one such net. Then each `core_clk`
       register on a scan port's path that arrives over 0.45 ns after the
       mean of the block's `core_clk` registers at the slow corner (there
       two read registers of `u_bank5` that end and begin a top scan
       chain) moves up the tree, one level at a time, behind a clock cell
       of its own fitted to 0.40 ns after the mean. No repair_design.
   * - eco17
     - Swaps each clock cell of eco16 along the ladder, on eco16's
       extraction, to bring its register to 0.35 ns after the mean: the
       new branch of the upper tree net had no wire in eco16's timing, and
       the registers came out 0.70 ns after the mean. It does nothing
       where eco16 made no clock cell. No repair_design.
   * - eco18
     - Times the slow and the fast corner in one session. Swaps `hclk`'s
       root chain to narrow the widest pair of registers that cross
       between `hclk` and `core_clk`, then, for each SRAM read port short
       of 15 ps of room in the 0.2 to 0.5 ns lead window at either
       corner, swaps each read group's own clock cell and the cells of the
       SRAM pin's chain to the choice with the most room, within a clock
       slew of 0.17 ns, no register later than the latest today and the
       scan-port registers within 0.40 ns of the mean. A port left with
       under 10 ps of room gets each long delay cell of its chain split
       into three short ones. No repair_design.
   * - eco19
     - Fits the same again on eco18's extraction, by swaps alone, leaving
       ports with 5 ps of room as they are. No repair_design.
   * - eco20
     - Delays each partition's `core_clk` pin, by delay cells in front of
       its driver, to where the partition's registers by its view sit
       0.05 ns inside the 0.8 ns skew window that opens at the top's
       earliest register. Moves each register-tree buffer whose loads are
       all leaves, and whose leaves see over 0.3 ns of clock slew at the
       slow corner, to the centre of its leaves (on run F3 one buffer 370
       to 640 um from its five leaves). Steps down hold delay cells on
       failing setup paths where 0.15 ns of hold is left. No
       repair_design.
   * - eco21
     - On eco20's extraction, brings each SRAM read group later than
       4.70 ns at the slow corner under it by its own clock cells, puts
       the top's registers earlier than 0.77 ns before the latest behind
       a clock cell for each net (none on run F3), and fits the leads at
       both corners as eco19. No repair_design.
   * - eco22
     - Swaps the partitions' clock delay cells of eco20 to the same aim on
       eco21's extraction, where two pins came out 0.12 and 0.14 ns late,
       and fits the leads again by swaps. No repair_design.
   * - eco23
     - An 8x buffer at the pin of each partition output whose slew is over
       2.3 ns at the slow corner (one net was 9 ps over sign-off's limit).
       No repair_design.
   * - eco24
     - A delay cell in place of the port buffer of three scan outputs that
       flat timing read short of hold at the fast corner. No
       repair_design.
   * - eco25
     - A longer delay cell on one of them, still 10 ps short. No
       repair_design.

Rounds eco2 to eco25 also let setup repair change a cell's footprint.

A round sees no wire on the nets that it adds, so the delay of a new
clock cell is a guess until the next extraction. Round eco7 put its cells
in on that guess, and rounds eco8 to eco10 correct them with swaps, which
keep every net and its extracted wires (run T12). The new cells of round
eco8 again came out late, which rounds eco9 and eco10 correct, and so did
those of round eco12, which round eco13 corrects (run T18).

Each round reads the route guides of the round before and writes its own.
The incremental global route adds many nets' guides again on top of those
that it read, so a round keeps each guide box once
(`scripts/guide_dedupe.py`) before it reads them and after its global
route. Without that the guides grew from 16 MB to 3.3 GB over eleven
rounds (run T18).

Constraints
-----------

`constraints/swc_core.common.tcl` creates the clocks on their ports, the
board drivers and loads, the derates, the port budgets against each clock's
mean arrival, and the bounds on the asynchronous resets. The flow reads it
alone, with `scan_en` and `test_mode` free, so that placement buffers their
nets. `constraints/swc_core.func.sdc` adds case analysis with both at 0 and
`constraints/swc_core.shift.sdc` times every clock pin at 40 ns with both at
1 and every reset pin held inactive, as the tester holds them while it
shifts. Its hold exception on the scan flip-flops' D pins is found
hierarchically, so that flat timing with the partitions' netlists applies it
to their scan flip-flops as well.

The crossings between the PCS clocks and `core_clk` lie inside the
partitions, except through the scan ports. A partition's chains begin in the
receive domain and end in the transmit domain, so in the functional mode the
top's `scan_in` and `scan_out` pins, timed against `core_clk`, meet registers
of those clocks. These paths are bounded to one core period with no hold
check. A bound between the clocks themselves would match no path at the top.

Placed results
--------------

Runs T3 and T4 placed the top on the 1.5:1 die with the partition of run
P2. The partition's views are written after its clock tree, so their arcs
carry the partition's own clock latency and the paths into and out of a
partition are timed at the top. Setup is repaired on the global placement
before the cells are legalized (`flow/common/place_repair.tcl`, the same step
as in the partition). Slack is taken with 5% derates and the setup
uncertainty, before the top's clock tree. Hold is not judged before the
tree.

.. list-table::
   :header-rows: 1

   * - Corner and check
     - T3 (ns)
     - T4 (ns)
   * - Slow, `core_clk` setup, worst
     - -0.571 (46 of 9,491 failing)
     - +0.076 (0 failing)
   * - Slow, `hclk` setup, worst
     - +1.861
     - +1.894
   * - Fast, `core_clk` setup, worst
     - +1.135
     - +1.254

In run T3 the worst group of paths ran from the lookup's decision
(`u_lookup.entry_port`) into the per-destination counters (`queue_level`,
`seg_held`). For run T4 the counters take the registered grant `dq_valid`
one cycle later. The worst path between the top's registers is now the
count pipeline's 512:1 read of the reference counts
(`u_seg_manager.u_refcount.link_wdata` to `write_count`), at +0.076 ns.
Its 1,536 flip-flops are placed in the empty north-east corner, far from
the band where the rest of the pipeline and the link and free-list RAMs sit,
so the read path crosses the die. It is the first candidate for a placement
region once the clock tree and routing add their delay.

Running the flow
----------------

From the project root:

.. code-block:: sh

   make views           # the partition through its clock tree, then its LEF and Liberty views
   make synth-top       # top synthesis, partitions as macros
   make place-top       # floorplan, power grid, scan and placement
   make report-top      # cell count, utilization and slack of the placed top
   make congestion-top  # global route of the placed top, with a congestion report
   make early-top       # sign-off's constraint checks on the synthesized top

The top reads the partition's LEF and one Liberty view per corner from
`build/flow/swc_port/views`, and `make synth-top` runs `make views` first
when the LEF is missing. `make views` runs the partition's flow through its
clock tree and writes the views from that stage (`VIEW_STAGE=4_cts`).
`make place-top` takes about 25 minutes, most of it in routability-driven
global placement. When the partition's outline changes, the die follows it,
and `make power-sources` prints the supply feed points for the sign-off
configuration anew. `make ci` runs the project's continuous integration.
