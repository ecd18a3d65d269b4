Power grid and static drop
==========================

The recorded sign-off missed the static drop at both levels. The top dropped 7.54% on
VDD and 7.86% on VSS at ``u_core1`` against 2% (:doc:`route_top`, commit f7adc7b), and
the partition 1.0004% on VDD against 1% (:doc:`route_partition`, commit 5f695ec).
Commit 748ab63 changes the top's grid and its bump points, and commit 77f4957 the
partition's grid. When this record was made, neither level had been placed and routed
again with its new grid, so the figures below come from the new grids set into copies
of the routed databases.

Cause
-----

Sign-off feeds the top at its bump points and draws each partition's 126.9 mW at the
middle of each of its 26 M6 supply pins of a rail, with those middles tied together.
The old grid ran its M7 straps every 10.8 um with no regard to the partitions, so the
nearest straps of a rail stood 5.7 um west and 5.1 um east of the pin middles of
``u_core1``, and the current ran that far along the 0.288 um pins at 1.32 ohm/um.
Its M8 straps were 25 um apart for each rail. In the current file of the recorded
run, the middle of one pin takes 11 mA through those two stretches:

.. code-block:: text

   M6,386.1720,35.9190,M6,391.8720,35.9190,6.378e-03
   M6,391.8720,35.9190,M6,396.9720,35.9190,4.581e-03

The first of them alone is 6.4 mA through 7.5 ohm, or 48 mV of the 52.8 mV.

In the partition the worst cell was the clock buffer of echo bank 3 at (151.4,
138.0) um, in the channel between the column of echo banks 6 and 7 and shadow bank 0
and the column of echo banks 3 to 5. The core's 5.4 um M5 pitch left that channel a
single VDD strap at its west edge (147.37 um), 4 um from the buffer, and the halo of
the east column cut the next one short.

Fix
---

The top's bump columns now stand an eighth of the partition spacing apart
(23.735 um), so that one column runs over the middle of every partition with its VDD
strap 2 um west and its VSS strap 2 um east of it. M8 straps repeat every 6.25 um for
each rail, and over each partition the M7 pairs repeat at the 5.4 um pitch of its own
straps, with one pair astride the pin middles. The mirrored copies get a grid of
their own because their pin middles lie 16 nm further east. The specification
derives the drop stage by stage. The steps were measured one at a time on VDD:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
   * - Recorded grid
     - 7.54%
   * - M7 pairs every 5.4 um over the partitions, astride the pin middles
     - 5.41%
   * - and M8 every 12.5 um for each rail
     - 3.81%
   * - and M8 every 6.25 um
     - 2.32%
   * - and bump columns over the partition middles, VDD strap of each pair to the west
     - 1.86%
   * - and the mirrored copies on a grid of their own
     - 1.46%

Each channel between SRAM columns in the partition now gets a second M5 pair midway
between the core's pair and the channel's far edge (134.08, 149.68 and 165.47 um for
VSS), so that no cell in a channel is more than 2.5 um from a strap of either rail.

Results
-------

Each figure comes from OpenROAD's ``analyze_power_grid`` set up as sign-off's ir check
sets it up: sign-off's sheet resistances, the bump points of
``signoff/vre_top.power.toml`` as 1.6 um squares on M9 (in the partition its M6 pins),
and every instance at the power of the recorded sign-off run (``ir/NET.tcl`` under
``build/signoff``). The new grid is built by its stage script
(``make power-sources TOP_BUILD=build/h4b/top``, and ``flow/raycore/pdn.tcl`` with
``RAYCORE_BUILD=build/h4b/core/final``) and replaces the supply wires and pins of a
copy of ``build/top/final.odb`` or ``build/raycore/final.odb``. The same script on the
unchanged databases gives the recorded figures to the microvolt (52.783 mV, 55.006 mV
and 7.003 mV), and so does the old grid set in from ``build/top/pdn.odb``. For 80 mW
the four partitions are scaled and the top's own cells kept. The script
(``build/h4b/ir.tcl``) is a scratch file and is not committed.

.. list-table::
   :header-rows: 1

   * - Level, rail and power
     - Before
     - After
   * - Top VDD, 126.9 mW a partition
     - 7.54% (52.8 mV, ``u_core1``)
     - 1.46% (10.2 mV, ``u_core0``)
   * - Top VSS, 126.9 mW
     - 7.86% (55.0 mV, ``u_core1``)
     - 1.28% (8.9 mV, ``u_core0``)
   * - Top VDD, 80 mW
     - 4.76% (33.3 mV)
     - 0.92% (6.4 mV)
   * - Top VSS, 80 mW
     - 4.96% (34.7 mV)
     - 0.90% (6.3 mV, a west strip clock buffer)
   * - Partition VDD
     - 1.0004% (7.00 mV)
     - 0.58% (4.09 mV)
   * - Partition VSS
     - 0.93% (6.48 mV)
     - 0.64% (4.47 mV)

The four partitions now see the same drop within 0.05 mV. The strap model of the
specification gave 1.37% and 1.20% for the top, without the top's own cells. The
partition's worst points moved to the supply pins of shadow banks 1 and 2. Over the
four partitions the routed top has 3.8 um of signal wire on M7, of 16,965 um on M7 in
all (``build/top/final.def``), so the new M7 pairs there take nothing that the top
uses.

Not checked
-----------

Sign-off's ir check had not run on the new grids, since its databases were the routed
ones of the old grids, and ``runs/signoff.csv`` kept the recorded figures. It has run
since on rebuilt databases: the partition with the new M5 pairs passes at 0.36% VDD and
0.50% VSS (recorded sign-off of 5d4307f, :doc:`route_partition`), and the top, with
the M5 straps of 358673f as well, at 1.29% VDD and 1.32% VSS on round 1 of its ECO stage
with the flow of 44f2f19 (sign-off without record, :doc:`route_top`). The new
M5 pairs in the partition's channels cross M5 signal wires of the routed partition,
so the partition must be routed again (and its views written again) before sign-off
can judge it. The top's stages after the grid have not run on the new grid either.
The kit's DRC deck was not run on the new straps, and the router's checker (``drt::check_drc`` on the new ``pdn.odb``) gave no usable result: the whole die did not finish in 25 minutes, and a boxed run reported nothing even with a planted M7 spacing error, so it proves nothing. Current density is not judged.
The 80 mW case was an assumption until the gated RTL had a power figure (the routed
partition with clock gates takes 68.7 mW at 5d4307f), and the
partition was measured at its present power only (a static drop scales with the
current, so 80 mW would give about 0.37% and 0.40%). Sign-off's model of the
partition's current, drawn at the middles of its pins, was taken as given, and the
spread of that current along the pins was not analysed.
