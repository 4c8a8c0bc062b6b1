T4: top placed after the counter fix
====================================

Run T4 repeats run T3 at commit 96e8d43, in which the lookup's
per-destination counters take the registered grant `dq_valid`. Nothing else
changed. The commands are `make place-top` and `make report-top`.

.. code-block:: text

   place: 29294 cells, 5985 buffers and 3745 tie cells among them, cell area 467954 um2
   place: utilization 42.2% (cells and SRAMs), cells alone 14.6% of the free area
   timing: slow core_clk setup worst 0.076 ns, 0 endpoints failing, total 0.000 ns over 9491
   timing: slow hclk setup worst 1.894 ns, 0 endpoints failing, total 0.000 ns over 210
   path: slack -0.069 from u_port3 to scan_out[23]
   path: slack 0.076 from u_seg_manager.u_refcount.link_wdata[5]$_DFF_P_ to u_seg_manager.u_refcount.write_count[0]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Run
     - Worst `core_clk` setup (ns)
     - Failing endpoints
     - TNS (ns)
   * - T3
     - -0.571
     - 46
     - -11.4
   * - T4
     - +0.076
     - 0
     - 0

The count pipeline's read of the reference counts is now the worst path
between the top's registers, at +0.076 ns. The scan output of partition 3
misses its functional-mode budget by 0.069 ns. That budget is the
project's own, set in the sign-off configuration for the idle scan ports,
and the path is timed again after the clock tree.

Hold is negative at the fast corner before the clock tree, as expected (1,051
endpoints, worst -0.620 ns), and was not judged. No global route was run on
this placement. The full excerpt is in `excerpts/T4-top-place.txt`.
