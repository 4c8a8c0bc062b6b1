Chip integration
================

The switching core `swc_core` is delivered as one hard block of
3,745.44 x 2,502.36 um, which you place once on the chip. It holds the
four port partitions `u_port0` to `u_port3` and 15 kit SRAMs, routes its
signals on Metal2 to TopMetal1 and carries its supplies on TopMetal2. The
behaviour behind the pins is in Switching core specification, and every
port is listed in Interface.

Hand-off files
--------------

`make handoff` writes the set into `build/handoff/swc_core/` from the
signed-off layout (the top's last ECO round) and from sign-off's own export
and extraction of that layout and of the partition. It stops with a message
when a database, a sign-off record or an extraction is missing, when
sign-off's verdict on a level is not SIGNOFF PASS, or when sign-off judged
another database or GDS than the one to be handed off. It checks the written
set before it ends.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - `swc_core.gds`
     - The whole layout, with the partitions and the SRAMs merged in
     - Chip GDS merge, DRC and LVS
   * - `swc_core.lef`
     - Abstract: outline, signal pins, the TopMetal2 supply pins, and an
       obstruction over the core area on every layer that the block uses
     - Chip floorplan and routing
   * - `swc_core_slow_1p08V_125C.lib`, `swc_core_typ_1p20V_25C.lib`,
       `swc_core_fast_1p32V_m40C.lib`
     - Timing model of the functional mode at each corner
     - Chip timing with the block as one cell
   * - `swc_core.v`
     - Netlist of both levels as sign-off exported it: module `swc_port`,
       then module `swc_core`, which places it four times. Cells without a
       signal pin, such as fillers, are left out.
     - Flat timing and gate-level simulation
   * - `swc_core.pg.v`
     - The same netlist with the supply pins of every cell
     - Chip LVS and simulation with supplies
   * - `swc_core_slow_1p08V_125C.spef`, `swc_core_typ_1p20V_25C.spef`,
       `swc_core_fast_1p32V_m40C.spef`
     - Flat parasitics of each corner. The top's wires are joined to each
       partition's wires at the partition's pins.
     - Flat timing with the netlist
   * - `swc_core.func.sdc`, `swc_core.shift.sdc`
     - The block's constraints of each mode, as sign-off read them, with no
       file of their own to source
     - Reference for the chip constraints, and flat timing

The partitions' own views are not needed, because the GDS, the netlist and
the parasitics above already contain the partitions. The SPEF is given flat
because a net that crosses a partition pin has its wires in both levels'
extractions. If those extractions are read one after the other, each such
net keeps only the half that was read last.

The same target writes the partition's set with `make handoff
HANDOFF_DESIGN=swc_port`, into `build/handoff/swc_port/`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Relation
   * - `core_clk`
     - 8.51 (117.5 MHz)
     - Reference of the block
   * - `hclk`
     - 17.02 (58.75 MHz)
     - Synchronous to `core_clk`, 1:2, from the same PLL
   * - `rx_clk0` to `rx_clk3`
     - 12.798 (78.125 MHz)
     - Asynchronous to `core_clk` and to each other
   * - `tx_clk`
     - 12.798 (78.125 MHz)
     - Asynchronous to `core_clk` and to the receive clocks

Every rising edge of `hclk` must be a rising edge of `core_clk`. The paths
between the two clocks are timed as synchronous and have no synchronizer,
and the block's constraints create both clocks at its pins with their rising
edges aligned. You must therefore deliver the two clocks to the pins with
their edges aligned, because any skew between them at the pins is taken from
these paths. The PCS clocks reach the core only through Gray-coded
asynchronous FIFOs and two-flop synchronizers, so the chip has no timed path
between them and the core clocks. The PCS periods of 12.798 ns allow for a
clock at 78.125 MHz plus 100 ppm.

The block's clock trees start at its pins. Sign-off timed the block with no
source latency, so the chip's tree ends at each clock pin and the block's
insertion delay is inside the timing model's arcs. The models' clock-tree
paths, which a chip's tree builder reads as the block's insertion delay,
are incomplete: `rx_clk0` to `rx_clk3` have none, since each reaches one
partition's clock pin with no cell of the top between, and the path of
`tx_clk` ends at the partitions' clock pins (1.03 ns at the slow corner)
rather than at their registers (about 1.70 ns). Add the partitions'
insertion (about 1.0 ns for `rx_clkN` and 0.7 ns for `tx_clk` inside the
partition at the slow corner, run F2's clock report) when balancing.

Port budgets
------------

The block was signed off with these delays outside its pins. Every input was
driven by `sg13g2_buf_2` and every output was loaded with 20 fF. Each delay
counts from the clock edge at the block's registers, which is the mean
arrival of that clock at them, so the block's own insertion delay is not
part of the budget. The constraints name the register nearest that mean as
the reference pin of each delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ns)
     - Min (ns)
   * - `pcsN_rx_d`, `pcsN_rx_c` (inputs)
     - `rx_clkN`
     - 5.8
     - 1.0
   * - `pcsN_tx_d`, `pcsN_tx_c` (outputs)
     - `tx_clk`
     - 5.8
     - -0.5
   * - `hresetn`, `hsel`, `haddr`, `htrans`, `hwrite`, `hsize`, `hburst`,
       `hprot`, `hmastlock`, `hready`, `hwdata` (inputs)
     - `hclk`
     - 11.1
     - 0.8
   * - `hreadyout`, `hresp`, `hrdata`, `irq` (outputs)
     - `hclk`
     - 11.1
     - 0.0
   * - `scan_in` (inputs, functional mode)
     - `core_clk`
     - 4.25
     - 0.8
   * - `scan_out` (outputs, functional mode)
     - `core_clk`
     - 4.25
     - -0.5
   * - `core_rst_n`, `pcsN_rx_rst_n`, `tx_rst_n` (inputs)
     - None
     - 8.51 from the pin to the first register
     - No hold check
   * - Every input, scan shift
     - Test clock of its domain
     - 18.0
     - 0.8
   * - Every output, scan shift
     - Test clock of its domain
     - 18.0
     - -0.5

`scan_en` and `test_mode` must be held at 0 in functional operation. The
functional constraints hold them there, so they are not timed in that mode.

Resets
------

Each clock domain has its own active-low reset. `hresetn` is a timed AHB
input, and the other three kinds are asynchronous.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion and release
     - What it resets
   * - `core_rst_n`
     - `core_clk`
     - Asserted and released through a two-flop synchronizer at the top.
       Hold it low for at least four core cycles. The core leaves reset three
       core cycles after the pin rises, and the AHB side sees it two cycles
       later.
     - Every core register, the segment manager, the descriptor queues and
       both sides of every FIFO. The free list is filled with the 512
       segments in the 512 cycles after release. An encoder in mid-frame
       sends an error column and a terminate. AHB accesses to core registers
       get ERROR while the core is in reset.
   * - `hresetn`
     - `hclk`
     - Used directly. It must change only after an `hclk` edge, within the
       AHB input budget.
     - The AHB subordinate. The access in flight is abandoned.
   * - `pcsN_rx_rst_n`
     - `rx_clkN`
     - Asserted at once in `rx_clkN`, released through a reset
       synchronizer. The core side of the FIFO follows on a `core_clk`
       edge.
     - Both sides of port N's receive FIFO. The frame in progress ends as
       errored, and input is dropped until the next frame start.
   * - `tx_rst_n`
     - `tx_clk`
     - Asserted at once in `tx_clk`, released through a reset
       synchronizer. The core side of each FIFO follows on a `core_clk`
       edge.
     - Both sides of every transmit FIFO. The egresses discard their frames
       until the release, and the encoders send idle. Each frame that the
       reset removes counts in `TX_DISCARDS`.

A reset of one side of an asynchronous FIFO reaches the other side through
a request and acknowledge handshake, so a pulse of any width resets both
sides, and each side changes state only on its own clock edges or under its
own reset. The handshake runs during the reset while both clocks run. A
side whose reset has ended before the other side answered waits for that
answer, so with the other side's clock stopped it
stays in reset until that clock runs. An AHB access whose address phase is
sampled at the fourth `hclk` edge after `core_rst_n` rises, or later,
completes. A frame whose Start column is sampled at the third `rx_clk`
edge after `pcsN_rx_rst_n` rises, or later, is received when that reset
was held low for at least 100 ns, and so is one sampled at the fifth edge
after `core_rst_n` rises, or later, when `core_rst_n` was held low for at
least 12 core cycles. A frame that the transmit reset
cuts on the wire ends without a terminate, since the PCS transmitter is in
reset too.

Scan
----

In the scan shift mode one 25 MHz test clock drives every clock pin, and
`scan_en` and `test_mode` are 1. Every reset must be held inactive (high)
while the chains shift, because an asserted reset clears them. With
`test_mode` at 1 every reset synchronizer passes its raw pin and every clock
gate is forced on, so the resets and clocks are controlled from the pins.

.. list-table::
   :header-rows: 1

   * - Chains
     - Pins
     - Flip-flops
   * - 0 to 7
     - `scan_in[7:0]`, `scan_out[7:0]`
     - The top's own, core domain first
   * - 8 + 4N to 11 + 4N
     - `scan_in[11+4N:8+4N]`, `scan_out[11+4N:8+4N]`
     - Partition N

A chain that changes clock domain has a lockup latch (`sg13g2_dllrq_1`) at
the change, so all chains can shift on one test clock.

Pins and supplies
-----------------

The pins are placed by group along the south and north edges, as the Top
physical plan describes under Pins.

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

The supply pins are the TopMetal2 straps of `VDD` and `VSS`, 6.0 um wide,
each net every 75.6 um. They run east to west and reach both die edges. The
chip's core ring must feed every strap at both ends, since sign-off judged
the block's static drop (2.0% of the supply at the top and 1.0% inside a
partition) with the grid fed there. The block has no pin on the west or east
edge other than these straps.

Timing model
------------

Each Liberty file describes the block as one cell at one corner. It was
written in a session that loaded only that corner, from sign-off's
extraction of the top's wires, with each partition timed by its own model as
sign-off times the top. It has these limits:

* It covers the functional mode only. `scan_en` and `test_mode` have no arcs,
  and the scan shift must be timed flat with `swc_core.shift.sdc`.
* It holds only the paths from and to the pins. The paths between the
  block's own registers, and the crossings between its clock domains, were
  judged by sign-off and are not repeated in chip timing.
* Input setup and hold arcs are single values taken with a sharp edge at
  the pin, so they do not grow with the slew of the chip's driver.
  Clock-to-output delays are tables of the output load.
* The timing exceptions are not in the model. The asynchronous resets and
  the scan inputs have no hold arcs, and the bound of 8.51 ns from a reset
  pin is given only in the SDC.
* It carries no capacitance or slew limit for the pins, and no power.

To time the block flat, read the kit's cells and SRAMs at one corner (the
SRAMs' fast view is the kit's `fast_1p32V_m55C`), then `swc_core.v`, link
`swc_core`, read that corner's SPEF and then the mode's SDC. Read the SPEF
again after the SDC, because OpenSTA times a load that is set after the
wires wrongly until they are read again. Two sets of constraints must be
added, because the top's constraints leave out what lies inside the
partitions. In the functional mode, bound each crossing inside the
partitions to one period of its source clock (12.798 ns from `rx_clk*` and
`tx_clk` to `core_clk`, 8.51 ns back), with `-ignore_clock_latency` and
without a hold check. In the scan shift mode, drop the hold check from every
register to the `D` pin of each partition scan flip-flop, as the shift SDC
does for the top's, because `D` is not sampled while the chain shifts.
