Top routing
===========

The top was taken from its placement against the routed partition's views (commit
6e45e06, :doc:`place_top`) through its clock trees, global and detailed routing on M2
to M7, fill and the GDS merge with ``make top-final``. The flow was that of commit
8f58d44.

Clock trees
-----------

``cts.tcl`` took 9 minutes on four threads. The trunk of eight BUFx12f runs from the
clock pin to the hub, two regional trees serve the west strip (6,077 registers) and the
channel and hub (653 registers), and the slice memories hang on strip leaves 10 to
19 um away. The branches were balanced with BUFx4 at their heads, the partitions'
branch counting the hub's 248 ps plus the view's mean insertion of 220 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``, top registers
     - 444 / 468 / 509
     - 278 / 300 / 341
   * - ``clk_lite``
     - 461 / 471 / 482
     - 293 / 301 / 309
   * - partition registers (pin plus view)
     - 429 to 508
     - -

After the post-tree repair with SS and FF loaded the worst setup slack was -31.4 ps
(``port_open`` to ``m_axis_tvalid`` across the die), TNS -150 ps, worst hold +4.6 ps.

Global routing
--------------

The first global route overflowed 7,586 times at the west mouth of the horizontal
channel, where cells placed along the channel pulled the settings buses into it. A
soft placement blockage over the channel's west part, routability-driven placement and
a layer adjustment of 0.10 gave no overflow after 13 iterations (14.5% of the
resources used, M7 2.5%). Setup repair on global-route parasitics made no pass in
14 minutes and hold repair was unfinished after 20, because each inserted buffer
reroutes its nets, so hold buffers are now sized on placement parasitics and routed
once. On global-route parasitics the routed top then missed setup by 120.4 ps (TNS
-6.04 ns, paths from the dispatcher's ``brick_b`` through two long wires, with the
launch clock 67 ps later than the capture clock) and hold by 54.4 ps.

Detailed routing and GDS
------------------------

Detailed routing ran on twelve threads in 59 min 46 s (peak 24.2 GB): the violations
fell from 23,222 after the first pass to 4,041, 2,641, 177, 90 and 5, and 2 remained
after the last of 49 iterations. It left 610.9 mm of wire. The ECO stage was passed by
(``TOP_SKIP_ECO=1``), because its repair of the miss at global route would not have
finished within the run, so the sign-off judges the routed database unrepaired. The
fill stage renamed the ten balancing buffers whose names equalled their nets' names,
and the GDS merge took the partition's GDS from its views with no orphan cells.

Sign-off
--------

``signoff run signoff/vre_top.toml --record`` judged the routed top against the routed
partition's views. Lock, design, bench, coverage, equivalence of the synthesized and
final netlists, gate-level simulation, placement, grid, macros, power, LVS, corners,
parasitics, SDC, exceptions and constraints pass. Structure and crossings passed once
the configuration listed the interface's fixed outputs and declared ``clk`` and
``clk_lite`` related (``--only structure,crossings``). The misses, each in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup
     - -52.7 ps at SS, 178 endpoints, TNS -3.75 ns
     - footprint result to the dispatcher's state, unrepaired without the ECO
   * - hold
     - -49.7 ps SS, -60.0 ps FF (581 endpoints at FF)
     - scan inputs at the hub, and lite registers into the control unit, where
       ``clk_lite`` arrives 79 ps before ``clk``
   * - slew
     - 50 pins over 320 ps at SS, worst 445 ps
     - repair buffers on long wires, unrepaired without the ECO
   * - clock port skew and pin slew
     - 56.9 ps against 46.9 ps, 113.9 ps against 60 ps at TT
     - the hub's ``bk_data`` registers on a long leaf of the channel tree
   * - static IR drop
     - 7.54% VDD, 7.86% VSS against 2%, at ``u_core1``
     - the partitions' 127 mW each reach them only through their M6 pins
   * - routing
     - 2 M4 spacing violations at slice memory pins
     - left by the detailed router
   * - RTL match
     - 447 of 7,539 registers unmatched
     - registers that synthesis encoded differently, not yet analysed
   * - size, mutants, throughput
     - 46,958 cells, 25 of 30, 20.0 volumes/s
     - as before

Flat checks on the same databases (``make flat-timing clock-latency``): setup -52.7 ps
at SS, hold -48.4 ps at SS and -53.2 ps at FF, the ``bk_*`` budget misses by 170.3 ps
and ``scan_in`` by 130.7 ps at SS. Insertion delay is at most 499 ps for ``clk`` and
372 ps for ``clk_lite`` at SS, and skew across groups is 83.4 ps (94.5 ps at FF).
The scan shift simulation passes through every chain of the final netlists
(``make scan-sim``): 4,095 flip-flops in each of chains 0 to 7, 3,365 in chains 8 and
9, and 709 in chain 10.

The recorded run's verdict was FAIL only because pending rows written before it no
longer matched. With the rows rewritten by item, the same checks without drc
(``signoff run signoff/vre_top.toml --only`` every check but drc and record) gave 18
passes and every miss open, none failed.

Rebuild with clock gates: tree stage
------------------------------------

The top was rebuilt from the RTL of 934c6fb (53 clock gates, the band test in register
stages) with the flow of 59a547c, through ``make top-cts``, against timing views
written from the routed partition before its ECO (``build/pre_views``, the same
outline and pins as the final views). Placement and repair on 4 threads gave setup
-343.2 ps at SS, TNS -106.0 ns, 63,400 cells and 21.2% SLVT (``runs/place_top.rst``).

The first tree stage stopped on its constraints. The flow's scan_en multicycle (setup
10, hold 9) was counted in core cycles also at clk_lite's registers, which put their
hold requirement at 8.4 ns, and the stage's hold repair inserted 3,888 buffers in
chains onto scan_en (setup -2,765 ps). Commit 0a6f4a9 states the multicycle for each
clock, and the stage ran again from the same placement.

.. code-block:: text

   partitions 522.2 ps (view insertion 251.0 ps), clk registers 532.2 ps, clk_lite registers 522.9 ps
   worst setup slack -370.1 ps, total -119982.6 ps
   worst hold slack -1109.3 ps, total -644185.0 ps
   clk latency 238.1 ps (u_slice_pair/u_pair0_even/u_macro/clk) to 708.0 ps
   (u_annotate/bk_data[216]), skew 469.9 ps; 14,196 hold buffers inserted (RSZ-0064)

