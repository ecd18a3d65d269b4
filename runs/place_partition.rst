Partition placement
===================

``make raycore-repair`` takes the partition from synthesis through floorplan, power
grid, scan flip-flop swap, global placement, chain stitching, detailed placement and
repair, on four threads, in about 17 minutes. Timing is at SS with 5% derates on cells
and nets, 10% on the macros and 30 ps of setup uncertainty, with ideal clocks.

First run
---------

On the RTL of commit 963835f the repaired placement reached a worst setup slack of
-211 ps and a total of -209.7 ns, at 59% utilization of the 178 x 141 um outline.

Second run
----------

The second version of the ray scheduler (commit 67b3d95) checks every ray against a
brick while it loads and visits only the rays with samples. It raised the partition's
figure from 0.906 to 0.938 samples a cycle, but its lowest-ray search put 41 levels of
logic and 7 buffers between the slot pointer and the visit register:

.. code-block:: text

   worst slack max -479.0
   tns max -98449.4
   Design area 13889 um^2 57% utilization.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Levels
     - Endpoints
   * - ``u_slots`` ``head_slot`` to ``u_sweep`` ``hit_first``
     - -479
     - 41
     - 162
   * - ``u_sweep`` ``scan_ray`` to ``scan_slot``
     - -215
     - 19
     - 103
   * - port ``core_id`` to ``u_fill`` ``tile_base``
     - -207
     - 15
     - 613
   * - ``u_stepper`` ``k_out`` to ``ahead``
     - -141
     - 20
     - 51

The SLVT share was 22.7% against the limit of 25%. ``signoff run --early`` on the
repaired database passed lock, taps, sdc, constrained and exceptions in both modes.

Third run
---------

The fixes went into the RTL (commit 9609df0). ``core_id`` is registered at the
partition's input, since it is a static tie. The lowest-ray search runs in groups of
16 on the stored hit bits alone, so that a visit's own clear reaches it a cycle late
and a slot takes no visit in the cycle after it issues one. The busy and fresh
look-ups of the scan are registered a ray ahead, and the stepper's in-brick test is
made as the next position is formed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Utilization
     - SLVT
     - Partition figure
   * - Second
     - -479
     - -98.4
     - 66,538
     - 57%
     - 22.7%
     - 0.938
   * - Third
     - +9.7
     - 0
     - 68,551
     - 57%
     - 21.7%
     - 0.937

The remaining worst paths, at about +10 ps, are in the scheduler's ray origin
arithmetic. The slack rests on estimated parasitics and ideal clocks, and no clock
tree, routing or hold analysis has been run, so the margin may not survive them.
