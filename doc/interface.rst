Interface
=========

This page lists every port of the top `swc_core` and of the port partition
`swc_port`, the rules of each internal bus between them, and the register
map. Behaviour of frames and resets is in Switching core specification.
Cycle numbers count core cycles as defined there.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - `core_clk`
     - in
     - 1
     -
     - Core clock, 117.5 MHz
   * - `core_rst_n`
     - in
     - 1
     - async
     - Core reset, active low
   * - `hclk`
     - in
     - 1
     -
     - AHB clock, 58.75 MHz, rising edges aligned with `core_clk`
   * - `hresetn`
     - in
     - 1
     - `hclk`
     - AHB reset, active low, changes after an `hclk` edge
   * - `hsel`, `htrans[1:0]`, `hwrite`, `hsize[2:0]`, `hburst[2:0]`, `hprot[3:0]`, `hmastlock`, `hready`
     - in
     -
     - `hclk`
     - AHB-Lite address phase
   * - `haddr`
     - in
     - 16
     - `hclk`
     - Byte address
   * - `hwdata`
     - in
     - 32
     - `hclk`
     - Write data
   * - `hreadyout`
     - out
     - 1
     - `hclk`
     - Transfer done
   * - `hresp`
     - out
     - 1
     - `hclk`
     - 1 for ERROR
   * - `hrdata`
     - out
     - 32
     - `hclk`
     - Read data
   * - `irq`
     - out
     - 1
     - `hclk`
     - Interrupt, active high, level
   * - `rx_clk0` to `rx_clk3`
     - in
     - 1
     -
     - Recovered clock of PCS N
   * - `pcs0_rx_rst_n` to `pcs3_rx_rst_n`
     - in
     - 1
     - async
     - Receive reset of port N
   * - `pcsN_rx_d`, `pcsN_rx_c`
     - in
     - 32, 4
     - `rx_clkN`
     - Receive client interface of port N
   * - `tx_clk`
     - in
     - 1
     -
     - Transmit reference clock of all ports
   * - `tx_rst_n`
     - in
     - 1
     - async
     - Transmit reset of all ports
   * - `pcsN_tx_d`, `pcsN_tx_c`
     - out
     - 32, 4
     - `tx_clk`
     - Transmit client interface of port N
   * - `scan_en`, `test_mode`
     - in
     - 1
     -
     - Scan enable and test mode
   * - `scan_in`, `scan_out`
     - in, out
     - 24
     - test clock
     - Scan chains 0 to 23

Partition ports
---------------

All ports without a named clock are in the `core_clk` domain. Every output
comes from a register, and every input goes first into a register, so each
internal bus below spends one cycle in the partition's output register,
one on the wires through the top, and reaches the receiving partition's
input register at the next edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `core_clk`, `core_rst_n`
     - in
     - 1
     - Core clock and the synchronized core reset
   * - `rx_clk`, `rx_rst_n`, `pcs_rx_d`, `pcs_rx_c`
     - in
     - 1, 1, 32, 4
     - Receive client interface
   * - `tx_clk`, `tx_rst_n`
     - in
     - 1
     - Transmit clock and reset
   * - `pcs_tx_d`, `pcs_tx_c`
     - out
     - 32, 4
     - Transmit client interface
   * - `slot_bank`
     - in
     - 3
     - Slot schedule
   * - `bw_valid`, `bw_addr`, `bw_data`
     - out
     - 1, 9, 64
     - Bank write
   * - `br_valid`, `br_addr`
     - out
     - 1, 9
     - Bank read request
   * - `br_data`
     - in
     - 64
     - Bank read data
   * - `lkp_req`, `lkp_da`, `lkp_vid`, `lkp_head`, `lkp_tag`
     - out
     - 1, 48, 12, 9, 13
     - Lookup request
   * - `lkp_rsp`, `lkp_mask`
     - in
     - 1, 4
     - Lookup response, destination ports
   * - `dq_valid`, `dq_head`, `dq_src`, `dq_tag`
     - in
     - 1, 9, 2, 13
     - Descriptor enqueue
   * - `dq_deq`
     - out
     - 1
     - Descriptor taken by the egress
   * - `seg_alloc_req`
     - out
     - 1
     - Request for one free segment
   * - `seg_alloc_valid`, `seg_alloc_id`
     - in
     - 1, 9
     - Granted segment
   * - `seg_free_empty`
     - in
     - 1
     - The free list is empty
   * - `seg_link_req`, `seg_link_prev`, `seg_link_next`, `seg_link_mask`
     - out
     - 1, 9, 9, 4
     - Link message
   * - `seg_link_ack`
     - in
     - 1
     - Link message done
   * - `seg_dec_req`, `seg_dec_id`, `seg_dec_head`
     - out
     - 1, 9, 1
     - Reference count decrement, `seg_dec_head` for the ingress's own
       reference on a head segment
   * - `seg_dec_ack`
     - in
     - 1
     - One decrement taken from the top's queue
   * - `seg_next_req`, `seg_next_id`
     - out
     - 1, 9
     - Link RAM read
   * - `seg_next_valid`, `seg_next_data`
     - in
     - 1, 9
     - Link RAM read data
   * - `fs_tag`, `fs_count`, `fs_seg`, `fs_done`, `fs_length`, `fs_bad`, `fs_err`, `fs_fcs`
     - out
     - 13, 8, 9, 1, 11, 1, 1, 32
     - Frame status of this port's ingress
   * - `fsi_tag`, `fsi_count`, `fsi_seg`, `fsi_done`, `fsi_length`, `fsi_bad`, `fsi_err`, `fsi_fcs`
     - in
     - 4 x the above
     - Frame status of the four ingresses, port 0 in the low bits
   * - `reg_req`, `reg_write`, `reg_addr`, `reg_wdata`
     - in
     - 1, 1, 6, 32
     - Register access, word address within the port block
   * - `reg_ack`, `reg_rdata`
     - out
     - 1, 32
     - Register response
   * - `scan_en`, `test_mode`
     - in
     - 1
     - Scan enable and test mode
   * - `scan_in`, `scan_out`
     - in, out
     - 4
     - Scan chains 0 to 3 of the partition

