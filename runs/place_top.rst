Top placement
=============

The top was placed against a stand-in view of the partition, written from the placed
and stitched partition database (outline, pins, supply pins and a placement-stage
timing model), because the partition is not routed yet. ``make top-stand-in-place``
runs floorplan, pins, scan swap, power grid, global placement, chain stitching,
detailed placement and repair. The RTL was that of commit 67b3d95 with the partition
view of the same commit.

.. code-block:: text

   cells 52962, SLVT 12765 (24.1%)
   worst setup slack -110.5 ps
   total negative slack -1017.0 ps

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Cause
   * - ``scan_out[7:0]``
     - -110
     - The cores' scan outputs are timed in the functional mode at half the period.
       The partition's own budget for them is also half the period, so the top gets no
       time for the wire from the hub to the south edge.
   * - ``scan_out[8]``
     - -72
     - The top's own chain ends far from its pin.
   * - ``u_pixel_merge`` ``tiles_sent``
     - -29
     - ``m_axis_tready`` from the east edge reaches the frame counter through the merge.

Every other endpoint meets. The fixes for the next run are a tighter partition output
budget for ``scan_out`` with the chains ending at the corner pins, the top's chain ends
near its pins, and a register between ``m_axis_tready`` and the frame count. The SLVT
share of the top was 24.1%, under the limit of 25%.

Second and third runs
---------------------

The partition's ``scan_out`` budget went to 700 ps with its chains ending beside the
pins (commit a10d1bc), the top's own chains were rebuilt to start and end beside their
pins, and the pixel merge counts a tile end a cycle after its beat is taken (commit
10ccaec). The top was synthesized again (51,690 cells) and placed first against a
stand-in written from the new partition placement, then against the views of the
routed partition. Both used 4 threads, about 13 minutes from floorplan to repair.

.. list-table::
   :header-rows: 1

   * - Partition view
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
   * - placed partition, old chains (first run)
     - -110.5
     - -1,017.0
     - 52,962
     - 24.1%
   * - placed partition, new chains
     - -17.7
     - -17.7
     - 52,789
     - 23.9%
   * - routed partition
     - -32.7
     - -50.4
     - 52,823
     - 23.9%

Against the routed partition two endpoints miss: the pixel merge's ``frame_active``
from ``tile_taken`` (-32.7 ps, the merge is spread between the hub and the east edge)
and ``m_axis_tvalid`` from ``port_open`` (-17.7 ps, across the die). Both lie within
5% of the period. The floorplan check passes on this placement.
