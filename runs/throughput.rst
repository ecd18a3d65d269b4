Throughput frame and brick walk
===============================

The workload run of the top testbench became the throughput frame of the
specification's throughput section: 2 x 2 super-tiles of the oblique view with 512
samples on every ray, no early ray termination, and a memory with 52 to 140 cycles of
read latency and ``rvalid`` low on 15% of the cycles. The earlier single super-tile
view with early termination became ``samples_per_cycle_deep`` and shares its run with
``diag111``, so the bench keeps its twelve runs. The figures below come from
``signoff run signoff/vre_top.toml --only design,bench`` (design and bench pass) at the
commits named, and the cycle accounting from the same bench built with
``tb/vre_cycle_account.sv`` added after ``tb/vre_top_tb.sv`` in the Verilator command
that the bench check logs in ``bench/build.log.cmd``.

Brick walk reads
----------------

The bench prints the dispatcher's brick read beats against the beats of the model's
walk. roll45 sent 26 bricks where the model's walk has 14. Six of them went to its
first super-tile, whose rays all lie beyond the volume's y = 0 face, and the others
added a row of bricks along y for core 3 and a column along x for cores 0 and 1.

Two causes in the footprint engine were found. A core whose footprint lay wholly
outside the volume along ``b`` or ``c`` was clamped onto brick 0 or 18 instead of
getting an empty range. The corner spread rounded each pixel step up to 1/16 voxel and
then scaled it by 30, which widened the footprint by up to two voxels. The engine now
sets the low bound past brick 18 for a footprint outside the volume, and scales the
spread at full precision before it rounds once.

::

   FIGURE brick_reads_roll45 1.8000        (before)
   FIGURE brick_reads_roll45 1.0000        (after)

rowmiss keeps 1.09 and the workload 1.01. The remaining bricks lie within the
quarter voxel of rounding slack that keeps every lower bound low and every upper bound
high, so they are left in.

Cycle accounting
----------------

Each core cycle of the workload's ``PERF_CYCLES`` window is charged to one cause at the
core's stepper. A cycle with a sample issued is sampling. A cycle without one, while the
core has a visit queued or running or a loaded brick with rays still to visit, is a
visit change, or a ray-state port stall when the sweep's issue waits for the port. Any
other cycle waits for a brick, and takes the first cause that holds in this order:
pixel read-out of the core, an R beat of the brick stream or the broadcast busy, brick
bursts outstanding at the memory, the dispatcher issuing addresses, the walk held by
the credit of another core (or of the core itself), the footprint of a later slab, and
the change to the next super-tile.

.. list-table::
   :header-rows: 1

   * - Cause
     - Share at 0461829
     - Core 0
     - Core 1
     - Core 2
     - Core 3
     - Share with the band test
   * - Sampling
     - 62.67%
     - 524,288
     - 524,288
     - 524,288
     - 524,288
     - 72.17%
   * - Visit change
     - 2.16%
     - 14,018
     - 14,278
     - 16,711
     - 18,080
     - 2.17%
   * - Ray-state port
     - 0.04%
     - 273
     - 274
     - 312
     - 293
     - 0.04%
   * - Pixel read-out
     - 0.23%
     - 957
     - 1,864
     - 2,431
     - 2,431
     - 0.26%
   * - Brick beats
     - 31.59%
     - 160,477
     - 162,009
     - 157,443
     - 157,954
     - 21.95%
   * - Memory latency
     - 2.07%
     - 11,780
     - 14,536
     - 15,878
     - 15,897
     - 2.00%
   * - Address issue
     - 0.02%
     - 154
     - 193
     - 224
     - 125
     - 0.02%
   * - Credit from another core
     - 1.20%
     - 14,434
     - 8,929
     - 9,071
     - 7,324
     - 1.37%
   * - Own slots held
     - 0.00%
     - 2
     - 0
     - 2
     - 1
     - 0.00%
   * - Slab footprint
     - 0.00%
     - 0
     - 0
     - 0
     - 0
     - 0.00%
   * - Super-tile change
     - 0.00%
     - 9
     - 9
     - 9
     - 9
     - 0.00%
   * - Empty walk steps
     - 0.01%
     - 52
     - 64
     - 75
     - 42
     - 0.01%

