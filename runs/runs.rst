Runs
====

Each row is a run that decided something. Areas are standard-cell area without
macros unless marked. A dash means the stage that gives the figure was not reached.
The records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - :doc:`synth_first`
     - partition
     - 963835f
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 65,743
     - 12,706 um2 with macros
   * - :doc:`synth_first`
     - top
     - 67b3d95
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 51,780
     - 17,738 um2 with macros
   * - :doc:`place_partition`
     - partition
     - 963835f
     - placement and repair
     - -211
     - -209.7
     - -
     - -
     - -
     - 64,765
     - 14,496 um2, 59%
   * - :doc:`place_partition`
     - partition
     - 67b3d95
     - placement and repair
     - -479
     - -98.4
     - -
     - -
     - -
     - 66,538
     - 13,889 um2, 57%
   * - :doc:`place_partition`
     - partition
     - 9609df0
     - placement and repair
     - +9.7
     - 0
     - -
     - -
     - -
     - 68,551
     - 13,803 um2, 57%
   * - :doc:`place_top`
     - top
     - 67b3d95
     - placement and repair
     - -110
     - -1.0
     - -
     - -
     - -
     - 52,962
     - 118,888 um2 with blocks and macros
   * - :doc:`place_top`
     - top
     - 10ccaec
     - placement and repair, routed partition views
     - -32.7
     - -0.05
     - -
     - -
     - -
     - 52,823
     - -
   * - :doc:`route_partition`
     - partition
     - 9609df0
     - routed, ECO, sign-off
     - +1.5
     - 0
     - -2.0 ps FF
     - 0
     - 0 router violations
     - 71,386
     - 9,394 um2, 57.8%
   * - :doc:`route_top`
     - top
     - 10ccaec
     - routed without the ECO, sign-off
     - -52.7
     - -3.75
     - -60.0 ps FF
     - 0
     - 2 router violations
     - 57,805
     - 7,597 um2 own cells
   * - :doc:`throughput`
     - top
     - 8d9713f
     - RTL simulation, 2.89 samples a cycle
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`refresh_four_lanes`
     - top
     - d4ade55
     - RTL simulation at four lanes (4,096 cycles a slice) and synthesis at two
     - -
     - -
     - -
     - -
     - -
     - ``u_propagate`` 6,711 synthesized (6,632 at 0d3a132)
     - ``u_propagate`` 756.6 um2 (753.6)
   * - :doc:`budgets`
     - top
     - e7b6a39
     - synthesis, a brick-bus register for each leg
     - -
     - -
     - -
     - -
     - -
     - 54,757
     - 17,902 um2 with macros
   * - :doc:`budgets`
     - both, flat
     - 10ccaec, 9609df0
     - flat timing against the new budgets
     - -52.7
     - -3.77
     - -53.2 ps FF
     - -
     - -
     - -
     - -
   * - :doc:`handoff`
     - both, flat
     - 10ccaec, 9609df0
     - hand-off views, flat timing and static drop reports
     - -52.7
     - -3.77
     - -53.2 ps FF
     - -
     - -
     - -
     - -
   * - :doc:`power_grid`
     - top
     - 10ccaec
     - new grid set into the routed database, static drop 1.46% VDD, 1.28% VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`power_grid`
     - partition
     - 9609df0
     - new grid set into the routed database, static drop 0.58% VDD, 0.64% VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`place_top`
     - top
     - 2d4341b
     - stand-in placement and repair
     - -392.9
     - -155.9
     - -
     - -
     - -
     - 64,064
     - -
   * - :doc:`place_top`
     - top
     - 934c6fb
     - stand-in placement, annotation drawn to the strip, repair
     - -363.8
     - -126.7
     - -
     - -
     - -
     - 64,213
     - -
   * - :doc:`place_top`
     - top
     - 934c6fb
     - placement and repair against the routed partition
     - -343.2
     - -106.0
     - -
     - -
     - -
     - 63,400
     - -
   * - :doc:`route_top`
     - top
     - 934c6fb
     - clock trees (gated branches unbalanced, skew 470 ps)
     - -370.1
     - -120.0
     - -1,109.3 ps
     - -
     - -
     - -
     - -
   * - :doc:`route_partition`
     - partition
     - 3e87c13
     - detailed route, ECO stopped (DRT-1231)
     - -4.4
     - -
     - -3.0 ps FF
     - 0
     - 0 router violations
     - 71,493
     - 58% utilization
   * - :doc:`route_partition`
     - partition
     - 3e87c13
     - detailed route with routing margins (f1015b0), ECO dropped (8d164d5)
     - -9.4
     - -0.02
     - +0.8 ps FF
     - 0
     - 0 router violations
     - 72,901
     - 58% utilization
   * - :doc:`route_partition`
     - partition
     - 3e87c13
     - ``signoff run --record``, OPEN on setup alone (e725820)
     - -9.4
     - -0.02
     - +0.8 ps
     - 0
     - drc and lvs pass
     - 72,901
     - 9,503.9 um2
   * - :doc:`route_top`
     - top
     - 934c6fb
     - clock trees, gated branches moved (fffba93), stand-in partition
     - -189.6
     - -66.4
     - -1,166.3 ps (scan_en multicycle)
     - -
     - -
     - -
     - -
   * - :doc:`route_top`
     - top
     - 026341b
     - clock trees, strip split around the slice memories (e9290ff), stand-in partition
     - -199.9
     - -9.6
     - +3.1 ps
     - -
     - -
     - -
     - -
   * - :doc:`place_top`
     - top
     - 026341b
     - placement and repair, stand-in partition
     - -124.2
     - -4.1
     - -
     - -
     - -
     - 65,143
     - -
   * - :doc:`place_top`
     - top
     - 402b94e
     - placement and repair, stand-in partition
     - -89.8
     - -1.0
     - -
     - -
     - -
     - 63,523
     - -
   * - :doc:`place_top`
     - top
     - 688b4e9
     - placement and repair, stand-in partition
     - -22.8
     - -0.04
     - -
     - -
     - -
     - 64,857
     - 120,965 um2 design area
   * - :doc:`place_top`
     - top
     - 688b4e9
     - placement and repair against the routed partition (8d164d5)
     - -19.8
     - -0.06
     - -
     - -
     - -
     - 64,900
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - placement and repair against the routed partition, flow of 78c6ed9
     - -13.1
     - -0.03
     - -
     - -
     - -
     - 64,911
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - clock trees, flow of 78c6ed9
     - -59.6
     - -1.23
     - +6.4 ps
     - -
     - -
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - global route with a 0.10 layer reduction, flow of 78c6ed9 and repairs ahead of it
     - -4,703.4
     - -621.7
     - -41.0 ps
     - 0 after 34 iterations, 992 mm
     - -
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - global route without a layer reduction, flow of 3e0b114
     - -43.2
     - -2.54
     - -8.0 ps
     - 0 after 12 iterations, 882 mm
     - -
     - -
     - 122,002 um2 design area
   * - :doc:`route_top`
     - top
     - 688b4e9
     - detailed route of 3e0b114, stopped after iteration 10 (and a rerun after 7)
     - -
     - -
     - -
     - -
     - 557 (705 in the rerun, 686 at the hub corner)
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - global route, flow of 3dec909 (hub legs at their pins)
     - -65.5
     - -2.10
     - -22.1 ps
     - 0 after 12 iterations, 878 mm
     - 38,355 after iteration 0, cut off in iteration 1
     - -
     - -
   * - :doc:`route_partition`
     - partition
     - 3e87c13
     - clean rebuild to views (8a2f6b4), signed off again
     - +2.5
     - 0
     - +0.8 ps
     - -
     - 0
     - -
     - byte-identical to 5d4307f
   * - :doc:`route_top`
     - top
     - 688b4e9
     - clock trees, flow of b4961e2 (delay cells for hold)
     - -49.1
     - -0.72
     - +6.9 ps, 5,070 hold cells
     - -
     - -
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - global route, flow of b4961e2
     - -57.9
     - -2.46
     - -19.4 ps
     - 0 after 12 iterations, 868 mm
     - -
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - detailed route of b4961e2, stopped in iteration 10
     - -
     - -
     - -
     - -
     - 1,116 after iteration 9, all in the hub channel
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - global and detailed route of the trees of b4961e2 with the split M5 straps
       (358673f), scratch folder, stopped after iteration 12
     - -40.5
     - -1.76
     - -19.9 ps
     - 0 after 13 iterations
     - 535 after iteration 12 (1,793 after iteration 3)
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - flow of 358673f from the grid stage: repair, tree, global route
     - -36.8
     - -0.93
     - -20.4 ps (4,969 hold cells at the tree stage)
     - 0 after 13 iterations, 865 mm
     - -
     - 64,846 after repair
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - detailed route of the flow of 358673f, stopped after iteration 8
     - -
     - -
     - -
     - -
     - 2,213 after iteration 8 (2,848 after iteration 3)
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - scan chains grouped by leaf in windows of 32 (cc35b3c), tree stage to
       detailed route, stopped after iteration 4
     - -81.1
     - -1.09
     - -24.1 ps (3,031 hold cells at the tree stage)
     - 0 after 12 iterations, 923 mm
     - 3,164 after iteration 4 (3,741 after iteration 3)
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - scan chains as nearest-first paths with a cost for later clocks (4bfb975), tree
       stage to detailed route
     - -54.7
     - -1.45
     - -20.9 ps (3,652 hold cells at the tree stage)
     - 0 after 12 iterations, 850 mm
     - 0 after iteration 7, 724 mm
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - ECO stage on the routed top of 4bfb975: extracted timing, then a crash in its
       detailed route
     - -121.5
     - -3.43
     - -43.5 ps
     - -
     - 0 before the ECO; the ECO's route crashed (exit 139)
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - ECO round 1 (f34d637): repair on the extraction, new route of the whole top;
       signoff without record on its final database
     - -24.3 (signoff)
     - -
     - -4.9 ps FF (signoff)
     - 0 after 12 iterations, 852 mm
     - 0 in the router after iteration 7, 725 mm; 38,189 in signoff's check (database
       written after its extraction)
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - ECO round 2 (797c8de): useful skew, repair with 15 ps of margin, new route
     - +0.6 (flow's extraction, after 25 swaps)
     - 0.00
     - +1.0 ps FF (flow's extraction)
     - 0, 853 mm
     - 0 in the router after iteration 9; database written after its extraction, not
       taken further
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - ECO round 1 with the flow of 44f2f19 (route written before its extraction);
       signoff --only routing, lvs, slack, electrical, clocks, ir without record
     - +3.0 (signoff)
     - 0.00
     - -2.4 ps FF at 1 endpoint (signoff)
     - 0, 851 mm
     - 0 in the router after iteration 7, 725 mm; signoff's routing check and LVS pass
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - ECO round 2 with the flow of 44f2f19, on round 1's database
     - +5.8 (flow's extraction, after 58 swaps)
     - 0.00
     - -1.3 ps FF (flow's extraction)
     - 0, 852 mm
     - 0 in the router after iteration 6, 725 mm
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - ECO round 2, final database; ``signoff run --record`` at 35ae84f, SIGNOFF FAIL
       (RTL match and a stale levels row), hold, slew and two clock items open
     - +5.8 (signoff)
     - 0.00
     - -1.3 ps FF at 3 endpoints (signoff)
     - 0, 852 mm
     - 0; routing, DRC and LVS pass
     - 71,307 placed
     - 10,036 um2
   * - :doc:`route_top`
     - top
     - 688b4e9
     - ECO round 3 (clock-net buffers and delay stages, flow of d3526ad), routed and
       dropped
     - -71.4, then -4.3 after 187 swaps (flow's extraction)
     - -0.01
     - -49.4 ps FF (flow's extraction)
     - 0, 853 mm
     - 0 in the router after iteration 8
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - rebuild with the flow of b7481dd (bounds kept in synthesis, gate clock nets
       split): tree stage and global route; detailed route stopped after 40
       iterations with 5 violations at the hub corner
     - -38.1 after the tree stage, -26.6 after useful skew (estimates)
     - -0.26 (tree stage)
     - +8.2 ps after the tree stage (estimates)
     - 0, 849 mm
     - 5 in the router after iteration 40
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - rebuild with the flow of 1e2a5f2 (the hub channel's cells padded by a site on
       either side): global route, then stopped
     - -5,379 on the global route's parasitics
     - -
     - -
     - 0 after 38 extra iterations, 1,091 mm
     - -
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - rebuild with the flow of d175aed (the legs' source cells moved to the hub's
       column): global route, then stopped
     - -1,665 on the global route's parasitics
     - -
     - -
     - 0 after 40 extra iterations, 927 mm
     - -
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - rebuild with the flow of 52d3ac7 (placement of b7481dd, first route capped at
       24 iterations), routed; the clearing stage of 618b1a7 stopped with GRT-0183,
       and that of 10ed12f rerouted every net and was stopped
     - -57.0 on the global route's parasitics
     - -3.23 (global route)
     - -5.9 ps (global route)
     - 0 after 5 extra iterations, 849 mm
     - 26 in the router after iteration 24, at the hub corner
     - -
     - -
   * - :doc:`route_top`
     - top
     - 688b4e9
     - judgement of the rebuild's capped route without the ECO stage
       (``TOP_SKIP_ECO=1``, ``--only logic,layout,timing``, e373e21), not recorded
     - -96.4 SS (sign-off's extraction)
     - -
     - -23.9 ps FF
     - -
     - 21 by the routing check, at the hub corner
     - 70,141 placed
     - 9,888 um2
   * - :doc:`route_top`
     - top
     - 688b4e9
     - rebuild with the flow of c3749c9 (hub legs dealt to the channel's rows): up to
       the global route
     - -40.2 after the tree stage, -47.3 on the global route's parasitics
     - -0.28 (tree stage)
     - -10.0 ps (global route)
     - 0 after 5 extra iterations, 850 mm
     - -
     - -
     - -
   * - :doc:`defects`
     - top
     - 0d3a132
     - RTL simulation: read-out, refresh window and write-order tests, fail before and
       pass after each fix; refresh 8,192.0 cycles a slice at two lanes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`route_partition`
     - partition
     - 5a9d4f1
     - rebuild from an empty build folder: routed clean, ECO stage repaired 121 cells; its route stopped at DRT-1231, and the
       second attempt was stopped (869 violations after its first pass), no final
       database
     - -18.3 SS (routed, own extraction)
     - -
     - +3.5 ps FF
     - 0 (global route, 539.2 mm)
     - 0 router violations after 6 iterations, 422.1 mm
     - 65,030 synthesized
     - 13,461 um2, 55% after repair
   * - :doc:`route_partition`
     - partition
     - 5a9d4f1
     - ECO of fc58219: 26 SLVT swaps and one net split for slew, routed with every
       other wire held; final database and views; ``signoff run --record``, SIGNOFF
       FAIL (routing and DRC: 4 corner-spacing violations beside the new wires)
     - +1.3 SS
     - 0
     - +2.8 ps FF
     - -
     - 4 corner-spacing (routing check), 2 M3.S.6 (deck); 422.3 mm
     - 65,017 synthesized (sign-off count)
     - 9,680 um2 cells
   * - :doc:`place_top`
     - top
     - d4ade55
     - placement at target density 0.80, tree stage and global route with the flow
       of 2360d58, against the partition's final views; no detailed route
     - -15.1 (placed), -56.2 (tree stage), -56.0 (global route)
     - -0.02 (placed), -0.49 (tree stage), -1.95 (global route)
     - +6.2 ps (tree stage), -16.0 ps (global route)
     - 0 after 9 extra iterations, 881.5 mm
     - -
     - 71,274 after repair
     - placer's overflow estimate 608.0
   * - :doc:`place_top`
     - top
     - 0d3a132
     - placement, repair and tree stage against the partition's views of 5a9d4f1;
       global route in its overflow iterations
     - -222.9 (placed), -268.6 (tree stage)
     - -3.81 (placed), -21.55 (tree stage)
     - +4.2 ps (tree stage, 6,048 hold buffers)
     - -
     - -
     - 72,435 after repair
     - 88% utilization with macros
   * - :doc:`route_partition`
     - partition
     - 5a9d4f1
     - ECO of 1dde892: the same swaps and split, the copied wires checked on the
       block's DEF in a session of their own and the four marker neighbours kept
       ordinary in a third held route; ``signoff run --record`` at 55dce3a, SIGNOFF
       PASS (28 checks)
     - +1.3 SS
     - 0
     - +2.8 ps FF
     - -
     - 0 (routing check and deck); 422.3 mm
     - 65,017 synthesized (sign-off count)
     - 9,680 um2 cells
   * - :doc:`place_top`
     - top
     - 0d3a132
     - placement at target density 0.80 (e8023cf), repair, tree stage (60ea738) and
       global route, against the partition's views of 5a9d4f1 written before its ECO;
       detailed route run again at 2360d58, stopped in iteration 12 of 24, not converging
     - +7.4 (placed), -19.1 (tree stage), -86.7 (global route)
     - 0 (placed), -0.10 (tree stage), -5.20 (global route)
     - +6.6 ps (tree stage), -13.2 ps (global route)
     - 0 after 8 extra iterations, 891.7 mm
     - 630 router violations after iteration 11, 629 at the hub corner
     - 71,407 after repair
     - 87% utilization with macros
   * - :doc:`place_top`
     - top
     - d4ade55
     - trials at the hub corner on the same netlist, each to its global route: row
       halo 1.1 um (35 rows beside the hub), row halo 0.6 um with a 0.5 um grid
       halo (39 rows), the south-west partition mirrored MX; none in the flow
     - -2,763.9, -2,988.6 (global route); -16.9 (placed, MX)
     - -
     - -999.3 ps, -143.0 ps (global route)
     - 0 after 46 and 36 extra iterations (912.4, 1,033.3 mm); MX: 352 after 50
       (GRT-0116)
     - -
     - -
     - rows beside the hub 0.71 to 0.81 full (0.80 to 0.95 before)
   * - :doc:`place_top`
     - top
     - d4ade55
     - detailed route (cffc376, 12 threads, capped at 10 iterations, 2 h 22 min),
       extracted; ECO stage (8fb5378): 1,187 SLVT swaps, 38 slew buffers, hold at 778
       endpoints, 861 nets to the held route, whose first attempt ended at 1,932
       violations; the second attempt was stopped, no ECO database
     - -119.3 SS (extracted route)
     - -16.99
     - -43.3 ps FF, -39.8 ps SS
     - -
     - 325 router violations after iteration 10, all at the hub corner
     - 71,274 after repair
     - 457 slew, load or fanout pins
   * - :doc:`place_top`
     - top
     - d4ade55
     - the same stages run again from an empty build folder against the rebuilt
       partition (b663776): global route repeated to the figure; detailed route
       (12 threads, capped at 10 iterations, 1 h 49 min), extracted; no ECO stage
     - -56.0 (global route), -116.4 SS (extracted route)
     - -1.95 (global route), -15.96 (extracted route)
     - -16.0 ps (global route); -39.3 ps SS, -43.7 ps FF (extracted route)
     - 0 after 9 extra iterations, 881.5 mm
     - 398 router violations after iteration 10, 397 at the hub corner
     - 71,274 after repair
     - 565 slew, load or fanout pins
   * - :doc:`place_top`
     - top
     - ae955fa
     - hub legs without output inverters and inverter pairs into the hub removed
       (c8ed26f), from an empty build folder: placement, tree stage, global route,
       detailed route (12 threads, 8 iterations, 2 h 3 min), extracted; ECO stage
       started; a trial with the partitions clocked 15 ps ahead dropped
     - -6.3 (placed), -44.3 (tree stage), -46.7 (global route), -84.5 SS (extracted
       route)
     - -0.01 (placed), -0.35 (tree stage), -1.99 (global route), -17.43 (extracted
       route)
     - +0.6 ps (tree stage), -15.7 ps (global route); -21.5 ps SS, -29.9 ps FF
       (extracted route)
     - 0 after 4 extra iterations, 871.2 mm
     - 0 router violations after iteration 8, 728.9 mm; 373 slew, load or fanout pins
     - 69,806 after repair
     - 5,896 hold buffers at the tree stage
   * - :doc:`route_partition`
     - partition
     - 5a9d4f1
     - ``make raycore-views`` from an empty build folder on a new machine (1d2fd3b), 1 h
       31 min: the ECO stage's log lines equal those of 1dde892; no sign-off run
     - +1.3 SS
     - 0
     - +2.8 ps FF
     - -
     - 0 router violations, 422.3 mm
     - 65,030 synthesized
     - -
   * - :doc:`route_partition`
     - partition
     - 5a9d4f1
     - ``make raycore-views`` from an empty build folder at 98c0b30, 3 h beside other
       runs: the ECO stage's log lines equal those of 1dde892; ``signoff run
       signoff/vre_raycore.toml -j 4`` without record, SIGNOFF PASS with 29 checks
       passed, the record check among them, in 42 min 45 s
     - +1.3 SS
     - 0
     - +2.8 ps FF
     - -
     - 0 router violations
     - 65,030 synthesized
     - -
   * - :doc:`place_top`
     - top
     - ae955fa
     - the rebuild of 98c0b30 taken on at ccb6d9e: route stage's detailed route (12
       threads, capped at 10 iterations, 4 h 39 min), extracted; the ECO stage's repair
       and new global route (17 min); its detailed route not run
     - -101.0 SS (extracted route); -57.2 after 1,713 threshold swaps; -36.9 (ECO's
       global route)
     - -
     - -30.5 ps (extracted route); +4.0 ps on estimates after 111 hold buffers; -19.3
       ps (ECO's global route)
     - 0 after 4 extra iterations, 871.7 mm (ECO's global route)
     - 3 router violations after iteration 10 (M3 spacing to VSS at x 43 um), 729.0 mm;
       358 slew, load or fanout pins
     - 187 added or resized by the ECO's repair
     - -
   * - :doc:`route_partition`
     - partition
     - 5a9d4f1
     - ``signoff run signoff/vre_raycore.toml -j 3`` at ccb6d9e on the build of 98c0b30
       (the partition's step of ``make signoff``, without record): SIGNOFF PASS with 29
       checks passed, in 1 h 13 min beside the top's route
     - +1.3 SS
     - 0
     - +2.8 ps FF
     - -
     - 0 router violations
     - 65,030 synthesized
     - -
   * - :doc:`route_partition`
     - partition
     - 5a9d4f1
     - ``make signoff`` from an empty build folder (a4561b0, taken up at f2cc431 after a
       restart in the detailed route): the partition rebuilt (detailed route 1 h 25
       min at eight threads), its ECO log lines equal to those of 1dde892; ``signoff
       run signoff/vre_raycore.toml --record -j 4`` beside the top's stages, SIGNOFF
       PASS with 27 checks passed, 36 min 24 s (``runs/signoff_partition_f2cc431.txt``)
     - +1.3 SS
     - 0
     - +2.8 ps FF
     - -
     - 0 router violations, 422.3 mm
     - 65,017 synthesized (sign-off figure)
     - 9,680.1 um2
   * - :doc:`place_top`
     - top
     - ae955fa
     - the same ``make signoff`` (f2cc431): synthesis, placement, tree stage and global
       route (08:25 to 09:41), figures equal to those of c8ed26f; detailed route
       started, stopped with the working session
     - -6.3 (placed), -44.3 (tree stage), -46.7 (global route)
     - -0.01 (placed), -0.35 (tree stage), -1.99 (global route)
     - +0.6 ps (tree stage), -15.7 ps (global route)
     - 0 after 4 extra iterations, 871.2 mm
     - -
     - 69,806 after repair
     - 5,896 hold buffers at the tree stage
   * - :doc:`route_partition`
     - partition
     - 5a9d4f1
     - ``make signoff`` from an empty build folder at fd523d2: the partition rebuilt
       (detailed route 1 h 23 min at eight threads), its ECO log lines equal to those
       of 1dde892; ``signoff run signoff/vre_raycore.toml --record -j 4`` beside the
       top's stages, SIGNOFF PASS with 27 checks passed, 41 min
       (``runs/signoff_partition_fd523d2.txt``)
     - +1.3 SS
     - 0
     - +2.8 ps FF
     - -
     - 0 router violations, 422.3 mm
     - 65,017 synthesized (sign-off figure)
     - 9,680.1 um2
   * - :doc:`place_top`
     - top
     - ae955fa
     - the same ``make signoff`` (fd523d2): synthesis to global route (09:22 to 10:48),
       figures equal to those of c8ed26f; the route stage's first pass (47 min 55 s,
       48,225 violations, 730.5 mm) and its extraction; the ECO stage's repair (1,768 threshold swaps, 172 cells added or
       resized) and new global route (0 overflow, 871.7 mm, setup -46.8 ps, hold -12.4 ps
       on its parasitics); its detailed route started at 12:06, stopped with the working
       session
     - -85.6 (first pass's extraction)
     - -16.53 (first pass's extraction)
     - -31.1 ps FF (first pass's extraction)
     - 0 after 4 extra iterations, 871.2 mm
     - 48,225 router violations after the first pass
     - 69,806 after repair
     - 5,896 hold buffers at the tree stage
