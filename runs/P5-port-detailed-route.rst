P5: partition detailed route
============================

Run P5 routes the global route of run P4 in detail with `make route-port`,
at four threads, on commit bab31a9's partition.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.    Number of violations = 7824.
   [INFO DRT-0195] Start 1st optimization iteration.    Number of violations = 1674.
   [INFO DRT-0195] Start 3rd optimization iteration.    Number of violations = 30.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.  Number of violations = 0.
   Took 1216 seconds: detailed_route ...
   Total wire length = 1600288 um.
   Total number of vias = 213803.

The router closed every violation in seven iterations and 20 minutes. The
layer adjustments of the global route (0.65 on Metal2, 0.5 on Metal3 and
0.15 above) and the tracks on the cells' grid served at this size.

Not done in this run: the flow's steps after the router (the stage was
still running its post-route steps when the session ended), fill, GDS,
parasitic extraction, and every sign-off check. The router's own count is
not the kit's DRC deck.
