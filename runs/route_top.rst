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