The per-core counts are those of the band test below. They sum to 726,444 cycles a
core, which is ``PERF_CYCLES``, and at 0461829 the sum was 836,525. Before the band
test a third of every core's cycles was spent waiting while the R beats of a brick
arrived, although brick beats
occupied the port in only 43% of the cycles (about 362,500 beats). A core marches one
brick while the next one loads, and the next load starts only when every core of its
mask has freed a slot, so the load of a brick with few samples for a core cannot hide
behind the march. The walk made it worse. Its masks were rectangles in ``b`` and ``c`` around
the slanted band that the rays of a super-tile cross, and in the model's walk of this
frame 154,368 of the 359,936 beats belong to bricks in which no core takes a sample. A
test of each brick against the band itself would leave 252,672 beats. Splitting each
slab in two or four along ``a`` saves only 2% of the beats, so the band's slant in ``b``
and ``c`` is what the rectangles miss.

Band test
---------

The first change of the microarchitecture tests each brick of the walk against the
band's extent across the rays' drift, as the specification's brick dispatcher section
describes. One axis across the drift was chosen because the band has no extent along
it from the slab, so the test needs one interval a super-tile and no slab terms. In
the model the test leaves 266,688 of the walk's 359,936 beats, and the exact band
(also across ``u`` and ``v``) would leave 252,672. The reference model walks the same
integer test, while the partition's cases keep the walk without it, which a core must
also take. Every run of the bench passes with the pixels unchanged, and the waits for
brick beats fall from 31.6% to 22.0% of the core cycles.

Register stage of the footprint results
---------------------------------------

The footprint engine's results and ready are registered beside the walk, and ``stop``
no longer gates the super-tile origin updates. The assertion ``footprint_delay`` in the
dispatcher checks every cycle that the registered ready and results equal the engine's
of the cycle before. With the ready copy loaded without its clear at a slab start, the
roll45 run stops at the first slab::

   [375000] %Error: vre_dispatch.sv:253: Assertion failed in vre_top_tb.dut.u_dispatch.footprint_delay: 'assert' failed.

The added cycle a slab does not show in the figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - c88ddc6
     - 01fc534
     - 0461829
     - 8d9713f
   * - ``samples_per_cycle``
     - 2.5148 (earlier frame)
     - 2.3852
     - 2.5070
     - 2.8869
   * - ``samples_per_cycle_deep``
     - -
     - 2.3346
     - 2.4220
     - 2.7957
   * - ``samples_per_cycle_diag111``
     - 2.9064
     - 2.7517
     - 2.7511
     - 2.9208
   * - ``brick_reads_workload``
     - 1.1046 (earlier frame)
     - 1.1028
     - 1.0071
     - 1.0048
   * - ``brick_reads_deep``
     - -
     - 1.1046
     - 1.0299
     - 1.0186
   * - ``brick_reads_roll45``
     - 1.8000
     - 1.8000
     - 1.0000
     - 1.0000
   * - ``brick_reads_rowmiss``
     - 2.0943
     - 2.0943
     - 1.0881
     - 1.0972
   * - ``brick_reads_edge``
     - 1.5115
     - 1.5115
     - 1.0000
     - 1.0000
   * - ``brick_reads_diag111``
     - 1.0000
     - 1.0000
     - 1.0000
     - 1.0000

The column of c88ddc6 is the earlier bench, with 20 to 40 cycles of latency and no
``rvalid`` gaps, and the brick read figures of 8d9713f count against the model's walk
with the band test. The throughput frame gives 2.89 samples a cycle, 23.0 volumes a
second, against the specification's 3.90, so the goal is still missed. The remaining
waits for brick beats (22% of the core cycles, with brick beats on the port in 37% of
the cycles) come from loads that cannot hide behind a short march with one brick of
prefetch, which stays. A second change was not tried.

