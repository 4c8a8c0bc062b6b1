P6: first full sign-off of the partition
=========================================

Run P6 took the partition from synthesis to GDS with `make gds-port` at
four threads (commit 43ad420, 40 minutes) and ran `signoff run
signoff/swc_port.toml --record` on it in full (28 minutes, most of it the
kit's DRC deck with its extra rules). The log is in
`excerpts/P6-port-signoff.txt`.

Two earlier attempts were stopped. The first showed the scan enable as one
net to 4,438 scan flip-flops, because the flow read the functional
constraints, which hold `scan_en` at 0, so repair never buffered it. The
antenna check on that net took most of the 55-minute global route of run
P4. The flow now reads `constraints/swc_port.flow.sdc`, which frees
`scan_en` and `test_mode`, and both flows set the kit's fanout limit of 8.
Global routing then took 5 minutes.

.. code-block:: text

   PASS  placement, antenna, grid, equiv, macros, parasitics, corners,
         exceptions, constrained, clocks, sdc, routing, rtl, lvs, drc
   FAIL  slack        hold/shift/slow -0.771 ns (tx FIFO read pointer into its synchronizer)
         output_hold/shift/fast -0.534 ns, 362 of 362 outputs
   FAIL  electrical   u_desc_queue.u_macro/A_DIN[22] slew 0.651 ns (at most 0.595)
                      u_desc_queue.u_macro/B_DOUT[18] 67.3 fF (at most 64)
   FAIL  structure    lockup latches and 18 reserved write-data bits not listed
   FAIL  crossings    1,522 crossings with no [[crossing]] entry
   ERROR bench, coverage, mutants, gatesim, power, ir: the bench did not build
         (the top's SRAMs, which the bench instantiates, had no [[macro]] entry)
   SIGNOFF FAIL swc_port

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional, slow / typical / fast
     - +0.087 / +1.407 / +1.883 ns
   * - Hold slack, functional, slow / typical / fast
     - +0.078 / +0.044 / +0.024 ns
   * - Clock arrival at the registers, `core_clk`, slow
     - 1.815 ns
   * - Clock-pin slew
     - 49 ps
   * - Cell area, utilization
     - 559,918 um2, 59.2% (plan 54%)
   * - Wire length, vias
     - 1,631,204 um, 217,038
   * - Router violations, DRC markers
     - 0, 0
   * - Hold buffers
     - 111 from the clock-tree stage

The functional mode meets setup and hold at every corner, and the layout is
clean in DRC, LVS and antennas. The misses were mended for run P7:

* The bench's macros, the lockup latches, the reserved bits and the
  crossings are now listed in `signoff/swc_port.toml`, each with its reason.
* The shift-mode hold misses sit at scan flip-flops' D pins, whose hold
  check in the kit's Liberty has no condition on SCE, although D is not
  sampled in shift. Both levels' shift constraints drop that check with a
  written reason. Outputs other than `scan_out` have no hold requirement in
  shift.
* `scan_out[3]` ended in the transmit domain, 1.2 ns ahead of the core
  registers that the scan ports are timed against. The chains now run
  through the receive and transmit domains first and end in the core
  domain, and the shift output budget is 0.0 ns, as in the functional mode.
* Routing took one SRAM data pin over its slew limit and two read-data pins
  over their capacitance limit. Repair now keeps 20% of both limits.

Utilization is 59.2% against the plan's 54%. Placement buffered 425 nets
that broke the fanout limit with 3,301 buffers, which the plan did not
foresee. The static IR drop was not measured, since the power check needs
the bench's activity.
