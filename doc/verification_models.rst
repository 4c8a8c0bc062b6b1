Verification models
===================

Two Murphi models check the rules that keep the shared buffer consistent.
The segment model follows frames through the segment protocol as messages
between the ingresses, the top and the egresses, and checks ownership, data
and order. The pipeline model follows the reference count pipeline of the
segment manager cycle by cycle and checks that no decrement is lost. Both
models are in `model/murphi` and are checked with Rumur, an explicit-state
model checker for the Murphi language. They follow the Switching core
specification (sections Shared buffer, Segment ownership, Buffer share,
Ingress and Egress) and the bus rules of the Interface description.

Running the models
------------------

Install Rumur once with `apt-get install -y rumur` (Debian package
`rumur`). Then run the models from the project root with `make model`, or
directly with `make -C model/murphi`.

For each run the Makefile generates a verifier with `rumur --threads 2
--deadlock-detection stuck`, compiles it with `gcc -std=c11 -O2 -mcx16`
and `-lpthread`, and runs it. The progress lines, the cover points and the
result are printed as the run goes, and the whole output, with any error
trace, is kept in `build/murphi/<run>.log`. The make fails when a passing
run finds an error, a deadlock or a broken invariant, when it leaves a
cover point unreached, when a failing run does not stop with its expected
message, and when a run takes longer than five minutes (`TIME_LIMIT`, in
seconds). You can start one run by its name, for example `make -C
model/murphi refcount_no_forwarding`, or the groups `passing` and
`failing`.

Each failing run is the model with one protocol rule turned off or
loosened. It shows that the model notices when that rule is missing, so a
passing run means something.

Segment model
-------------

The model `segment.m` holds two ingresses, two egresses, the segment
manager, the link RAM and the buffer. Every request and its answer are
separate steps (allocation, lookup, link message, link RAM read), so a
request can wait at the top while the rest of the system moves on.
Decrements are applied in the step that sends them, because a late
decrement can only keep a segment longer. The count pipeline itself is the
subject of the second model.

An ingress keeps one segment in hand. At a frame start it takes it as the
head (or drops the frame when it has none) and asks for another. It commits
words in position order, links a new segment when the next word needs one
(after the lookup has answered), cuts the frame short when it has no
segment and the free list is empty, and publishes the end record with the
last word. It then writes the end record into position 0 of the head,
advances its tag and releases its reference on the head. The next frame can
start and be looked up as soon as the previous one has published, so its
descriptor can reach an egress before the source's tag advances.

The decision picks any set of destinations, removes those whose queue is
full or whose share is at `SEG_LIMIT`, sets the head's count to
`ndest` + 1 and queues the descriptors. A frame that is left with no
destination is dropped and its head is kept for the next frame.

An egress compares the descriptor's tag with the source's `fs_tag` (equal,
one ahead, otherwise). It reads committed positions, takes the next segment
from `fs_seg` or from the link RAM entry of the previous segment, and
decrements each segment after its last read and once it has the next
segment. An egress on an open frame latches the end record when the source
publishes it.

.. list-table:: Sizes
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Ingresses, egresses
     - 2, 2
     - 4, 4
   * - Segments
     - 4
     - 512
   * - Positions per segment
     - 2
     - 8
   * - Data words per frame
     - 1 to 4 (up to three segments)
     - 8 to 192
   * - Frames
     - 3 in all, at most 2 from one ingress
     - unbounded
   * - Tag
     - modulo 4, first tag 3, so the tag wraps
     - modulo 8192
   * - Descriptor queue
     - 2
     - 256
   * - `SEG_LIMIT`
     - 3
     - 192
   * - Reference count
     - 3 bits
     - 3 bits

Segment identities, ingresses and egresses are scalarsets, so Rumur's
symmetry reduction stores states that differ only by a renaming once. Fields that hold no
information (a free segment's words and link entry, the fields of an idle
egress) are undefined, which keeps equal states equal and turns any read of
them into an error.

.. list-table:: Properties of the segment model
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No segment is granted while a count or a reference is held on it.
       The count always equals the references held by egresses and the
       ingress. No egress reads a segment, or its link entry, once it is
       free or reallocated. The end record is written only into the
       frame's own head (review case R1).
   * - Data
     - Every word that an egress reads carries its own source, frame and
       position. Every link entry that it reads was written by its frame.
   * - Order
     - Frames of one source leave an egress queue in order. An egress
       never takes an unopened frame as stored (R5) nor another frame as
       open.
   * - Buffer share
     - The share of each egress equals the segments held for it.
   * - Deadlock freedom
     - Rumur's deadlock check. The state in which every frame is done has
       its own idle rule, so any other state without a move is reported.
   * - Drain
     - When all frames are done, every segment is free or held by an
       ingress for its next frame.
   * - Messages
     - An answer that reaches a unit in a state that does not expect it
       stops the run.

