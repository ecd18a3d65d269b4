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