Not checked
-----------

The runs of the bench at 8d9713f take about 75 s together, where the bench check advises 40 s,
because the throughput frame alone takes about 22 s. Coverage, mutants, gate-level
simulation, the flow's synthesis and timing were not run on these commits, so the A3
paths are not yet measured with the register stage, and the area and timing of the
band test are not known. A generic Yosys synthesis of the dispatcher and footprint
engine alone gives 16,944 cells with the test and 8,890 without it. The partition bench
was not run, since its cases did not change. The four-state reset simulation of the top
passed at 0461829 with the assertion in place.

Margin at the faces
-------------------

The accounting rebuilt at 99332de gives the same split as above, with 21.93% of the core
cycles spent waiting for brick beats. In the model's walk of the throughput frame 136 of
the 592 bricks, 61,120 of the 266,688 beats, hold no sample of any core. Such a brick
takes a slot and a full load, about 530 cycles for its 450 beats at 85%, and with one
brick of prefetch the load behind it cannot hide behind a march of no samples. Both the
footprint and the band test widened every brick by ``MARGIN`` on every side, one voxel at
reset. The margin is there for a sample taken one step late at a face of the volume and
clamped onto it, which is the only sample that lies off its ray. Inside the volume a
sample lies on its ray, within the footprint's rounding to 1/16 voxel.

At 72b1427 the footprint forms its ranges from the corner rays without the margin,
except in the walk's last slab, and still uses the margin to decide whether a range lies
wholly outside the volume, so a ray that leaves through a side face keeps the face
brick. The band test keeps the widened extent for bricks with ``n_b`` or ``n_c`` at 0 or
18 and for the last slab, and elsewhere tests an inner extent whose radius is the drift
times 28,928 (7 voxels and 1/16), summed in the same four register stages. The reference
model walks the same rule, which takes the frame's walk to 501 bricks and 225,600 beats.
At about 530 cycles a brick the 91 bricks left out should save up to some 48,000 cycles a
core, and the run saved 58,082. A new model test checks that every brick a ray visits is
in the walk for eight views. None of the model's views needs the margin anywhere, though,
so the part of the rule at the faces rests on the argument above and not on a case.

Credit to first read
--------------------

After the margin change a core still waits on memory latency for 1.25% of its cycles and
on address issue for 0.01%. From a core's slot release to the brick's first AR the path
was six edges (``bk_ready`` in the core, ``credit_return`` in the hub, the credit count,
the brick start, the row generator and the AR skid). At 189e14c the dispatcher counts a
returned credit in the cycle that the hub returns it, and the brick start sends the first
row address itself, since the row registers already hold it. Two edges on at most 501
brick starts bound the gain at about 1,000 cycles a core, or 0.15%. The frame took 6
cycles more instead. Where a core waits, the port is still carrying the previous brick's
beats when the next AR goes out, and bursts return in order, so an earlier AR does not
bring the first beat earlier. The change gains nothing on the throughput frame and adds
the hub's ``credit_return`` to the brick start decision, so it is not worth its timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 99332de
     - 72b1427
     - 189e14c
   * - ``samples_per_cycle``
     - 2.8876
     - 3.1386
     - 3.1386
   * - ``PERF_CYCLES`` of the workload run
     - 726,267
     - 668,185
     - 668,191
   * - ``samples_per_cycle_deep``
     - 2.7982
     - 2.8851
     - 2.8871
   * - ``samples_per_cycle_diag111``
     - 2.9203
     - 2.9202
     - 2.9214
   * - ``brick_reads_workload``
     - 1.0048
     - 1.0111
     - 1.0111
   * - ``brick_reads_deep``
     - 1.0186
     - 1.0000
     - 1.0000
   * - ``brick_reads_rowmiss``
     - 1.0972
     - 1.1045
     - 1.1045
   * - ``brick_reads`` of the other runs
     - 1.0000
     - 1.0000
     - 1.0000
   * - Model walk of the workload, bricks and beats
     - 592, 266,688
     - 501, 225,600
     - 501, 225,600