Cover points make sure that the interesting cases are reached: a
descriptor that arrives before its frame opens, open and stored frames, the
next segment from `fs_seg` and from the link RAM of an open frame, a third
segment, a multicast frame, refusals for a full queue and for the share
limit, a frame cut short, a frame dropped for want of a head, a frame
without destination whose head is used again, and the end of all frames.

Pipeline model
--------------

The model `refcount.m` has one rule per core clock edge. In each cycle the
inputs can bring a decision set, a link message and one decrement from each
partition into its queue. At the edge the operation in the write stage
writes the count RAM, the operation in the read stage moves to the write
stage with the count it read, and the arbiter selects the next operation:
the decision set first, then a link set (lowest partition), then a
decrement, rotating among the partitions. The read stage sees the RAM
before the write of the same edge, so an operation on the segment that is
being written takes the forwarded count instead.

.. list-table:: Sizes
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Segments
     - 2
     - 512
   * - Partitions sending decrements
     - 4
     - 4
   * - Decrement queue per partition
     - 2
     - 4
   * - Count set
     - 1 to 4
     - 1 to 4 (`ndest` + 1 for a head)

The observer knows how many references each set created and how many
decrements have been written. At every write it checks that the count
equals the references not yet taken, which is how a lost decrement shows.
It also checks that no count goes below zero, that a segment is freed
exactly when its last reference goes and never twice, and that a free
segment has a zero count. Decrements of a segment are sent only after its
set has been written, since an egress needs the descriptor and a bank read
first, and each segment receives exactly as many decrements as its set
created.

Cover points show a link message waiting behind a decision set, a
decrement waiting behind a set, a count of four, and two and three
decrements of one segment in consecutive cycles (review case R2).

Failing runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Rule turned off
     - Case
     - Stops with
   * - `segment_no_head_reference`
     - The head's count is `ndest`, without the ingress's reference
     - R1
     - end record written into a segment that the frame does not own
   * - `segment_two_way_compare`
     - Tag compare with two outcomes (equal open, otherwise stored)
     - R5
     - egress takes an unopened frame as stored
   * - `segment_no_link_walk`
     - An open frame finds its segments only through `fs_seg`
     - R6
     - deadlock
   * - `segment_early_release`
     - A segment is decremented after its last bank read, before the next
       segment is known (link entries of free segments kept)
     - Finding 1
     - egress reads a link entry that its frame has not written
   * - `segment_early_link_read`
     - The link RAM is read before a word of the next segment is committed
     - Finding 2
     - egress reads a link entry that its frame has not written
   * - `refcount_no_forwarding`
     - No forwarding of the pending count
     - R2
     - decrement lost

In the failure that `refcount_no_forwarding` finds, two partitions
decrement a head with count 2 in the same cycle. The arbiter serves them in
consecutive cycles, the second reads the count 2 that the first has not yet
written, and the count ends at 1, so the segment is never freed.

Results
-------

These results are from `make model` on the project's machine with
two threads. The whole make, with the generation and compilation of eight
verifiers, took 3 min 4 s.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - `segment`
     - 2,289,859
     - 10,025,102
     - 75
     - No error, all cover points reached
   * - `refcount`
     - 414,828
     - 1,111,744
     - 4
     - No error, all cover points reached
   * - `segment_no_head_reference`
     - 569
     - 1,888
     - 0
     - Fails as it must
   * - `segment_two_way_compare`
     - 430
     - 1,465
     - 0
     - Fails as it must
   * - `segment_no_link_walk`
     - 25,625
     - 107,991
     - 1
     - Fails as it must
   * - `segment_early_release`
     - 697,717
     - 3,072,284
     - 22
     - Fails as it must
   * - `segment_early_link_read`
     - 1,841
     - 6,729
     - 0
     - Fails as it must
   * - `refcount_no_forwarding`
     - 25,776
     - 54,880
     - 1
     - Fails as it must

The two threads search in parallel, so a failing run can stop after a
different number of states, with a different trace of the same fault, from
one run to the next. The passing runs always explore the same states.

Findings
--------

Two rules of the Egress section admit a sequence that breaks ownership.
The segment model uses the stricter reading of both, and the failing runs
keep the looser reading.

Finding 1, decrement before the next segment is known. The specification
lets an egress decrement a segment after the last read that it makes in
that segment. The link RAM entry of that segment is still needed to find
the next one. The failing run `segment_early_release` finds this sequence.

