H1: hand-off views written from the partition
=============================================

The top has no routed database in the build folder of this run, and
rebuilding it to its last ECO round takes about six hours (run F1), so `make handoff` was proven on the
partition, whose set it writes with `HANDOFF_DESIGN=swc_port` through the
same script and checks. `make gds-port NUM_CORES=4` built the partition
of commit 7c78433 (the RTL before the FIFO reset handshake) from RTL to GDS
in 37 minutes, and `signoff run signoff/swc_port.toml`
(signoff 1.6d) gave SIGNOFF PASS with 29 checks in 23 minutes, with run
P9's setup (+0.148 ns) and hold (+0.032 ns) slack.

`make handoff HANDOFF_DESIGN=swc_port` then wrote the twelve files in 100 s
(four sessions, each with one corner loaded) and its check passed:

.. code-block:: text

   handoff_check: swc_port: .../base/6_final.odb is the layout that sign-off passed
   handoff_check: LEF: swc_port 906.24 x 1251.18 um, 876 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   handoff_check: SDC func: clocks core_clk rx_clk tx_clk, case analysis scan_en=0 test_mode=0
   handoff_check: slow_1p08V_125C model: 876 pins, clocks core_clk rx_clk tx_clk, 483 hold_rising, 3 max_clock_tree_path, 3 min_clock_tree_path, 362 rising_edge, 489 setup_rising, mean clock-to-output 2.419 ns
   handoff_check: typ_1p20V_25C model: ... mean clock-to-output 1.517 ns
   handoff_check: fast_1p32V_m40C model: ... mean clock-to-output 1.020 ns
   handoff_check: slow_1p08V_125C SPEF: 32001 nets, 278.9 pF of wire capacitance
   handoff_check: pass, 12 files in .../build/handoff/swc_port

Every port that the functional mode times has an arc. Besides `scan_en`
and `test_mode`, which the mode holds at 0, the ports without one are the
18 inputs that no cell reads (`reg_wdata` bits among them), which sign-off's
structure check lists as unread inputs.

The hand-off set was read back in OpenSTA alone (kit Liberty, the netlist,
the SPEF, then the written SDC and the SPEF again). It gives sign-off's
worst slack at every mode and corner, within 4 ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Sign-off, worst setup and hold (ns)
     - Hand-off set in OpenSTA (ns)
   * - func, slow
     - +0.148, +0.107
     - +0.148, +0.107
   * - func, typical
     - +1.536, +0.063
     - +1.534, +0.063
   * - func, fast
     - +1.968, +0.032 (output hold)
     - +1.964, +0.033
   * - shift, slow
     - +16.502 (recovery), +0.107
     - +16.502, +0.107
   * - shift, typical
     - +17.901, +0.063
     - +17.901, +0.063
   * - shift, fast
     - +18.229, +0.038
     - +18.229, +0.038

The timing models were compared with the views that `flow/swc_port/views.tcl`
writes from the same database with the flow's own extraction. Their arcs
are the same 1,340. At typical every value is equal. At slow the hand-off
model's clock-to-output is 21 to 148 ps later and at fast 9 to 61 ps
earlier, because sign-off's extraction scales the nominal capacitance by
1.12 and 0.88 at those corners, while the flow reads its nominal extraction
at every corner. The partition's views that the top reads therefore carry
nominal wires at the slow and fast corners. That is unchanged here.

The refusals were seen in turn: `make handoff` with no top database, `make
handoff HANDOFF_DESIGN=swc_port` before sign-off had run and with one
corner's SPEF moved away, and the sign-off check on a record whose verdict
was PARTIAL, on one that named another hash of the database, and on a
database that the record does not name. Each stopped with a line such as:

.. code-block:: text

   handoff: FAIL, no signed-off database .../swc_core/final/6_final.odb
   handoff_check: FAIL, sign-off's extraction lacks .../signoff/swc_port/parasitics/typ_1p20V_25C.spef
   handoff_check: FAIL, .../base/6_final.odb is not the layout that sign-off judged (...), so run sign-off on swc_port again

A session given the SPEF of the placed partition against the routed
database stopped on 203 partially unannotated drivers, and the set check
failed on a set whose fast model was the slow one (clock-to-output 2.419,
1.517 and 2.419 ns) and on an abstract without obstructions.

Not run: the top's set. The top's steps that the partition does not pass
through are the join of both levels' SPEF (`scripts/spef_stitch.py`, which
flat timing used on the top in run F1), the netlist of two modules,
the timing model of a design that holds the partitions as Liberty cells,
and the hand-off check on the top's GDS of about 15 SRAMs and four
partitions.
