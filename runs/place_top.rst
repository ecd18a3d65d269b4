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

Placement after the band test
-----------------------------

The dispatcher's band test (commit 8d9713f) formed each walk position's measure and
its keep bit in one cycle and the band's extent from six 48-bit operands in one cycle.
``make top-stand-in-repair`` on the RTL of 2d4341b, against a stand-in written from
the placed partition of 0a9d7be, gave the worst groups below (endpoint counts from a
report of every failing endpoint, grouped by register).

.. code-block:: text

   cells 64064, SLVT 15082 (23.5%)
   worst setup slack -392.9 ps
   total negative slack -155880.6 ps

   -392.9  30  u_dispatch/band_across[*]            -> u_dispatch/band_high[*]
   -275.6   4  u_annotate/u_descriptors/count[*]    -> u_dispatch/tile_credit[*]
   -270.2  42  u_dispatch/band_step[*]              -> u_dispatch/band_down[*]
   -236.1  26  u_dispatch/band_ratio_c[*]           -> u_dispatch/band_radius[*]
   -235.1  19  u_dispatch/brick_c[*]                -> u_dispatch/band_point_q[*]
   -228.6  72  u_annotate/u_descriptors/count[*]    -> u_dispatch/next_origin[*]
   -176.3 165  u_memory/r_valid                     -> u_annotate/bk_data[*]

Commit 934c6fb puts the band logic into register stages with one 48-bit adder each
(design review row 32). The other groups come from the placement of the brick
annotation: its descriptor queue and control registers were placed east of the hub
(x 385 to 450 um, in the east channel) and its beat registers along the channel
(x 91 to 297 um), while the read port lies in the south-west corner and the walk in the
strip. The descriptor count then crosses the die to the walk, and the read valid
crosses it to the beat registers' select.

Two placements of the annotation were tried and dropped.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Exclusive fence of 792 um2 at the strip's east edge beside the channel mouth
     - The placer counts the channel's soft blockage (1,920 um2) into the fence's fixed
       area wherever the fence lies, reports -40% utilization and diverges (GPL-0307).
       A fence of 2,990 um2 starts, but its overflow oscillates between 0.45 and 0.75
       and does not converge within 1,000 iterations.
   * - The annotation's cells drawn into a 22 x 70 um box at the strip's east edge after
       global placement, keeping their order, then legalized
     - -363.8 ps. The annotation's paths improve, but the box displaces the walk's
       cells and its loop from ``brick_b`` through the masks and credits back to
       ``brick_b`` now misses by 321 ps across a 175 ps wire.

The rebuilt top uses the placement without either, and the annotation's paths are its
open setup item.

Placement after the timing changes of the RTL freeze
----------------------------------------------------

Each RTL change below came from the endpoint groups of the placement before it. Every
run placed and repaired the top on 4 threads (``make top-repair`` into a build folder
of its own) against a stand-in view written from the partition's post-tree database of
the rebuild with the flow of f1015b0 (``RAYCORE_STAND_IN_SOURCE=build/raycore/cts.odb``).
That view gives the partition about 67 ps more clock insertion than the routed views.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - Cells
     - SLVT
     - Worst groups
   * - 934c6fb
     - -292.3
     - -92.6
     - 63,304
     - 21.3%
     - band terms to ``band_centre``, the walk's loop through the descriptor count
   * - 026341b
     - -124.2
     - -4.1
     - 65,143
     - 20.5%
     - die-wide reset to the dispatcher's state (-124), ``band_keep`` to the walk's
       registers (-78 to -14), sample flags to ``u_perf`` (-42), beat select (-37),
       read count (-36)
   * - 402b94e
     - -89.8
     - -1.0
     - 63,523
     - 19.4%
     - ``brick_b`` to the band measure (-90), ``port_open`` to ``m_axis_tvalid`` (-71),
       ``stop`` to the dispatcher (-60)
   * - 688b4e9
     - -22.8
     - -0.04
     - 64,857
     - 19.5%
     - ``brick_r_valid`` to the descriptor pop register (-23), ``frame_axis`` to the
       footprint engine (-8, -6)

.. code-block:: text

   cells 64857, SLVT 12665 (19.5%)
   worst setup slack -22.8 ps
   total negative slack -41.2 ps
   -22.8   1  u_memory/brick_r_valid -> u_annotate/descriptor_pop
    -8.1   2  u_control/frame_axis[*] -> u_dispatch/u_footprint/far_b[*]
    -5.6   1  u_control/frame_axis[*] -> u_dispatch/u_footprint/far_c[*]

The first placement of 026341b stopped in its repair stage with DPL-0036: a repair
buffer on a net across a partition was put at its Steiner point over the block, beyond
the legalizer's default search of 500 sites and 100 rows, so the repair and
global-route stages now legalize with a 100 um search (fffba93). None of these
placements is against the routed partition's views, and none was taken through the
tree stage with the committed ``cts.tcl`` or routed.

Against the routed partition's views, ``make top-repair`` (688b4e9, the default
``RAYCORE_VIEWS`` of the partition rebuilt with the flow of 8d164d5) gave:

.. code-block:: text

   cells 64900, SLVT 12759 (19.7%)
   worst setup slack -19.8 ps
   total negative slack -61.5 ps
   -19.8   2  u_core_reset/stage[*] -> u_perf/sample_held[*]
   -16.1   1  u_control/frame_axis[*] -> u_dispatch/u_footprint/far_c[*]
   -11.5   1  u_control/frame_axis[*] -> u_dispatch/u_footprint/far_b[*]

The reset pipeline's fan-out to the sample counter's new registers and the frame axis
to the footprint engine are the last misses. Both lie within 5% of the period
(47 ps), the project's target for setup after placement, which the specification does
not state.


