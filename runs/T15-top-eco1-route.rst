T15: round eco1 on the rebuilt top
==================================

Run T15 starts round `eco1` again on run T14's base (`make final-top` at
commit aae0768, eight threads), after the build's stop had ended its first
try. The round's repair is the same to the last cell as in run T14, since
the flow repeats exactly at a fixed thread count:

.. code-block:: text

   eco: start, from variant base            worst slack max -3.554, min -0.428
   eco: after repair_design                 worst slack max -2.511
   eco: after setup repair                  worst slack max -1.888
   eco: after hold repair                   worst slack min  0.051
   eco: 1096 new, resized or moved cells; 2037 nets to route again

The detailed route
------------------

The router keeps the wires of the nets that the round leaves alone and
routes the 2,037 changed nets among them. It converged far more slowly
than the base's own route, which had reached no violation at iteration 19
in about 50 minutes (run T14):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 100,953
     - 10
   * - 1
     - 32,299
     - 7
   * - 2
     - 26,768
     - 6
   * - 3
     - 18,201
     - 13
   * - 4
     - 14,461
     - 15
   * - 5
     - 12,742
     - 15
   * - 6
     - 10,914
     - 11
   * - 7
     - 9,705
     - 12
   * - 8
     - 8,290
     - 19
   * - 9
     - 6,847
     - 33
   * - 10
     - 4,274
     - 37
   * - 11
     - 3,235
     - 28
   * - 12
     - 2,543
     - 40

The violations lie in one part of the band, about 1,000 to 1,900 um in x
and 1,150 to 1,750 um in y, above the two middle partitions, where the
crossbar and the lookup are placed densest (`doc/figures/top_base_t14.png`).
Most are shorts on Metal2 to Metal5 between a changed net and the wires
around it. As they shrank to that area, fewer of the router's workers had
anything to do: the ratio of CPU time to elapsed time fell from 5.9 at
iteration 0 to 2.0 at iteration 10, at eight threads.

Three probes, each in a session that writes no result, looked for a
cheaper route:

* A detailed route of the unchanged base took under a minute an iteration
  at four threads and left its wires in place, so the router does route
  incrementally here. It lists 42 spacing markers on Metal1 and Metal2
  between clock nets with a non-default rule and the supply rails. The
  round's own route shows 26 of them on Metal1 up to iteration 2 and none
  from iteration 3.
* The round's incremental global route with the full route's reserves
  (0.3 on Metal2, 0.2 on Metal3) in place of none gave 24,341 violations
  at 30% of the first iteration, against 23,247. Reserves were not the
  cause.
* Freeing every other signal net with a pin in the crowded area as well
  (9,799 more nets), so that the router would route them together from
  their guides, left the session on one thread for over 40 minutes
  after the wires were removed, without reaching the detailed route. It
  was stopped.

The fix
-------

A stopped build loses an unfinished route, and this route needs longer
than the build's working stretch. Since commit ec73320, `eco.tcl` ends
after the incremental global route and saves the database, and
`flow/swc_core/eco_route.tcl` runs the detailed route in a session of its
own, in chunks of ten iterations, saving the database after each. `make
eco-top` takes a round up from its last chunk, as it already took up the
antenna loop (both through `flow/swc_core/eco_resume.tcl`). The chunked
route was tried on the base's database: a second start took the route up
from the saved chunk, a chunk that ended with one marker left wrote the
routed database with a warning, and the antenna loop took up a saved
round. A copy of round `eco1` with the chunked route, at eight threads
and with the committed scripts, was started beside the running one in a
scratch variant (`eco1n`). Its repair and its first iterations repeated
the running round's to the violation.

What this leaves open
---------------------

* Round `eco1` has not finished its detailed route, and rounds `eco2` to
  `eco10` and every sign-off figure of the top are still to be made on the
  rebuilt base.
* The band's crowded area makes every incremental route of the top slow.
  A placement that spreads the crossbar and the lookup over the band
  would cut it, but needs the base built again from placement.
