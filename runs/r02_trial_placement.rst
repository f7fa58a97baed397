Trial placement of both levels
==============================

The first layout took both levels through floorplan, power grid, scan
swap, global placement, chain stitching and detailed placement on the
netlists of the first synthesis (``SLOTS`` = 32, 16:30 to 16:40). The
partition outline came from 6,432 um2 of cells and SRAMs at 52%
utilization. Timing is at SS with 5% derates, 38 ps uncertainty, scan flops
and ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - utilization
     - WNS
     - TNS
     - WNS on global routes
     - overflow
   * - ``osp_chan``
     - 87.26 x 147.69
     - 51.9% floorplan, 56.2% placed
     - +78.6 ps
     - 0
     - +46.3 ps
     - none, worst spot 105%
   * - ``moshi_osp``
     - 400.90 x 204.93
     - own cells in about 16% of the free area
     - +77.8 ps
     - 0
     - +92.4 ps
     - none, 1.6% of the die above 100%

The partition's worst path ran from ``u_planes.state[7]`` to the entry
flags, 31 cells deep, with 1,024 ps of cell delay and 23 ps of wire, so the
logic and not the floorplan set it. The top's worst paths were
``desc_ready`` (port budget) and the 32-bit status counters. Both levels met
the target of WNS no worse than -62 ps with room, so no RTL change was
needed before the back end.

The crowding at the top sits in the strip above the channel between
partitions 2 and 3, where the retention groups of partitions 2 and 3 meet
the data-in broadcast on its way east. It stayed under capacity.

Not run at this point: clock tree, routing, extraction and any sign-off
check. The equivalence of the stitched netlist was inconclusive in one try
("no relation between the registers was found") and was then proved in two
steps, RTL to synthesis and synthesis to placement.