Placement of the frozen RTL (0d3a132)
-------------------------------------

The top of 0d3a132 (``build/top/synth.v``, 70,021 cells) was taken through
``make build/top/global_route.odb`` with the top's flow of 8e26f2e on four threads,
against views written from the routed partition of 5a9d4f1 before its ECO stage
(``RAYCORE_VIEWS`` set to that folder; the LEF is byte-identical to the final views
of fc58219, and each Liberty file differs in its area line and by at most 0.013 ps in
its timing values, the Partition routing run record; an earlier version of this
record said the area line alone differed).

.. list-table::
   :header-rows: 1

   * - Figure
     - 688b4e9 (``make top-repair``)
     - 0d3a132
   * - Floorplan
     - 147,744 um2 die
     - the same die; 121,085 um2 of instances, 86.5% effective utilization
       (IFP-0104); 13,554 um2 of movable cells in 20,599 um2 of free core, 65.8%
       (GPL-0019)
   * - After placement repair (``reports/repair.rpt``)
     - 64,900 cells, SLVT 19.7%, setup -19.8 ps, TNS -61.5 ps
     - 72,435 cells, SLVT 24.7%, setup -222.9 ps, TNS -3,809.5 ps, 122,625 um2 with
       macros, 88% utilization
   * - After the tree stage (``reports/cts.rpt``)
     - setup -58.1 ps, hold +5.4 ps (flow of 4bfb975)
     - setup -268.6 ps, TNS -21,547.9 ps, hold +4.2 ps with 6,048 hold buffers;
       ``clk`` registers 487.9 to 614.7 ps at SS (126.8 ps), ``clk_lite`` 556.5 to
       592.5 ps

The worst paths run from ``u_dispatch/band_high_far[*]`` and ``band_high_down[*]``
to ``band_high[*]`` and ``band_high_far[*]``. On the worst, one gate of the
dispatcher, ``u_dispatch/_26012_`` (AO31x2), stands at x = 402 um with the gates that
drive its other inputs (OR3, OR5, OA31 and a NAND3 at x = 402 to 411 um, y = 150 to
152 um, beside the hub), while the band registers and the other gates of the path
stand at x = 97 to 142 um: the path crosses
the die twice, with wire delays of 194 and 144 ps and 16 repeaters (``rebuffer*``,
about 260 ps) on the way back. The dispatcher (25,887 cells) and the propagation
unit (29,439 cells, with the 32-entry read window of 5a8acd9) share the west strip,
80% of each within x = 20 to 107 um.

One trial on the same placement removed the 161 ``rebuffer*`` cells after the
repair and repaired setup again without buffering (a script in a scratch folder, not
committed): -277.0 ps after the removal, -256.4 ps after the repair, so the repeaters
are not the cause and the trial was dropped. The cause is the placement of the
dispatcher's gates far from their registers in a fuller strip; the fix is left to the
next placement run (a region for the dispatcher's band logic, or the read window's
block means out of flip-flops).

The global route of this placement (``global_route.tcl``, up to 50 extra iterations
against overflow) was in its 41st extra iteration, at about 5 minutes each against
5 to 12 iterations for the placements of 688b4e9, when the session's work was landed;
no detailed route of the frozen RTL's top was started.

Placement of the frozen RTL at target density 0.80 (e8023cf)
--------------------------------------------------------------

The placement above ran with ``-density 0.6``, and the placer raised that to a
uniform 0.66 (GPL-0302: the movable cells fill 65.8% of the free core), so it spread
every cell evenly over all free rows. Read from the placed database
(``build/top/repair.odb``, a scratch script): the registers and gates at the hub
(x = 390 to 420 um) include the dispatcher's credit registers, which belong there,
and low bits of its band sums (``band_high[0..5]``, ``band_high_far[0..3]``,
``band_low[2..5]``, ``band_low_near[0..5]``), which feed only the scan chain and the
carry into the bits that the limits keep (``band_high_limit`` takes
``band_high >>> 12``); 149 of the dispatcher's cells stood at x = 400 to 440 um and
556 more between 120 and 400 um, while 25,180 stood in the strip (x < 120 um). The cone of ``_26012_`` is the carry of ``band_high`` from
those bits. The placer, asked for no more density than the average, pushed the
loosely tied cells out of the full strip along the channel.

Two placements of the same netlist and flow, each in a build folder of its own from a
copy of ``pdn.odb`` (``TOP_PLACE_DENSITY``, four threads, against the same views as
above):

.. list-table::
   :header-rows: 1

   * - Target density
     - 0.6 (uniform 0.66)
     - 0.72
     - 0.80
   * - Routing overflow estimate of the placer (GPL-0041, its last report)
     - 1,652.2
     - 944.2
     - 760.0
   * - After placement repair (``reports/repair.rpt``)
     - 72,435 cells, setup -222.9 ps, TNS -3,809.5 ps
     - 71,620 cells, setup -35.4 ps, TNS -251.0 ps
     - 71,407 cells, SLVT 24.3%, setup +7.4 ps, TNS 0; 122,472 um2 with macros, 87%

The flow now places at 0.80 (e8023cf); the 0.80 folder became ``build/top``, and its
later stages ran with ``make -o build/top/global_place.odb`` so that the placement
made with ``TOP_PLACE_DENSITY=0.80`` stands for the script whose default is now the
same value. Its worst path after the repair runs from ``u_control/frame_axis[0]``
into ``u_dispatch/u_footprint``, inside the strip.

The tree stage of this placement stopped twice:

- The scan reorder's walk along chain 8 broke at ``u_annotate/u_descriptors/_000_``:
  the placement repair had buffered the shift hop from
  ``u_annotate/u_descriptors/write_ptr[0]`` beside the hub (395, 154 um) to
  ``u_propagate/u_means/entry[2314]`` (100, 8 um) with nine buffers, and the walk
  followed at most eight. It now follows 32 (e8023cf).
- In the next run the gated-branch balance moved the late gate of
  ``u_propagate/u_means/g_entry[10]`` (55.8 ps late) to ``clk_trunk_0`` in its last
  moving round, expecting it 176.9 ps early; it came out 320.9 ps early (the strip's
  ``clk`` registers 232.3 to 617.2 ps at SS), with no round left to delay it, and the
  setup repair after the tree started from -489.8 ps, so the run was stopped. In that
  round a gate now moves only to a net expected nearer its target than it stands
  (60ea738).

With both fixes (60ea738), ``make -o build/top/global_place.odb build/top/cts.odb``
and then ``build/top/global_route.odb`` (against the same views) gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Tree stage (``reports/cts.rpt``, placement parasitics)
     - gated branches -57.4 to +59.1 ps from the free flops of their region; ``clk``
       registers 489.7 to 614.6 ps at SS (124.9 ps), slice memories 553.2 to 565.7
       ps, partitions 549.6 to 551.9 ps, ``clk_lite`` 567.0 to 593.7 ps; clock pin slew
       at most 104.5 ps; the setup repair after the tree started from -511.3 ps on a
       shift path into ``u_pixel_merge/m_axis_tdata[120]`` and ended at -22.0 ps;
       after the stage setup -19.1 ps (TNS -101.1 ps), hold +6.6 ps
   * - Global route (``reports/global_route.rpt``)
     - useful skew -22.2 to -6.1 ps on placement parasitics; 0 overflow after 8 extra
       iterations (the route itself 1 min 54 s), 891.7 mm; on its parasitics setup
       -86.7 ps (TNS -5,196.3 ps) and hold -13.2 ps (TNS -1,323.2 ps)

The detailed route of this database (``make -o build/top/global_place.odb
build/top/route.odb``, twelve threads, at most 24 iterations) was started at 55dce3a
and stopped with that session after iteration 6, then run again from the same
database at 2360d58, where it gave the same counts through iteration 6. Its
violation reports (``reports/route_drc.rpt-N.rpt``, counted with grep; times from
the second run, beside other runs):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Where
   * - 0 (28 min)
     - 52,703
     - (router's count)
   * - 1 (about 30 min)
     - 13,887
     - west strip and hub corner; EOL keep-out 5,983, metal spacing 2,732, shorts
       2,269
   * - 2 (31 min)
     - 11,967
     - the same places, M2 4,573 and M3 3,827
   * - 3 (24 min)
     - 2,476
     - not broken down
   * - 4 (15 min)
     - 1,617
     - 1,309 at the hub corner (x = 250 to 310 um, y = 135 to 170 um), 297 in the
       strip (x < 120 um), 11 elsewhere; shorts 436, EOL keep-out 610
   * - 5 (12 min)
     - 1,188
     - 1,082 at the hub corner, 95 in the strip, 11 elsewhere
   * - 6 (11 min)
     - 934
     - 883 at the hub corner, 51 in the strip
   * - 7 (11 min)
     - 883
     - 873 at the hub corner; EOL keep-out 306, shorts 283, metal spacing 106; M4
       346, M2 276, M3 148
   * - 8 (9 min)
     - 773
     - 770 at the hub corner
   * - 9 (10 min)
     - 727
     - 726 at the hub corner; EOL keep-out 279, shorts 226; M4 295, M2 219
   * - 10 (11 min)
     - 706
     - 705 at the hub corner
   * - 11 (16 min)
     - 630
     - 629 at the hub corner; EOL keep-out 241, shorts 206; M4 262, M2 174

The hub corner is where every bus of the horizontal channel turns into the
vertical channel and where earlier routes of the top stalled (the Top routing run
record). At iteration 7, 807 of the 883 violations lay in a 20 x 10 um window west
of the vertical channel (x = 270 to 290 um, y = 145 to 155 um), and at iteration 11
628 of 630. Read from the
global-route database (a scratch script, 10 x 5 um bins), the channel's band at
y = 150 to 155 um holds cells at 78% to 91% of its area from x = 250 to 330 um, with
1,100 to 1,300 signal and supply pins a bin, and the band below it 28% to 45%; the
partitions block M1 to M6 on either side, so the buses that turn there have only the
channel's own M2 to M6 tracks. With 50 to 110 fewer violations an iteration and each
iteration taking longer, the route could not clear the window within its cap of 24
iterations or within the session, so it was stopped in iteration 12, after 3 h 50 min.
The fix belongs to the hub corner's placement or to the floorplan (a wider channel),
and it has to be judged by a detailed route, since the global route reports no
overflow there.

Layout of the frozen RTL of d4ade55
-----------------------------------

The change of d4ade55 acts only at four lanes, but a new synthesis of the top maps the
propagation unit differently (run record Refresh at four lanes), so the top is laid out
again from its netlist with the flow of 2360d58 (``make TOP_BUILD=build/top_d4ade55
build/top_d4ade55/cts.odb`` at e0a8ed7, four threads, against the partition's final
views, written again after the flow had rebuilt the partition's final database byte
for byte). After placement at target density 0.80 the
placer's last overflow estimate was 608.0 (GPL-0041), and placement repair ended at
71,274 cells, SLVT 24.3%, setup -15.1 ps and TNS -21.1 ps (``reports/repair.rpt``),
the worst path from ``u_control/frame_axis[1]`` to the footprint engine's ``far_c``.
The tree stage (``reports/cts.rpt``) gave ``clk`` registers 472.3 to 600.7 ps at SS
(128.4 ps), the partitions' clock pins at 543.0 ps, 6,421 hold buffers, hold +6.2 ps
and setup -56.2 ps (TNS -485.3 ps), against -19.1 ps for the netlist of 0d3a132. The
global-route stage's useful skew took setup to -6.0 ps on placement parasitics, and
its global route reached 0 overflow after 9 extra iterations, 881.5 mm; on its
parasitics setup is -56.0 ps (TNS -1,951.8 ps), the worst path inside the
propagation unit's block means (``u_means/read_ptr[2]`` to ``mean_held[0]``), and
hold -16.0 ps (TNS -648.8 ps), against -86.7 ps and -13.2 ps for the netlist of
0d3a132. No detailed route of it was started, since it would stall at the hub corner
as the route above did.

The channel beside the hub is as full as in the layout of 0d3a132: 72% to 91% of the
band at y = 150 to 155 um from x = 250 to 320 um (the same scratch script on
``global_place.odb``), so its detailed route is expected to stall at the same window.

Two placements with a partial placement blockage over the channel 40 um either side
of the vertical channel (a scratch copy of ``global_place.tcl`` that sets the
blockage's maximum density, not committed, in build folders of their own from the
same ``pdn.odb``) were made to see whether the placer caps the channel's density
there. It does not cap it evenly, and the idea was dropped:

.. list-table::
   :header-rows: 1

   * - Maximum density of the blockage
     - none
     - 80%
     - 60%
   * - Mean share of cell area in the 30 bins at x = 250 to 350 um, y = 145 to 160 um
     - 0.32
     - 0.27
     - 0.20
   * - Fullest 10 x 5 um bin there
     - 0.91
     - 0.82
     - 0.77
   * - Bins under 5% full there (the rows at y = 155 to 160 um are short)
     - 6
     - 5
     - 11
   * - Placer's last overflow estimate (GPL-0041)
     - 608.0
     - 689.6
     - 732.0

The placer moves part of the hub's logic out of the region but leaves bins 77% to 82%
full beside nearly empty ones, and its overflow estimate rises, so a blockage of
this kind would not clear the window and would lengthen the hub's paths. A wider
channel at the hub, or a placement that keeps the channel's M2 free of pins where the
buses turn, are left to the next layout run.

Rows beside the partitions
--------------------------

The hub corner's fill was read again on the global-route database of d4ade55 (a
scratch script: cell area over the area of rows in 10 um windows of the horizontal
channel, tap cells left out, and the nets whose route guides cross a line across the
channel). The rows there are 80% to 95% full from x = 240 to 291 um, with 14 to 16
signal pins to a square micron of rows, and 590 nets cross x = 280 um on M2 (182),
M4 (205) and M6 (157). Of the cells in x = 260 to 291 um, 392 are the west legs'
registers and 404 their inverters (160 um2 of the 204 um2 there); of the nets across
x = 280 um, 257 are the annotation unit's brick data on its way to the east legs,
64 the west partitions' pixel data on its way to the pixel merge, and the rest the
annotation unit's and the hub's own logic, the dispatcher's descriptor writes and
the clock. The tap cells' halo (2 um around every macro, ``floorplan.tcl``) leaves
the 11.9 um channel 28 rows, 7.6 um, so two trials gave it more rows (edits of
``floorplan.tcl`` and ``pdn.tcl`` in build folders of their own, made with
``make TOP_BUILD=...`` from the netlist of d4ade55 at six threads, not committed):

