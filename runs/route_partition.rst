Partition routing
=================

``make raycore-views`` takes the placed and repaired partition through its clock tree,
global and detailed routing on M2 to M6, fill, extraction, the ECO stage, GDS and the
abstract views. The run used the RTL of commit 9609df0, the scan-out budget of commit
a10d1bc and the flow of commit 8f2e6a7, on eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock tree (``cts.tcl``)
     - 3 min 51 s
     - 465 BUFx12f (SLVT) in an H-tree on M5 wire, depth 5 to 6, the 25 SRAM clock
       pins hung on the register leaves. After repair SS setup -2.6 ps, FF hold
       +5.9 ps, 1,610 hold buffers, mostly for the 50 ps hold of the SRAM inputs.
   * - Global route
     - 9 min
     - No overflow on any layer (M2 47%, M3 40%, M4 18%, M5 7%, M6 9%). After repair
       on global-route parasitics SS setup -15.2 ps, FF hold +3.1 ps.
   * - Detailed route
     - 38 min 21 s, 21.4 GB
     - 0 violations after the sixth iteration (18,998, 1,990, 1,118, 34, 3, 3, 0),
       405.8 mm of wire, nothing on M1 or above M6.
   * - Fill and extraction
     - 2 min 6 s
     - 335,125 fillers.
   * - ECO
     - 20 min 24 s
     - The routed design missed SS setup by 2.6 ps and FF hold by 1.5 ps. 97 tie
       cells split, 4 slew buffers, 84 hold buffers and 2 resizes, 280 nets rerouted
       with 0 router violations.
   * - Views and GDS
     - 3 min 37 s
     - LEF, Liberty at SS, TT and FF (one session a corner, without a driving cell),
       netlist, SPEF, GDS.

Sign-off of the routed partition (``signoff run signoff/vre_raycore.toml``, run
``build/signoff/vre_raycore``):

.. code-block:: text

   setup SS +1.5 ps   TT +97.8 ps   FF +122.0 ps
   hold  SS +21.0 ps  TT +12.7 ps   FF -2.0 ps (2 of 18,186 endpoints)
   clock latency 212 ps (SS mean), skew 53 ps, port skew 17 ps, clock slew 29.5 ps
   71,386 cells placed, 57.8% utilization, 405.8 mm of wire, 0 router violations
   power 126.9 mW (97.2 mW of it in the SRAM views), IR drop 1.0004% (7.0 mV)

Two items miss. The FF hold misses are the write data of one shadow bank
(``g_shadow[0]`` ``wdata_in[7]`` and ``wdata_in[39]``), whose buffers the ECO timed
from wire-load models before they were routed. A second ECO round in the same session
repeated the first and then crashed in incremental global routing, so the stage keeps
one round. A delay cell at those two pins is the next fix. The static drop of 1.0004%
against 1% lies at a clock buffer between the tops of the east SRAM columns, where the
SRAMs draw most of the block's power, and the sign-off feeds the grid only at the
partition's M6 pins.

Rebuild with clock gating
-------------------------

The partition was rebuilt by ``make raycore-views`` from the RTL of 3e87c13 (72 clock
gates) with the flow of 0a9d7be, on eight threads for routing. The tree stage places
each gate that clocks only an SRAM beside the SRAM behind a BUFx12f, since the x1 gate
alone drove 288 to 290 ps of slew into the SRAM's clock pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock tree
     - 7 min 26 s
     - Registers 273.9 to 344.4 ps at SS (mean 306.8), SRAM clock pins 292.5 to
       347.0 ps, gated branch means -18.7 to +44.2 ps from the free flops, clock pin
       slew at most 44.0 ps. After repair SS setup -8.5 ps, FF hold +5.6 ps, 58%
       utilization, SLVT 22.1%.
   * - Global route
     - 9 min 40 s
     - No overflow (26% of the resources used). After repair SS setup -24.3 ps, FF hold
       +5.7 ps.
   * - Detailed route
     - 56 min 52 s, 21.7 GB
     - 0 violations after the sixth iteration (18,067, 2,034, 1,135, 18, 4, 4, 0),
       409.7 mm of wire.
   * - Fill and extraction
     - 3 min 12 s
     - 333,918 fillers. SS setup -4.4 ps, FF hold -3.0 ps, 46 slew, load or fanout
       violations, 71,493 cells.
   * - ECO
     - not finished
     - Repair adds or resizes 370 cells (97 tie cells split, 272 hold buffers) and
       reroutes 647 nets. Detailed routing then stops with DRT-1231 (no access point) at
       ``u_composite/writeback_state[30]`` SI and ``u_locate/echo_fraction[1]`` SI,
       and in one run also at ``u_fill/port_data[62]`` D.

