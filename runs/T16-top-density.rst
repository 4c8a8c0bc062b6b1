T16: the top placed at a lower density
======================================

Round `eco1`'s detailed route on run T14's base had not ended after more
than four hours (run T15). Run T16 looks for the cause in probes on that
round's repaired database, tries two placement densities, and then builds
the top's base again from placement (`make final-top` at commit 714d71e,
eight threads) with a lower density and a fix to the clock hook. Excerpts
are in `excerpts/T16-top-density.txt`.

Probes on round eco1
--------------------

Each probe read a copy of round `eco1`'s repaired and globally routed
database (the same repair as in run T15) at three threads and wrote no
result.

* Routing every signal net again from its guide, with the wires of all
  30,832 signal nets removed (or of 29,711, with the 1,121 clock nets'
  wires kept), gave 84,918 violations after the first iteration, against
  100,953 for the round's own route of its 2,037 changed nets. At 60% of
  the second iteration it still had 61,858, where the round's own route
  ended that iteration at 32,299. Keeping the clock wires changed the count
  by about 1%. The probe was stopped: a route from scratch is no faster.
* A new global route of all nets with the base's reserves (0.3 on Metal2,
  0.2 on Metal3, 0.1 above) ran all 60 rounds of overflow repair and
  failed with 61 overflows left (GRT-0116) and 9.78 m of wire, where run
  T14's base had needed 29 rounds and left none. With the reserves that
  sign-off's notes give for this kit at size (0.65, 0.5 and 0.15) it had
  reached 23 rounds when it was stopped.

The round's 1,096 new, resized and moved cells sit in the band's crowded
middle, where the base already needed 29 rounds of global overflow repair,
so that neither the router's guides nor a new route of every net finds
room for them. The cause is the placement.

Two placement densities
-----------------------

Two scratch variants were placed from the base's floorplan at four threads,
at `PLACE_DENSITY` 0.40 and 0.32 in place of 0.50, and taken through the
clock tree and global route with the clock hook of commit 714d71e (below;
in these two variants an integer division in the hook set the partition
clock repeaters up to 707 um apart rather than 500).