.. list-table::
   :header-rows: 1

   * - Halo of the rows (of the power grid around the partitions)
     - 2 um (1 um), d4ade55 above
     - 1.1 um (1 um)
     - 0.6 um (0.5 um)
   * - Rows in the channel beside the hub
     - 28
     - 35
     - 39
   * - Fill of the rows, x = 240 to 291 um, on the global-route database
     - 0.80 to 0.95
     - 0.72 to 0.81
     - 0.71 to 0.81
   * - Signal pins in x = 240 to 291 um
     - 5,708
     - 6,567
     - 7,173
   * - Placement repair: setup (ps)
     - -15.1
     - -31.0
     - +2.1
   * - Global route: overflow iterations, wire length
     - 9, 881.5 mm
     - 46, 912.4 mm
     - 36, 1,033.3 mm
   * - Global route's parasitics: setup, hold (ps)
     - -56.0, -16.0
     - -2,763.9, -999.3
     - -2,988.6, -143.0

The placer filled the new rows with more logic rather than spreading what was there
(the annotation unit's cells in x = 260 to 291 um went from 18 to 46 um2 at a 1.1 um
halo), and the global route found the channel short of tracks: it reached no
overflow only by detours, such as a west partition's pixel-data wire of 167 fF to the
pixel merge (-2,763.9 ps) and a detoured clock net that reaches a hub register at
1,691.8 ps (-999.3 ps of hold). With the power grid's halo at 0.5 um its M5 and M6
straps came closer to the partitions and took more of the channel's tracks (M6 across
x = 280 um fell from 157 to 85 nets). Neither database was routed in detail. A
fence that kept all but the hub's cells out of the channel beside the hub while the
placer ran (an exclusive region of ``u_hub``, same trial folders) stopped the placer
twice with GPL-0307: it counted 4,417 um2 of fixed cells in the 1,352 um2 region and
set a negative target density there. The trials show that the channel beside the hub
is short of tracks, not only of room for cells: more rows let the placer draw in
more logic, whose wires the channel then cannot carry.