The trunk and the clk_lite balance work as intended: the partitions' clock pins, the
hub and the strip registers arrive at 521 to 535 ps, and clk_lite was brought from 349
to 526 ps in eight steps. The skew comes from the 53 clock gates, which the stage gives
trees of their own below the strip and hub taps. Those trees are not balanced against
the free registers, so gated registers arrive up to 215 ps after them, and the slice
memories, hung on strip leaves, arrive about 290 ps before them. Hold repair then
cannot close 470 ps of skew, and setup also loses. The partition met the same problem
by letting the tree builder balance its gated branches from the clock port
(``runs/route_partition.rst``); the top's stage needs the same, with the gates as
sinks of the strip and hub trees and the slice memories' pins balanced to them. The top
was not routed in this rebuild, and ``signoff/pending`` keeps its figures.

Tree stage with balanced gated branches
---------------------------------------

``cts.tcl`` was reworked and run against a stand-in view of the partition's post-tree
database, RTL 934c6fb netlist (``build/top-cts/stand_in``, placed and repaired on 4
threads without a new synthesis: setup -292.3 ps, 63,304 cells, 21.3% SLVT). That view
gives the partition a mean insertion of 317.8 ps at SS and 231.7 ps at FF, against
251.0 ps from the views of the run above, so the partitions' branch arrives at 588 ps
before any delay and every other branch is balanced to it. The stand-in rule stops on
this source: for a post-tree database ``raycore_stand_in.tcl`` returns at the top
level once its view is written, which openroad refuses outside a procedure, so the
rule fails after the FF view, and both views were written with the script sourced
from another one.

The slice memories arrived early because of the builder, not the trunk. For each
listed region net it puts the clock gates on a shallow tree of their own
(``CTS-0011 Clock net "clk_strip" for macros has 38 sinks``, beside ``clk_strip_regs``
for 3,665 registers; 13 gates on the hub, 2 on ``clk_lite``), whose leaves arrive 120
to 160 ps before the register leaves. The old leaf search took any buffer that drove
a sink of ``clk``, gates included, so a slice could be hung on a gate leaf. Each
slice now gets a BUFx12f beside its clock pin, fed from the net above the nearest
leaf that drives flops, and the four arrive at 602 to 619 ps at SS, with the strip's
free flops at 609 ps.

Before any move the gated branches lay -99 to +134 ps from the free flops of their
region (``u_annotate/u_beat_gate``, 293 flops over 240 um, the latest). Each gate's
clock pin now moves to the clock net whose load nearest the gate, within 60 um,
arrives early or late by that offset, with 0.2 ps/um for the stub and 5 ps for each
gate that joined the net in the same round. Gates left early get BUFx4 chains, and
buffers of the gate trees left without loads are removed. The branch heads take
their whole chain at once (``clk_lite`` went from 237 to 584 ps in one step, where
the loop of one buffer a step took eleven), and are balanced again after each
legalization, which spread the stacked chains and added up to 42 ps. The partitions'
head is delayed with a trunk buffer: in the first run one BUFx4 on their four pins
added 102 ps and 259 ps of slew, and that run was stopped in its setup repair.

.. code-block:: text

   [INFO FLW-0725] gated branches 53, -98.9 to +133.5 ps from the free flops of their region
   [INFO FLW-0725] gated branches 53, -11.3 to +76.7 ps from the free flops of their region
   [INFO FLW-0726] 55 clock gate moves, 0 of them behind a buffer off a trunk, 49 delay buffers on gated branches.
   [INFO FLW-0721] clock branches (ps): partitions 611.1 strip 609.3 hub 607.0 lite 626.8
   clk slow: latency 527.7 to 707.8 ps, spread 180.1 ps
   clock pin slew at most 128.2 ps (u_core0/clk)

After the post-tree repair (``build/top-cts/stand_in/reports/cts.rpt``):

.. code-block:: text

   clk slow: latency 526.7 to 705.2 ps, spread 178.4 ps
   clk slow slice macros: 4 pins, min 600.4 (u_slice_pair/u_pair1_even/u_macro/clk) mean 607.6 max 616.6 ps
   gated branches 53, -22.3 to +75.0 ps from the free flops of their region (free flops strip 607.1, hub 605.3, lite 625.8 ps)
   clock pin slew at most 108.7 ps (u_annotate/bk_data[169]$_DFF_P_/CLK)
   worst setup slack -189.6 ps, total -66425.8 ps
   worst hold slack -1166.3 ps, total -651481.2 ps
   11708 hold buffers

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Before (views of the routed partition)
     - After (stand-in of its post-tree database)
   * - clk latency, top registers and slice memories
     - 238.1 to 708.0 ps
     - 526.7 to 705.2 ps
   * - slice memories
     - down to 238.1 ps
     - 600.4 to 616.6 ps
   * - gated branches against the free flops
     - up to 215 ps late
     - -22.3 to +75.0 ps
   * - branch means (partitions, strip, hub, clk_lite)
     - 521 to 535 ps
     - 605 to 626 ps
   * - worst setup slack
     - -370.1 ps
     - -189.6 ps
   * - worst hold slack
     - -1,109.3 ps
     - -1,166.3 ps
   * - hold buffers
     - 14,196
     - 11,708

The gated branches no longer set the skew. What remains is the strip's own register
tree: its free flops alone range from 526.7 to 705.2 ps, every gated branch's mean
lies inside that range, and the latest register (``u_dispatch/band_point_q[25]``) is
one of those free flops. The latest gated branches are
``u_annotate/u_descriptors`` (+75 ps, 19 flops each in the vertical channel): moved up
the hub tree with 60 um stubs, they were predicted within 6 ps and came about 70 ps
late, since the stub's slew slows the x1 gate itself, which the 0.2 ps/um estimate
leaves out. ``clk_lite`` ends 20 ps after ``clk``, from its chain's spreading at the
last legalization. The worst hold slack is a scan_en path to a clk_lite register's
scan-enable pin (``u_lite_regs/opacity[3]``, required at the clk_lite edge of
3,748 ps), so the multicycle there still needs a look; between registers the worst
hold is -29.0 ps, and from the other inputs -48.8 ps. The clock pin slew of 108.7 ps
at a flop of ``u_annotate/u_beat_gate`` is over the 60 ps limit, and the partitions'
clock pins had 128 ps before the repair (101 to 108 ps in a trial of the unchanged
stage, from the last trunk buffer).
Mean insertion is 609 ps with this stand-in, over the 595 ps limit, because its view
gives the partition 67 ps more than the routed views did.