Three changes to the ECO stage did not stop DRT-1231: routing again the nets of every
cell within a micron of a changed cell (10,308 more nets, the same two pins), keeping a
free site on either side of each changed cell (a third pin), and, after the first stop,
routing again the nets of every cell within two microns of each named pin and routing
once more. The first version of that retry read the log file before it was flushed and
found no pins. The version that reads the router's messages found three pins and
routed 599 nets again. Its second route stopped again at two pins, and the third, with
344 more nets routed again, had not finished when this record was written, so the
retry does not cure the stop. The two scan inputs' nets are rerouted by the ECO, since hold repair buffers
the shift paths, so the cause is likely a wire of an untouched net beside each pin.
Without the ECO the rebuild has no final database, GDS, views or sign-off run, and the
top was built against views written from the routed database before the ECO
(``build/pre_views``).

Rebuild with routing margins
----------------------------

The partition was rebuilt from an empty build folder by ``make raycore-views`` with
the RTL of 3e87c13 and the flow of f1015b0, which splits the shared tie cells before
global routing and repairs slew and load with a 20 ps margin and hold with a 10 ps
margin on global-route parasitics. Synthesis, placement and the tree stage gave the
same figures as the run above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock tree
     - 6 min 34 s
     - SS setup -8.5 ps, FF hold +5.6 ps after repair, gated branch means -18.7 to
       +44.2 ps from the free flops, clock pin slew at most 44.0 ps.
   * - Global route
     - 14 min 6 s
     - 97 tie cells split before routing, no overflow (M2 45.8%, M3 40.5%). After repair
       SS setup -24.5 ps, FF hold +9.5 ps (1,577 hold buffers), 72,901 cells, 58%
       utilization, SLVT 22.6%.
   * - Detailed route
     - 52 min 28 s, 22.1 GB
     - 0 violations after the seventh iteration (18,468, 2,023, 1,058, 30, 4, 4, 2, 0),
       413.2 mm of wire.
   * - Fill and extraction
     - 3 min 2 s
     - 330,420 fillers. SS setup -9.4 ps, FF hold +0.8 ps, no slew, load or fanout
       violation.
   * - ECO
     - 2 h 7 min, 25.7 GB
     - Dropped. Repair split no tie, added 68 hold buffers and changed 166 cells in
       all, and rerouted 250 nets. The route stopped with DRT-1231 at
       ``u_composite/store[238]`` SI and ``u_composite/context_k_out[2]`` SI, and after
       362 more nets were rerouted at ``u_sweep/u_queue/entries[424]`` D, each time at
       the start of the second optimization iteration. The third attempt rerouted all
       72,356 signal nets along their guides and stopped after 64 iterations with 444
       violations, 390 of them spacing between clock wires kept from the first route
       and the rails on M1 and M2. Its extracted slack was SS setup -3.6 ps and FF hold
       +4.1 ps.

The margins did what they were for. Against the run above, the routed database has
no slew, load or fanout violation (46 before) and meets FF hold (-3.0 ps before), and
the ECO had no tie cells to split. Setup at SS is 5 ps worse (-9.4 against -4.4 ps).