1. Ingress A receives frame F of two segments (head H, then S) for egress
   E alone. It links S to H, publishes, writes the end record and releases
   its reference on H.
2. E takes F as stored, reads the end record and word 0 from H, and sends
   the link RAM read of H to find S.
3. Before the answer, E decrements H, since it has made its last read in H.
   The count of H reaches zero and H returns to the free list.
4. Ingress B gets H, starts frame G with head H, commits word 0 and links
   its next segment T, which writes T into the link entry of H.
5. The link RAM read is answered with T, a segment of frame G, and E goes
   on to read G's words as F's.

The rule should say that an egress decrements a segment once the last read
in it has returned and it holds the next segment (from `fs_seg` or the
answer of the link RAM read), or knows that the frame ends in that segment.
Frame G needs several words before it links T, so with a link RAM that
answers within a few cycles the sequence also needs a late answer. A
testbench run can force it by holding back `seg_next_valid` while E reads a
single-destination frame of two segments and a second ingress starts
frames. An RTL assertion that an egress never decrements a segment whose
link RAM read is outstanding catches the early decrement in every run.

Finding 2, link RAM read before the link exists. The specification says
that, when `fs_count` does not lie in segment k of an open frame, the
egress reads the link RAM entry of segment k - 1. That includes the case
in which the source has not yet committed any word of segment k, so the
entry still holds a previous frame's link. The failing run
`segment_early_link_read` finds it with one frame. The egress reads word 0
of an open frame, needs segment 1 while `fs_count` is still in the head,
and reads the head's link entry before the link message has written it.
The rule should say that the egress reads the link RAM entry of segment
k - 1 only when the source has committed a word of segment k, the frame is
stored or its end record is known, and waits otherwise. A testbench run for
it sends a long cut-through frame to an idle egress after earlier traffic
has left stale entries in the link RAM, so that the egress catches up with
`fs_count` at each segment boundary.

Decisions in the models
-----------------------

The models had to settle these points, which the specification does not
state.

* An egress on an open frame takes `fs_done`, the length and the end record
  from `fsi_*` in the cycle in which `fs_done` is 1, whatever else it is
  doing. An egress that finds the tag equal and `fs_done` already 1 has
  the end record at once.
* The tag sent with a lookup is `fs_tag` + 1 while the previous frame's end
  record is not yet written.
* A frame that is left with no destination takes no tag, so the next frame
  has the same tag. The ingress clears `fs_count`, keeps the head for the
  next frame and does not ask for an allocation at that next start.
* The ingress links a segment only when a word for it has arrived. A
  segment linked at a boundary at which the frame then ends would be
  counted for every destination and never read, so it would never be
  freed.
* The ingress cuts a frame short only after the lookup has answered. While
  it has no segment and the free list is not empty, it waits for the
  allocation.
* The free list may hand out any free segment, and an allocation can be
  answered late.
* A decrement of a segment reaches the count pipeline only after the set
  of that segment has been written. The count pipeline forwards only from
  the write stage to the operation right behind it. When two operations on
  one segment follow each other, the second reads the count address while
  the first writes it, and the read data is discarded. If the counts are
  held in a two-port SRAM, the table of concurrent requests in the
  Interface description has to allow this case.
* The rotating pointer of the decrement arbiter moves to the partition
  after the one served.

What the models leave out
-------------------------

* Receive and transmit resets, the core reset, the receive timeout of 64
  cycles and the length limit. Cut short is reached only through an empty
  free list.
* Cycle timing of the segment protocol: the slot schedule, bank latency,
  the prefetch buffer, the stomp stage, the transmit FIFO and the encoder.
  A bank read returns in the step that issues it, which keeps the order of
  read and decrement.
* The one-cycle delay of `fsi_*`. The egress sees the status directly and
  latches the end record when it is published.
* The decrement queues, credits and the pipeline in the segment model, and
  the FIFO order of the free list.
* The contents of the end record other than the length, the verdict, the
  CRC and the stomping of bad frames.
* Tags beyond the model's window. With two frames from one source and a tag
  modulo 4, the tag distance of a waiting descriptor stays within the
  three-way compare. The bound for 13-bit tags in the Frame status and
  commit section is not checked.
* Early drops other than the one for want of a head, the address table,
  flooding and the AHB registers. The destination set of a frame is chosen
  freely.
* Frames with three destinations, since the segment model has two
  egresses. The pipeline model covers counts up to four.
* In the pipeline model, more than two segments, and decrements that
  arrive before their set has been written.
