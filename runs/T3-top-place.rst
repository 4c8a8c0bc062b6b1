T3: top placed on the 1.5:1 die
===============================

Run T3 places the top at commit 70c947c with the reshaped partition of run
P2, whose views are written after its clock tree, and with setup repair
before legalization. The commands are `make views` and `make place-top`,
then `make report-top`. The die is 3,745.44 x 2,502.36 um (1.50:1).

.. code-block:: text

   place: 29785 cells, 6000 buffers and 3745 tie cells among them, cell area 470534 um2
   place: SRAM 1527885 um2, core 9269878 um2 less 4535477 um2 of partitions
   place: utilization 42.2% (cells and SRAMs), cells alone 14.7% of the free area
   timing: slow core_clk setup worst -0.571 ns, 46 endpoints failing, total -11.401 ns over 9491
   timing: slow hclk setup worst 1.861 ns, 0 endpoints failing, total 0.000 ns over 210
   path: slack -0.571 from u_lookup.entry_port[1]$_DFF_P_ to u_lookup.queue_level[8]$_DFF_PN0_/D
   path: slack -0.540 from u_seg_manager.u_refcount.link_wdata[2]$_DFF_P_ to u_seg_manager.u_refcount.write_count[0]$_DFF_P_/D

Setup misses the 5% bound of -0.43 ns by 0.14 ns, on two groups of paths.

* The lookup's decision updated the queue levels and buffer shares in the
  same cycle as the table compare. The counts now take the grant one cycle
  later from `dq_valid` (run T4).
* The count pipeline reads one of 512 three-bit counts through a 512:1
  multiplexer. The placer put the 1,536 count flip-flops in the empty
  north-east corner, far from the band where the pipeline's other logic and
  the link and free-list RAMs sit, so the read path crosses the die.

Utilization is 42.2% against the plan's 52%. The 1.5:1 outline with four
partitions of 906 um fixes the width at 3,745 um, and the band of 400 um
that routing needs (run T2) fixes the height, so the top has more room than
its logic needs.

The full excerpt is in `excerpts/T3-top-place.txt`. Hold was not judged
before the clock tree. No global route was run on this placement.