The ECO's route fails in a way that rerouting the named pins' neighbours does not
cure. The stops come in the second optimization iteration, when the router rips up
nets that the ECO left alone, at pins of flip-flops beside new hold buffers, so the
pin access of the unchanged cells next to changed ones is the likely cause, not the
rerouted nets' wires. Once every signal net was rerouted, the clock wires that were
kept could not be fixed against the rails. Commit 8d164d5 makes the stage keep the
routed design when its route fails or leaves violations, and the final database,
GDS and views of this run are the routed design (``final.odb`` equals
``routed.odb``). A clean ECO is open; the next attempts are a pin-access pass over
every cell before the ECO's route, and an ECO with only the setup repair, since hold
now meets without it.

Sign-off of this rebuild
------------------------

``signoff run signoff/vre_raycore.toml --record -j 8`` on the final database of the
run above (the routed design, ECO dropped). A first run failed on three items: two
pending rows that no longer failed (slew and IR), and hold in shift mode at ``rst_n``
(-27 to -29 ps at SS, TT and FF on 3 endpoints), because the shift constraints took
every input's minimum arrival as 0 while the functional ones hold ``rst_n`` and
``core_id`` at 220 ps from the top's reset register. That arrival does not depend on
the mode, so the shift constraints keep it (e725820), and the views were written
again. The second run:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.009418 ns (at least 0), u_sweep/fresh_line[8]$_DFF_P_/QN
         to u_sweep/step_high9[67]$_DFF_P_/D; 7 of 18260 endpoints miss, by 0.02327 ns in all
   PASS  ir           VDD 0.36%, VSS 0.50%
   figures: synth_cells=64301 die_area_um2=25098 cell_area_um2=9503.9
   wire_length_um=4.1317e+05 power_mw=68.687 setup_slack_ns=-0.009418 hold_slack_ns=0.000843
   SIGNOFF OPEN vre_raycore (not signed off): 27 passed; open: slack

Routing, DRC, LVS, electrical, clocks, equivalence, RTL match, gate-level simulation,
bench, coverage and mutants pass. Power is 68.7 mW against 126.9 mW before clock
gating, and the static drop 0.36% against 1.0004% before the M5 channel straps.

Threshold-swap ECO and sign-off (5d4307f)
-----------------------------------------

The ECO stage now tries threshold swaps before any repair that moves a wire
(``flow/common/vt_swap.tcl``): each LVT or RVT cell on a failing setup path takes its
SLVT twin, which the script accepts only if its size and every pin and obstruction
shape on the routing and cut layers are equal. In the kit's LEF the twins differ only
in the FOREIGN name and the implant layer. Swaps on paths that then fail hold are
taken back. On the routed design of the run above (``make raycore-views``, flow of
5d4307f, 8 threads):

.. code-block:: text

   corner SS  setup   -9.4 ps  hold   20.0 ps      (extracted routed design)
   corner FF  setup  129.3 ps  hold    0.8 ps
   threshold swap round 0: 7 failing setup endpoints, 10 cells swapped
   threshold swap round 1: 1 failing setup endpoints, 1 cells swapped
   threshold swap round 2: 0 failing setup endpoints, 0 cells swapped
   11 cells keep their SLVT twin, 0 swaps taken back on failing hold paths.
   The threshold swaps repair the routed design, which is written with no wire changed.
   corner SS  setup    2.5 ps  hold   20.0 ps      (extracted again)
   corner FF  setup  129.3 ps  hold    0.8 ps

Ten of the eleven cells are flip-flops (``fresh_line[8]``, the ``step_high9`` and
``step_low9`` endpoints, ``state8[9]``); the logic on those paths was already SLVT. The
views were written again: the LEF and the SS and FF Liberty files came out
byte-identical, since no swapped cell lies on a boundary path.