Not checked: the flat clock latency (``make clock-latency``), routing, sign-off, and
the stage against the routed partition's views. The strip tree's spread, the
descriptor gates and the clock pin slew are open.

Tree stage with the strip split around the slice memories
---------------------------------------------------------

The stage was run on the placed top of RTL 026341b, against a stand-in view of the
partition's post-tree database (``build/top-rtl/repair.odb``, copied to
``build/top-cts2`` and run directly on 4 threads). Unchanged (run 1), the stage gives
clk latencies of 511.2 to 717.4 ps at SS, and the strip's free flops alone 511.2 to
679.9 ps. The hold check from scan_en is gone: the worst hold slack is +2.0 ps.

The strip's spread comes from the builder's tree over it. The slice memories fill the
middle of the strip, and the builder moves the branch points that fall on them: in
run 1 the 15 buffers of the tree's first four levels all stand within x 51 to 172 um
and y 139 to 168 um, about the gap between the slice rows and the channel east of it,
and the 16 nets of the last level run up to 180 um to their leaves, with up to 100 ps
of slew. The leaves then arrive by their distance from that knot: those beside it at
510 to 585 ps, those in the strip's north-west corner at 593 to 678 ps. Neither the
tap nor the chains at the branch head cause it, since the builder moves the tree's
root to the middle of the strip wherever the tap stands, and a chain at the head
delays every leaf alike. ``cts.tcl`` now splits the strip's flops into the free areas
around the memories (south 804, east 578, middle 257 and north 2,113), each with a
tree of its own that is reached from the strip tap by BUFx12f repeaters every 60 um
and balanced as a branch of its own. The strip's 38 clock gates get one more tree from
the strip tap, ahead of the parts' delay chains. The partitions' pins (17 fF each in
this view) had 82 to 99 ps of slew from one buffer; each now has a trunk buffer of its
own outside the partition's edge. A flop that the builder's clusters put more than
40 um from its leaf moves to the nearest leaf of its tree (24 flops).

.. code-block:: text

   [INFO FLW-0728] 804 strip sinks in the south part, 2 repeaters from the strip tap.
   [INFO FLW-0721] clock branches (ps): partitions 598.8 strip_east 603.3 strip_south 592.9 strip_north 599.0 strip_middle 596.3 hub 601.8 lite 613.7

After the post-tree repair of run 5 (``build/top-cts2/reports/cts.rpt``):

.. code-block:: text

   clk slow: latency 527.9 to 705.7 ps, spread 177.8 ps
   clk_lite slow: latency 600.6 to 719.5 ps, spread 119.0 ps
   gated branches 53, -13.8 to +96.6 ps from the free flops of their region (free flops strip 595.1, hub 600.1, lite 612.4 ps)
   clock pin slew at most 307.4 ps (u_propagate/u_means/entry[825]$_DFF_P_/CLK)
   worst setup slack -199.9 ps, total -9612.2 ps
   worst hold slack 3.1 ps, total 0.0 ps

Three runs failed on the way. Run 2 also turned off the builder's obstruction
handling, and the gates, free to join any net, went onto the BUFx4 chains at the
parts' heads, ten to a net; that held back whole parts by up to 150 ps, and the last
balance raised every branch to 739 ps. The parts' repeaters, the chains and the
partitions' nets now take no gate, and the obstruction handling is back. Run 3 added
``repair_clock_nets`` for the far flops below, and those went to 893 ps. In run 4 the
strip's gates still hung on the parts' trees, behind their repeaters and chains:
clocked at 555 ps, the u_means, window and write gates' branches came 110 to 164 ps
after the free flops, which moving a gate cannot mend. Runs 2 and 3 were stopped in
their repair.

Two causes remain. Some u_means entries stand 180 um north of their gate's other
flops, with no leaf of their gate's tree near them: ``entry[825]`` is the latest clock
pin and has 307 ps of slew. That wants the placement to keep those entries beside their
gate. And with the chains closed to gates, ``u_lite_regs/u_control_gate`` stays
+97 ps late (in run 1 it moved onto ``clk_lite_delay_2``), and clk_lite's registers
spread 119 ps against 42; a chain net could take a single gate behind a buffer of its
own. Without it the strip's and hub's gated branches lie -13.8 to +49.1 ps from their
free flops, the latest being ``u_annotate/u_beat_gate``. The descriptor gates' +75 ps
did not recur on this placement: in run 1 their branches lie -9.5 to +0.8 ps from the
hub's free flops without a move. A gate taken more than 20 um from its net's nearest
load now gets a BUFx12f beside it (11 of the 16 moves in run 5), but no descriptor gate
needed a move, so that case stays untested.

.. list-table::
   :header-rows: 1

   * - Figure (SS after the repair, unless named)
     - Run 1, stage unchanged
     - Run 5, strip split
   * - clk latency, top registers and slice memories
     - 511.2 to 717.4 ps
     - 527.9 to 705.7 ps
   * - strip's free flops
     - 511.2 to 679.9 ps
     - 573.3 to 612.6 ps
   * - clk registers' mean
     - 611.3 ps
     - 596.4 ps
   * - slice memories
     - 583.3 to 630.4 ps
     - 595.7 to 608.7 ps
   * - gated branches against the free flops
     - -14.8 to +33.8 ps
     - -13.8 to +96.6 ps
   * - clk_lite latency
     - 598.5 to 640.2 ps
     - 600.6 to 719.5 ps
   * - clock pin slew, worst flop
     - 355.2 ps
     - 307.4 ps
   * - partitions' clock pin slew
     - 82 to 99 ps
     - 23 ps
   * - worst setup slack (total)
     - -182.3 ps (-12,506 ps)
     - -199.9 ps (-9,612 ps)
   * - worst hold slack
     - +2.0 ps
     - +3.1 ps
   * - hold buffers
     - 13,398
     - 11,331

