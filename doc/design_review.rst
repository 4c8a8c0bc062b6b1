Design review
=============

The review of the plan found the cases R1 to R12, and a second review of
the plan the cases S1 to S5. The cases V1 to V3 were found while the
testbench was extended for coverage and mutants, by stopping the core clock
until a receive FIFO filled. The cases V4 and V5 were reported against the
layout of run F1. Each case has a fix in the specification or
the physical plan, and a test or run that covers it. Bench runs are named by their
`+test` option. The verification models are described in Verification
models.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The head segment returns to the free list when the last egress
       leaves it, before the ingress has written the end record into
       position 0, so the end record lands in another frame's segment.
     - Serious
     - The ingress holds its own reference on the head until the end
       record is written. The 3-bit count starts at the number of
       destinations plus one.
     - `+test=exhaust` (long cut-through frames with the buffer nearly
       exhausted) and the segment model (ownership)
     - Bench: passes. Segment model: passes, and
       fails as it must without the ingress's reference.
   * - R2
     - The reference count pipeline loses a decrement when several egresses
       leave one segment in consecutive cycles, so the segment is never
       freed.
     - Serious
     - The pipeline forwards the pending count to the next operation on
       the same segment.
     - `+test=broadcast_free`, which must end with all 512 segments free,
       and the pipeline model
     - Bench: passes. Pipeline model: passes, and
       fails as it must without forwarding.
   * - R3
     - A core reset leaves the far side of every asynchronous FIFO running.
     - Serious
     - A reset of either side resets both sides. An encoder cut in the
       middle of a frame sends an error column and a terminate.
     - `+test=reset_core`
     - Passes
   * - R4
     - A resynchronized `hresetn` loses the first AHB transfers after reset.
     - Serious
     - `hresetn` is used directly and timed as an AHB input.
     - `+test=reset_ahb` (a write and a read in the first cycle after
       `hresetn`) and the `hresetn` port budget in the locked limits
     - Passes
   * - R5
     - A descriptor can reach the egress before the source's tag has
       advanced past the previous frame, which a two-way compare takes as
       a stored frame.
     - Serious
     - Three-way tag compare (equal open, one ahead wait, otherwise
       stored).
     - `+test=back_to_back` and the segment model (order)
     - Bench: passes. Segment model: passes, and
       fails as it must with a two-way compare.
   * - R6
     - An open frame that is dequeued late cannot reach its middle
       segments, because `fs_seg` only names the current one.
     - Serious
     - The egress walks the link RAM for every frame. It takes the end
       record from the status bus, and the ingress holds the status until
       the end record is written.
     - `+test=back_to_back` (a long frame behind a long frame) and the
       segment model
     - Bench: passes. Segment model: passes, and
       deadlocks as it must without the link RAM walk.
   * - R7
     - The shared register columns between bank pairs are too small and
       too crowded to route.
     - Serious
     - One column of at most 30 um for each bank, holding only its output
       registers, ties and hold buffers.
     - A global route of the top floorplan with no overflow, with a run
       record and its congestion map
     - Passes: the top routes globally without overflow and in detail
       without violation (run T8; run T7 left 7,374 router violations
       after six iterations, run T6 236 gcells of overflow after five
       rounds).
   * - R8
     - An SRAM clock can arrive after the clock of its output register and
       fail the read path.
     - Serious
     - Each SRAM clock leads its registers by 0.2 to 0.5 ns from the same
       leaf buffer.
     - The clock report's SRAM lead check (`scripts/clock_report.tcl`)
       and flat timing
     - Partition passes: its hook now sets the lead against the SRAM's own
       read registers, and extracted it reads 0.41 to 0.45 ns at slow,
       0.28 to 0.31 at typical and 0.20 to 0.23 at fast (run P9; run P7
       missed at typical and fast). The top misses: on sign-off's
       extraction of ECO round eco3 (run T10) its SRAMs lead their read
       registers by 0.20 to 0.62 ns at slow (six of eleven ports over
       0.5 ns), 0.12 to 0.40 ns at typical and 0.08 to 0.27 ns at fast
       (eleven ports under 0.2 ns). The lead shrinks about 2.4 times from
       slow to fast, so the window holds at every corner only for a lead
       of 0.48 to 0.5 ns at slow, and the top's read registers still
       spread by up to 0.25 ns. Sign-off's setup and hold pass on those
       paths (rounds eco4 and eco6), and so does flat timing on round eco6
       (run T11), whose partitions' SRAMs lead by 0.21 to 0.23 ns at fast
       in flat timing too. Rounds eco7 to eco10 give each group of read
       registers delay cells of its own and tune every SRAM clock pin on
       extracted wires (run T12): on round eco10 the top's leads are 0.41
       to 0.52 ns at slow, 0.27 to 0.33 ns at typical and 0.19 to 0.25 ns
       at fast, and 11 of the 33 port and corner pairs miss by at most
       0.015 ns (19 by up to 0.12 ns on round eco6). On the top rebuilt in
       runs T16 to T18, round eco13 leads by 0.456 to 0.532 ns at slow (8
       of 11 ports over 0.5 ns), 0.275 to 0.415 ns at typical and 0.187
       to 0.366 ns at fast (3 ports under 0.2 ns), each miss at most
       0.032 ns. Sign-off (SIGNOFF PASS) and flat timing pass on round
       eco13 (run T18). Rebuilt from a clean checkout (run F1), round
       eco15 leads by 0.431 to 0.508 ns at slow (3 ports over 0.5 ns),
       0.269 to 0.424 ns at typical and 0.181 to 0.370 ns at fast (4
       ports under 0.2 ns), each miss at most 0.019 ns, and sign-off
       (SIGNOFF PASS) and flat timing pass on it. On the RTL with the FIFO
       reset handshake (run F2), round eco17 leads by 0.150 to 0.545 ns
       at slow (9 of 11 ports outside the window, each miss at most
       0.050 ns), 0.136 to 0.388 ns at typical (2 under 0.2 ns) and 0.125
       to 0.299 ns at fast (5 under 0.2 ns), and sign-off (SIGNOFF PASS)
       and flat timing pass on it.
   * - R9
     - Reset assertion cuts a command at the `hclk` crossing or at an SRAM
       pin.
     - Minor
     - Data and address registers on the crossing and at SRAM pins have no
       reset, only their valid and enable bits. The core reset is
       synchronized in both edges, so its assertion is timed as well.
     - `+test=reset_ahb` and `+test=reset_core`
     - Passes
   * - R10
     - Slot jitter can let the transmit FIFO run empty inside a frame.
     - Minor
     - The encoder starts a frame at `START_LEVEL` words or at the frame's
       last word, with `START_LEVEL` derived in the specification.
     - The testbench's check, on every transmit port in every run, that
       no Error column appears inside a frame except where a stopped source
       or a reset causes it. An RTL assertion was tried first and removed,
       because a source that stops in mid-frame must make the encoder run
       empty (S1).
     - Passes
   * - R11
     - Partition and top registers leave the core reset in different
       cycles.
     - Minor
     - The top releases its own registers through one more register.
     - `+test=reset_core`, with traffic and an AHB access in the first
       cycle after the core reset
     - Passes
   * - R12
     - The skew budgets let port registers drift beyond the 300 ps window
       of sign-off.
     - Serious
     - `tx_clk` is balanced at the pins of the four partitions, and port
       registers are budgeted within 0.25 ns of their mean at every
       corner.
     - The clock report's port-register spread for each clock and corner
       (`scripts/clock_report.tcl`), and sign-off's clock check
     - Partition passes sign-off's clock check at every corner (run P9).
       At the top the port registers sit within 0.002 ns of their mean at
       every corner on placement parasitics, and `tx_clk` reaches the
       four partitions' pins within 0.20 ns (run T8). The top passes
       sign-off's clock check at every corner on run T8's extraction and
       on ECO rounds eco3, eco4 (run T10), eco6 (run T11), eco10 (run
       T12) and, on the rebuilt top, eco10 to eco13 (runs T17 and T18;
       on eco13 the `core_clk` port registers lie within 0.476 ns of
       their mean at slow, against sign-off's 0.5 ns) and eco15 rebuilt
       from a clean checkout (run F1, within 0.482 ns), and the clock
       report's port-register spread is at most
       0.004 ns on run T8. On run F2 two read registers of `u_bank5` on
       top scan ports missed sign-off's check at slow (0.54 ns after the
       mean on rounds eco4 to eco15, 0.698 ns on round eco16); round eco17
       brings them to 0.306 ns, and sign-off's clock check passes.
   * - S1
     - A frame that never gets its terminate holds its destinations
       without end.
     - Serious
     - The decoder ends an open frame as errored at an idle or fault
       column. The ingress ends an open frame as errored after 64 core
       cycles without a word, for a stopped clock, and drops input until
       the next start. An encoder
       that runs empty sends an error column and a terminate and discards
       the rest of the frame.
     - `+test=unplug`
     - Passes
   * - S2
     - Asynchronous reset assertion is sampled across the unsynchronized
       `hclk` to `core_clk` crossing.
     - Serious
     - `core_rst_n` is synchronized in both edges at the top, so its
       assertion is timed. `hresetn` is a timed input and resets the
       `hclk` domain.
     - `+test=reset_ahb`, `+test=reset_core`, and recovery and removal
       timing
     - Passes
   * - S3
     - Without a rule for shortening idle gaps the encoder cannot keep up
       with line rate.
     - Serious
     - A deficit idle count, and an 8-byte minimum gap when the next frame
       is already waiting.
     - The offset-clock part of `+test=unplug` with 65-byte frames, and
       `+test=workload`
     - Passes over 120 frames a port. The milliseconds that the case
       needs to fill the buffer are not simulated.
   * - S4
     - A descriptor queue can overflow because the top sees its room too
       late.
     - Serious
     - The top counts the occupancy of each queue, up at the decision and
       down on `dq_deq`.
     - `+test=exhaust`
     - Passes
   * - S5
     - One congested output takes the whole shared buffer.
     - Serious
     - A buffer share for each destination with `SEG_LIMIT` = 192.
     - `+test=exhaust`
     - Passes
   * - V1
     - A frame whose first word finds the receive FIFO full, behind the
       previous frame's waiting last word, vanishes without being counted
       in `RX_DROPS`.
     - Minor
     - The decoder writes a one-word errored frame in its place once the
       waiting word is written, and the ingress drops and counts it
       (Receive FIFO in the specification).
     - `+test=crc_stomp`, eight such frames over the four ports, which
       failed with 12 errors on the earlier RTL
     - Passes, and the partition's layout carries the fix since run P8
   * - V2
     - A Start column inside an open frame, in the cycle in which the
       receive FIFO overflows, is lost with the new frame, uncounted.
     - Minor
     - On an overflow at a Start column the decoder still goes to the
       preamble state and takes the new frame's preamble error, so the new
       frame is received, or dropped and counted in `RX_DROPS` when its
       first word also finds the FIFO full (Receive FIFO in the
       specification).
     - `+test=crc_stomp`, ten such Starts over the four ports, eight with
       the core clock resumed 2 to 20 ns after the Start and two with it
       held to the frame's end, which failed on the earlier RTL
     - Passes, and the partition's layout carries the fix since run P8
   * - V3
     - The receive FIFO fills only when the core stalls, so its full-FIFO
       logic cannot be reached with nominal clocks.
     - Minor
     - The testbench holds `core_clk` with `hclk`, or `tx_clk`, for a few
       periods while the bus and the outputs are idle.
     - `+test=flood`, `+test=crc_stomp`, `+test=back_to_back`
     - Passes
   * - V4
     - A reset of one side of an asynchronous FIFO reached the other side
       through a synchronizer that asserts asynchronously, so the other
       side's pointers and flags changed between its clock edges. A
       transmit reset a few hundred picoseconds before a `core_clk` edge,
       with the transmit FIFO full, let the prefetch buffer's read pointer
       advance without its count, and the egress never read again until
       a core reset.
     - Serious
     - Each FIFO side has a reset handshake (`swc_fifo_reset`). A side
       reset by its own input keeps its pointers until the other side has
       cleared its own on its own clock edge, so each side's flags change
       only on its own clock edges or under its own reset (Receive FIFO in
       the specification). The handshake runs during the reset, so that
       the receive decoder leaves a reset as early as before it. The
       transmit frame count is reset with the pointer clears.
     - `make unit` (600 resets of either side at random phases, every
       output change timed against its clock's edges, reads checked for
       order and stale words), which failed with 1,023 errors on the
       earlier FIFO; the reset-state runs; `+test=reset_rx` and
       `+test=reset_core` sweep frames from the third and fifth `rx_clk`
       edge after the release, which the first handshake failed
     - Unit test and bench pass; run F2 signed off the first handshake at
       both levels; run F3 carries the handshake inside the reset and
       gives SIGNOFF PASS at both levels (its own checks still miss
       utilization and two SRAM leads)
   * - V5
     - `TX_DISCARDS` missed a frame that a transmit reset removed after its
       last word had entered the transmit FIFO, from the FIFO or on the
       wire; `TX_FRAMES` counted it.
     - Minor
     - The encoder reports each finished frame; the core side counts the
       frames whose last word the FIFO took and that the encoder has not
       finished, and adds them to `TX_DISCARDS` when the transmit reset
       reaches the write side, leaving out a frame that underran and was
       counted then (Behaviour at the edges in the specification).
     - `+test=reset_tx`: 20 frames cut on the wire and two flushed from
       the FIFO on an idle switch, each checked for one discard, then the
       counters of every port against the frames seen whole at the pins;
       it failed with 19 errors on the earlier RTL; 15 frames that
       underrun and then meet a transmit reset, each checked for one
       discard, which failed 12 times on the RTL of run F2
     - Bench passes; run F2 signed off the first count at both levels;
       run F3 counts a frame that underran once and gives SIGNOFF PASS at
       both levels (its own checks still miss utilization and two SRAM
       leads)