Bus rules
---------

A request signal ending in `_req`, `_valid` or `_ack`, and `dq_deq` and
`lkp_rsp`, is a pulse: one cycle at 1 for each transfer. Its fields are
valid only in that cycle.

Slot schedule
  The partition's registered copy of `slot_bank` in cycle n names the bank
  that its ingress owns in cycle n + 1. The egress owns bank
  (`slot_bank` + 4) mod 8 in that cycle. The top derives `slot_bank` of
  partition N from its slot counter, so that requestor r owns bank
  (t + r) mod 8 with ingress N = r and egress N = r - 4.

Bank write
  `bw_valid` at the pin in cycle n writes `bw_data` to address `bw_addr` of
  the bank that the ingress owns in cycle n, at edge n + 1.

Bank read
  `br_valid` at the pin in cycle n reads address `br_addr` of the bank that
  the egress owns in cycle n. The data is at `br_data` in cycle n + 2 and in
  the partition's input register in cycle n + 3.

Lookup
  A partition sends at most one `lkp_req` per frame and none while a
  response is outstanding. The top answers each request with one
  `lkp_rsp` carrying the mask of destinations that got a descriptor, after
  it has sent the descriptors. `ndest` is the number of ones in the mask.

Descriptor queue
  The top keeps the number of descriptors held for each partition. It
  counts up when it sends `dq_valid` and down on `dq_deq`, and sends a
  descriptor only while the count is below 256. The partition accepts every
  `dq_valid`. `dq_deq` pulses once for each descriptor that the egress takes.

Segment allocation
  Each `seg_alloc_req` is answered by exactly one `seg_alloc_valid`, in
  order, possibly much later. `seg_free_empty` is 1 while the free list has
  no segment and no allocation for this partition is in flight.

