P10: the partition rebuilt on a new machine
===========================================

The build machine of runs P9 to T12 was replaced without its build
folder. `make final-top` at commit 67cce26 (RTL, constraints and
partition flow unchanged since run P9) rebuilt the partition from RTL to
GDS at four threads in 17 minutes (detailed routing 727 s) and wrote its
views one corner per session. `signoff run signoff/swc_port.toml -j 4`
(signoff 1.6d, without `--record`) then ran every check on it in
1,197 s. The log is in `excerpts/P10-port-signoff.txt`.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=5.566e+05 wire_length_um=1.5824e+06 power_mw=44.956 period_ns=8.51 setup_slack_ns=0.14793 hold_slack_ns=0.032257 ...
   SIGNOFF PASS swc_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The record check compares the run's main figures with those that run P9
wrote to `runs/signoff.csv`, and all 16 lie within its 2%; setup
(+0.148 ns) and hold (+0.032 ns) slack are run P9's to the picosecond.
So the partition flow repeats on the new machine, and the partition's
SIGNOFF PASS stands under signoff 1.6d with 29 checks, one more than in
run P9 (record, which P9 wrote rather than checked).

The project's clock report on the same parasitics
(`excerpts/P10-port-clock-report.txt`) passes at every corner with run
P9's figures, the SRAM lead among them:

.. code-block:: text

   pass sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.413 to 0.454 ns, window 0.2 to 0.5   (slow)
   pass sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.203 to 0.225 ns, window 0.2 to 0.5   (fast)

The partition's scan shift and four-state runs need the top's database
too, so they wait for the top's rebuild and were not run here.