Not checked: the flat clock latency (``make clock-latency``), routing, sign-off, the
stage against the routed partition's views, and the fast corner beyond the report's
latencies (clk 326.1 to 453.8 ps in run 5, against 319.7 to 480.4 ps). The clock pin
slew, clk_lite's control gate and the skew from the far u_means entries are open.

Tree stage against the routed partition
---------------------------------------

``make top-cts`` at 688b4e9 ran the tree stage of e9290ff on the top placed against
the routed partition's views (``runs/place_top.rst``, -19.8 ps). The figures below
are those the stage prints after the tree and its balancing, before its setup and
hold repair, and then its final report (``build/top/reports/cts.rpt``).

.. code-block:: text

   [INFO FLW-0726] 40 clock gate moves, 22 of them behind a buffer of their own, 87 delay buffers on gated branches.
   clk slow registers: 9654 pins, min 509.1 mean 542.2 max 564.4 ps
   clk slow slice macros: 4 pins, min 555.2 mean 560.8 max 563.5 ps
   clk slow partitions: 4 pins, min 543.0 mean 544.3 max 545.5 ps
   clk slow: latency 509.1 to 564.4 ps, spread 55.3 ps
   clk_lite slow registers: 709 pins, min 548.9 mean 662.7 max 673.8 ps
   gated branches 53, -12.5 to +118.1 ps from the free flops of their region
   clock pin slew at most 63.2 ps (u_control/refresh_blur[6]$_DFF_P_/CLK)

After the stage's repair:

.. code-block:: text

   clk slow: latency 505.8 to 562.2 ps, spread 56.4 ps
   clk_lite slow: latency 548.0 to 671.6 ps, spread 123.6 ps
   gated branches 53, -15.7 to +116.6 ps from the free flops of their region
   clock pin slew at most 63.0 ps (u_control/refresh_blur[6]$_DFF_P_/CLK)
   worst setup slack -69.1 ps, total -1048.2 ps
   worst hold slack 6.3 ps, total 0.0 ps
   8118 hold buffers

On this placement ``clk`` spreads 55.3 ps at SS and 55.6 ps at FF, inside the 100 ps
limit, with the slice memories and the partitions among the registers. The far
``u_means`` flops of the stand-in placement are not among the latest here. Two items
remain. ``clk_lite``'s gated registers arrive about 120 ps after its free ones and
after ``clk`` (mean 662.7 ps), which is the control gate's delay that the stage no
longer balances (the regression named in the section above). One clock pin is 3 ps
over the 60 ps slew limit. Setup after the stage is -69.1 ps against -19.8 ps after
placement, and hold meets with 8,118 hold buffers. The paths were not read before
this record.

clk_lite gates on their delay chain (5d4307f)
---------------------------------------------

The control gate's 658 registers came late because its clock pin sat on a leaf of
the lite tree, and no earlier net lay near it: the chain that delays the lite tree to
the target was barred to gates. The stage now lets a late clk_lite gate tap that chain
behind a buffer of its own. ``make top-cts`` on the same placement:

.. code-block:: text

   gate u_lite_regs/u_read_gate/u_cell +56.4 ps: from clknet_1_1__leaf_clk_lite_trunk_4 to clk_lite_delay_1, +4.2 ps expected
   gate u_lite_regs/u_control_gate/u_cell +118.1 ps: from clknet_1_0__leaf_clk_lite_trunk_4 to clk_lite_delay_3, +3.7 ps expected
   clk_lite slow: latency 552.6 to 569.7 ps, spread 17.1 ps
   gated branches 53, -15.7 to +18.6 ps from the free flops of their region
   worst setup slack -69.1 ps, total -1043.7 ps
   worst hold slack 6.3 ps, total 0.0 ps
   8545 hold buffers

The worst setup path (``u_control/frame_axis[1]`` to ``u_dispatch/u_footprint/far_c[25]``)
has 889 ps of logic and wire and loses 90 ps to clock skew: the launch clock arrives at
588.9 ps and the capture clock at 498.8 ps at SS, with 22.2 ps of reconvergence
credit, since the 5% late and early derates count on 540 ps of insertion.

Global route of that database (stopped)
---------------------------------------

``make top-route`` on this database needed 50 extra iterations to reach zero overflow.
A probe with three iterations read 40,199 overflows, 13,293 of them inside the west
partitions at capacity 0: nets from the strip to cells in the vertical channels, which
the top can cross only through the horizontal channel, since the partitions hold M1
to M6 and M7 runs north-south. The worst were the memory unit's read data into the
annotation unit's ``bk_data`` registers, placed at x = 294 to 297 um in the south
vertical channel, level with the memory unit at x = 111 um. The run was stopped at its
repair after the route (usage 23.9% against 18.5% after three iterations).

Rebuild with the vertical channels kept (fab5b3c to e079756)
------------------------------------------------------------

Global placement now has soft blockages over both vertical channels beyond 10 um of
the horizontal channel (every partition pin lies at the hub). ``make top-cts`` from
global placement:

.. code-block:: text

   placement and repair: worst setup -13.1 ps, TNS -35.7 ps, 65,249 cells, 19.5% SLVT
   clk slow: latency 506.3 to 617.2 ps, spread 110.9 ps
   clk_lite slow: latency 531.3 to 547.1 ps, spread 15.9 ps
   gated branches 54, -27.8 to +67.9 ps from the free flops of their region
   clock pin slew at most 607.8 ps (u_annotate/bk_brick[13]$_SDFF_PN0_/CLK)
   worst setup slack -27.4 ps, total -189.5 ps
   worst hold slack 2.4 ps, total 0.0 ps
   9587 hold buffers

The 607.8 ps clock slew and the top of the clk spread come from a clock gate that the
stage's setup repair cloned after the trees were built: ``clone_1_u_annotate/u_beat_gate``
drove 37 registers in the channel east of the hub with no tree. The 54th gate is a
clone that the placement repair made before the tree, which got a tree of its own.
The global-route stage now gives each late clone a tree of its own (e079756), and
its repairs and the ECO's clone no gate; the tree stage itself was not run again.

Global route that did not converge, and its cause (c70e385 to 78c6ed9)
----------------------------------------------------------------------

