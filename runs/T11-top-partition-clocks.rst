T11: a clock driver at each partition pin, and the full sign-off of round eco6
==============================================================================

Run T11 adds ECO rounds `eco5` and `eco6` to the top, on round `eco4` of
run T10, and runs the top's full sign-off on round `eco6`. Both rounds ran
at eight threads with `flow/swc_core/eco.tcl` and their own edits
(`flow/swc_core/edits_eco5.tcl`, `edits_eco6.tcl`), each on sign-off's
extraction of the round before. Round `eco6` is the top's final database
(`ECO_ROUNDS` in the Makefile, `flow` in `signoff/swc_core.toml`).

The cause
---------

Round `eco4` (run T10) met sign-off's timing on the partition's views, but
flat timing missed setup by 0.223 ns into a partition and hold by 0.008 ns
on three descriptor-queue SRAM address pins inside the partitions. Both
misses trace to one net. A single 16x buffer of the top's tree,
`clkbuf_leaf_3_core_clk` at x = 1,764 um, drove the `core_clk` pins of
all four partitions, which sit on their north edges from x = 364 to
3,172 um: 1.33 pF over 2.8 mm of wire. In sign-off's timing of round
`eco4` at the slow corner the pins saw these slews:

.. code-block:: text

   u_port0/core_clk slew 1.058  arrival 2.383 ns
   u_port1/core_clk slew 0.746  arrival 2.166 ns
   u_port2/core_clk slew 0.792  arrival 2.199 ns
   u_port3/core_clk slew 1.103  arrival 2.414 ns

The partition's views were written at its own port's sharp edge, so they
time the first buffer inside each partition far faster than the flat
netlist does (0.918 ns in flat timing at slow, from the leaf buffer's
output to the partition's first clock buffer). In flat timing the long
branch into each partition lies after the last pin that launch and
capture share, so the 5% early and late derates act on it twice; at the
fast corner this alone took about 0.03 ns of hold from the SRAM address
pins (0.567 ns early against 0.601 ns late on the two branches).
On the setup path, `u_xbar.read_select[31]` to
`u_port3/u_tx_path.br_data_q[29]`, sign-off on the views read +0.112 ns
where flat timing read -0.223 ns, with a `sg13g2_nand4_1` driving a
109 fF wire at a slew of 1.95 ns on the way.

Rounds eco5 and eco6
--------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Edits ahead of repair
     - Repair
     - Nets routed again
     - Antenna loop
   * - eco5
     - each partition's `core_clk` pin and the diode beside it moved to a
       net of its own, driven by a `sg13g2_buf_16` beside the pin, with
       16x repeaters at most 700 um apart toward the old leaf buffer (two
       for `u_port0` and `u_port3`, 1,415 and 1,405 um away, none for
       `u_port1` and `u_port2`, 479 and 469 um away); an 8x buffer after
       each of the 71 gates with an output slew over 0.8 ns and less than
       0.5 ns of setup slack; 2 weak buffers sized up; repair_design
       skipped
     - 2 cells resized and pins swapped on 2 for setup, 28 hold buffers
     - 218, 6 iterations
     - 6 nets, 9 diodes, one round
   * - eco6
     - none
     - 3 hold buffers
     - 6, 3 iterations
     - 1 net, 1 diode, one round

Each round took 10 to 11 minutes from the previous round's database to its
GDS. In sign-off's timing of round `eco6` at the slow corner the partition
pins see slews of 0.069 to 0.078 ns, and arrivals of 2.70, 2.22, 2.11 and
2.61 ns for `u_port0` to `u_port3`.

Sign-off in parts on round `eco5` (`--only timing,layout,lvs`, excerpt
in `excerpts/T11-eco5-signoff-parts.txt`) passed every check but slack:
setup +0.045 ns at slow, and one hold miss of 0.047 ns at fast, on
`u_link_ram.u_macro/A_DIN[4]`, whose register had just been given an 8x
buffer by the round's slew edit. The round's own view had read that pin
inside its 0.05 ns hold margin, on estimated wires for the new net. Round
`eco6` repairs it on sign-off's extraction of round `eco5`.

The project's own checks on round eco6
--------------------------------------

Excerpt in `excerpts/T11-eco6-own-checks.txt`, with sign-off's outputs of
run P9 (partition) and of the full run below (top).

.. list-table::
   :header-rows: 1

   * - Check
     - Round eco4 (run T10)
     - Round eco6
   * - Flat timing, setup (slow)
     - -0.223 ns, 2 endpoints
     - +0.045 ns
   * - Flat timing, hold (fast), functional / shift
     - -0.008 / -0.008 ns, 3 endpoints
     - +0.012 / +0.033 ns
   * - Hold report, failing endpoints; hold buffers partition / top
     - 3; 0.34% / 0.84%
     - 0; 0.34% / 0.92%
   * - Flat `core_clk` spread over all sinks, slow / typical / fast
     - 1.11 / 0.65 / 0.50 ns
     - 1.40 / 0.86 / 0.62 ns
   * - Partitions' descriptor-queue SRAM lead at fast (flat)
     - 0.197 to 0.222 ns
     - 0.209 to 0.233 ns
   * - Top's SRAM leads outside 0.2 to 0.5 ns (clock report)
     - 6 / 2 / 11 at slow / typical / fast
     - 6 / 2 / 11
   * - Top `core_clk` insertion and skew at slow (clock report)
     - 4.46 ns, 0.50 ns
     - 4.49 ns, 0.59 ns
   * - Utilization, top
     - 45.1%
     - 45.2%

Flat timing and the hold report now pass in both modes at every corner.
The flat clock spread grew: the partitions' registers now arrive
0.25 ns before the top's on average at the slow corner (means 3.92 and
4.17 ns), and the two outer partitions, which have two repeaters more,
about 0.5 ns after the two inner ones. The top's tree had been balanced to
the old pin arrivals, and sign-off's timing on the views passes as it
stands. Balancing the partitions against each other and against the top's
registers, and the top's SRAM leads, call for a new top clock tree rather
than another ECO round. The scan shift simulation passes all 24 chains and
the four-state run finds every control output known after reset.

