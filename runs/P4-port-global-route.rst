P4: partition global route
==========================

Run P4 continues the partition of run P2 (commit bab31a9) into global
routing with `make route-port`, at four threads.

.. code-block:: text

   Metal2           83986         53615           63.84%             0 /  0 /  0
   Metal3          160055         73571           45.97%             0 /  0 /  0
   Metal4          215158         80023           37.19%             0 /  0 /  0
   Metal5          268176         11459            4.27%             0 /  0 /  0
   Total           727375        218668           30.06%             0 /  0 /  0
   [INFO RSZ-0094] Found 291 endpoints with setup violations.
       final |       4 |      86 |       85 |      0 |    35 |    +0.2% |    0.002 |     -136.5 |        0.0 |      0 | u_rx_path.u_ingress.u_crc.crc
   [INFO RSZ-0033] No hold violations found.
   [INFO GRT-0012] Found 99 antenna violations.
   [INFO GRT-0015] Inserted 98 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

The partition routes globally without overflow. Metal5 carries little,
since the partition's supply straps on TopMetal1 leave it to signals and
the pins sit on Metal2 and Metal4. Timing estimated from the global route
read 291 setup violations, as expected from the closing notes of the kit
(global-route parasitics read worse than placement), and the flow's repair
cleared them with 85 buffers and 86 resized cells, to +0.002 ns. Antenna
repair inserted 98 diodes and left no violation, but took most of the run's
55 minutes, partly because a stale process of an earlier run shared the
machine for its first half.

Detailed routing was started after this stage and had not finished when
the session ended, so no DRC count, extracted timing or GDS exists yet.