``signoff run signoff/vre_raycore.toml --record -j 4`` on this final database, after
the pending row for setup was removed (a first run failed only because that row no
longer failed):

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.002523 ns, u_sweep/hit_any[1]$_SDFF_PN0_/QN to u_sweep/across1[71]$_DFF_P_/D
         hold/func/TT: 0.008196 ns
   PASS  ir           VDD 0.35743 %, VSS 0.50043 % (at most 1)
   PASS  drc          3 of 3 items passed (54 of 270 windows)
   figures: synth_cells=64301 die_area_um2=25098 cell_area_um2=9503.9
   wire_length_um=4.1317e+05 power_mw=68.688 setup_slack_ns=0.002523 hold_slack_ns=0.000843
   SIGNOFF PASS vre_raycore: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off at this database. Its setup margin is 2.5 ps at SS, and
the flat timing of the top can read hold inside a block a few ps worse than the block
alone.

Rebuild from a clean build folder (c70e385)
-------------------------------------------

``make raycore-views`` from an empty ``build/`` on the commit c70e385 (RTL 3e87c13,
flow of 5d4307f) took 1 h 18 min (detailed route 39 min 51 s on eight threads). The
tree stage gave the same figures as before (SS setup -8.5 ps, FF hold +5.6 ps), the
route ended with 0 violations and 413.2 mm of wire, and the ECO swapped the same 11
cells. ``final.odb`` is byte for byte the database of the recorded sign-off of 5d4307f
(SHA-256 a773b79d...). ``signoff run signoff/vre_raycore.toml --record -j 4`` on it:

.. code-block:: text

   figures: ... power_mw=68.688 period_ns=0.937 setup_slack_ns=0.002523 hold_slack_ns=0.000843 ...
   SIGNOFF PASS vre_raycore: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Rebuild from a clean build folder (8a2f6b4)
-------------------------------------------

``make raycore-views`` from an empty ``build/`` on the commit 8a2f6b4 (RTL 3e87c13, flow
of 5d4307f, no partition script changed since) took 1 h 20 min, from 23:41 to 01:01 on
the machine's clock, while the top was synthesized and a CI run went on beside it; its
detailed route took 42 min 26 s on eight threads (peak 22.4 GB). ``final.odb`` is again
byte for byte the database of the recorded sign-off of 5d4307f (SHA-256 a773b79d...), so
that sign-off and its figures in ``runs/signoff.csv`` stand for this rebuild.
``signoff run signoff/vre_raycore.toml -j 4`` (signoff 1.6d) on that database, at 8a2f6b4,
took 25 min 39 s beside the top's placement:

.. code-block:: text

   figures: ... power_mw=68.688 period_ns=0.937 setup_slack_ns=0.002523 hold_slack_ns=0.000843 ...
   SIGNOFF PASS vre_raycore: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rebuild of the read-out fix (RTL 5a9d4f1)
-----------------------------------------

The partition's pixel read-out now waits for the busy bit of the ray that it reads
(5a9d4f1), which changed the netlist, so the partition was rebuilt with ``make
raycore-views`` from an empty ``build/`` with the flow of 5d4307f, no partition script
changed since. Synthesis gave 65,030 cells (12,621 um2 with macros). The run went on
beside the top's synthesis, a clean-clone CI run and testbench simulations, and the
machine was slower than in the earlier rebuilds, so each stage took longer:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Placement and repair
     - 55% utilization, 13,461 um2
     - 15 min
   * - Tree stage
     - SS setup -25.2 ps, FF hold +5.2 ps after repair (-58.8 ps before), 72 clock
       gates driving 5,503 flops
     - 18 min 23 s
   * - Global route
     - 539.2 mm, SS setup -41.9 ps and FF hold +4.5 ps after the stage's repair
     - 5 min 55 s
   * - Detailed route
     - 18,653, 2,186, 1,258, 41, 1, 1, 0 violations (iterations 0 to 6), 422.1 mm,
       peak 23.3 GB
     - 1 h 58 min on eight threads
   * - Routed, on its own extraction
     - SS setup -18.3 ps (9 endpoints), FF hold +3.5 ps, 13 slew violations
       (at most 324.6 ps against 320 ps) on one net, ``u_fill/net13620``, a BUFx10
       with 83 loads
     - 31 min for fill and extraction