The top of c70e385, rebuilt from an empty ``build/`` against the partition above,
repeated the earlier figures exactly: placement and repair -13.1 ps, TNS -35.7 ps,
65,249 cells; tree stage setup -27.4 ps, hold +2.4 ps, 9,587 hold buffers; useful skew
-34.0 ps. Its global route did not converge: after 50 extra iterations the router took
the non-default rule off ``clk_hub`` (GRT-0273) and began 50 more, after 100 off
``clk_hub_regs``, and it was stopped in its fourth round of 50 after about 2 h 40 min.

A probe of three iterations on the tree stage's database (``global_route
-allow_congestion``, kept outside the flow) read 14,060 overflows, 7,580 on M2, and
11,460 of them at capacity 0, that is inside a partition. They lay in the 20 um bins of
x = 240 to 300 um and y = 100 to 180 um: around the hub corners of the two west
partitions, whose 342 pins face the horizontal channel along their last 57 um
(x = 238.7 to 296 um). The soft blockage that keeps the west channel for the brick bus
ended 20 um west of the hub, at x = 276 um, so it also lay over those pins. Global
placement therefore put 1,110 of the hub's 2,399 cells (the per-leg brick-bus
registers among them) at x = 280 to 320 um and only 239 at x = 240 to 280 um: the west
legs' registers sat east of their pins, and each of their 586 outputs ran back west
along the channel beside the 293-bit bus that feeds them.

The blockage now ends 2 um west of the west partitions' first pin, found from their
pins (x = 236.7 um, ``FLW-0744``). Global placement then puts 700 hub cells at x = 240
to 280 um. Placement and repair gave -13.1 ps, TNS -30.9 ps, 64,911 cells, 19.6% SLVT;
the tree stage -59.6 ps (clk 480.3 to 596.9 ps at SS, clock pin slew at most 84.4 ps at
``u_control/refresh_ramp[5]``, hold +6.4 ps with 9,305 hold buffers), and useful skew
took setup to -6.8 ps (45 and 8 registers, 32 buffers). Global route then converged in
34 extra iterations and 13 min, with no overflow and 20.5% usage. The stage then
stopped in legalization after ``repair_design`` (DPL-0036 on 11 ``wire*`` buffers):
it puts a buffer on a long net at its Steiner point, over a partition and beyond the
legalizer's reach of about 27 um. Such cells are now moved just outside the nearest
edge of their partition before each legalization (``pull_off_partitions``,
``FLW-0745``), and the stage ran again from the tree stage's database.

Global route with the repairs ahead of it, and without the layer reduction (3e0b114)
-----------------------------------------------------------------------------------

The rerun from the tree stage's database of 78c6ed9 stopped again with DPL-0036 on the
same 11 ``wire*`` buffers, in the ``repair_design`` call itself: on global-route
parasitics it legalizes its own buffers as it inserts them, before
``pull_off_partitions`` can move them. Slew, load and hold are now repaired on
placement parasitics, the cells over a partition moved off it, and the design legalized
before the only global route of the stage (4 slew buffers in 8 nets, 32 hold buffers,
3 cells moved off the partitions, no placement failure).

That global route reached zero overflow after 34 extra iterations (14 min 43 s), but
by detours: 992 mm of route, 20.4% of the resources, and on its parasitics setup read
-4,703 ps at ``u_pixel_merge/px_ready``, whose nets in the channel took 1 mm of route
between cells 90 um apart. The guides of 551 nets were over 100 um longer than their
half-perimeter, all of them nets of the channel between x = 235 and 395 um, y = 148 and
156 um: the hub's brick-bus nets, each feeding the four leg registers of one bit (two
near the west partitions' pins at x = 250 to 260 um, two near the east ones at 345 to
365 um), and the pixel merge's. A count of the nets whose pins lie on both sides of a
vertical line through the channel gave 329 at x = 200 um, 559 at x = 280 um, 531 at
x = 300 um and 204 at x = 400 um. The 0.10 layer reduction took 14.9% off M2 and 16.4%
off M4, and the router then found room for those nets only around the partitions.

Two probes routed the same database (``build/tmp``, outside the flow) with other
reductions. With none on any layer the router converged after 12 extra iterations in
2 min 46 s, at 882 mm and 15.4% usage, with setup -43.2 ps on its parasitics; with
0.10 kept on M2 alone it was still iterating after 17 and was stopped. The stage now
sets no reduction (3e0b114), and its run gave the same figures as the probe:

.. code-block:: text

   useful skew: 48 capturing registers delayed by 30 buffers in 18 chains, then 1 by 1
   after useful skew: setup -6.7 ps, total -30.3 ps, hold -33.3 ps (placement parasitics)
   Total 8320469 1283240 15.42% 0 / 0 / 0      (12 extra iterations, 3 min 0 s)
   Total wirelength: 881576 um
   worst setup slack -43.2 ps, total -2544.1 ps (global-route parasitics, SS)
   worst hold slack -8.0 ps, total -25.0 ps

The worst setup path is ``u_control/frame_axis[0]`` to ``u_dispatch/slab_near[16]``
(launch clock 609.9 ps, a 40-load buffer and a chain of eight OR gates in the
dispatcher), left to the ECO stage on the extracted layout. The stage also splits
clock leaves whose clock pin slew exceeds 50 ps: 3 leaves, 35 loads, worst clock pin
slew 81.3 ps to 47.2 ps on placement parasitics (``u_control/refresh_ramp[5]``).

Detailed route that stalled (3e0b114)
-------------------------------------

``make top-route`` on that global route ran on twelve threads (peak 27.9 GB). The
violations after each iteration were:

.. code-block:: text

   iteration   0      1     2     3     4    5    6    7    8    9   10
   violations  39785  9766  7745  1835  1117 847  757  705  688  677  557

The first pass took 17 min 37 s, and from the sixth iteration on each took about
10 min while the count fell by 10 to 120. The f7adc7b route fell from 23,222 to 5 in
six iterations. The run was stopped after 1 h 53 min, at the start of iteration 11,
since it could not reach an ECO stage and a sign-off run within the session; it wrote no
database and no violation report. The stage now writes the router's report after every
iteration (``-drc_report_iter_step 1``), and was started again from the same global
route to show where the remaining violations lie. The rerun repeated the counts exactly (39,785, 9,766, 7,745 and 1,835 after
iterations 0 to 3, twelve threads).