Link message
  The top writes `seg_link_next` into the link RAM entry of `seg_link_prev`,
  sets the reference count of `seg_link_next` to the number of ones in
  `seg_link_mask` (the frame's `lkp_mask`), adds the segment to the share of
  each destination in the mask, and then pulses `seg_link_ack`. A partition has at most one link message
  outstanding.

Decrement
  The top has a queue of four decrements for each partition. After reset the
  partition holds four credits. It spends one for each `seg_dec_req` and
  regains one for each `seg_dec_ack`, and never sends without a credit.

Link RAM read
  Each `seg_next_req` is answered by one `seg_next_valid` with the link RAM
  entry of `seg_next_id`. A partition has at most one read outstanding.

Frame status
  `fs_*` of partition N reach `fsi_*` bits of index N of every partition
  through wires at the top, in the same cycle, so the receiving partition's
  input register holds them one cycle after the sender's output register.

Register access
  `reg_req` from the top is answered by `reg_ack` with `reg_rdata` exactly
  two cycles later at the pins. The top has at most one access outstanding.

Concurrent requests on one resource
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two-port SRAM read and write of one address in one cycle
     - Never happens. The link RAM entry of a segment is read only after its
       link message has been acknowledged. The free list pops only entries
       already written. The descriptor queue bypasses an empty queue
       through a register, and reads only entries written in an earlier
       cycle.
   * - AHB access and a lookup on one table entry
     - The table read in the later cycle sees the later write. An entry is
       written whole in one cycle, so no lookup sees half an entry.
   * - Decrements of one segment in consecutive cycles
     - Both are applied. The count pipeline forwards the pending count.
   * - A decrement and the set of one segment
     - Never in the same cycle. A set precedes every decrement of its
       segment, and the decision's set has priority.
   * - Two ingresses linking in one cycle
     - The top takes one link message per cycle, lowest port first among
       those waiting, and acknowledges each.
   * - Allocation requests of several ingresses
     - Served one per cycle in port order, rotating.
   * - Decrements from several partitions
     - Served one per cycle, rotating, after link messages and the
       decision's sets.

Registers
---------

The AHB-Lite subordinate decodes `haddr[15:0]`. Only 32-bit accesses
(`hsize` = 2) to aligned addresses are supported. Any other access, an
unmapped address, and every access while the core is in reset gets a
two-cycle ERROR response. `hburst`, `hprot` and `hmastlock` are ignored,
and so is `htrans[0]`, because a BUSY transfer gets the IDLE response and a
SEQ transfer is served as a NONSEQ one.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x53574301
     - Design identifier
   * - 0x0004
     - FLOOD_MASK
     - RW
     - 0xF
     - [3:0] ports that receive flooded frames
   * - 0x0008
     - STATUS
     - RO
     - 0
     - [9:0] segments in the free list, [16] free list filled after reset
   * - 0x000C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] free list ran empty, [1] a descriptor was refused
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - [1:0] enables of IRQ_STATUS
   * - 0x0014
     - DESC_DROPS
     - RO
     - 0
     - Descriptors refused for a full queue or a full buffer share
   * - 0x0020 + 4N
     - QUEUE_LEVEL0 to 3
     - RO
     - 0
     - [8:0] descriptors queued for port N
   * - 0x0030 + 4N
     - SEG_HELD0 to 3
     - RO
     - 0
     - [9:0] segments held for port N
   * - 0x1000 + 0x100 N
     - Port N block
     - 
     - 
     - Registers of partition N, below
   * - 0x8000 + 8e
     - TABLE_LOW(e)
     - RW
     - 
     - Entry e bits [31:0]
   * - 0x8004 + 8e
     - TABLE_HIGH(e)
     - RW
     - 
     - Entry e bits [63:32]

`irq` is 1 while any bit of IRQ_STATUS and IRQ_ENABLE are both 1.

A write to TABLE_LOW(e) is held in a staging register. A write to
TABLE_HIGH(e) writes the staging register and the new high word to entry e
in one SRAM cycle. A read of either half reads the whole entry from the SRAM
and returns that half. The staging register is shared by all entries.

The port block of partition N holds these registers, at an offset from 0x1000
+ 0x100 N. The counters are 32 bits, count up from 0 after the core reset,
wrap, and are read only.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - PORT_CTRL
     - RW
     - 0x00010001
     - [0] RX_ENABLE, [1] DROP_UNTAGGED, [27:16] PVID
   * - 0x04
     - PORT_STATUS
     - RO
     - 
     - [0] receive side in reset, [1] transmit side in reset
   * - 0x10
     - RX_FRAMES
     - RO
     - 0
     - Frames forwarded (end record published)
   * - 0x14
     - RX_BYTES
     - RO
     - 0
     - Bytes of those frames
   * - 0x18
     - RX_DROPS
     - RO
     - 0
     - Frames dropped at the ingress
   * - 0x1C
     - RX_ERRORS
     - RO
     - 0
     - Forwarded frames with a bad verdict
   * - 0x20
     - TX_FRAMES
     - RO
     - 0
     - Frames written whole into the transmit FIFO
   * - 0x24
     - TX_BYTES
     - RO
     - 0
     - Bytes of those frames
   * - 0x28
     - TX_STOMPS
     - RO
     - 0
     - Of those, frames sent stomped. A stomped frame counts here together
       with `TX_FRAMES`, also when it later underruns.
   * - 0x2C
     - TX_DISCARDS
     - RO
     - 0
     - Frames freed without being sent whole

Other offsets in a port block read 0 and ignore writes. In every register,
bits that its row does not name read 0, and writes to them are ignored.