Stricter antenna deck
---------------------

The kit's antenna deck made stricter as in run T10 ran on round `eco6`'s
GDS in 31 minutes (excerpt in `excerpts/T11-eco6-antenna-strict.txt`). It
writes 64 markers over the cumulative ratio of 200 (58 on round `eco4`).
A probe (not kept) mapped each marker to the cell whose outline holds it,
and a marker inside a partition to the partition's cell there and its
input pin's port: 18 cells, since a flip-flop's input shows six markers
and a buffer's two. The six over 220 are the same as on round `eco4`:

.. code-block:: text

   459.4  u_port1/fsi_fcs[112]: the partition's input buffer input4133, inside u_port1
   403.2  wire12373/A (sg13g2_buf_2, net bw_data[188]), no diode on the net, above u_port2's north edge
   350.9  fanout12530/A (sg13g2_buf_1, net bw_data[124]), a diode on the net
   295.9  u_port2/fsi_fcs[108]: input buffer input4128, inside u_port2
   268.3  u_port2/dq_tag[0]: input buffer input4061, inside u_port2
   222.5  an input of u_link_ram.u_macro, inside the SRAM

The three partition pins' top nets each carry a diode within 30 um of the
pin (`partition_antenna_*`). The deck credits a diode only from the metal
layer at which it joins the gate's net, so these diodes probably join
above the layer of the long wire; this was not verified. The other twelve
cells, at 200 to 218, are seven SRAM read-data and register flip-flops, a
hold buffer, the input buffer of `u_port2/fsi_count[13]`, and three cells
inside `u_port0` (each a pair of markers 1.8 um apart) behind which the
probe found no partition port; the one new against round
`eco4` is a crossbar flip-flop near (1,335, 1,884) um. The NWell check
(`make nwell-check`) finds no marker on round `eco6`'s drawn GDS
(1,058 s at four threads).

Full sign-off on round eco6
---------------------------

`signoff run signoff/swc_core.toml --record -j 8 --out
build/signoff/eco6_full` (commit f9b4bb9; excerpt in
`excerpts/T11-eco6-signoff.txt`).

Every check but DRC ended within 1,076 s (LVS the last) and passed:
logic, equivalence, crossings, bench, coverage, mutants, gate-level
simulation, LVS, placement, grid, routing, antenna, parasitics, slack,
electrical, corners, clocks, constraints, exceptions, power, IR drop (0.56%,
6.8 mV) and macros.

.. code-block:: text

   func slow_1p08V_125C setup 0.0455 hold 0.2561 slew 0 capacitance 0 fanout 0
   func fast_1p32V_m40C setup 2.4474 hold 0.0547 slew 0 capacitance 0 fanout 0
   shift fast_1p32V_m40C setup 17.9071 hold 0.0548 slew 0 capacitance 0 fanout 0

Of the DRC parts, which each run at one thread, seven ended within 50
minutes and the maximal rule set's front-end part after 2 hours 47
minutes. They found the 2,322 NW.b1 markers of sign-off's black-box view
of the kit SRAMs (run T10) and nothing else; signoff 1.6d gives the same
count as the version of run T10, so the item stays a tool row. The
latch-up part had not ended after four hours when this record was
written, and the session ended the run before it did, so the run wrote
neither its verdict nor its figures to `signoff.csv`, as on round `eco3`.
The levels and record rows of `signoff/pending` stay for that reason.