A third trial mirrored the south-west partition about the x axis only (``MX`` in place
of ``R180``), so that its pins face the channel's west mouth (x = 113 to 165 um)
and the hub keeps three partitions' pins; the west channel's soft blockage then ran
from 20 um east of those pins to 20 um west of the north-west partition's, and each
partition's clock head was fed from the nearest trunk buffer (edits of
``floorplan.tcl``, ``global_place.tcl`` and ``cts.tcl`` in a scratch worktree, stages
run with openroad at three threads, not committed). Placement repair ended at -16.9
ps; the rows beside the hub fell to 0.42 to 0.67 full from x = 240 to 291 um, but the
mouth's rows rose to 0.83 to 0.89 (x = 113 to 150 um, 17 to 20 signal pins a square
micron), and the global route ended with congestion after its 50 extra iterations
(GRT-0116: 352 overflows, 1,005.7 mm), 82 congested boxes at the hub (x = 280 to 300
um) and 31 at the mouth (x = 100 to 140 um). So the crowding moves with the pins
rather than thinning out, and the channel beside the hub stays the layout's limit.

Detailed route of the frozen RTL of d4ade55
-------------------------------------------

The detailed route of ``build/top_d4ade55/global_route.odb`` (``make
TOP_BUILD=build/top_d4ade55 build/top_d4ade55/route.odb`` at cffc376, twelve threads,
route stage capped at 10 iterations after the 0th, ``flow/top/detail_route.tcl``)
took 2 h 22 min in the router (DRT-0267), peak memory 31.6 GB. Its violation reports
(``reports/route_drc.rpt-N.rpt``, counted by a scratch script; finish times by the
files' dates):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations (router's count)
     - At the hub corner (x = 250 to 310 um, y = 135 to 170 um)
     - Finished
   * - 0
     - 53,758
     - -
     - -
   * - 1
     - 14,114
     - 2,202 (west strip 11,202)
     - 07:09
   * - 2
     - 11,154
     - 1,808 (west strip 8,776)
     - 07:35
   * - 3
     - 1,913
     - 874 (west strip 907)
     - 07:54
   * - 4
     - 874
     - 695
     - 08:04
   * - 5
     - 666
     - 602
     - 08:11
   * - 6 to 9
     - 595, 438, 418, 406
     - -
     - 08:18 to 08:31
   * - 10
     - 325
     - 325 (225 in the window x = 270 to 290 um, y = 145 to 155 um)
     - 08:34

It fell faster than the route of 0d3a132's layout (706 after iteration 10, over three
hours in) and ends with every violation at the hub corner: EOL keep-out 125, shorts
108, metal spacing 27, end-of-line spacing 26, cut spacing 22; M4 160, M2 70, M3 57;
198 nets named. On its extraction (``reports/route.rpt``, ``eco_extract.tcl``) setup
is -119.3 ps at SS (TNS -16,989.6 ps), worst from ``u_propagate/prelude_chained`` to
the block window's texel registers, launched at 601.0 ps of clock and captured at
481.3 ps, with a BUFx2 of 199.9 ps on its fanout; hold is -39.8 ps at SS and -43.3 ps
at FF, and 457 pins break the slew, load or fanout limits.

Its ECO stage (``make TOP_BUILD=build/top_d4ade55 build/top_d4ade55/eco.odb`` at
8fb5378, the first run of ``eco_held.tcl`` on a routed top) swapped 1,187
cells to their SLVT twins in eight swap rounds (529 failing setup endpoints before them, 96 after),
buffered 37 slew nets (38 buffers) and repaired hold at 778 endpoints, and sent 861
nets to the held route: 667 of the repairs and 193 named by the route's violations.
The held route's first attempt (``logs/eco_held_route_1.log``, eight threads, 1 h 19
min) went from 7,371 to 1,932 violations in its 12 iterations and left violations
against 450 held nets, which the second attempt routes as well; that attempt was
stopped with the session, so no ECO database was written. A held route of this many
nets through the crowded hub corner does not converge as the partition's few nets
did; the hub corner's layout, not the ECO, is what remains to mend.

West channel kept for the hub legs alone (stand-in trial)
---------------------------------------------------------

The rows beside the hub are full of the west legs and of other logic that the placer
draws in beside them. A trial kept the whole west arm of the horizontal channel for
the legs: the soft blockage over the west channel was extended from 20 um west of the
west partitions' pins to the vertical channel (x = 291.0 um, FLW-0744), and every hub
leg chain was moved to its pin after global placement, not only those beyond it
(FLW-0746: 1,176 of 1,176). Both runs used the netlist of d4ade55 against a stand-in
partition written from the partition's placed database (``make top-stand-in-place``,
then the stages to the global route at four threads; the trial's two edits of
``global_place.tcl`` in a scratch worktree, not committed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of 8fb5378 (``flow/top`` unchanged since)
     - Trial
   * - Signal pins in the channel's rows from x = 254 to 290 um, after detailed
       placement (``scripts/channel_pins.tcl``)
     - 3,835; rows at y = 151 and 150 um 90% and 65% full
     - 3,378; 58% and 57%
   * - Tree stage: setup, total (placement estimates), hold buffers
     - -128.2 ps, -4,227.0 ps, 7,304
     - -156.5 ps, -10,283.8 ps, 6,741
   * - Global route: extra iterations, wire length
     - 4, 887.8 mm
     - 34, 1,052.9 mm
   * - Global route's parasitics: setup, hold
     - -32.9 ps, -15.9 ps
     - -5,984.2 ps, -583.6 ps