The slew violations sent the ECO stage past its threshold swaps to the repair that
moves cells, which had not run on a clean route before. It inserted 97 tie cells and a
buffer on the slow net and resized or buffered cells on the 9 failing setup paths
(RSZ-0062, not all repaired), 121 cells in all with 233 nets to route again. Swaps
alone could not have served: in a probe on the routed database, ``u_fill/place13620``
as its SLVT twin left 6 of the 13 pins over the limit, at up to 322.3 ps.

The route of the repair did not keep the block's wires. Its detailed router assigned
tracks to 316,995 vertical and 220,284 horizontal wires, as a first route does, and its
passes took about 22 minutes each:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 448.
   [INFO DRT-0199]   Number of violations = 242.
   [ERROR DRT-1231] Pin u_pixel/_5036_/A does not have access point
   [WARNING FLW-0755] Routing stopped at 1 pins without an access point; 141 nets around them are routed again.
   [INFO DRT-0199]   Number of violations = 869.

Another stop at DRT-1231 would have sent the stage to a third route with every signal
wire removed, as long as a first route, and violations left at the end would have
passed the routed design on unrepaired. The stage was stopped after 1 h 29 min, so no
``final.odb``, GDS, views or sign-off run of this netlist exist. The top of the frozen
RTL was therefore not placed. The routed database before the ECO stage is drawn in
``doc/layout_partition_rebuild.png`` (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on ``routed.odb``). The repair should be kept to the one slow net and the
setup paths' swaps, so that no cell moves beside a pin with a single access point, and
the route of a repair has to keep the routed block's wires for this stage to finish
in the time of a session.

ECO of the rebuild: the slow net routed with the block's wires held (fc58219)
-----------------------------------------------------------------------------

The ECO stage was rewritten for a routed partition that meets hold. It swaps the
failing setup paths' cells to their SLVT twins (no wire moves), splits each net whose
loads miss the slew limit by moving the half of its loads farthest from the driver to
a new buffer of the driver's cell at their centre, and routes only the nets that the
split changed. Three ways of routing those nets were run on the routed database of
5a9d4f1, each from ``routed.odb``:

.. list-table::
   :header-rows: 1

   * - Route of the split net
     - Result
   * - The ECO's own ``detailed_route`` on the database, in the stage's session
       (after the swaps, inside the incremental global route)
     - 726 violations after its first pass (25 min) and 505 at 70% of its second,
       spread over the block (M2 spacing and shorts); stopped.
   * - None: threshold swaps alone (``RAYCORE_ECO_SWAPS_ONLY=1``), 26 cells
     - setup +1.3 ps SS, hold +2.8 ps FF, the 13 slew violations left. A sign-off run
       of that database (``signoff run`` of a copy of the configuration pointing at
       it, not recorded) passed 27 checks and failed only ``electrical``: 13 pins over,
       worst ``u_fill/_6619_/A`` 0.3246 ns against 0.32 ns.
   * - A session of its own (``flow/common/held_route.tcl``): the block read from its
       DEF, every other routed net made a special net with its shapes as special
       wires, a global and a detailed route of the listed nets, their wires copied
       back into the ECO's database from the written DEF (``flow/common/def_wires.tcl``)
     - 2 nets: 37, 6, 6 and then 1 violation in each of five passes, an M2 short
       between the new buffer's net and a held net beside it, which cannot clear
       while that net is held. The ECO then routes that net too: 3 nets, 42, 1 and 0
       violations, 161 um of wire. The stage took 14 min 15 s (``make raycore-views``).

