Switching core specification
============================

The switching core `swc_core` forwards Ethernet frames between four 2.5 Gb/s
PCS ports in cut-through. Each port has a receive and a transmit client
interface of 32 bits at 78.125 MHz. Frames are stored in a shared buffer of
512 segments of 64 bytes, and a frame is forwarded as soon as its destination
address and VLAN tag have arrived, so the tail of a frame is still being
received while its head is already sent.

The design has two levels. The port partition `swc_port` is hardened once and
placed four times as `u_port0` to `u_port3`. The top holds the shared buffer,
the address table, the segment manager and the AHB-Lite subordinate. Every
port of the partition is registered inside the partition.

This document is the reference for the RTL, the testbench and the reference
model. Every port and internal bus is listed in Interface, and the
floorplan, clocking and power grid are in Top physical plan and Port
partition physical plan.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Logic
   * - `core_clk`
     - 8.51 (117.5 MHz)
     - Ingress, egress, lookup, segment manager, buffer and all SRAMs
   * - `hclk`
     - 17.02 (58.75 MHz)
     - AHB subordinate at the top
   * - `rx_clk0` to `rx_clk3`
     - 12.798
     - Receive decoder of one port
   * - `tx_clk`
     - 12.798
     - Transmit encoders of all four ports

`hclk` and `core_clk` come from one PLL. Every rising edge of `hclk` is a
rising edge of `core_clk`, so the paths between them are timed as
synchronous and have no synchronizer. The receive and transmit clocks are
asynchronous to `core_clk` and to each other. Data crosses them only through
Gray-coded asynchronous FIFOs, and single control bits through the two-flop
synchronizer wrapper `swc_sync`.

A core cycle is the interval between two rising edges of `core_clk`. Cycle
*n* ends at edge *n+1*. A value "in cycle *n*" is the value of a register
output between those edges.

Resets
------

Each domain has its own active-low reset input.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Treatment
   * - `core_rst_n`
     - `core_clk`
     - Synchronized at the top in both edges (`swc_sync`, two flops), then
       sent to the partitions as a timed signal. The top delays its own copy
       by one register so that top and partition registers leave reset in
       the same cycle.
   * - `hresetn`
     - `hclk`
     - Used directly. It is a timed AHB input that changes only after an
       `hclk` edge, so its assertion and release are both covered by
       recovery and removal checks.
   * - `pcsN_rx_rst_n`
     - `rx_clkN`
     - Asserted asynchronously, released through `swc_reset_sync`.
   * - `tx_rst_n`
     - `tx_clk`
     - Asserted asynchronously, released through `swc_reset_sync`.

Because the core reset is synchronized in both edges, every core register
that feeds the `hclk` domain or an SRAM enable changes on a `core_clk` edge
when the reset asserts. Registers that launch data or addresses across the
`hclk` crossing or into SRAM pins have no reset. Only their valid and enable
bits are reset.

The address table is not reset. It keeps its entries through every reset,
and after power-up they are unknown until written.

A reset of one domain alone has these effects.

* Receive reset of port N. Both sides of that port's receive FIFO are reset.
  The ingress ends the frame in progress as an errored frame (the end record
  has the error flag, and every egress stomps it). The ingress then drops
  input until the next frame start after the reset ends.
* Transmit reset. Both sides of every transmit FIFO are reset. Each egress
  keeps taking its descriptors and reading and freeing their frames, but
  discards the words, until the reset ends. The encoders send idle columns.
  A discarded frame counts in `TX_DISCARDS`.
* Core reset. All core registers, the segment manager, the descriptor
  queues and both sides of every FIFO are reset. Each receive decoder drops
  input until the next frame start after the release. An encoder in the
  middle of a frame sends an error column and a terminate, then idles. The
  free list is filled with segments 0 to 511 in the 512 cycles after
  release. AHB accesses to core registers get an ERROR response while the
  core is in reset.
