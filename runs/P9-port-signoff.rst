P9: the partition's SRAM lead inside the window at every corner
===============================================================

Run P9 repeated run P8 from the clock tree onward with the SRAM lead aimed
at 0.42 ns in place of 0.44 ns (commit 975e35b), at four threads, wrote its
views one corner per session, and ran `signoff run signoff/swc_port.toml
--record -j 4` in full. The log is in `excerpts/P9-port-signoff.txt`.

.. code-block:: text

   sram_clock_lead: u_desc_queue.u_macro/B_CLK leads its 24 read registers by 0.424 to 0.452 ns, within 0.2 to 0.5
   SIGNOFF PASS swc_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The clock report on sign-off's extracted parasitics
(`excerpts/P9-port-clock-report.txt`) now passes at every corner:

.. code-block:: text

   pass sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.413 to 0.454 ns, window 0.2 to 0.5   (slow)
   pass sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.278 to 0.308 ns, window 0.2 to 0.5   (typical)
   pass sram u_desc_queue.u_macro B_CLK: leads its 24 read registers by 0.203 to 0.225 ns, window 0.2 to 0.5   (fast)

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - P9
   * - SRAM lead, slow / typical / fast
     - 0.470-0.522 / 0.309-0.347 / 0.224-0.253 ns
     - 0.413-0.454 / 0.278-0.308 / 0.203-0.225 ns
   * - Setup slack, functional, slow / typical / fast
     - +0.119 / +1.557 / +1.980 ns
     - +0.148 / +1.536 / +1.968 ns
   * - Hold slack, functional, slow / typical / fast
     - +0.129 / +0.135 / +0.036 ns
     - +0.107 / +0.063 / +0.032 ns
   * - Hold slack, shift, worst
     - +0.074 ns
     - +0.038 ns
   * - Cell area, utilization
     - 556,095 um2, 58.9%
     - 556,596 um2, 58.9%
   * - Power, static IR drop, DRC markers
     - 44.9 mW, 0.06%, 0
     - 45.0 mW, 0.06%, 0

The fast corner's lower bound is met by 3 ps, so the window is only just
wide enough for a lead that scales with the corner's delays. The scan
shift simulation passes all four chains and the four-state run finds every
control output known after reset. Utilization stays at 58.9% against
54 +- 3%, and is the partition's one open figure.

The top of run T8 was routed on run P7's views, and its GDS takes run P9's
partition GDS, whose abstract is the same file.