CI on a clean clone of 3e0b114 passed (``.ci/run``, EXIT 0) in 26 min 51 s, beside
this detailed route on twelve threads.

Where the violations lie (3eed3fa)
----------------------------------

The rerun's report after iteration 3 (``build/top/reports/route_drc.rpt-3.rpt``, read
with a probe script kept outside the flow) holds 1,835 violations. By kind: end-of-line
keep-out 642 (M4 278, M2 243, M3 121), shorts 501 (M2 205, M4 174, M3 122), metal
spacing 254, end-of-line spacing 151, cut spacing on V3 64, and 88 to be checked again.
VDD or VSS is named as a source 241 times, at the cells' rails and pins.

By place, in 20 um bins:

.. code-block:: text

   x 280-300, y 140-160   1,026   the hub corner of the horizontal channel
   x 260-280, y 140-160     195
   x 240-260, y 140-160      41
   x  40- 60, y 120-140     231   between the slice memory columns
   x  40- 60, y 140-160      76
   x  60- 80, y 240-260      72   control registers under the north edge
   everything else          194

In 5 um bins at least 1,146 of them lie at x = 270 to 295 um, y = 145 to 160 um, and
x = 270 to 300 um, y = 140 to 165 um holds 452 on M4, 441 on M2 and 191 on M3: the end of the horizontal channel beside the west partitions'
north-east and south-east corners, where their last pins (to x = 296 um) meet the hub's
leg registers and every bus of the channel turns into the vertical channel. After
iteration 1 that corner held 1,187 of 9,766 and the slice memories' gap 1,327; the gap
mostly cleared and the corner did not. The global route, with no reduction on any layer,
filled that corner's M2 and M4 to their capacity, and the detailed router cannot fit the
wires beside the cells' pins there.

A fix at that cause, not yet run: keep the global reduction off the channel as a whole,
where 0.10 forced detours, and reserve tracks only at the hub corner and in the slice
memories' gap (``set_global_routing_region_adjustment`` on those boxes), and lower the
cell density at the hub corner (a partial placement blockage over x = 270 to 303 um of
the channel), so that the leg registers and the pixel merge spread east and west of the
corner. Each is judged at global route by the router's overflow and by an early iteration's
report, before a full detailed route.

