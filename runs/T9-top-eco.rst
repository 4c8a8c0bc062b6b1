T9: the first ECO round on the routed top
=========================================

Run T9 is the first ECO round (`eco1`) on the routed top of run T8, made by
`flow/swc_core/eco.tcl` and `flow/swc_core/eco_finish.tcl` at eight threads
(`make eco-top ECO_VARIANT=eco1 ECO_FROM=base`).

Sign-off on run T8
------------------

Before the ECO, `signoff run signoff/swc_core.toml --only timing,layout`
judged run T8's final database (excerpt in
`excerpts/T8-top-signoff-timing-layout.txt`). Placement, macros, grid,
routing, antennas, power, IR drop, corners, parasitics, clocks, constraints
and exceptions passed. Slack and electrical failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.9822 ns (at least 0), u_seg_manager.link_valid[2]$_DFFE_PN0P_/Q to u_seg_manager.u_refcount.read_value[2]$_DFF_P_/D; 80 of 9812 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.084577 ns (at least 0), u_regs.rsp_data[21]$_SDFFCE_PP0P_/Q to u_ahb.hrdata[21]$_DFFE_PN0P_/D; 32 of 9778 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.31456 ns (at least 0), u_ahb.hrdata[1]$_DFFE_PN0P_/Q to hrdata[1]; 35 of 203 endpoints miss
   fail slew/func/slow_1p08V_125C: 933 pins over; worst _35035_/A 3.537 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 45 pins over; worst u_xbar.bank_q[463]$_DFF_P_/Q 417.4 fF (at most 300)

Sign-off's slow corner carries 12% more capacitance than the flow's nominal
extraction, so its setup slack is 0.67 ns worse than the flow's final
report (-1.31 ns). The shift mode holds every output 0.5 ns at the receiver,
and the flow's constraints, which are the functional mode's, hold the AHB
outputs 0 ns, so no stage had repaired them.

Many slew violations sat on nets with antenna diodes. The global route's
antenna repair had put up to six diodes beside each gate of a net, 48 on
the partition output that feeds `bw_data[101]`, because it judged the
global route's wires. On the routed wires, `check_antennas -net` found the
net of `u_xbar.bank_q[49]` clean with none of its 16 diodes, and the net of
`bw_data[101]` clean with one diode for each of its eight gates.
Sign-off counts a diode as capacitance but not as fanout.

The ECO round
-------------

The first tries of the round were stopped or failed:

* Incremental global route with no global routes loaded treated every net
  as new and had not finished after 15 minutes. The round now reads the
  previous route's guides first.
* With the guides and the full route's reserves (0.3 on Metal2, 0.2 on
  Metal3, 0.1 above) it had not placed 1,422 changed nets after another
  10 minutes. The round now routes the changed nets on every track.
* An estimate of the parasitics ahead of the extracted ones, so that the
  resizer would estimate the nets that it changes, stopped repair with
  EST-0104.
* With the diodes that the antenna check did not need removed first (1,730
  of 1,886 router diodes on 344 nets), the detailed route of the 1,422
  changed nets took 58 minutes to reach no violation, and the antenna
  check then found 215 nets over the rule, most of them nets that had lost
  their diodes and were routed anew. `repair_antennas` then crashed
  (`odb::dbInst::getBBox` in `RepairAntennas::setDiodeLoc`), and the routed
  result was lost. The round no longer removes diodes, and the antenna
  loop now runs in a session of its own on the saved routed database.

The round that ran to the end repaired on sign-off's extraction of run T8:

.. code-block:: text

   eco: start, from variant base
   worst slack max -1.982
   worst slack min -0.313
   [INFO RSZ-0038] Inserted 572 buffers in 452 nets.
   eco: after setup repair
   worst slack max -0.572
   [INFO RSZ-0032] Inserted 111 hold buffers.
   eco: after hold repair
   worst slack min 0.067
   eco: 802 new, resized or moved cells; 1489 nets to route again

The slack after repair is read on the extracted parasitics of the nets
that it split and with no wires on the nets that it added. Setup repair
could only resize (RSZ-0075: no buffer on a net with extracted
parasitics), and stopped at -0.572 ns on two endpoints of the segment
manager's link pipeline (`u_seg_manager.u_link_read.in_flight[1]`). On
run T8 that path runs through weak gates that drive long wires of the
512:1 reference-count read (an `a22oi_1` into 201 fF, 2.08 ns).

The incremental global route placed the 1,489 nets in about six minutes.
Detailed routing then met every rule after 30 iterations and 2 hours 55
minutes at eight threads. The last violations sat on Metal2 in the band's
centre near (1,537, 1,533) um, and while they lasted an iteration took 5
to 20 minutes, since only a few workers had gcells to route.

.. code-block:: text

   58893 11782 10173 3992 2062 1149 700 495 431 381 163 27 15 15 4 4 2 2 2 1 1 1 1 1 1 1 1 1 1 0

