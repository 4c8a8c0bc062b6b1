T5: global route of the top on the 1.5:1 die
============================================

Run T5 routes the placement of run T4 globally, with five rounds of
rerouting and congestion allowed (`make congestion-top`), to measure the
channels of the 1.5:1 floorplan.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          600039        142765           23.79%             0 /  3 / 53
   Metal3          826284        264478           32.01%             2 /  1 / 18
   Metal4          900060        137561           15.28%             0 /  6 / 284
   Metal5         1432973        368816           25.74%             3 /  2 / 223
   TopMetal1         267409         35143           13.14%             0 /  3 / 221
   Total          4026765        948763           23.56%             5 / 15 / 799

The congestion report lists 533 gcells with overflow, 392 of them in the
SRAM row, at the banks' register columns and their entries from the band,
and 141 in the band. The overflow is of the same kind and size as in run T2
(856 on the earlier floorplan), so the wider die did not remove it, and
review finding R7's covering run still fails. The layers are lightly used
on average, so the fix is local: the bank buses have to reach each column
along its whole length instead of at its south end, and their repair
buffers must stay out of the columns.