* `hresetn`. The AHB access in flight is abandoned. A command that had not
  yet been taken by the core is dropped whole, and one that had been taken
  completes in the core with its response discarded.

No port accepts a transfer while the logic behind it is in reset: the
receive decoder drops, the AHB subordinate answers ERROR, and the partition
ignores `dq_valid`, `lkp_rsp` and `reg_req` while its core reset is active.

Modes
-----

In the functional mode `func` every clock runs at its own rate. In the scan
shift mode `shift` one 25 MHz test clock drives every clock pin, `scan_en`
and `test_mode` are 1, the resets are inactive and every clock gate is
forced on. In `test_mode` every reset synchronizer passes its raw reset
input, and each FIFO's pointers and each receive decoder are reset by the
reset pins of both FIFO sides, so resets are controlled from the pins. The partition has four scan
chains and the top eight. A chain that changes clock domain has a lockup
latch (`sg13g2_dllrq_1`) at the change. Top chains 0 to 7 are the top's own,
and chains 8 + 4N to 11 + 4N are those of partition N.

Frames on the client interface
------------------------------

The client interface is XGMII-style with 32 data bits and 4 control bits.
Lane *i* is byte `d[8i+7:8i]` with control bit `c[i]`. The characters are:

.. list-table::
   :header-rows: 1

   * - Character
     - Code
     - Control
   * - Idle
     - 0x07
     - 1
   * - Start
     - 0xFB, lane 0 only
     - 1
   * - Terminate
     - 0xFD
     - 1
   * - Error
     - 0xFE
     - 1
   * - Sequence
     - 0x9C, lane 0 only
     - 1
   * - Preamble
     - 0x55
     - 0
   * - Start frame delimiter
     - 0xD5
     - 0

A frame is sent as the column {Start, 0x55, 0x55, 0x55}, the column {0x55,
0x55, 0x55, 0xD5}, the frame bytes from the destination address to the end
of the FCS, and a Terminate in the lane after the last byte. The rest of the
terminate column is Idle. Byte 0 of the frame goes in lane 0 of the first
data column.

The receive decoder treats these as errors of the frame: an Error character
or any control character other than Terminate inside the frame, a preamble
that differs from the one above, and a frame of fewer than 64 bytes. A frame
longer than 1536 bytes is cut after 1536 bytes and is errored. A Start
while a frame is open ends the open frame as errored and begins a new one.
A column whose lane 0 holds an Idle or a Sequence character (an idle or
fault column) ends the open frame as errored, so a link that fails in
mid-frame never holds its destinations.
Sequence columns and Idle between frames are ignored.

Words
-----

The decoder packs frame bytes into 64-bit words, little-endian: frame byte
8w + k is in bits [8k+7:8k] of word w. Each word crosses to `core_clk` with
these fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - `data`
     - 64
     - Frame bytes
   * - `nbytes`
     - 4
     - Number of valid bytes, 1 to 8, from bit 0 up
   * - `dbytes`
     - 4
     - Number of leading bytes that are not FCS bytes, 0 to 8
   * - `sof`
     - 1
     - First word of a frame
   * - `eof`
     - 1
     - Last word of a frame
   * - `err`
     - 1
     - The frame is errored; set on the last word at the latest

The decoder looks one column ahead for the terminate character, so it knows
when it closes a word how many of its bytes are FCS bytes. A word is
`nbytes` = 8 except the last. `dbytes` is 8 except in the last one or two
words of a frame.

Receive FIFO
------------

Each port has an eight-entry asynchronous FIFO from `rx_clk` to `core_clk`
(`swc_async_fifo`, Gray-coded pointers, two-flop synchronizers). At line
rate a word arrives every 25.6 ns, or every 3.0 core cycles. When the FIFO
is full, the decoder holds its next word until there is room. A word that is
ready while an earlier one still waits is lost, with these effects.