In a trial run of the held route with the swaps made inside the incremental global
route, 95 nets had no wire when the route began, against 2 with the swaps made before
it: the swapped cells' nets had lost their wires there. Those 96 nets routed clean
too, but setup came out at -2.6 ps SS, so the stage now swaps first, and it swaps
again on its final extraction if setup is still short (not needed in this run).

With the last, ``build/raycore/final.odb`` of the frozen partition exists: on its own
extraction setup +1.3 ps at SS, hold +2.8 ps at FF, no slew, capacitance or fanout
violation (``logs/eco.log``), 26 cells swapped to SLVT and one BUFx10 added
(``u_fill/eco_split_023821``, 41 of the 83 loads of ``u_fill/net13620``).

``signoff run signoff/vre_raycore.toml --record -j 4`` on it (at fc58219, 51 min)
gave SIGNOFF FAIL with 26 checks passed, among them slack (setup +1.3 ps, hold
+2.8 ps), electrical, LVS, equivalence, RTL match, gate-level simulation, IR drop,
power (69.0 mW) and mutants. Routing and DRC fail on the held route's new wires:

.. code-block:: text

   fail rules/Corner_Spacing/M2: u_fill/_3682_ and u_fill/net13620 at 73.814 7.191 um
   fail rules/Corner_Spacing/M3: net12850 and u_fill/eco_split_net_023821 at 81.639 6.816 um,
     net12958 and u_shade/_2373_ at 128.475 6.239 um,
     net13771 and u_fill/eco_split_net_023821 at 84.951 7.230 um
   fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (81.64, 6.82), (84.95, 7.23)

Each is between a wire that the held route drew and a held net or a pin beside it.
The router in that session reported none, so it does not hold its new wires to the
corner spacing of special-net shapes; the sign-off routing check, which reads every
net as an ordinary one, does. Two fixes were tried and stopped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - The routed signal nets on the cells within 3 um of each routed net's pin box
       (1,724 nets) kept as ordinary nets with their wires in the held session
     - 95, 62, 58 and 58 violations (EOL and end-of-line keep-out on M3 and M4, one M2
       short), at 3 to 4 min a pass, where ordinary nets meet the special ones;
       stopped, and not committed
   * - On the final database, the guides of every net removed but those of the five
       nets named above, and ``detailed_route`` run on the whole block
     - The router took the whole block into its first pass again (22 GB); stopped
       after 14 min with that pass unfinished
   * - After each held route, the router's own checker (``drt::check_drc``) on the
       ECO's database around the routed nets, and the nets of each marker that names
       a routed net routed again in the next attempt (not committed)
     - The checker found the same four markers as the sign-off run. With all seven
       nets of the markers routed again in the held session (both nets of each
       marker ordinary there), attempts 3 and 4 came out with the same four
       markers at the same places. This was read then as the router's passes not
       applying the corner-spacing rule; the next section shows that the checker,
       called again in the same session, reports its first call's markers, so
       these attempts were not judged by what they drew. Stopped after attempt 4

So the held route serves while its new wires meet no corner-spacing rule; where they
do, the corner must be cleared by another placement of the new buffer or by a route
in which the checker's rule applies. The sign-off run's figures are in
``runs/signoff.csv``. Routing and DRC of the partition stand in ``signoff/pending``. Its views
came from ``make raycore-views``. Against the views written from ``routed.odb``
before the ECO, which the top of 0d3a132 was placed with, the LEF is byte-identical;
each Liberty file differs in its cell area (14,179.346 against 14,179.142 um2) and in
1,161 to 1,167 lines of timing values, by at most 0.013 ps at SS, 0.009 ps at TT and
0.007 ps at FF (a line-by-line comparison of the two folders' files, made in the next
session; an earlier version of this record said the area alone differed). ``doc/layout_partition.png`` is drawn from this final database
(``make picture-partition``).

ECO of the rebuild with the checker in a session of its own (1dde892)
---------------------------------------------------------------------

