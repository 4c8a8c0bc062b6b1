T2: top band and global route
=============================

The first placements of the top measured the channels with a global route
of the placed top, stopped after five rounds of rerouting
(`make congestion-top`). The partitions were then 750 x 1,512 um and the die
3,121 x 2,763 um.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Where
   * - 200 um band, 1,000 um partitions, 60% utilization
     - 41,751
     - Band, and detours over the partitions
   * - 400 um band, 10% reserve above Metal3
     - 4,865
     - Bank entries on Metal4 and TopMetal1
   * - 340 um band, no reserve above Metal3
     - 2,486
     - Band on Metal5, bank entries
   * - 400 um band, no reserve above Metal3
     - 856
     - Bank entries (445 gcells), band (168 gcells)

The band of the plan, 200 um, cannot carry the partitions' buses, the
crossbar and the segment manager, so it was raised to 400 um. The remaining
overflow sits where each bank takes 77 nets from the band and returns 64
read bits along its 30 um register column. Over the SRAM only TopMetal1
runs north, and in the column Metal2 and Metal4. The covering run of review
finding R7, a global route with no overflow, is therefore not met. Widening
the columns beyond 30 um would break the channel rule, so the next step is
to move the write and read buses onto Metal5 and TopMetal1 over the SRAM's
own edge, and to spread the banks' entries along their pin edges.

Placed setup timing in this run was -2.87 ns between the top's own
registers, with no timing repair before legalization, and the partition
views were written from the placed partition without a clock tree, which
made every path into a partition read about 20 ns wrong. Both were changed
for run T3.

The figures come from the flow's logs of these runs, which are not kept.
