T14: the rebuilt top routed to GDS
==================================

Run T14 takes the rebuilt top of run T13 from its global route
(`5_1_grt.odb`, with a driver at each partition clock pin) through detailed
routing, filler and GDS (`make final-top` at commit 74b4448, eight
threads), and starts round `eco1` on it. Excerpts are in
`excerpts/T14-top-base.txt`, and the layout is in
`doc/figures/top_base_t14.png`.

Detailed routing
----------------

The stage took 4 h 18 min. Its first pass reached no violation at
iteration 19 in about 50 minutes. The antenna check then found 265 nets
over the rule, and the flow's antenna loop repaired and routed again five
times, each pass over the whole top in 30 to 60 minutes:

.. list-table::
   :header-rows: 1

   * - Antenna round
     - Nets over the rule before it
     - Violations at its first iteration
   * - 1
     - 265
     - 30,339
   * - 2
     - 58
     - 12,387
   * - 3
     - 23
     - 5,641
   * - 4
     - 9
     - 1,865
   * - 5
     - 3
     - 250

After round 5 the router's check and `check_antennas` find no violation,
and the routed wire is 8.14 m. In run T13 the stage was ended by the
build's stop in its first antenna round, since the stage writes
its database only at its end. Round `eco1` and later rounds now save
their database after each antenna round and take a stopped round up from
it (`flow/swc_core/eco_finish.tcl`, `make eco-top`).

The routed base
---------------

The flow's final report (nominal extraction) of the base:

.. code-block:: text

   worst slack max -2.53
   tns max -90.39
   setup violation count 137
   hold violation count 148
   max slew violation count 829
   max fanout violation count 147
   max cap violation count 34

The same report read run T8's base at -1.31 ns, and sign-off found 933
slew misses on it (run T9), so the rule misses are alike in number and
the worst setup path is worse. On sign-off's extraction at the slow corner that path, from `u_port1`'s
`lkp_vid[8]` to `u_lookup.index_q[11]`, misses by 3.55 ns, for two
reasons:

* The partition clock pins hang late. The clock hook gave each pin its
  own buffer, but the four buffers' inputs still share one leaf,
  `clkbuf_leaf_3_core_clk` at (1768, 1287) um, whose loads lie 470 um to
  the west and east along the partitions' north edge. Routed, the net
  carries 0.98 pF of wire, and its far end sees a 2.27 ns slew and
  1.20 ns of wire delay, so `u_port1/core_clk` arrives at 3.53 ns
  against 2.24 ns after the tree (run T13).
* The partition output `lkp_vid[8]` drives 1.13 pF of top wire, with a
  7.1 ns slew at its loads, and an `sg13g2_xnor2_1` behind it drives
  another 0.15 pF. These weak drivers on long wires are what rounds
  `eco3` to `eco5` buffer.

The leaf's load is a fault of the clock hook, which places repeaters only
toward the old driver and only where a pin is more than 700 um from it.
A fix in the hook (a buffer per side of the leaf, or repeaters every
350 um) changes the tree, so it needs the tree, global route and this
four-hour detailed route again, and was not made in this run. Round
`eco5` now gives each chain a 16x buffer halfway from the leaf
(`flow/swc_core/edits_eco5.tcl`). Tried on the base's placement alone
(a probe that writes nothing), it cuts the leaf's estimated wire to
0.07 pF and moves the pins by +0.05 ns; its routed effect is still to
be seen.

Sign-off's timing checks on the base (`signoff run signoff/swc_core.toml
--only slack,electrical,clocks -D flow=<base>`, excerpt in
`excerpts/T14-top-base-signoff.txt`) agree. Clocks pass, with all 16
items. Setup misses by 3.55 ns on 178 endpoints, recovery by 0.37 ns on
17 (the reset tree into the segment manager's reference counts), and
hold by 0.43 ns at the fast corner on 107, the worst at
`u_port0/lkp_rsp` as after global route. The AHB outputs miss their
shift-mode hold, as on run T8's base. Slew is over the limit on 1,423
pins at the slow corner, up to 7.6 ns on the diodes beside partition
inputs, and capacitance on 72, up to 969 fF at `u_xbar.bank_q[227]`.
The ECO rounds were written for these classes of miss on run T8's base.

Sign-off's DRC on the base, with the kit's main rules alone
(`[decks] extra_rules = false`), ended in 25 minutes at four threads
(excerpt in `excerpts/T14-top-base-drc.txt`). The GDS matches the
database, and the one rule that fails is TM2.bR, once, at
(1238.08, 2475.65) um, the narrow TopMetal2 strap that round `eco2` is
written to remove. The deck's wells part still writes 2,322 NW.b1
markers inside the kit's 512x64 SRAMs, as in runs T10 to T12, but
signoff 1.6d no longer counts them as an item, and notes that the kit's
SRAMs are black boxes not checked inside.

Sign-off's layout checks and LVS on the base (`--only layout,lvs -j 3`,
excerpt in `excerpts/T14-top-base-layout.txt`) pass but one row. The
routing check passed in 301 s at three threads, so it now reports the
pending row written for run T12's killed process as having nothing
under it. The row is kept until the final round's full run, where it
was killed. Static IR drop is 0.77% on VDD and 0.56% on VSS (limit 2%),
power 254 mW on the workload, and LVS passes with the partition and the
kit SRAMs as black boxes. The antenna check notes that the partition's
inputs are not checked, for want of gate area in its LEF.

Round eco1
----------

Round `eco1` started on sign-off's extraction of the base:

.. code-block:: text

   eco: start, from variant base
   worst slack max -3.554
   worst slack min -0.428
   eco: after repair_design
   worst slack max -2.511
   eco: after setup repair
   worst slack max -1.888
   eco: after hold repair
   worst slack min 0.051
   eco: 1096 new, resized or moved cells; 2037 nets to route again

After `repair_design` one pin still sees a 7.05 ns slew
(`wire13129/A`, limit 2.51 ns). The round's detailed route of the
changed nets started at 100,953 violations and had reached 14,461 at
its iteration 4 (32,299, 26,768 and 18,201 before) when the build was
stopped. It had not written its routed database, so the round starts
again from the base.

What this leaves open
---------------------

* Rounds `eco1` to `eco10` on the new base and every sign-off figure of
  the top.
* The shared leaf in front of the partition clock buffers, split by
  round `eco5` but still made by the clock hook (above).