.. list-table::
   :header-rows: 1

   * - 
     - 0.50 (run T14's base)
     - 0.40
     - 0.32
   * - Global placement: tiles over routing capacity (estimate)
     - 5.6%
     - 7.0%
     - 10.8%
   * - Global placement: cell inflation for routability
     - +45%
     - +33%
     - +21%
   * - Global route: rounds of overflow repair
     - 29
     - 28
     - 22
   * - Global route: wire, usage
     - 9.07 m, 30.7%
     - 8.38 m, 28.3%
     - 8.23 m, 27.8%
   * - Global route stage: setup after repair
     - -0.007 ns
     - +0.003 ns
     - -0.038 ns
   * - Global route stage: its report after antenna repair (worst setup, slew misses)
     - -2.98 ns, 190
     - 0.00 ns, 110
     - -0.04 ns, 4
   * - Global route stage time
     - 20.6 min
     - 7.4 min
     - 5.8 min

Run T14's base was placed with the old clock hook, so its timing rows
mix both changes; the two new variants differ only in density. Run T13
quoted the base's -0.007 ns from the end of the stage's timing repair; the
stage's own report, after its antenna repair, read -2.98 ns.

A detailed route of the 0.32 variant's global route, in a probe at six
threads without the antenna loop, reached no violation in 16 minutes
(run T14's base: 46 minutes at eight threads):

.. code-block:: text

   iteration   0      1      2      3     4     5     6    7    8    9   10   11  12  13 ... 21
   violations  40,592 14,962 13,781 2,395 1,458 1,230 1,085 942 833 742 290 112 28  3  ... 0
   minutes     2.8    2.4    2.4    1.9   0.5   0.5   0.3  0.4 0.4 1.1 0.2 1.7 0.3 0.1

`check_antennas` then found 189 nets over the rule (run T14: 265).

A third probe gave `repair_antennas` a margin on the 0.32 variant's
global route, so that the router's antenna loop would have fewer nets
left to repair. With `-ratio_margin` 30, 60 and 90 it found no violation,
so this version's margin does not widen the global route's check, and no
such step was added.

The clock hook
--------------

Run T14 found the four partition clock chains hanging on one leaf of the
tree, whose routed net carried 0.98 pF and delayed the partition pins by up
to 1.3 ns. Since commit 714d71e the hook
(`flow/swc_core/clock_balance.tcl`) starts each chain with a buffer beside
the leaf and keeps the chain's cells at most 500 um apart
(`eco_buffer_partition_clocks core_clk sg13g2_buf_16 500 1`), so that the
leaf's net stays short. Round `eco5`'s split of the shared leaf now leaves
such chains alone.

The rebuilt base
----------------

`make final-top` at commit 714d71e placed the top at 0.32 and took it
through the tree and global route at eight threads:

.. code-block:: text

   edits: 12 clock buffers for the partitions' core_clk pins
   clock_balance: u_port0/core_clk at 2.704 ns, its registers at 4.495
   clock_balance: u_port1/core_clk at 2.304 ns, its registers at 4.095
   clock_balance: u_port2/core_clk at 2.304 ns, its registers at 4.096
   clock_balance: u_port3/core_clk at 2.712 ns, its registers at 4.503
   clock_balance: core_clk registers at 4.250 ns, target 4.297
   [INFO RSZ-0032] Inserted 111 hold buffers.
   [INFO GRT-0018] Total wirelength: 8241559 um
   final |  1 | 43 | 7 | 0 | 18 | +0.0% | 0.000 | -140.2 | 0.0 | 0 | u_seg_manager.u_refcount.write_count\[2\]$_DFF_P_/D
   final |  0 | 19 | 0 | +0.0% | 0.051 | 0.000 | u_lookup.tag_q[27]$_DFFE_PP_/SCD

Global route needed 22 rounds of overflow repair and left none, and the
stage took 5.8 minutes. Its report after antenna repair reads 0.00 ns of
setup, no setup or hold endpoint failing, 120 slew misses and one
capacitance miss. The 0.32 variant at four threads had 4 slew misses at
this point: the placer's result differs with the thread count, so the
slew count is not a figure of the density alone.

The base's detailed route, antenna loop included, took 40 minutes (run
T14: 4 h 18 min). Its first pass reached no violation at iteration 19,
and the flow's antenna loop then needed four rounds, each a pass of the
router of 4 to 15 iterations:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations by iteration
     - Nets over the antenna rule after it, diodes then added
   * - 1
     - 39,985, 14,938, 13,624, 2,418, 1,426 ... 13, 2, 0 (20 iterations)
     - 189, 831 diodes
   * - 2
     - 17,279, 5,365, 4,506, 665, 201 ... 9, 0 (15)
     - 34, 125 diodes
   * - 3
     - 5,089, 1,105, 862, 164, 9, 7, 7, 0 (8)
     - 3, 18 diodes
   * - 4
     - 1,196, 121, 92, 0 (4)
     - 4, 43 diodes
   * - 5
     - 521, 191, 168, 23, 4, 0 (6)
     - 0

The routed wire is 7.33 m (run T14: 8.14 m). The layout is in
`doc/figures/top_base_t16.png`: the crossbar, the lookup and the segment
manager's queues now spread over the band between the SRAM row and the
partitions.

Sign-off's timing of the base
-----------------------------

`signoff run signoff/swc_core.toml --only slack,electrical,clocks -j 3`
on the base (its own extraction):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.8076 ns (at least 0), u_seg_manager.g_dec_queue[1].u_queue.level[1]$_DFF_PN0_/Q to u_seg_manager.u_refcount.link_wdata[3]$_DFF_P_/D; 94 of 9812 endpoints miss, by 68.28 ns in all
   fail hold/func/fast_1p32V_m40C: -0.078204 ns (at least 0), u_regs.rsp_data[9]$_SDFFCE_PP0P_/Q to u_ahb.hrdata[9]$_DFFE_PN0P_/D; 26 of 9778 endpoints miss, by 1.107 ns in all
   fail output_hold/shift/fast_1p32V_m40C: -0.33394 ns (at least 0), u_ahb.irq$_DFF_PN0_/Q to irq; 35 of 203 endpoints miss, by 10.53 ns in all
   fail slew/func/slow_1p08V_125C: 1221 pins over; worst wire6602/A 5.315 ns (at most 2.507), ANTENNA_39/A 5.315 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 56 pins over; worst u_xbar.bank_q[499]$_DFF_P_/Q 444.1 fF (at most 300), u_lookup.head_q[33]$_DFFE_PP_/Q 441.9 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.53417 ns (at most 0.5), u_xbar.bank_q[368]$_DFF_P_/CLK at 4.346, mean 3.812; 2 of 15 port registers over
   fail slew/func/typ_1p20V_25C: 155.98 ps (at most 150), u_seg_manager.u_refcount.link_wdata[8]$_DFF_P_/CLK; 1 of 3552 pins over

Against run T14's base, setup is -2.81 ns in place of -3.55, fast hold
-0.08 ns in place of -0.43, 1,221 slew misses in place of 1,423, and the
reset tree's recovery, which missed by 0.37 ns, now passes. The AHB
outputs miss their shift-mode hold as before (round `eco1` holds them
0.5 ns, as in runs T9 to T12).

The routed top is still much slower than its global route read (0.00 ns
in the stage's report). Two causes show in the reports:

* The worst setup path passes two `sg13g2_nor3` gates that drive 0.21 and
  0.24 pF of wire to a buffer, each with a slew over 2 ns and a delay of
  1.6 to 1.8 ns at the slow corner. Rounds `eco3` to `eco5` buffer such
  gates.
* 728 of the 1,222 slew misses are on the antenna loop's diodes, and they
  sit on partition outputs: `bw_data[106]`, driven by `u_port1` over
  1,050 um to eight gates, carries 65 diodes, and `bw_data[123]` 69. The
  partition's abstract has no antenna areas, so its outputs count no
  diffusion. Both antenna repairs come after the flow's timing repair:
  `bw_data[106]` had its 65 diodes after global route, `bw_data[123]` got
  its 69 in the router's loop, and the top had 4,372 diodes after global
  route and 5,389 after detailed routing. Rounds `eco4` and `eco7` drive
  long nets and partition outputs with 8x buffers.

Round eco1
----------

Round `eco1` started at once on the base's extraction:

.. code-block:: text

   eco: start, from variant base       worst slack max -2.808, min -0.333
   eco: after repair_design            worst slack max -2.808
   eco: after setup repair             worst slack max -2.194
   eco: after hold repair              worst slack min  0.052
   eco: 785 new, resized or moved cells; 1560 nets to route again

Its detailed route on the new base moved far faster than in run T15,
with iterations of one to five minutes in place of 6 to 40:

.. code-block:: text

   chunk 1 (iterations 0-10):  45,968  8,834  7,307  1,802  903  447  322  265  236  193  140
   chunk 2 (iterations 0-10):     280    280    280    277  277  263  260  256  253  251  235
   [ERROR FLW-0935] eco: 235 violations left after 2 route chunks

The chunks of ten iterations, which commit ec73320 brought in for run
T15's hours-long iterations, cut the route short: each chunk starts the
router's schedule again, so the route never reached the later iterations
that cleared the base's last markers (iterations 12 to 19 of its first
pass), and the second chunk's first iteration counted each of the 140
loaded markers twice. Since commit ece1b90 a chunk is the router's whole
schedule of 64 iterations (`ECO_ROUTE_ITERATIONS`), with at most three
chunks, and `make final-top` ran round `eco1` again from its repair.

Run again with whole-schedule chunks, round `eco1` repeated its repair to
the cell and routed its 1,560 changed nets to no violation in one chunk of
22 iterations (25 minutes), where run T15's round on the old base had
2,543 left after four hours:

.. code-block:: text

   45,968  8,834  7,307  1,802  903  447  322  265  236  193  140  75  25  25  4  4  2  2  2  1  1  0
   eco: 0 violations after route chunk 1

The antenna check then found 154 nets over the rule, and the loop added
490 diodes and routed again (5,404 violations down to none in 11
iterations), then 3 diodes for 3 nets (193 down to none), and ended clean
after two rounds in 24 minutes. With the flow's final report and GDS the
round took about one hour from its extraction to its GDS.

Sign-off's timing of round eco1
-------------------------------

`signoff run signoff/swc_core.toml --only slack,electrical,clocks -j 3`
on round `eco1`:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.657 ns (at least 0), u_seg_manager.g_dec_queue[1].u_queue.level[1]$_DFF_PN0_/Q to u_seg_manager.u_refcount.link_wdata[3]$_DFF_P_/D; 27 of 9812 endpoints miss, by 24.79 ns in all
   fail slew/func/slow_1p08V_125C: 72 pins over; worst wire7060/A 3.426 ns (at most 2.507), _18849_/Y 3.423 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 40 pins over; worst wire11742/X 464.1 fF (at most 300), wire11755/X 381 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.534 ns (at most 0.5), u_xbar.bank_q[368]$_DFF_P_/CLK at 4.35, mean 3.816; 2 of 15 port registers over
   fail slew/func/typ_1p20V_25C: 155.59 ps (at most 150), u_seg_manager.u_refcount.link_wdata[8]$_DFF_P_/CLK; 1 of 3552 pins over
   figures: period_ns=8.51 setup_slack_ns=-2.657 hold_slack_ns=0.040738

Hold now passes in both modes at every corner (+0.041 ns), the AHB
outputs' shift-mode hold included, and slew misses fell from 1,221 to 72.
Setup still misses on 27 endpoints, the worst on the same path as on the
base, through the `sg13g2_nor3` gates on long wires, which the round's
repair, held to the cells' footprints, does not resize. Rounds `eco2` to
`eco5` buffer and size such gates. Two `core_clk` port registers of the
crossbar sit 0.53 ns from their group's mean (limit 0.5), and one clock
pin has a 156 ps slew at the typical corner (limit 150); rounds `eco7` to
`eco10` tune the top's clock cells.

What this leaves open
---------------------

* Rounds `eco2` to `eco10` on the new base, and every sign-off figure of
  the top's final round. Round `eco2` was running at the end of this run.
* The antenna repairs' diodes on long partition output nets and the
  partition clock pins' spread (2.30 to 2.71 ns at the slow corner after
  the tree), which round `eco7` balances.