* The waiting word belongs to the same frame. The decoder discards the rest
  of the frame and writes the waiting word as its last word, with `err` = 1.
  When the lost word is the one that a Start column closes, that Start still
  begins the next frame, which is received as usual. If the first word of
  that frame also finds the last word waiting, it is handled as in the next
  case.
* The waiting word is the last word of the previous frame, so the lost word
  is the first word of a new frame. The previous frame is written unchanged.
  The decoder discards the new frame and, once the waiting word is written,
  writes in its place one word with `sof`, `eof` and `err` set (its other
  fields are not specified). The ingress drops this one-word frame and counts
  it in `RX_DROPS`. Frames that lose their first word while the same word
  waits share one such word and count once.

A reset of either side resets both sides (`swc_fifo_reset` on each side).
A side that its own reset input resets sends a request to the other side
and keeps its pointers until the other side answers that it has cleared
its own. The other side sees the request through a two-flop synchronizer,
clears its pointers on an edge of its own clock and stays cleared until the
request ends. The handshake runs on the clock edges during the reset, so
the requesting side clears its pointers under the answer while it is still
in reset and drops the request as the reset ends. After a reset too short
for that, it keeps requesting, clears its pointers for one cycle once the
answer comes and then drops the request. So the flags that each side's
logic reads change only on that side's clock edges or under its own reset,
for a reset pulse of any width. While a side is reset, waits for the answer
or clears its pointers, it reads empty and drops writes. The write side is
held in reset while the core reset is active, and the read side while the
receive reset is active. The transmit FIFO works the same way.

CRC and verdict
---------------

The CRC unit runs the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected,
initial value 0xFFFFFFFF) over the first `dbytes` bytes of each word as the
words leave the receive FIFO. One update takes one core cycle, with the lane
select for the last word. It also collects the received FCS bytes. On the
last word it forms the correct FCS of the frame, F, which is the complement
of the CRC register, and compares F with the received FCS. F is 32 bits, and
its byte k is frame byte (length - 4 + k) of a good frame.

The verdict is bad when the FCS differs or `err` is set. A frame that the
ingress cuts short (no free segment, the receive timeout, a receive reset or
the length limit) is errored. Its F is the CRC over every stored byte but the
last four. To have that value ready, the CRC unit also computes, for each
word, the CRC that includes only its first four bytes.

Early drop
----------

The parser reads words 0 and 1. The destination address DA is frame bytes 0
to 5, with DA[47:40] = byte 0, so DA[40] is the group bit. The source
address SA is bytes 6 to 11. A frame is tagged when bytes 12 and 13 are 0x81
and 0x00. Its VLAN ID is then the low 12 bits of bytes 14 and 15 ({byte
14[3:0], byte 15}). An untagged frame takes the port's `PVID`.

The frame is dropped at the ingress, before any lookup, when one of these
holds:

* `RX_ENABLE` of the port is 0.
* DA is 01-80-C2-00-00-00 to 01-80-C2-00-00-0F (IEEE reserved link-local).
* SA has the group bit set.
* The frame is tagged with VLAN ID 0xFFF.
* The frame is untagged and `DROP_UNTAGGED` of the port is 1.
* Word 0 or word 1 has `err` set, or the frame ends before the end of word 1.
* No head segment is in hand at the frame start.

A dropped frame counts once in `RX_DROPS` and is otherwise read out of the
FIFO and discarded. A frame with no byte after its preamble is discarded by
the decoder and not counted. Runts of 17 to 63 bytes are forwarded and leave
stomped.

Forwarding decision
-------------------