With the west arm closed to it, the placer spread the annotation unit's logic along
the channel's ends, and the global route reached no overflow only by detours: the
worst path, from ``u_annotate/u_descriptors/count[2]`` to the dispatcher, runs
through a wire buffer that drives 165.1 fF and a BUFx2 of 2,888 ps. The nets across
x = 280 um fell only from 491 to 471 (route guides, counted by a scratch script), of
which the annotation unit's brick-bus nets went from 269 to 274.
Like the trials above, it thins the hub's rows only by lengthening the channel's
wires, so it is not in the flow, and its run against the routed partition's views was
stopped at its global placement.

The stages of the committed flow, run again from an empty ``build/`` against the
rebuilt partition (``make build/top/global_route.odb`` at b663776, 38 min from the
floorplan), repeat the figures of 6c9a4f2 above: 6,421 hold buffers and a ``clk``
spread of 128.4 ps at the tree stage, and a global route of 881.5 mm after 9 extra
iterations with setup -56.0 ps (TNS -1,951.8 ps) and hold -16.0 ps on its parasitics.

The detailed route of that global route (``make build/top/route.odb`` at b663776, the
flow of cffc376, twelve threads, 1 h 48 min 42 s, peak 31.6 GB) came out close to the
earlier one but not equal, since the router's result at twelve threads differs from
run to run (markers of ``reports/route_drc.rpt-N.rpt`` counted by a scratch script):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 53,604
     - 13,584
     - 11,344
     - 1,975
     - 1,013
     - 731
     - 556
     - 557
     - 524
     - 498
     - 398
   * - At the hub corner (x 250 to 310 um, y 135 to 170 um)
     - -
     - 2,162
     - 1,656
     - 864
     - 757
     - 657
     - 554
     - 556
     - 523
     - 497
     - 397
   * - In the window x 270 to 290 um, y 145 to 155 um
     - -
     - 1,121
     - 873
     - 588
     - 576
     - 537
     - 455
     - 452
     - 424
     - 387
     - 324

The 398 left (EOL keep-out 168, shorts 101, end-of-line spacing 36, metal spacing 36,
cut spacing 31; M4 159, M2 101, M3 84) name 180 nets, and all but one lie at the hub
corner, as before (325 after iteration 10 in the route at cffc376). So the hub corner
stalls the same way on every route of this placement.
``doc/layout_top_hub_routed.png`` draws the corner with the 398 markers (``make
picture-hub``), and ``runs/route_top_d4ade55_b663776.txt`` holds the route's and the
extraction's log lines.

The nets that the 398 markers name are the hub legs' own (read on the global-route
database by a scratch script): 174 markers name a leg's output net to its partition
pin (``bk_data``, ``bk_brick``, ``bk_row``), 150 a net inside ``u_hub`` (a leg
register's output to its inverter), 59 the brick bus itself (``note_data``) and 228
the repair buffers' nets, which are the brick bus split on its way into the legs: of
the 49 such nets, 37 run from a BUFx2 to BUFx6f into the D pin of a leg register
(SDFHx1), 8 carry the scan enable, 2 a hold delay cell into a scan input and 2 join
two buffers. Each west
leg brings a register with a scan input and enable, its output inverter and a
repair buffer into the rows beside its pin, three short nets whose pins sit within
a few um of each other at a pin pitch of 0.144 um along the partition's edge, and
these short nets, not the channel's east-west wires, are where the route stalls.

Its extraction (``make build/top/route.spef``, ``eco_extract.tcl``, 2 min 6 s) gives
setup -116.4 ps at SS (TNS -15,964.2 ps), again from ``u_propagate/prelude_chained``
to the block window's texel registers, hold -39.3 ps at SS and -43.7 ps at FF, and 565
pins over the slew, load or fanout limits (-119.3 ps, -39.8 ps, -43.3 ps and 457 on the
route of cffc376). The ECO stage was not run on it.

Leg registers without output inverters (ae955fa, c8ed26f)
---------------------------------------------------------

Of the 398 markers of the route above, 150 named a leg register's net to its output
inverter and 174 the inverter's net to the partition pin. The kit's scan flip-flops
have only an inverted output, so each of the 1,176 leg registers stood with an
inverter beside its pin. At ae955fa each leg register holds the inverse of its bit
(``rtl/top/vre_brick_hub.sv``): its inverted output drives the pin, and the inversion
stands once a bit ahead of the four legs. The top's synthesis keeps the hierarchy, so
that inverter and the annotation unit's own output inverter stood in series on each
bit; the global-route stage takes out such a pair whenever the first inverter drives
only the second (c8ed26f), after the tree stage, so that the placer does not fill
the rows that they leave. The top testbench, coverage and mutants pass on the new RTL
(``signoff run signoff/vre_top.toml --only lock,design,bench,coverage,mutants``: bench
16 of 16, the same figures as before).

The stages ran from an empty build folder against the partition's views rebuilt at
this session's start (``make raycore-views``, the same ECO log lines as before: setup
+1.3 ps at SS, hold +2.8 ps at FF), with ``make build/top/repair.odb`` (four threads),
the tree stage and ``make build/top/global_route.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - d4ade55 (b663776, above)
     - ae955fa with c8ed26f
   * - u_hub cells after synthesis
     - 1,176 leg registers, each with an output inverter
     - 1,511, of them 306 inverters (294 at the legs' input)
   * - Placement repair (``reports/repair.rpt``)
     - 71,274 cells, setup -15.1 ps
     - 69,806 cells, SLVT 23.1%, setup -6.3 ps (TNS -11.9 ps); placer's overflow
       estimate 770.2
   * - Tree stage (``reports/cts.rpt``)
     - ``clk`` 472.3 to 600.7 ps at SS, 6,421 hold buffers, setup -56.2 ps
     - ``clk`` 488.4 to 622.4 ps at SS (134.0 ps), partitions 563.6 ps, 5,896 hold
       buffers, setup -44.3 ps, hold +0.6 ps
   * - Global-route stage
     - 9 extra iterations, 881.5 mm, setup -56.0 ps, hold -16.0 ps
     - 274 inverter pairs removed (FLW-0779); 4 extra iterations, 871.2 mm, setup
       -46.7 ps (TNS -1,991.4 ps), hold -15.7 ps
   * - Rows of the channel at x = 254 to 290 um (``scripts/channel_pins.tcl`` on
       ``global_route.odb``)
     - -
     - 37% to 90% full, 2,963 signal pins in the eight 1 um rows at y = 148 to 155 um

A trial in a build folder of its own balanced the partitions' registers 15 ps ahead
of the top's (an offset on the partitions' branch in ``cts.tcl``, not committed), so
that the legs, which now drive their pins with no inverter, would keep their hold
time at the partitions' inputs without buffers. It gave 6,433 hold buffers, a ``clk``
spread of 149.7 ps and setup -51.4 ps after the tree stage, against 5,896, 134.0 ps
and -44.3 ps without the offset, so it was dropped: the partitions' views need no hold
buffers at the legs' outputs: without the offset, the hold cells placed at
x = 254 to 290 um in the channel drive 33 loads in all.

