P2: partition placed on the 1.5:1 floorplan
===========================================

Run P2 takes `swc_port` from synthesis through placement and its clock
tree, at commit bab31a9, with `PREFETCH_DEPTH` = 8 and an eight-entry
transmit FIFO, on an outline of 906.24 x 1,251.18 um. The commands are
`make views`, which runs the partition's flow through the clock tree and
writes its views, and the partition's `report_place.tcl`.

An earlier placement at 750 x 1,512 um met timing too, with +0.027 ns of
setup slack, but it made the die 3,121 x 2,763 um, which breaks the 1.5:1
outline. The partition was reshaped at the same core area.

.. code-block:: text

   place: 29982 cells, 3436 of them buffers, cell area 502202 um2, SRAM 96267 um2
   place: core 896.64 x 1236.06 um, utilization 54.0%
   timing: slow core_clk setup worst 0.167 ns, total negative 0.000 ns over 7294 endpoints
   path: slack 0.167 depth 24 from u_rx_path.u_ingress.word[72]$_DFFE_PP_ to u_rx_path.u_ingress.u_crc.crc[12]$_DFFE_PP_/D
   pass utilization: 54.0% (cells 502202 um2, SRAMs 96267 um2, over 1108301 um2), target 54.0 +- 3.0
   pass scan: 4 chains of own flip-flops (4438 of 4438 stitched), the plan has 4
   check_floorplan: every target met

The placed slack is taken at the slow corner with 5% derates and the setup
uncertainty, with ideal clocks. The worst paths are the CRC update and the
staging buffer's write data, both inside the receive path. Hold is negative
before the clock tree (-0.566 ns at the slow corner), mostly at the SRAM's
inputs. After the tree, the flow's repair found no setup violation and
inserted 125 hold buffers.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Utilization
     - Setup slack placed (ns)
     - Die of the top (um)
   * - 750.24 x 1,512.00
     - 54.0%
     - +0.027
     - 3,121 x 2,763 (1.13:1)
   * - 906.24 x 1,251.18 (P2)
     - 54.0%
     - +0.167
     - see run T3

The full excerpt of the run's reports is in `excerpts/P2-port-place.txt`.
Not checked in this run: routing, antennas, the power grid's drop, and
timing with extracted parasitics.

A trial global route of the earlier 750 x 1,512 um placement had no
overflow (Metal2 65%, Metal3 46%, Metal4 40%, Metal5 6% used) and found 147
antenna violations before repair. It was stopped during antenna repair when
the outline changed.