The routed database (`6_0_eco_route.odb`) was saved. In the antenna loop's
own session the check then found 169 nets over the rule and repair added
385 diodes. That detailed route was stopped by the end of a session after
three iterations, and `make eco-finish-top ECO_VARIANT=eco1` later ran the
loop again from the saved database in 46 minutes at eight threads: three
rounds of repair and detailed route, after which the antenna check and the
router found nothing.

.. code-block:: text

   [INFO ANT-0002] Found 169 net violations.   [INFO GRT-0015] Inserted 385 diodes.
   6024 699 527 134 59 42 30 28 28 0
   [INFO ANT-0002] Found 6 net violations.     [INFO GRT-0015] Inserted 28 diodes.
   952 159 114 30 13 11 11 0
   [INFO ANT-0002] Found 1 net violations.     [INFO GRT-0015] Inserted 6 diodes.
   362 150 155 44 0
   eco: antennas clean after 3 rounds of repair
   [INFO DPL-0001] Placed 695263 filler instances.

The flow's final report and GDS steps then wrote the round's `6_final.odb`
and `6_final.gds`. Sign-off of the round is recorded in run T10.

Other checks on run T8
----------------------

While the round ran, the rest of sign-off and the project's own checks
judged run T8's layout (`--only logic,gatesim` and `--only drc,lvs`, each
with its own `--out`). The logic checks and gate-level simulation passed
once two entries were added to `signoff/swc_core.toml`: nine AHB inputs
that the subordinate does not decode (`hburst`, `hprot`, `hmastlock`,
`htrans[0]`), and the scan data into the partitions' receive domains in
the functional mode. LVS passed in 41 minutes. The kit's DRC deck was
stopped after two hours and twenty minutes at four threads, with two of its
parts unfinished, to free the cores for the ECO round's detailed route.
The parts that ended marked NW.b1 258 times inside each of the nine
512x64 SRAMs (a PWell 1.66 um wide between NWells that the deck takes for
different nets; the same deck finds nothing on the macro's own GDS) and
TM2.bR once, on two TopMetal2 straps 4.27 um apart along the north edge
(excerpt in `excerpts/T8-top-drc-partial.txt`). A clip of the top's GDS
around one bank reproduces the 258 markers, also with every standard cell
removed, so they come from the SRAM's NWells together with the top's
wires over it. The cause is not found yet.

Flat timing first read each level's SPEF on its own, with `read_spef
-path` for each partition. A net that crosses a partition pin then kept
only the half that was read last, and 2,907 drivers were partly
annotated. Partition outputs drove no wire and the top's clock reached the
partitions with no wire delay, so hold on the partition-to-top paths read
-0.64 ns, where the top with the partition's views read -0.03 ns.
`scripts/spef_stitch.py` now joins both files at the partition pins into
one flat SPEF, and a flat session stops when any driver is partly
annotated (excerpt in `excerpts/T8-top-flat.txt`):

.. list-table::
   :header-rows: 1

   * - Flat timing, functional mode, slow corner
     - Levels read apart
     - Levels joined
   * - Partly annotated drivers
     - 2,907
     - 0
   * - Setup, worst (ns), failing endpoints
     - -1.982, 102
     - -1.982, 83
   * - Hold, worst (ns), failing endpoints
     - -0.636, 657
     - -0.028, 3

With the levels joined, flat timing equals sign-off's figures at that
corner. The flat hold report at the fast corner finds 37 endpoints under
0 ns, 25 of them on the `hclk` crossing, and hold buffers take 0.34% of the
partition's cell area and 0.49% of the top's. The flat clock report at the
fast corner finds the `core_clk` sinks spread over 1.19 ns across the
block, because SRAM clock pins arrive from 0.79 ns and partition registers
up to 1.99 ns; `hclk` meets `core_clk` at the crossing within 0.24 ns and
`tx_clk` reaches the four partitions within 0.041 ns.

On sign-off's extraction the top's clock report passes insertion (at most
4.42 ns at slow) and skew over registers and partitions (0.49 ns), but the
SRAM leads miss at every corner: 0.33 to 0.66 ns at slow, 0.15 to 0.30 ns
at typical and 0.11 to 0.27 ns at fast (`excerpts/T8-top-clock-report-extracted.txt`).
The top's scan shift simulation passed through all 24 chains and 21,307
flip-flops, every scan flip-flop's enable traced to `scan_en`, and the
four-state run found every control output known after reset.

The three flat checks then ran in every mode and corner on the same inputs
(`excerpts/T8-top-flat-all.txt`). In the functional mode they agree with
sign-off. In the shift mode flat timing finds 408 to 448 hold misses, down
to -2.72 ns at slow, which sign-off of the top does not see, because the
partition's views were written in the functional mode: the receive FIFO's
Gray pointers into their synchronizers' first stages, and `pcs*_rx_rst_n`
into the receive reset synchronizers. Each partition's own shift mode
drives all three clock pins from one test clock, but at the top its
`rx_clk` pin is clocked about 2 ns before its `core_clk` pin. Whether
these endpoints need hold in the shift mode, where they are not on a scan
chain, is not decided yet. The flat clock report finds the `core_clk`
sinks spread over 2.56 ns at slow, because the earliest SRAM clock pins
arrive from 1.86 ns, against registers at up to 4.42 ns.