The hub module of ae955fa was compared with that of d4ade55 in a scratch folder: yosys
``read_slang`` of both, ``proc``, ``async2sync``, ``miter -equiv -flatten``, then
``sat -verify -tempinduct -prove trigger 0 -seq 1``, which reads any start state and
judges from the second step on: base case and induction step proven. A copy whose
``bk_row`` output skips its inversion fails the base case.

The detailed route of this global route (``make build/top/route.odb`` at c8ed26f, twelve
threads, capped at 10 iterations) ended with 0 violations after iteration 8 (2 h 3 min,
peak 32.2 GB, 728.9 mm); its violation reports (``reports/route_drc.rpt-N.rpt``, markers counted by a scratch
script) against those of the route of d4ade55 at b663776:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations, ae955fa (d4ade55)
     - At the hub corner (x 250 to 310 um, y 135 to 170 um)
     - In the window x 270 to 290 um, y 145 to 155 um
   * - 0
     - 48,722 (53,604)
     - -
     - -
   * - 1
     - 11,258 (13,584)
     - 517 (2,162)
     - 182 (1,121)
   * - 2
     - 9,152 (11,344)
     - 382 (1,656)
     - 88 (873)
   * - 3
     - 747 (1,975)
     - 40 (864)
     - 6 (588)
   * - 4
     - 167 (1,013)
     - 0 (757)
     - 0 (576)
   * - 5
     - 76 (731)
     - 0 (657)
     - 0 (537)
   * - 6
     - 26 (556)
     - 0 (554)
     - 0 (455)
   * - 7
     - 24 (557)
     - 0 (556)
     - 0 (452)
   * - 8
     - 0 (524)
     - 0 (523)
     - 0 (424)

From iteration 4 on no marker lies at the hub corner. The 24 left after iteration 7
lay in the west strip, 20 of them at x = 40 to 45 um, y = 197 to 213 um, beside the
slice memories' pins, and iteration 8 cleared them. The hub corner, where every
earlier route of the top stalled, routes clean once the legs' output inverters and the
inverter pairs are gone, with no change of floorplan or placement.
``doc/layout_top_hub_routed.png`` now draws the corner of this route (``make
picture-hub``: 0 markers).

Its extraction (``make build/top/route.spef``) gives setup -84.5 ps at SS (TNS
-17,425.6 ps), worst from ``u_propagate/row[0]`` to the block window's texel registers,
hold -21.5 ps at SS and -29.9 ps at FF, and 373 pins over the slew, load or fanout
limits (-116.4 ps, -43.7 ps and 565 for d4ade55 at b663776). The extraction's reading
of the SPEF warns 24 times that the net ``clone_1_u_annotate/u_beat_gate/u_cell`` is not
found (STA-1650), so that clock gate clone's net is timed without its parasitics there.
``runs/route_top_ae955fa_c8ed26f.txt`` holds the log lines. The ECO stage was started
on this route; its result is not in this record.

ECO stage: the whole top routed again after the repairs
-------------------------------------------------------

The ECO stage of the flow of c8ed26f (``flow/top/eco_held.tcl``) ran on the route
above. Its threshold swaps left 32 failing setup endpoints, and its hold, slew and
load repairs sent 372 nets to the held route, a session in which every other net's
wires become special wires that the router must leave alone. The held route's first
attempt ended with 7 violations and its second with 0, but the router's checker,
run on the block's DEF with every net ordinary, then found 1,397 markers between the
copied wires and other nets (``logs/eco_check_2.rpt``):

.. code-block:: text

   EOL keep-out 806   corner spacing 257   metal spacing 177
   end-of-line 116    minimum width 39     short 2

The held session's router had reported none of them, so it does not apply these
rules between its own wires and special wires; on the partition the same was found
for corner spacing, and there the ECO's 2 nets came clean in three attempts. Each
attempt on the top takes its markers' other nets out of the held set and routes the
372 nets again, and the third was stopped with the working session, so no attempt
on the top has ended clean. At 8339e2f a held route that fails ends the stage with an error
(``eco_held.tcl``, line 146), and ``make signoff`` then built no final database and
judged neither level, since its first step built both levels before any sign-off
run.

