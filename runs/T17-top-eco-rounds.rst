T17: ECO rounds eco2 to eco10 on the rebuilt top
================================================

Run T17 is the rest of `make final-top` at commit ece1b90 (eight threads)
after round `eco1` of run T16: rounds `eco2` to `eco10`, each starting
from the round before with sign-off's extraction of it, on the base placed
at a density of 0.32. It ends with sign-off's full run on round `eco10`.
Excerpts are in `excerpts/T17-top-eco-rounds.txt`.

The rounds
----------

Each round's own view (sign-off's extraction of the round before, slow
corner for setup and fast for hold) at its start and after its repair, in
ns, the cells and nets it changed, its detailed route and its antenna
loop. Every route ended with no violation in its first chunk.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, start / end
     - Hold, start / end
     - Cells, nets
     - Route iterations
     - Antenna rounds, diodes
   * - eco1
     - -2.808 / -2.194
     - -0.333 / +0.052
     - 785, 1,560
     - 22
     - 2, 493
   * - eco2
     - -2.657 / -2.332
     - +0.041 / +0.053
     - 176, 374
     - 19
     - 2, 37
   * - eco3
     - -2.793 / -1.759
     - +0.036 / +0.050
     - 60, 161
     - 7
     - 1, 2
   * - eco4
     - -0.079 / +0.022
     - +0.049 / +0.052
     - 48, 71
     - 4
     - 1, 1
   * - eco5
     - +0.025 / +0.010
     - +0.052 / +0.052
     - 43, 86
     - 4
     - 0, 0
   * - eco6
     - +0.092 / +0.092
     - +0.041 / +0.051
     - 1, 2
     - 4
     - 0, 0
   * - eco7
     - +0.092 / +0.031
     - +0.051 / +0.051
     - 349, 556
     - 8
     - 1, 5
   * - eco8
     - +0.086 / +0.086
     - -0.066 / +0.051
     - 277, 442
     - 7
     - 1, 8
   * - eco9
     - +0.086 / +0.086
     - +0.006 / +0.051
     - 4, 9
     - 4
     - 1, 1
   * - eco10
     - +0.086 / +0.086
     - +0.037 / +0.051
     - 115, 192
     - 6
     - 0, 0

What the rounds' edits found on the new base:

* `eco2` removed the narrow TopMetal2 strap (35 vias and its pin shape),
  delayed both 2P RAMs' write clocks from the tree's leaf to 3.49 ns with
  seven cells each, aimed at 3.566 ns, and sized up 12 weak buffers.
* `eco3` buffered all 26 long wires of weak gates that failed setup with
  slews over 0.8 ns, which took the round's own view from -2.793 to
  -2.417 ns before its repair; the next extraction read -0.079 ns.
* `eco4` drove 20 nets over the slew and capacitance limits with 33
  buffers; `eco5` found every partition clock chain starting beside its
  leaf, as the clock hook now builds them (run T16), and buffered 42
  more long wires of weak gates.
* `eco7` brought the two middle partition pins from 2.04 to 2.47 ns, to
  the outer two, and moved the read registers of every top SRAM to about
  4.4 ns with the SRAM clock pin 0.45 to 0.49 ns ahead (two banks' groups
  still spread to 4.58 ns); `eco8` to `eco10` tuned the partition pins to
  2.54 to 2.59 ns and the SRAM groups on each round's extraction.

The flow's final report (nominal extraction) reads +0.49 ns of setup on
round `eco10`, with no setup, hold, slew or capacitance miss and three
fanout misses. Each round took 6 to 20 minutes from its extraction to its
GDS; round `eco1`, with the most changes, about an hour.

Sign-off's full run on round eco10
----------------------------------

`signoff run signoff/swc_core.toml --record -j 4` on round `eco10` ended
in about 30 minutes, its DRC (the kit's main rules) included:

.. code-block:: text

   figures: ... cell_area_um2=6.0538e+05 wire_length_um=7.3329e+06 power_mw=256 period_ns=8.51 setup_slack_ns=0.085373 hold_slack_ns=0.060239 ...
   SIGNOFF FAIL swc_core (not signed off): 25 passed; failed: routing, drc, clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults

Slack passes all 36 items: setup +0.085 ns and hold +0.060 ns over both
modes and every corner. Bench, coverage, mutants, equivalence, crossings,
gate-level simulation, LVS, antennas, placement, grid, power (256 mW),
IR drop, corners, constraints and macros pass, and DRC and routing find
nothing. Routing, DRC, levels and record fail only because their pending
rows no longer have anything under them, and those rows were removed.
The command wrote its 14 figures to `runs/signoff.csv`.

Two checks miss, by little:

* clocks: `u_seg_manager.u_refcount.link_wdata[8]/CLK` has a 156.5 ps
  slew at the typical corner, against 150 ps (also on the base and round
  `eco1`, run T16).
* electrical, slow corner: two partition input diodes at 2.522 and
  2.521 ns of slew against 2.507, and three buffers at up to 304.7 fF
  against 300.

Both stand in `signoff/pending` with their figures and are left to a
further ECO round. The project's own checks (clock report, flat timing,
hold report, scan shift, four-state run, utilization) were not run on
this round yet.