Three checks on the DEFs of the ECO of fc58219, each with ``drt::check_drc`` over
x = 70 to 132 um, y = 3 to 11 um in a session that read the block from a DEF (scratch
scripts, not committed):

.. list-table::
   :header-rows: 1

   * - Block as read
     - Markers in the box
   * - ``final.def``, every net ordinary
     - 44, among them the four corner-spacing markers of the sign-off run
   * - ``final.def``, every routed net made special except the seven nets of those
       markers (the held session's conversion)
     - 4: the same four markers
   * - ``final.def``, only those seven nets made special
     - 41, none of the four
   * - ``eco_held.def``, as the held session wrote it (the four held nets of the
       markers special)
     - 0

So the checker does not see corner spacing between an ordinary wire and a special
one, and in the held session a new wire meets that rule only against nets that are
ordinary there. Then the ECO of this section (``make raycore-views`` in a scratch
folder on a copy of ``routed.odb``, with the checker still called in the ECO's own
session) kept the four held nets of the markers ordinary in its third attempt. Its
checker still reported the four markers after that attempt, at the same places; read
from that run's ``final.def`` in a session of its own, the block had none of them (40
markers in the box, none naming a routed or kept net). The checker keeps its first
call's view of the block, so a second call in one session does not see wires
copied in between.

The ECO now writes the block's DEF after each copy and runs the checker on it in a
session of its own (``flow/common/route_check.tcl``). A marker that names a routed or
kept net and another net sends that other net into the next attempt as an ordinary
net with its wires (``HELD_KEEP`` of ``flow/common/held_route.tcl``); markers of one
net alone are left out, since the routed partition holds them where no other net is
near. ``make raycore-views`` at 1dde892 (two runs, the second after the LEF reading
was moved into ``flow/common/def_block.tcl``; views identical but for the dates in
the SPEF and GDS):

.. code-block:: text

   FLW-0763 1 nets split, 26 cells swapped to their SLVT twin: setup 1.32 ps, hold 2.83 ps before routing.
   FLW-0764 2 nets to route again.
   FLW-0768 Held route attempt 1 left violations against 1 held nets, which are routed as well in the next attempt.
   FLW-0766 Wires of 3 routed and 0 kept nets copied from held route attempt 2, 787 segments.
   FLW-0774 4 markers between the copied wires and 4 other nets after attempt 2: those nets stay ordinary in the next attempt.
   FLW-0766 Wires of 3 routed and 4 kept nets copied from held route attempt 3, 1247 segments.
   FLW-0772 The checker finds no marker between the copied wires and other nets.
   corner SS  setup    1.3 ps  hold   21.5 ps
   corner FF  setup  138.0 ps  hold    2.8 ps

The stage took 747.6 s. No slew, capacitance or fanout violation is left on the
final extraction. Against the views of fc58219 the LEF and netlist are identical and
the Liberty timing differs, since the four kept nets were routed again.

The flow's own parse of the checker's report stops when it cannot read every marker:
given a copy of the ``final.def`` report with one ``bbox`` line removed, the parse
raised "markers of ... are not read" (the parse lines run in ``tclsh``, not
committed).


Rebuild from an empty build folder (1d2fd3b)
--------------------------------------------

``make raycore-views`` at 1d2fd3b, from an empty ``build/`` on a new machine (the
partition's RTL and flow unchanged since 5a9d4f1 and 1dde892), ran from 22:28 to 23:59
beside the top's synthesis and placement: 65,030 cells synthesized, a detailed route
of 0 violations and 422.3 mm (41 min 34 s on eight threads, peak 22.5 GB), and an ECO
stage whose log lines repeat those of ``runs/signoff_partition_55dce3a.txt`` figure
for figure (26 SLVT swaps, the split of ``u_fill/net13620``, three held-route attempts,
no marker left; SS setup +1.3 ps, FF hold +2.8 ps). The views of this rebuild are those
that the top is now built against. No sign-off run was made on it.