The stage now repairs on the extracted route as before (``eco_repair.tcl``), then
clears every wire and routes the whole top again from a new global route with the
route stages' settings (``eco_global_route.tcl``, ``eco_route.tcl``, capped at 16
iterations), and applies the threshold swaps chosen on that route's extraction
(``eco_swaps.tcl``). The rounds that finished the layout of 688b4e9 were made the
same way, and their routes converged after 7 and 6 iterations. ``make signoff`` now
runs each step, both levels' sign-off runs among them, even when one before it
fails.

The top was rebuilt at 98c0b30 from an empty build folder up to its detailed route.
Placement repair (69,806 cells, SLVT 23.1%, setup -6.3 ps) and the tree stage (5,896
hold buffers) gave the figures of c8ed26f. Its global route reached 0 overflow after
4 extra iterations as before, but with 871,158 um, setup -47.0 ps (TNS -1,997.7 ps)
and hold -15.7 ps, where c8ed26f gave 871,172 um and -46.7 ps (TNS -1,991.4 ps);
what differs between the two runs was not traced. ``eco_global_route.tcl`` was run
on a copy of that database in a scratch folder at three threads, as a test of the
script and not of the stage: it gave the same 871,158 um and -47.0 ps. The ECO
stage's repair and its detailed route of the whole top have not run yet. The route
stage's detailed route of this rebuild (twelve threads) left 48,611, 11,176 and 8,457
violations after iterations 0 to 2 (48,722, 11,258 and 9,152 at c8ed26f), 2 h 10 min
in, and was stopped there with the working session.

The route stage and the ECO stage's repair, from the rebuild's build folder
----------------------------------------------------------------------------

The same build folder (the rebuild at 98c0b30 from an empty folder up to the global
route) was taken on at ccb6d9e, whose flow is that of 98c0b30.
``make build/top/route.spef`` (twelve threads) ran the route stage's detailed route
to its cap of 10 iterations in 4 h 39 min, at 39 h 40 min of processor time; the
route of c8ed26f took 2 h 3 min and 18 h 30 min. Violations after iterations 0 to 10:

.. code-block:: text

   48,611  11,176  8,457  667  96  26  24  24  3  3  3     728,983 um
   (c8ed26f: 48,722  11,258  9,152  747  167  76  26  24  0, 728.9 mm)

The three left are metal spacing on M3 between signal wires and a VSS rail at x 43.0
um, y 197.6 to 200.4 um (``u_propagate/_01018_``, ``net15303``), not at the hub corner.
The stage passes them on, since the ECO stage routes every net again. On the
extraction (``build/top/reports/eco.rpt``) setup is -101.0 ps at SS and hold -30.5 ps,
and 358 pins break the slew, load or fanout limits (c8ed26f: -84.5 ps, -29.9 ps at
FF, 373 pins).

``make build/top/eco_grt.odb`` then ran the ECO stage's first two steps (17 min):

.. code-block:: text

   extracted route: setup -101.0 ps, hold -30.5 ps, 358 slew, load or fanout violations
   after 1713 threshold swaps: setup -57.2 ps, hold -30.5 ps, SLVT 24.09%
   repair: 187 cells added or resized; setup -57.2 ps, hold 4.0 ps on estimates of the changed nets
   global route of the repaired top: setup -36.9 ps, hold -19.3 ps on its parasitics

(74 buffers on 60 nets and 2 resizes by the slew and load repair, 111 hold buffers
for 174 endpoints, no delay cell left to insert.) The new global route has 0 overflow
after 4 extra iterations, 871,709 um. The ECO stage's detailed route of the whole top
(``eco_route.tcl``) has not run: at the speed of the route stage above it takes about
4 h 40 min, more than the working session had left.

The route stage's database judged without the ECO (ccb6d9e)
-------------------------------------------------------------

The route stage's database was finished without the ECO (``make
TOP_BUILD=build/top_skip TOP_SKIP_ECO=1 build/top_skip/final.gds`` on links to the same
stage databases) and judged by ``signoff run signoff/vre_top.toml -j 10`` (not
recorded, 1 h 25 min beside the ECO's repair and a CI run; log excerpts in
``runs/route_top_ae955fa_ccb6d9e.txt``). Its layout is drawn in
``doc/layout_top_routed.png`` (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on that database):

.. code-block:: text

   PASS  drc (304 of 1,519 windows), lvs, rtl, equiv, gatesim, power, ir, grid,
         placement, macros, structure, crossings, sdc, constrained, exceptions,
         corners, parasitics, bench, coverage, mutants, levels, size, design, lock
   OPEN  slack       setup -101.0 ps at SS (659 of 29,229 endpoints, 17.02 ns in all),
                     u_propagate/row[0] to u_window_below/texel[31][0]; hold -30.5 ps
                     at FF (102 endpoints), -23.4 ps at SS, u_perf/cycles[19] to
                     u_lite_regs/s_axil_rdata[19]
   OPEN  clocks      port skew 60.6 ps SS, 56.4 ps TT, 54.5 ps FF against 46.9 ps
                     (u_pixel_merge/m_axis_tdata[123], 172 of 755 port registers at SS)
   OPEN  routing     3 M3 spacing markers to VSS at x 43.0 um (above)
   OPEN  goals       volumes_per_s
   FAIL  electrical  349 slew pins at SS (worst place9588/A 503 ps); capacitance
                     u_propagate/_06413_/Y 23.91 fF against 23.04 fF, which has no
                     pending row
   FAIL  record      the figures differ from the last recorded run (35ae84f, RTL 688b4e9)
   SIGNOFF FAIL vre_top (not signed off): 24 passed

The RTL match, which failed at 35ae84f, passes on the frozen RTL. The misses are those
that the ECO stage repairs; it has not run to its end.