The rerun went on to 1,117, 847, 757 and 705 after iterations 4 to 7, again equal to the
first route, and was then stopped; it wrote no database. After iteration 7, 686 of the
705 violations lie in the bin x = 280 to 300 um, y = 140 to 160 um, and only 19
elsewhere (11 at x = 260 to 280 um, 8 in the slice memories' gap and beside it). They
are M4 end-of-line keep-out 139, M2 shorts 136, M4 shorts 90, M2 end-of-line keep-out
69 and fewer of other kinds; the nets named most often are the hub's brick-bus legs
(``bk_data``, ``bk_brick``, ``bk_row``), repair buffers' nets of the channel, and the
partition ``u_core0`` itself, that is its pins at that corner.

Hub leg registers at their pins (3dec909)
-----------------------------------------

A probe of the global route of 3e0b114 (route guides read from its database, scripts kept
outside the flow) counted 590 nets crossing x = 286 um inside the horizontal channel, with
guides for 303 nets on M2, 249 on M4 and 167 on M6 there: the channel's horizontal tracks
at that corner were full. 150 of the 590 were the outputs of the west legs' brick-bus
registers (their output inverters) running back west to their pins. On the first global
placement of that flow, 378 of the west legs' 588 registers lay more than 4 um east of
their partition pins, 80 of them more than 16 um: the rows beside the west partitions' pins
were 60% to 78% full and the channel's soft blockage ended 2 um before the first pin, so
they spilled into the hub corner. Of the cells at x = 278 to 294 um in the channel, 133
were scan flops of the hub legs, 133 their output inverters and 116 hold buffers, most of
those on the flops' scan inputs.

The global placement stage now moves every hub leg register that lies more than 2 um
beyond its pin, with its output inverter, to stop at the pin (451 of 1,176), and the
detailed placement legalizes them among their neighbours (largest move 37.2 um, average
0.3 um); the west channel's soft blockage ends 20 um before the pins. A second global
placement around the moved registers, held in place, was tried first: it took 83 other leg
registers and some of u_annotate's brick-bus source registers to the far side of the hub
(sources up to x = 470 um), the tree of their clock gate then reached one of them 195.6 ps
after the other registers, and the tree stage inserted 12,610 hold buffers and left -274.3
ps of hold. It was stopped at its global route.

Figures of the flow of 3dec909 (four threads):

.. code-block:: text

   stage          setup (ps)  TNS (ns)  hold (ps)  other
   repair             -5.0     -0.009       -      64,805 cells, SLVT 19.5%
   tree              -48.2     -0.626      +5.7    clk 513.5-591.8 ps at SS (78.3 ps), 9,996 hold buffers
   global route      -65.5     -2.103     -22.1    0 overflow after 12 extra iterations, 877.6 mm

   nets crossing the channel at x = 286 um   506 (was 590); guides M2 260, M4 188, M6 144
   nets crossing the channel at x = 270 um   554; guides M2 298, M4 255, M6 166

The legs now sit at x = 230 to 290 um (west) and 300 to 440 um (east), and the hub corner
(x = 285 to 295 um in the channel's rows) is 6% to 38% full. The busiest crossing has moved
west to x = 270 um, beside the densest rows (86% to 92% at x = 255 to 270 um), where the
brick bus to the east legs and the west legs' own wiring share the channel; that crossing
carries as many guides as the corner did.

Its detailed route (twelve threads) ended iteration 0 with 38,355 violations, against
39,785 in the flow of 3e0b114, and was cut off in iteration 1 when the machine stopped;
the build folder did not survive, so both levels are rebuilt from these scripts.

Delay cells for hold (b4961e2)
------------------------------

The tree stage's hold repair (margin 10 ps) and the global-route stage's (margin 5 ps)
now take the kit's RVT delay cells HB1xp67 to HB4xp67 as well as its buffers; the
platform bars every ``xp`` cell, these too. Both flows were first run side by side on the
stand-in partition written from the partition's placed database (``make
top-stand-in-...``, outside the build folder of record): with buffers alone the tree
stage's hold repair stopped at 14,633 buffers with RSZ-0060 (maximum buffer count) and
the stage failed; with the delay cells it met hold (+4.0 ps) with 6,093 cells. On that
stand-in the global route then crossed x = 270 um in the channel with guides for 214
nets on M2, 239 on M4 and 135 on M6.

The top was then rebuilt from an empty build folder against the routed partition's
views (the byte-identical rebuild above), with four threads to global route:

.. code-block:: text

   stage          setup (ps)  TNS (ns)  hold (ps)  other
   repair             -5.0     -0.009       -      64,805 cells (placement identical to 3dec909)
   tree              -49.1     -0.722      +6.9    5,070 hold cells (9,996 buffers at 3dec909)
                                                   clk 513.6-591.8 ps at SS (78.2 ps), partitions 535.9-538.2
   useful skew       -40.1     -0.101     -13.6    32 registers, 22 buffers in 17 chains
   global route      -57.9     -2.456     -19.4    0 overflow after 12 extra iterations, 868.3 mm

   route guides crossing the channel (nets per layer)
   x = 270 um   M2 209  M4 209  M6 159   (3dec909: M2 298, M4 255, M6 166)
   x = 286 um   M2 188  M4 189  M6 147   (3dec909: M2 260, M4 188, M6 144)

The global-routed database holds 4,327 cells named as hold repair's, all HB4xp67. The rows of the
channel at x = 255 to 275 um are 57% to 62% full over the channel's whole height after
the tree stage (area of cells over the bin's area, a probe of the tree stage's
database), of which the hold cells take 4.0% to 6.4% of the area, in 23 to 37 cells a
5 um bin.

Its detailed route (twelve threads, started at 01:50 on the machine's clock) reported
37,801; 8,619; 7,393; 2,042; 1,626; 1,468; 1,273; 1,240; 1,210 and 1,116 violations
after iterations 0 to 9, against 38,355 and 39,785 after iteration 0 and 1,835 after iteration 3
in the earlier flows. Every violation after iteration 8 lies in the horizontal channel
between x = 230 and 350 um: 997 at x = 260 to 270 um, 180 at x = 300 to 310 um
(``route_drc.rpt-8.rpt``), M4 and M2 end-of-line keep-out and shorts first, on the
brick-bus repeaters' nets, the hub legs' register-to-inverter nets (``u_hub/_N_``) and
their inverter-to-pin nets (top-level ``bk_data[N]``). The busiest guide count is at
x = 267 um: of the 590 nets whose M2, M4 or M6 guides cross it, 317 are driven by top-level
repeaters and hold cells, 69 are leg register-to-inverter nets, 53 leg inverter-to-pin
nets (legs that the legalizer moved along the channel away from their pins), 66 the
west partitions' pixel buffers' nets and 44 the annotation unit's ``note_data``.

The violations also follow the top grid's M5 straps: 627 of the 1,210 lie within 0.9 um
of a VDD-VSS strap pair, a third of the channel's length. Each strap drops a via stack
(VIA23, VIA34, VIA45, with an M3 pad) onto every rail of its net, and the VSS strap
stood 0.192 um from the VDD strap, so at each pair every rail of the channel, one every
0.27 um, had an M4 pad 0.046 um tall within 0.2 um in x: each pad lies between two M4
tracks (pitch 0.048 um) and overlaps both. At a strap pair 36% of the channel's 248 M4
tracks are blocked (159 left), while the global route, which sees the pads only as a
share of a routing cell's capacity, put 209 nets on M4 across x = 267 um. This route was
stopped in iteration 10, at 1 h 39 min, to give the machine to the run below.

VSS straps half a pitch from the VDD straps (358673f)
-----------------------------------------------------

The top grid's M5 VSS strap now stands 2.688 um from the VDD strap (56 M5 tracks, half
the 5.4 um pitch) instead of 0.192 um. Each strap then blocks the M4 tracks of half the
channel's rails, 203 of 248 tracks left, and every rail is still fed every 5.4 um. To
judge it within the session, the grid of the tree-stage database of b4961e2 was removed
and rebuilt by the new ``pdn.tcl`` (a scratch folder outside the build folder of record;
the placement and the trees do not read the M5 straps), and the global-route and
detailed-route stages were run on it with the committed scripts at the same thread
counts:

.. code-block:: text

   detailed route after iteration      0        1       2       3
   grid of b4961e2                 37,801    8,619   7,393   2,042
   VSS strap apart                 37,001    8,444   6,775   1,793

   after iteration 3 in the horizontal channel, x = 230 to 350 um
   grid of b4961e2    1,770, of which 1,195 at x = 260 to 270 and 376 at 300 to 310
   VSS strap apart    1,581, of which 1,063 at x = 260 to 270 and 337 at 300 to 310

   global route       0 overflow after 13 extra iterations; setup -40.5 ps, hold -19.9 ps

   after iterations 4 to 12
   grid of b4961e2    1,626  1,468  1,273  1,240  1,210  1,116  (stopped)
   VSS strap apart    1,340  1,247  1,140  1,090  1,015    901    713    638    535

The change takes 12% of the violations after iteration 3, and the hub's slice at x = 260
to 270 um still holds two thirds of them then; later iterations (below) fall by about
100 each where the grid of b4961e2 stalled, so the pads were one cause, and that slice
stays the hardest place. It holds the west partitions' ``bk_data`` pins 77 to 139, and
there the channel's rows are 57% to 62% full over its whole height, the fullest of the
channel; across x = 267 um the global route has 590 nets on M2, M4 and M6, 122 of them
hub legs' own nets that the legalizer moved along the channel away from their pins
(``u_hub/_N_`` and top-level ``bk_data[N]``), and 40 buffers of the placement's timing
repair and wire repair stand in that 7 um, beside 110 leg inverters and 49 hold cells.
Fewer cells there (the bus repeaters and the west pixel buffers placed west of x = 240
um) and legs spread over a longer stretch of the channel are the next changes to judge;
the IR drop of the new grid has not been measured.

That route, in the scratch folder, was stopped after iteration 12 to land this work,
with 713, 638 and 535 violations after iterations 10 to 12: about 100 fewer an
iteration, where the grid of b4961e2 had stalled near 1,100. It has not been taken to
its end, and the top's flow of record has not been rerun with the new grid.

Flow of record with the split straps (358673f)
----------------------------------------------

``make top-views`` reran the top from the grid stage with the flow of 358673f (four
threads to the global route, twelve for the detailed route). The grid changes the
global placement's congestion estimate, so the placement differs from that of
b4961e2:

.. code-block:: text

   repair            setup -22.9 ps, TNS -68.6 ps, 64,846 cells, SLVT 19.7%
   tree stage        4,969 hold cells, hold +2.5 ps, setup -55.0 ps
                     clk registers 516.7 to 610.5 ps at SS, partitions 535.6 to 537.9 ps,
                     slice memories 546.8 to 555.2 ps, clk_lite 551.3 to 570.2 ps
   global route      0 overflow after 13 extra iterations, 865.2 mm;
                     setup -36.8 ps, hold -20.4 ps on its parasitics
   detailed route    37,949; 9,419; 7,553; 2,848; 2,477; 2,344; 2,294; 2,234; 2,213
                     (iterations 0 to 8, stopped)

After iteration 3, 2,393 of the 2,848 violations lay in x = 260 to 280, y = 140 to
160 um, most of them at x = 264 to 274 um and y = 146 to 156 um. The route stalled
there, at about 50 fewer an iteration.

In that slice (x = 262 to 276 um of the channel) 115 of the 598 cells were HB4xp67
hold cells, and every one drove a hub leg register's scan input from another leg
register. The chains are stitched by location after global placement
(``scan_stitch.tcl``), before any tree exists, so neighbours in a chain hang on
different leaves; one such shift path, ``u_hub/bk_data[75]`` (leaf 6, 325.7 ps at FF)
to ``u_hub/bk_data[588]`` (leaf 21, 379.9 ps), had no slack without its HB4xp67 (+45.5
ps with it, on placement parasitics). Over the whole top, 3,686 of the 4,320 hold
cells after the global-route stage drove scan inputs (888 on ``u_propagate/u_means``,
454 on the hub legs). Across x = 267 um the global route put 242, 251 and 163 nets on
M2, M4 and M6 of the channel; the brick bus from ``u_annotate`` to the legs (294 nets)
is the largest share, and the channel is the only way from the strip to the east
partitions.

Scan chains reordered after the trees (cc35b3c, 4bfb975)
--------------------------------------------------------

``flow/top/scan_reorder.tcl`` reorders each top chain (8, 9 and 10) after the trees
are built and before the tree stage's hold repair. A chain keeps its flops, ports and
length (so its inversion count), and only the order inside windows of consecutive
flops changes. Each chain is traced again afterwards and must keep its length.

The first version (cc35b3c) grouped each window of 32 flops by leaf, latest leaf
first. Run on the repaired placement above, with the same scripts otherwise:

.. code-block:: text

   tree stage        3,031 hold cells (4,969), hold +4.0 ps, setup -69.5 ps
                     24 hold cells and 505 cells at x = 262 to 276 um of the channel
   placement wire    717.8 mm estimated after the stage (664.9 mm)
   global route      922.6 mm (865.2 mm); setup -81.1 ps, hold -24.1 ps
   detailed route    43,521; 11,859; 9,752; 3,741; 3,164 (iterations 0 to 4, stopped)

It took the hold cells out of the hub slice, but the chains crossed each window once
a leaf: chain 8's flop-to-flop distance went from 27.2 to 56.6 mm, and the violations
spread from the hub slice over x = 260 to 320 um (1,030, 1,060 and 1,112 in the 20 um
bins at 260, 280 and 300 after iteration 3).

The second version (4bfb975) makes each window a nearest-first path in which a flop
whose clock comes more than 2 ps after the current one counts as 3 um farther a ps.
Judged on the trees of the flow of 358673f (``scan_reorder_window`` on each chain as
traced, no change written), chain 8 gave:

.. code-block:: text

   order                        distance   shift paths capturing > 5 ps late   sum
   as stitched                   27.2 mm    601                                  12,017 ps
   windows of 32 by leaf         56.6 mm    141
   path, windows of 32, 1 um/ps  28.2 mm    297                                   4,744 ps
   path, windows of 64, 3 um/ps  31.5 mm    191                                   2,972 ps
   path, windows of 256, 3 um/ps 25.5 mm    116                                   1,605 ps
   path, windows of 512, 3 um/ps 23.7 mm     95                                   1,180 ps

and chain 9 the same within 5%. The flow of record takes windows of 512 at 3 um a ps.

The flow of record with it (4bfb975), from the tree stage on the same repaired
placement:

.. code-block:: text

   tree stage        3,652 hold cells (4,969 as stitched, 3,031 by leaf), hold +5.4 ps,
                     setup -58.1 ps; placement wire 653.1 mm after the stage (664.9 mm)
   global route      0 overflow after 12 extra iterations, 849.5 mm (865.2 mm);
                     setup -54.7 ps, TNS -1.45 ns, hold -20.9 ps on its parasitics
   hold cells        2,835 after the global-route stage, 2,195 of them on scan inputs
                     (4,320 and 3,686 as stitched)
   x = 262 to 276 um 536 cells, 55 of them hold cells (598 and 115 as stitched)

   nets whose M2 / M4 / M6 guides cross x in the channel
   x (um)                 262              267              272              280
   as stitched      179/213/146      242/251/163      217/239/160      185/189/148
   path of 512      156/194/144      194/209/146      164/203/151      177/197/148

The reorder fails the stage on a chain that it cannot trace: with the scan input of
the 1,001st flop of chain 9 disconnected in a copy of the repaired database, it
stopped with "scan chain 9 breaks after 1000 flops at net
u_propagate/u_window_below/_0007_".

Its detailed route (twelve threads) was clean after eight iterations:

.. code-block:: text

   detailed route    34,747; 6,642; 5,210; 231; 46; 9; 9; 0 (iterations 0 to 7)
                     1 h 01 min, peak 28.1 GB; 723.8 mm of wire, 819,012 vias
   after iteration 2 the 20 um bin at x = 260, y = 140 held 290 violations, against
   2,393 of the flow of 358673f after iteration 3