The address table has 512 entries of 64 bits: MAC in bits [47:0], VLAN ID in
[59:48] and the port mask in [63:60]. An entry with a zero mask is empty.
The index is the XOR of the seven 9-bit slices of the 63-bit key
{3'b000, VID[11:0], DA[47:0]}.

The lookup reads the entry at the index. It hits when the entry's MAC equals
DA, its VLAN ID equals the frame's, and its mask is not zero. A hit gives the
entry's mask. A miss, and every DA with the group bit set (broadcast and
multicast), floods to `FLOOD_MASK`. The source port is always removed. Each
destination gets one descriptor if its descriptor queue holds fewer than 256
descriptors and its share of the buffer is below `SEG_LIMIT` (see "Buffer
share"). Each destination that is refused counts in `DESC_DROPS`. The mask
of destinations left is returned to the ingress, and the number of ones in
it is `ndest` (0 to 3).
With `ndest` = 0 the frame is dropped (counted in `RX_DROPS`), and its head
segment is used again for the next frame.

The table is read in a four-cycle schedule, one cycle per port. A cycle that
its port does not need goes to a waiting AHB access. A lookup and an AHB
write never see half an entry, because the AHB writes all 64 bits in one
SRAM cycle. A lookup whose table read is in the cycle after the AHB write's
read gets the new entry, and one in the same or an earlier cycle gets the old.

Shared buffer
-------------

The buffer is 512 segments of eight 64-bit words, striped over the eight
banks `u_bank0` to `u_bank7`. Word w of segment s is at address s of bank w.
Position 0 of the first segment of a frame (its head) holds the end record.
Data word i of the frame is at position i + 1 of the chain of segments:
position p is word p mod 8 of the segment with index p div 8 in the chain.
The next-segment pointer of each segment is in the link RAM.

End record
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [10:0]
     - Frame length in bytes, FCS included
   * - [11]
     - Bad: the verdict is bad
   * - [12]
     - Error: `err` or cut short
   * - [31:13]
     - 0
   * - [63:32]
     - F, the correct FCS of the stored bytes

Slot schedule
^^^^^^^^^^^^^

The four ingresses are requestors 0 to 3 and the four egresses requestors 4
to 7. One counter t at the top counts modulo 8, and in cycle n requestor r
owns bank (t(n) + r) mod 8. Every bank has exactly one owner in every cycle.
Because the owned bank advances by one each cycle, a requestor that has
consecutive positions ready moves one word per cycle once it has reached its
bank. The first word waits at most 7 cycles.

The top sends each partition `slot_bank`. The partition's input register of
`slot_bank` holds, in every cycle n, the bank that its ingress owns in cycle
n + 1, so the partition can load its bank request registers for that cycle.
Its egress owns bank (`slot_bank` + 4) mod 8 in the same cycle.

Writes and reads
^^^^^^^^^^^^^^^^

A write request is a registered output (`bw_valid`, `bw_addr`, `bw_data`)
in the cycle in which the ingress owns the bank. The top's write mux passes
it to the bank's pins in that cycle, and the bank writes at the next edge.

A read request (`br_valid`, `br_addr`) is a registered output in the cycle
in which the egress owns the bank. The bank reads at the next edge, the
bank's output register captures the data one edge later, and the top's read
mux brings it to `br_data` in the cycle after that. The partition's input
register holds it three cycles after the request. No valid bit comes back,
since the egress knows when it asked.

Frame status and commit
^^^^^^^^^^^^^^^^^^^^^^^

Each ingress publishes its frame status `fs_*`. The top sends the status of
all four ports to every partition as `fsi_*`. All fields come from one
register set and change together.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - `fs_tag`
     - 13
     - Tag of the frame that is open or next to open
   * - `fs_count`
     - 8
     - Data words of that frame committed
   * - `fs_seg`
     - 9
     - Segment that holds position `fs_count` (the head while 0)
   * - `fs_done`
     - 1
     - The end record is published
   * - `fs_length`
     - 11
     - Frame length in bytes, valid with `fs_done`
   * - `fs_bad`
     - 1
     - Verdict bad, valid with `fs_done`
   * - `fs_err`
     - 1
     - Error flag, valid with `fs_done`
   * - `fs_fcs`
     - 32
     - F, valid with `fs_done`

A data word is committed once it has been written into its bank and, for
the first word of a segment other than the head, once its segment has been
linked (the `seg_link_ack`). Words are committed in order. The last data
word is committed in the same cycle as the end record is published
(`fs_done` = 1, and `fs_count` becomes the frame's word count). An egress
therefore never holds a frame's last word without its verdict.

After publishing, the ingress writes the end record into position 0 of the
head segment in its next slot for bank 0. Only then does it advance
`fs_tag` by one (modulo 8192), clear `fs_done` and `fs_count`, and release
its reference on the head segment. `fs_done` is 1 for at least one cycle
before `fs_tag` advances.

The tag has 13 bits. While a descriptor waits, at most 256 descriptors are
ahead of it in its queue and one is in progress. Each takes at most the
time of a 1536-byte frame at the transmit line rate (1556 byte times with
preamble and gap), in which the source can end at most 19 frames of 64
bytes (84 byte times each). The source's tag therefore advances by at most
257 x 19 = 4,883 while the descriptor waits, which is below 8,190.

Segment ownership
^^^^^^^^^^^^^^^^^

Each segment has a three-bit reference count at the top. It is set when a
segment becomes part of a forwarded frame and decremented by each user
leaving it, and the segment returns to the free list when the count
reaches zero.

* The head segment's count is set by the forwarding decision to `ndest` + 1.
  The extra reference is the ingress's, released after the end record is
  written.
* Every later segment's count is set to `ndest` by the link message that
  adds it to the chain.
* Each egress decrements each segment of the frame once, after the last read
  that it makes in that segment has returned.

The count pipeline takes one operation per cycle. It reads a count in one
cycle and writes it in the next, and it forwards the pending count to an
operation on the same segment in the following cycle, so decrements in
consecutive cycles are never lost. A set from the forwarding decision has
priority over every other operation, so it is applied before any egress can
receive the descriptor.

Buffer share
^^^^^^^^^^^^

The top counts, for each destination port E, the segments held for E: one
for each segment of a frame whose mask holds E, from the decision (the
head) or the link message (later segments) until E's egress decrements it.
The ingress's own reference on a head segment is not counted. A decision
refuses E while its count is at `SEG_LIMIT` = 192 or more. The count takes
a grant one cycle after its decision, so the decision in the next cycle can
still admit E at 192, and the count can reach 193. Frames already
admitted can still grow, by at most 4 x 24 segments, so one congested
output holds at most 288 segments and leaves at least 224 for traffic to
the other ports. Only traffic to the congested port is then lost.

Ingress
^^^^^^^

The ingress keeps one free segment in hand. At a frame start it takes that
segment as the head and asks for another (`seg_alloc_req`). If none is in
hand, the frame is dropped. When the frame needs its next segment, the
ingress waits until the lookup has answered (it needs `ndest`), takes the
segment in hand and sends the link message {previous, next, mask}. If no
segment is in hand and the top reports the free list empty
(`seg_free_empty`), the frame is cut short: the ingress publishes the end
record with the error flag and drops the rest of the frame. A frame is also
cut short when no word has arrived for 64 core cycles while it is open, and
when its receive reset asserts. After cutting a frame the ingress drops
input until the next frame start, and that input is not counted in
`RX_DROPS`.

The ingress writes words through a staging buffer of four words, in the
order of their positions. The end record of a frame is written just before
position 1 of the next frame, since both follow from the slot order. A
frame that ends before the lookup has answered waits for the answer before
it publishes its end record.

Egress
^^^^^^

The egress takes the next descriptor {head, source, tag} and compares its
tag with the source's published `fs_tag`.

* Equal: the frame is open. The egress reads data words up to the committed
  count, and takes the end record from `fsi_*` when `fs_done` is 1.
* One ahead (tag = `fs_tag` + 1): the frame has not opened yet. The egress
  waits.
* Otherwise the frame is stored. The egress reads position 0 first for the
  end record.

The egress reads positions in its own slots into the prefetch buffer of
`PREFETCH_DEPTH` words. It needs the segment of index k before it reads
positions 8k to 8k+7. Index 0 is the head. For k > 0 of an open frame, the
last committed position `fs_count` lies in segment index `fs_count` div 8.
When that index is k, `fs_seg` gives the segment directly. When it is
greater than k, the egress reads the link RAM entry of segment k - 1, which
was written before any word of segment k was committed. When it is less
than k, the egress waits, because the link entry may not be written yet. For
a stored frame, and once the end record is known, the egress reads the link
entry whenever it needs it. It walks the link RAM in this way for every
frame, so a frame dequeued late can still reach every segment.

The egress decrements a segment only after the last read that it makes in
that segment has returned and it holds the next segment of the frame, or
knows that the frame ends in that segment. A segment decremented earlier
could be freed and linked into another frame before the egress has read its
link entry.

The stomp stage releases data word i to the transmit FIFO only when the
source has committed word i + 2 or the end record is known. Only then is it
certain that word i holds no FCS byte. If the end record says bad or error,
the last four bytes of the frame are replaced with the complement of F. The
stomp stage asserts that it never releases the last word of a frame without
its end record.

A frame's words leave the stomp stage in order, with `sof` on word 0 and
`eof` and `nbytes` on the last.

Transmit FIFO and encoder
^^^^^^^^^^^^^^^^^^^^^^^^^

Each port has an eight-entry asynchronous FIFO from `core_clk` to `tx_clk`. The
encoder sends each word as two columns, adds the preamble, the terminate and
idle, and starts a frame only when `START_LEVEL` = 6 words or the frame's last
word are in the FIFO.

`START_LEVEL` follows from the worst lag of a word behind the 3-cycle pace.
A word can wait 7 cycles for its slot, and at a segment boundary of an open
frame the next word can arrive 7 more cycles late while the egress reaches
its next bank. The stomp rule adds 2 words of the source's own pace (6
cycles). The lag is therefore at most 20 cycles, or 6.7 words of 3 cycles,
so a start with 6 words in the FIFO and one more in flight covers it.

The gap between frames is counted from the terminate byte to the next
Start. The encoder keeps a deficit idle count D between 0 and 3. At the end
of a frame it sends the shortest gap of at least 12 bytes that ends on a
column boundary, or 4 bytes less if D plus the shortfall stays at most 3,
and adds the shortfall to D or subtracts the excess from it. This keeps
the average gap at 12 bytes. The encoder may end a gap at 8 bytes, the
stated minimum, in any column in which `START_LEVEL` words of the next frame
are in the FIFO, and then clears D. An output with 12-byte input gaps therefore never falls
behind its input, even with `rx_clk` at +100 ppm and `tx_clk` at -100 ppm.

The encoder sends the Start in the first column in which the gap rule is
met and `START_LEVEL` words or the frame's last word are in the FIFO.

If the FIFO runs empty inside a frame, the encoder sends an Error column and
a terminate column, discards the rest of that frame from the FIFO, and
counts it in `TX_DISCARDS`. This happens only when a source stops in
mid-frame (its clock stops and the ingress cuts the frame after its
timeout) or a reset cuts the frame. Until `rx_clk` has made three rising
edges after the one that samples its terminate column, a frame counts as
in mid-frame. The testbench checks every transmit port
in every run for an Error column inside a frame, and accepts one only where
one of these causes applies.

Latency
-------

Cut-through latency counts core cycles from the read of word 0 out of the
receive FIFO to its write into the destination's transmit FIFO, with no
contention. It is at most 32 cycles. At the pins this gives a bound of
588 ns, from the first data column at the receive pins to the Start column
at the transmit pins. The bound adds to the 32 cycles the receive path
(five `rx_clk` cycles), the pointer synchronizers (three `core_clk` and
five `tx_clk` cycles, the encoder's registers among them), the wait for
`START_LEVEL` words at the source's pace (five words of 25.6 ns) and one
period of each of the three clocks for their phase.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, worst case
   * - Word 1 (VLAN tag) arrives
     - 4
   * - Parse, request registered out of the partition
     - 1
   * - Top input register, wait for the lookup slot
     - 1 + 3
   * - Address table read and output register
     - 2
   * - Compare, decision, descriptor into the partition
     - 2
   * - Egress start through the empty-queue bypass
     - 1
   * - Wait for the reader's slot
     - 7
   * - Bank read, output register, read mux into the partition
     - 3
   * - Prefetch buffer, stomp stage, transmit FIFO write
     - 3
   * - Total (limit 32)
     - 27

Behaviour at the edges
----------------------

These rules follow from the implementation and are part of the
specification, because the testbench and the reference model rely on them.
The register map is in Interface, under Registers.

* Each ingress holds one free segment in hand, so `STATUS[9:0]` reads 508
  with the buffer idle. An ingress whose last frame was dropped also keeps
  that frame's head as a spare until its next frame uses it, so the count
  can read up to four less.
* A frame takes a tag only when its lookup mask is not zero. The tag sent
  with a lookup request is `fs_tag`, or `fs_tag` + 1 while the previous end
  record is still waiting for its slot.
* The receive timeout counts only while the receive FIFO and the
  ingress's word register are both empty.
* An error found in the first 16 bytes of a frame (a bad preamble, an Error
  character) drops the frame at the ingress. An Error character later in
  the frame makes it errored. The byte stored in its place is not
  specified, and the frame leaves stomped.
* A frame whose Start column is sampled at one of the first two `rx_clk`
  edges after `pcsN_rx_rst_n` rises can be dropped whole, since the release
  passes a synchronizer. From the third edge on every frame is received,
  provided the reset was held low for at least 100 ns, so that the receive
  FIFO's reset handshake ends within the reset. After a shorter pulse the
  handshake can hold the decoder for up to 100 ns more.
* A frame whose Start column is sampled at one of the first four `rx_clk`
  edges after `core_rst_n` rises can be dropped whole. From the fifth edge
  on every frame is received, provided `core_rst_n` was held low for at
  least 12 core cycles.
* The core reset synchronizer and the release register have no reset of
  their own, so `core_rst_n` must be held low for at least four core
  cycles before its state is defined. The testbench turns its assertions on
  only after the fourth core clock edge with `core_rst_n` low.
* The core leaves reset three core cycles after `core_rst_n` rises at the
  pin (two synchronizer flops and the release register), and the AHB side
  sees it two cycles later. An AHB access whose data phase ends before
  that gets ERROR. An access whose address phase is sampled at the fourth
  `hclk` edge after `core_rst_n` rises, or later, completes.
* A frame that the transmit reset cuts on the wire ends without a
  terminate, since the PCS transmitter is in reset too.
* Under sustained backlog the encoder uses the 8-byte minimum gap, rounded
  up to its column, so a congested port sends gaps of 8 to 11 bytes.
* `TX_FRAMES` counts a frame when its last word enters the transmit FIFO.
  A frame that later underruns, or that the transmit reset removes from the
  FIFO or cuts on the wire, counts in `TX_DISCARDS` as well, once, also
  when a transmit reset follows its underrun.
* `br_addr` may change while `br_valid` is 0, and the top ignores it then.
* `DESC_DROPS` and `IRQ_STATUS[1]` count refusals for either reason. The
  share limit is reached before a queue can fill, because every queued
  descriptor holds at least one segment.
* `IRQ_STATUS[0]` is set in every cycle in which the fill has finished and
  the free list is empty.
* Addresses 0x0018, 0x001C, 0x0040 to 0x0FFF, 0x1400 to 0x7FFF and 0x9000 to
  0xFFFF are unmapped. A write to a read-only register is ignored with an
  OKAY response.