The brick read figures of 72b1427 and 189e14c count against the model's walk with the
new rule. The cycle accounting splits as follows, in shares of all core cycles.

.. list-table::
   :header-rows: 1

   * - Cause
     - 99332de
     - 72b1427
     - 189e14c
   * - Sampling
     - 72.19%
     - 78.46%
     - 78.46%
   * - Visit change
     - 2.17%
     - 1.80%
     - 1.80%
   * - Ray-state port
     - 0.04%
     - 0.04%
     - 0.04%
   * - Pixel read-out
     - 0.26%
     - 0.31%
     - 0.31%
   * - Brick beats
     - 21.93%
     - 17.48%
     - 17.49%
   * - Memory latency
     - 2.00%
     - 1.25%
     - 1.24%
   * - Address issue
     - 0.02%
     - 0.01%
     - 0.01%
   * - Credit from another core
     - 1.37%
     - 0.64%
     - 0.64%
   * - Other causes
     - 0.01%
     - 0.00%
     - 0.00%

::

   ACCOUNT brick beats                  120189   119563   113988   113409  17.48%
   ACCOUNT memory latency                 6713     7973     8972     9683   1.25%
   FIGURE samples_per_cycle 3.1386

The lines above are from 72b1427. The throughput frame now gives 3.14 samples a cycle,
25.0 volumes a second, against 3.90 and 31, so the goal is still missed. The cores still
wait for brick beats in 17.5% of their cycles, mostly in runs of bricks with few samples,
where the port carries one brick after another and each core marches less than a load.
In the model's walk at 72b1427, 45 bricks with 20,032 beats still hold no sample.

Both commits were run with ``signoff run signoff/vre_top.toml --only design,bench -j 2``,
where design and bench pass with every pixel unchanged, and the accounting bench was
built from each run's command as described at the top. ``python3 -m unittest test_model``
in ``model`` passes at both. A generic Yosys synthesis of the dispatcher and footprint
engine alone gives 20,186 cells and 3,120 flip-flops at 99332de, 22,683 and 3,522 at
72b1427 and 22,750 and 3,522 at 189e14c. The flow's synthesis, timing and layout,
coverage, mutants, gate-level simulation, the fixed-latency test and the four-state reset
simulation were not run on either commit, and the partition bench was not run, since the
partition's RTL and cases did not change. The new paths are therefore unmeasured. At
72b1427 they are the select of the keep bit between two pairs of 36-bit compares and the
footprint's spread select, which now reads a local copy of the last-slab flag. At
189e14c they are the hub's ``credit_return`` into the brick start and the start into the
enables of the AR address and row registers.

Neither change is in the frozen RTL. Both stand on the branch ``throughput-attempts``
(72b1427 and 189e14c), and the top's layout and sign-off use the RTL of 688b4e9, whose
figure stays 2.8876.

The branch then got cases for the margin (71ed915, with its record in aa97dba). Views
with a corner ray placed where a sample is clamped onto the faces ``x = 0`` or
``y = 0``, or where the last slab ends short of the last sample, need the margin, and
the rule of 72b1427 keeps their bricks while a margin of 0 drops them. A fourth view
is missed by the rule itself: ``RATIO_B`` is rounded to 1/65536, so a sample on its
ray lies 2/4096 voxel past the reach of an inner brick, brick (9, 8, 9) of core 0 at
``STEP`` (12000, 17457, 25000). The model test ``test_walk_covers_rounded_reach`` fails
on the branch and stays in as a listed miss (``python3 -m unittest test_model`` in
``model`` at 71ed915, 12 of 13 pass). The dispatcher's outward rounding to 1/16 voxel
leaves at least 4/4096 voxel in that view, but its worst case found by the same
arithmetic is below the 8/4096 voxel that the rounding can reach, and no such view was
simulated. The margin change therefore needs a rounding slack on its inner extent, a
review and a rebuild of the top, and it is left out of this release.
