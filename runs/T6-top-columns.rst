T6: wider register columns at the bank entries
===============================================

Run T5 left 799 overflows in the top's global route, 392 of its 533 gcells
in the SRAM row. They sat on the SRAMs' south ends (y 1,660 to 1,760 um),
with a vertical capacity of 2 to 4 tracks, which is TopMetal1 alone over a
macro. Each bank takes 77 nets from the band and returns 64 registered read
bits, and all of them enter the bank's register column from its south end.
The 30 um mouth offers about 28 upright tracks per gcell column on Metal2,
Metal4 and TopMetal1, four gcells wide, so the router spilled the rest over
the SRAM.

The columns are now 70.08 um wide (`swc::column` in
`flow/swc_core/geometry.tcl`). The SRAM row then ends at 2,949 um instead of
2,511 um, still west of the die's east edge at 3,745 um. Run T6 placed the
top again with the same RTL and flow and routed the placement globally with
`make congestion-top` (five rounds of rerouting), at four threads.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          825132        266006           32.24%             2 /  0 / 23
   Metal4          905238        150667           16.64%             0 /  2 / 14
   Metal5         1436097        331527           23.09%             3 /  0 / 198
   TopMetal1         268970         13101            4.87%             0 /  1 /  1
   Total          4039558        919262           22.76%             5 /  3 / 236

.. list-table::
   :header-rows: 1

   * - Run
     - Column
     - Overflow
     - Gcells
     - Where
   * - T5
     - 30.24 um
     - 799
     - 533
     - SRAM south ends (392), band (141)
   * - T6
     - 70.08 um
     - 236
     - 95
     - Band centre, x 1,100 to 1,650 um, horizontal on Metal3 and Metal5

The bank entries no longer overflow, and TopMetal1 demand over the SRAMs fell
from 35,143 to 13,101. What is left is horizontal, in the crossbar's cluster
at the middle of the band, one to three tracks over per gcell. The flow's
own global route, with 30 more rounds, is the next judge of it. Timing was
not judged in this run.
