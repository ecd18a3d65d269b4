Design review
=============

Concrete cases were worked through the plan before design work began, and through the
design as later runs called for. Each row is a case that failed on the plan as first
written or on a later state of the design, the fix that the specification now carries,
and the test or run that covers it. The result column names the run that gave it.
Where it reads "routed setup met (44f2f19)", the path was timed again in the routed top
of round 1 of its ECO stage with the flow of 44f2f19, which met setup at SS by 3.0 ps
in a sign-off run of selected items without record (:doc:`route_top`).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - Two brick rows a bus beat. Rows lie 256 bytes apart and 8 of the 19 brick
       columns cross a 32-byte boundary, so a bus beat would wait for R beats of two
       bursts with gaps between, and the first beat at brick column 2 would reach the
       bank at edge 7 at best.
     - high
     - One R beat a bus beat, as received, with sideband. Each core rotates the beat and
       writes the row's bytes through the bank write masks.
     - Latency testbench, RTL and netlist, random ``rvalid`` gaps and interleaved ID 1
       beats, brick columns 0, 2 and 18.
     - pass on RTL, worst 5 edges (9609df0), and on the routed netlists of both levels
       (``make latency-netlist``, 86a97e9)
   * - 2
     - Loop order by direction signs alone. At direction (0.996, 0, 0.087) with z
       outermost, the cores' samples pile into different layers and utilization falls
       to 76%.
     - high
     - The outermost loop runs along the largest direction component, and the signs set
       only the loop directions.
     - ``workload`` and ``diag111`` runs of the top testbench.
     - runs pass; 2.51 and 2.91 samples a cycle (9609df0), 2.89 and 2.92 with the
       band test (8d9713f), goal missed
   * - 3
     - Two samples a visit on the single-port ray-state memory lose a cycle at every
       odd-length brick segment, 3.1% at (1, 1, 1).
     - high
     - A visit takes every sample of the ray in the brick, a queue sits between the
       scheduler and the port, pixel read-out uses free port cycles, fresh-ray bits
       replace initial writes.
     - Partition ``core_diag`` run, top ``workload`` figure.
     - partition 0.937, top 2.51 samples a cycle (9609df0), top 2.89 with the band test
       (8d9713f), goal missed
   * - 4
     - A core whose part of a super-tile crosses no brick never sees the tile end, and
       the pixel merge waits forever.
     - high
     - A tile end goes to all four cores after every super-tile, also one that crosses
       no brick, and rays that never enter give the background pixel.
     - ``roll45`` and ``rowmiss`` runs.
     - pass (9609df0)
   * - 5
     - ``rst_n`` alone in mid-traffic: old R beats fill the next brick, a cut write burst
       shifts later bursts, a tile cut without ``tlast`` joins the next.
     - high
     - ``rst_n`` is the ARESETn of both AXI ports, a stop command drains the memory
       port, and the integration notes require idle before a core reset alone.
     - ``resets`` and ``stop`` runs.
     - pass (9609df0)
   * - 6
     - At four lanes a refresh needs 36 bytes a cycle, more than LPDDR5X-8533 x32 gives,
       so it takes at least 589,824 cycles and starves brick reads.
     - medium
     - Brick reads go first. The specification gives the refresh time for an ideal
       memory and states the memory bound.
     - ``render_refresh`` run.
     - pass, dispatcher read first 3 of 3 times (9609df0)
   * - 7
     - One slot field in the brick header cannot name the free slot of every core when
       the cores release slots at different times.
     - medium
     - Each core picks its own slot, and the dispatcher keeps a credit count for each
       core.
     - Partition ``core_two`` run, top ``roll45`` run.
     - pass (9609df0)
   * - 8
     - The last brick on an axis reads past the echo buffer, a row crosses 4 KB and the
       last shadow brick reads into the other buffer. Error responses had no outcome.
     - medium
     - Reads stop at the volume's edge and no burst crosses 4 KB. Sample positions are
       clamped inside the volume, so the voxels beyond its edge are never sampled and
       need no replication. Error responses set a status bit and can raise the
       interrupt.
     - ``edge`` run with a memory model that fails any access outside the buffers or
       across 4 KB, ``errors`` run.
     - pass (9609df0)
   * - 9
     - The slice memories have no write mask, so a 32-texel word is written 8 cycles
       after its first read and the last word of a row lands at edge 11, against 9.
     - medium
     - The three previous-slice words to the right of a word are read just before its
       last texel group, and the specification states this read schedule.
     - Latency testbench, slice pair check.
     - pass on RTL, worst 8 cycles (92b2d4c), and on the routed netlists as in row 1
       (86a97e9)
   * - 10
     - A fully programmable 3 x 3 blur costs nine multiplies a texel and pushes the top
       past its planned size.
     - medium
     - A symmetric kernel with centre, edge and corner weights, three multiplies a
       texel. ``LANES`` is set from the first synthesis count.
     - Cell counts of the First synthesis run record.
     - ``LANES`` = 2; top 51,780 cells (RTL 67b3d95), planned size missed; the cell
       ceilings were set from the synthesized netlists at 8f89783
   * - 11
     - Brick header beats sent when a brick is issued collide with returning R beats,
       because ``rready`` is never lowered and the bus carries one beat a cycle.
     - high
     - The brick's index and mask travel as sideband on every row beat, with first and
       last flags. Frame headers go out before any read, and a tile end only after the
       super-tile's last brick has returned and before the next super-tile's reads.
     - Partition testbench, which checks the beat format, and every top run.
     - pass (9609df0)
   * - 12
     - Tile ends without flow control. When a row of super-tiles misses the volume, tile
       ends follow each other within cycles, and a core with one set of ray words loses
       whole super-tiles. With ``tready`` low, the next super-tile's rays would overwrite
       unread pixels.
     - high
     - A tile credit for each core, returned by ``st_tile_done`` when its last pixel is
       taken. A ray of the next super-tile is touched only after its old pixel has been
       read out.
     - ``rowmiss`` run with heavy back-pressure.
     - pass (9609df0)
   * - 13
     - A free-slot count cannot be kept from a level ``bk_ready``: a second free slot
       shows no edge, and the dispatcher hangs, or trusts a stale level and overwrites a
       brick in use.
     - high
     - ``bk_ready`` is a one-cycle pulse for each freed slot. Credits start at 2 and
       fall at the first beat of each brick.
     - Partition testbench credit check, ``core_two`` run.
     - pass (9609df0)
   * - 14
     - The dispatcher's masks and a core's rounded ray positions can disagree at a brick
       face, so a ray waits for a brick that never comes.
     - high
     - Positions are exact Q.16 sums ``(P << 4) + k S``, so nothing accumulates. Masks
       come from a footprint widened by ``MARGIN`` (one voxel), a core frees a brick
       with none of its samples at once, and a super-tile that closes with a waiting ray
       sets ``stranded``.
     - Every run checks that ``stranded`` stays clear, ``edge`` and ``diag111`` runs.
     - pass; withheld-brick runs raise the flag (9609df0)
   * - 15
     - Quarter-tile ray assignment unbalances the cores in diagonal views: at (1, 1, 1)
       one core carries 485 samples a ray against a mean of 458, 3.78 samples a cycle at
       best.
     - high
     - Rays are shared by pixel parity, so the cores' paths differ by a pixel at most.
     - ``diag111`` run figure.
     - 2.91 samples a cycle (9609df0), 2.92 with the band test (8d9713f), goal missed
   * - 16
     - Port budgets referred to the clock port leave no room for 595 ps of insertion
       delay: a memory-port output would be due 965 ps after the edge, against 907.
     - high
     - Port budgets count from the mean clock arrival at the port registers, where the
       NoC and the compositor see the same clock, and the registers of a port are held
       near that mean.
     - Sign-off timing and clock checks after the tree, ``make flat-timing`` and
       ``make clock-latency``.
     - open: the routed partition passes its clock checks (port skew 17 ps, sign-off of
       5f695ec). Flat, on the top's global-route database (recorded at e9a9d6e), the
       partitions' port registers are clocked at 448 to 475 ps (SS) with 64 ps of skew
       across groups, but the ``bk_*`` input budget misses by 135 ps and ``scan_in`` by
       163 ps. Rows 17 and 18 replace these budgets. On round 1 of the top's ECO stage
       with the flow of 44f2f19 the port skew is 53.5 ps at SS against 46.9 ps
       (sign-off without record)
   * - 17
     - One inverter behind each hub register drives the brick bus into all four
       partitions at 290 ps slew (SS), so the bus reaches them 470 ps after the mean
       clock arrival and misses its 300 ps budget by 170 ps.
     - high
     - Each partition leg has its own broadcast register in the hub, kept apart in
       synthesis, so that each can be placed at its partition's pins. The beat takes
       no extra cycle.
     - Top testbench, latency testbench (brick beat within 6 edges), top synthesis,
       ``make flat-timing`` after the next top route.
     - pass on RTL, 5 edges, 1,189 hub flops (c88ff50); the top has since been routed
       with the leg registers (ECO round 1 of 44f2f19), but ``make flat-timing`` has
       not been run on it
   * - 18
     - The partition's port budgets were estimates with minimums of 0. Flat timing
       finds two inputs past their maximums, the pixel merge needing 436 ps of a
       350 ps output budget, and the brick bus leaving the hub's registers before the
       mean clock arrival at FF.
     - medium
     - Each budget is the flat figure of the routed levels with 30 ps of margin at SS
       and 20 ps at FF, as the specification derives it, and the flat check gives a
       verdict for each placement.
     - ``make flat-timing``.
     - open: every input budget passes, ``px_data`` misses its maximum by 49.4 ps and
       the status outputs their minimum by 5.2 ps (bf86590)
   * - 19
     - The partition's flow constraints time ``scan_en`` with a multicycle of ten
       cycles for setup and nine for hold, which holds only while ``scan_en`` never
       changes between edges less than ten core cycles apart. Without it the routed
       partition misses ``scan_en`` setup by 535.6 ps at SS.
     - medium
     - The exception stays, and the partition's scan bench asserts at every edge that
       a change of ``scan_en`` falls between edges at least ten core cycles apart and
       never on an edge. The SE pins of clock gates come under the same rule.
     - Partition scan bench on the routed netlist.
     - pass at the 10 ns shift period, stops at 8 ns as it should (776c9e0)
   * - 20
     - The interface's reset lengths (16 cycles of ``clk``, 8 of ``clk_lite``) were set
       from the brick broadcast's six stages, which need no flushing because every
       stage resets its valid. A test at 15 and 7 cycles finds nothing, so those
       lengths are not minimums (four-state, from all X). At 2 cycles of ``clk`` the memory and pixel ports
       reopen for one cycle while the top's logic is in reset, and a core's last
       credit return reaches the hub after the top has left reset.
     - medium
     - The specification derives the minimums from the port gates and the cores'
       two-cycle lag (3 cycles of ``clk``, 2 of ``clk_lite``, and 3 for a partition
       alone, whose outputs are not gated). The interface still states 16 and 8 as what the system provides.
     - ``resets`` run of the top testbench at the minimums and with ``+reset_short``,
       partition ``reset`` runs at 3 cycles and at 2, four-state benches at the
       minimums and one cycle less.
     - pass at 3 and 2 cycles, and one cycle less fails in all three benches (c88ddc6
       with the new tests, committed at ce65f13, 4629f84 and 26209df)
   * - 21
     - A ray whose entry falls exactly on a step through a face with a step of 1/256
       voxel or less (``RECIP`` exponent 8 or more) was never rendered, so the entry
       estimate's lowest product bits were untested (top mutant ``x3`` bit 3).
     - low
     - None needed in the design.
     - ``one_ray`` run: every pixel on one ray, pixels compared with each other and
       ``PERF_SAMPLES`` with the entry and exit rule.
     - pass on RTL, mutant caught (c88ddc6 with the new tests, committed at 26209df)
   * - 22
     - The pixel merge clears ``frame_active`` after the last tile and the propagation
       unit restarts ``beat_index`` at each start, but no legal sequence needs either:
       no beat follows the last tile before the next start, and a refresh ends on a
       fourth beat or is stopped, after which only a core reset allows a start.
     - low
     - None. The logic stays, and the top's mutants check keeps both as survivors.
     - Top mutants check.
     - survivors 17 and 24 (c88ddc6), both again survivors at cfec920
       (:doc:`verification`, Mutants)
   * - 23
     - Clearing bit 2 of the footprint's ``base_c`` moves a slab face by 4/65536 voxel,
       well inside the masks' rounding slack, and changes only bricks without samples.
       The testbenches check pixels and counts but not the brick walk beat for beat, so
       nothing sees it.
     - low
     - None. The brick read beats against the model's walk are printed for each frame.
     - Top mutants check.
     - survivor 14 (c88ddc6), again a survivor at cfec920 (:doc:`verification`,
       Mutants)
   * - 24
     - The ray map's bypass of a busy mark made in the last cycle acts in the top
       testbench only for ray 0 at the start of a slot, where the stale hit lookup of
       the other slot blocks the scan in the same cycle, so the bypass is never the
       only thing that stops a second issue of a busy ray.
     - low
     - None found. A frame in which a visit and the scan meet on one ray of the same
       slot is still missing.
     - Top mutants check.
     - survivor 7 (c88ddc6), again a survivor at cfec920 (:doc:`verification`,
       Mutants)
   * - 25
     - From a random power-up state the dispatcher's ``footprint_delay`` assertion
       fails at the first edge, because it is disabled only by the pipelined core
       reset, which is itself random until three edges have passed. An RTL run from a
       random start therefore stops before the reset can act.
     - low
     - None in the testbench. The four-state benches start from all X in place of a
       random start, and the sign-off's netlist runs, which carry no assertions, start
       from three random states and from all ones.
     - ``resets`` run with ``+verilator+rand+reset+2``.
     - fails at 1 ns on the RTL of 4629f84
   * - 26
     - A core whose footprint lies wholly outside the volume along ``b`` or ``c`` is
       clamped onto the edge bricks, and the corner spread rounds each pixel step up
       before scaling it by 30, so the walk sends bricks that no ray reaches (roll45 26
       bricks where the model's walk has 14).
     - medium
     - Such a core gets an empty range, and the spread is scaled at full precision and
       rounded once. 21 cases were worked on this change, on rows 28 and 29 and on
       the band test's register stages (rows 30 to 32, 7518088).
     - Brick read figures of the top testbench against the model's walk.
     - roll45 and edge 1.00, rowmiss 1.09, workload 1.01 (55b6914)
   * - 27
     - Every enabled register holds its value through a multiplexer, and every
       flip-flop and SRAM clock pin takes every edge. The routed partition draws
       126.9 mW, 97.2 mW of it in the SRAM views, which draw clock power whether or not
       the macro is enabled (5f695ec). The top draws 562 mW, and its static IR drop is
       7.86% against 2% (f7adc7b).
     - high
     - Groups that load on an enable or are read only beside a valid flag, and each
       SRAM clock pin of the partition, are clocked through the kit's ICG behind
       ``vre_clock_gate``, with the test enable on ``scan_en``.
     - Partition and top testbenches, four-state reset runs and the fixed-latency test
       on RTL. OpenSTA power of the synthesized partition, data at 0.1 transitions a
       cycle and each gated clock at the rate of its enable in the partition's workload
       run.
     - pass on RTL (3e87c13, fba3962). Synthesized partition 90.9 mW ungated
       (4d2984e), 85.1 mW with the register gates (7a9eae0), 34 to 39 mW with the SRAM
       gates (3e87c13). Routed with the gates, the partition draws 68.7 mW with 0.36%
       and 0.50% static drop (recorded sign-off of 5d4307f). The top's drop is 1.29%
       VDD and 1.32% VSS on round 1 of its ECO stage with the flow of 44f2f19 (sign-off
       without record)
   * - 28
     - The footprint engine's results reach the walk's state and ``slab_near``, and
       ``stop`` reaches ``tile_origin``, each through two long wires in one cycle,
       because the engine and the walk are placed far apart (-52.7 ps flat on the
       routed top of f7adc7b, -120 ps at its global route).
     - high
     - The results and the ready are registered beside the walk, which starts each slab
       one cycle later, and ``stop`` no longer gates the origin updates. Cases were
       worked on it with row 26.
     - Assertion ``footprint_delay`` in the dispatcher, in every run of the top
       testbench.
     - runs pass and the assertion fails when the ready copy is not cleared at a slab
       start (0461829); routed setup met (44f2f19)
   * - 29
     - In an oblique view the per-core ranges form a rectangle in ``b`` and ``c`` around
       the slanted band of a super-tile's rays, and 43% of the throughput frame's beats
       went to bricks without a sample, while the cores waited for brick beats in 31.6%
       of their cycles.
     - high
     - Each brick is also tested against the band's extent across the rays' drift, one
       interval a super-tile, with a registered keep bit, so the walk spends two cycles
       on a position (three since row 32). Cases were worked on it with row 26.
     - ``workload``, ``deep`` and the other frames of the top testbench, pixels against
       the model, brick read figures against the model's walk with the same test.
     - runs pass, 2.89 samples a cycle (8d9713f), goal missed
   * - 30
     - When every core's footprint lies outside the volume along ``b`` or ``c``, every
       low bound is 31 and the walk runs through the index's wrap over up to 40 empty
       positions a slab (a super-tile beside the volume, 0.04% to 0.13% of a frame in
       four 512 x 512 views of an integer model).
     - low
     - Listed as a known weakness in the specification's brick dispatcher section. The
       image is not affected.
     - Review case, integer model of the footprint and the walk.
     - open, known weakness
   * - 31
     - A sample taken one step late at a side face lies beyond it and is clamped onto
       it, while a core whose footprint lies wholly beyond the face gets no brick. With
       ``MARGIN`` 0 and rays at ``b`` of 255.125 and above, brick row 18 is not sent.
     - low
     - The specification and the interface now require ``MARGIN`` to be at least
       ``|STEP_b|`` and ``|STEP_c|``. Its reset value of one voxel covers every legal
       step. No run sets a smaller ``MARGIN``.
     - Review case.
     - rule stated, not tested below one step
   * - 32
     - The band test formed its extent from six 48-bit operands and the walk
       position's two products with its compares in one cycle, and read the ratios
       through an 18-way bit select, which missed the top's clock by 235 to 393 ps at
       the stand-in placement of 2d4341b. A review of the arithmetic found no dropped
       brick in 71 views against an integer model, exact bit-serial products at the
       extremes, no overflow of the 28-bit and 48-bit quantities, and the extent
       settled before its first use.
     - high
     - The extent is summed in four register stages and compared as limits rounded to
       the measure's 4096 grid, the ratios' bits shift out of local registers, and the
       measure uses ``14 r`` and ``7 (r_b - r_c)`` formed once a frame. The extent settles
       within 42 cycles of a super-tile start, before its first use in cycle 74.
     - Every run of the top testbench, pixels and brick reads against the model.
     - runs pass with unchanged figures (934c6fb); timing at the top's placement in
       the Top placement run record
   * - 33
     - The walk's loop, from the position through the range compares, the credits and
       the brick start back to the position, also read the descriptor queue's count, and
       a tile end read the annotation block's idle flag, which the count drives. The
       queue sits east of the hub, far from the walk, so the placer pulled the brick
       start and the credit counters toward it and the loop crossed about 175 ps of wire
       twice (-343 ps at the top's placement of 934c6fb, and -250 ps from the queue's
       count to ``tile_credit`` and ``next_origin``).
     - high
     - The dispatcher keeps its own count of the queue, which takes a push at once and a
       pop a cycle late through a pop register in the annotation block, and the idle
       flag is registered beside the walk and read only in ``DRAIN``. A tile end can come
       a cycle after the block falls idle. The credit returns are still taken from the
       hub's registers, because a second register on them lowered the throughput frame
       from 2.8878 to 2.8854 samples a cycle in a trial run.
     - Assertions ``descriptor_bound`` and ``idle_delay`` in the dispatcher, in every run
       of the top testbench.
     - runs pass, throughput frame 2.8876 samples a cycle against 2.8878, ``deep`` and
       ``diag111`` unchanged; each assertion fails on a scratch copy with the pop taken
       a cycle early or the idle flag taken from the local count alone; no run fills
       the queue, so the full-queue clause is not reached; RTL of 026341b; routed setup met (44f2f19)
   * - 34
     - The compares of the walk position against the four cores' ranges stood in the
       cycle that checks the credits, starts a brick and moves the position, so that
       loop held the compares, the mask, the credit check and the position's increment.
     - medium
     - The compares are registered like the band measure. The walk reads them only
       under ``band_fresh``, two cycles after the position last moved, and the footprint
       results do not change during a walk, so no cycle is added.
     - Assertion ``range_delay`` in the dispatcher, in every run of the top testbench.
     - runs pass with the same figures as row 33; the assertion fails on a scratch copy
       with ``band_fresh`` held at 1; RTL of 026341b; routed setup met (44f2f19)
   * - 35
     - Each step of the bit-serial band products selected a 24-bit term, formed it as a
       difference and added it to the doubled sum in one cycle, two 48-bit carry chains
       in series behind a mux (-326 ps from ``band_tile_c`` to ``band_centre`` at the
       top's placement of 934c6fb).
     - high
     - The term is registered before it is summed, and the sums and their captures
       follow ``band_first`` and ``band_last`` a cycle later. The extent now settles
       within 43 cycles of a super-tile start, and the walk first reads its keep bit in
       cycle 76, two cycles after the super-tile's first position in cycle 74.
     - Every run of the top testbench, pixels and brick reads against the model.
     - runs pass with every brick read figure unchanged; RTL of 026341b; routed setup met (44f2f19)
   * - 36
     - The brick read valid, formed in the memory manager at the south-west corner,
       selects between the R data and the local data of each beat register of the
       annotation block along the channel (-176 ps on 165 endpoints at the top's
       placement of 934c6fb).
     - medium
     - Not changed. A register on the valid would add a cycle to the brick beat path.
       A select on the local send instead would take the valid off the data, but it
       needs a proof that a local send never meets a brick beat, also after a stop,
       which has not been made.
     - Latency testbench, worst 5 edges against the bound of 6.
     - open in the design; routed setup met (44f2f19)
   * - 37
     - The top's synchronous reset leaves ``u_core_reset`` at the south-west corner and
       fans out over the whole die, so it reached the dispatcher's state register late
       (-124 ps from ``u_core_reset`` to ``state`` at the top's placement of 026341b).
     - high
     - The dispatcher takes the reset through a register of its own, ``dispatch_rst_n``,
       and enters and leaves reset one cycle after the rest of the top. At the edge by
       which it lags in assertion its last address, push and local send meet blocks in
       reset, and at the release every input that it ignores is a reset value, so
       ``rst_n`` needs 2 cycles for this alone and still 3 in all.
     - Assertions ``dispatch_release`` and ``dispatch_entry`` in ``vre_top``, the
       ``resets`` run at 3 cycles.
     - runs pass with unchanged figures; ``dispatch_entry`` fails on a scratch copy
       whose dispatcher register is taken from the first stage of ``u_core_reset``, and
       ``dispatch_release`` on one whose stop flag outlives a core reset; RTL of 402b94e;
       routed setup met (44f2f19)
   * - 38
     - The walk's decision ran from the keep bit through the mask, the credit check and
       the brick start to the position step, and from there to the enables and next
       values of the position, the slab, its near face and the state, and through the
       brick start to the row registers, on which ``stop`` also acted (-78 ps on 26
       endpoints of ``slab_near``, -73 ps to ``brick_b``, -16 ps from ``stop`` to the
       row registers at the top's placement of 026341b).
     - high
     - The keep bit enters only the last gates of the brick start and the step, the range
       check's empty flag and the position's end compares are registered, the next near
       face is registered beside ``slab_near``, the row registers load from the walk
       position whenever no brick is generated, and ``stop`` no longer gates the row
       load. No cycle is added to the walk.
     - Assertions ``range_delay`` and ``position_delay`` in the dispatcher; every run of
       the top testbench, brick reads against the model.
     - runs pass, and every frame takes the same samples in the same cycles as
       before; ``position_delay`` fails on a scratch copy whose end compares are taken
       only at a slab's first position; RTL of 402b94e; routed setup met (44f2f19)
   * - 39
     - ``PERF_SAMPLES`` added the hub's four sample flags to its count in the cycle after
       the hub, across the wire from the hub (-42 ps on 12 endpoints).
     - low
     - The flags are registered in the counter block before they are counted. Both
       counters run a cycle late, ``PERF_CYCLES`` is unchanged, and the count is final
       two edges after the last sample, long before ``frame_done``.
     - ``PERF_SAMPLES`` and ``PERF_CYCLES`` against the model in every frame of the top
       testbench, and their values after each reset.
     - runs pass with every ``PERF_SAMPLES`` and ``PERF_CYCLES`` value unchanged;
       RTL of 402b94e; routed setup met (44f2f19)
   * - 40
     - The kind and row of a local beat, registered in the dispatcher, selected the local
       data of the annotation block's beat register across the die (-37 ps on 15
       endpoints from ``local_row``, -23 ps from ``local_kind``).
     - medium
     - The annotation block registers the kind and row itself, at the same edge as the
       dispatcher's ``local_send``, from a decode of the sending state.
     - Header and tile end beats against the model in every run of the top testbench.
     - runs pass; RTL of 402b94e; routed setup met (44f2f19)
   * - 41
     - The memory manager's read room was a compare of its 10-bit open burst count that
       gated both read address takes, and the takes reached the propagation unit's fetch
       counters and the dispatcher's address register (-36 ps on 6 endpoints of
       ``fetch_left``, -21 ps to ``ar_addr``, -8 ps around the count).
     - medium
     - The room flag is registered from the count of the cycle before and set below
       1,022 open bursts. The count rises by at most one a cycle, so it still never
       passes 1,023, and the flag equals the old compare below 1,021 open bursts, far
       above any run.
     - Assertion ``read_bound`` in the memory manager.
     - runs pass; the assertion fails on a scratch copy with the old compare
       registered as it was and the count reset to 1,021; RTL of 402b94e; routed setup met (44f2f19)
   * - 42
     - The frame's axis from the control block selected the descriptor's brick index
       (-10 ps on 24 endpoints of the descriptor queue), the low band limit added its
       rounding constant in a 48-bit adder (-18 ps), and the band terms' selects came
       from the ratio bit and ``band_first`` through a mux (-17 ps).
     - low
     - The walk reads its own copies of the axis and the direction signs, first in
       ``SLAB_WAIT``. The rounding constant is taken off the radius in the extent's first
       stage. The term selects are registered a cycle ahead. The extent still settles in
       cycle 43.
     - Assertions ``index_copy`` and ``band_select`` in the dispatcher; brick reads
       against the model.
     - runs pass with every brick read figure unchanged; ``index_copy`` fails on a
       scratch copy whose copies skip the start cycle, and ``band_select`` on one whose
       select reads the current ratio bit; RTL of 402b94e; routed setup met (44f2f19)
   * - 43
     - The propagation unit's slice pair select drives the read data mux of the row
       windows (-27 ps from ``pair`` to ``u_window_middle/texel``).
     - low
     - Not changed.
     - Latency testbench, worst slice word 8 cycles against the bound of 9.
     - open in the design; routed setup met (44f2f19)
   * - 44
     - The walk's measure was formed in one cycle from the position, two 23 x 6-bit
       products and a three-operand sum into ``band_point_q`` (-90 ps on 8 endpoints
       from ``brick_b`` at the top's placement of 402b94e).
     - high
     - The measure is kept by differences. Each move registers the difference of its
       kind, a step of ``c``, a return of ``c`` with or without a step of ``b``, and a
       step across the index's wrap from 31 to 0 in an empty union, and the measure adds
       it at the next edge. A position load takes the sum of the first position's
       products, which are registered at every edge from the footprint results. The
       measure changes at the same edges as before, and no cycle is added to the walk.
     - Assertion ``band_track`` in the dispatcher, the wrap flags in ``position_delay``;
       brick reads against the model.
     - runs pass with every figure unchanged; the assertion fails on a scratch copy
       whose return of ``c`` leaves out the step of ``b``, and it failed in the
       ``rowmiss`` run before the step across the wrap was added; ``position_delay``
       fails on a scratch copy whose wrap flag ignores the direction; RTL of 688b4e9;
       routed setup met (44f2f19)
   * - 45
     - ``m_axis_tvalid`` was gated by ``u_core_reset``'s gate register at the south-west
       corner, far from the pixel port (-71 ps to the output port).
     - medium
     - The pixel merge reads a copy of the gate, ``pixel_open``, with the same next
       value, so the port's cycle behaviour is unchanged. Both gate registers carry a
       keep attribute, since synthesis merges registers with the same next value.
     - Assertion ``pixel_gate`` in ``vre_top``; the ``resets`` run.
     - runs pass; the assertion fails on a scratch copy whose gate copy takes the
       dispatcher's reset stage; the copy is a separate flip-flop after a flat
       synthesis of the top; RTL of 688b4e9; routed setup met (44f2f19)
   * - 46
     - ``stop``, the control block's sticky ``stopped`` register, reached the brick start
       across the die (-60 ps to ``descriptor_level``, -55 ps to the dispatcher's state).
     - high
     - The control block keeps a second register, ``walk_stop``, fed by the same next
       value, and the dispatcher reads only that. A copy one cycle late would let one
       more brick start or row address follow a stop. Both registers carry a keep
       attribute.
     - Assertion ``stop_copy`` in the control block; the ``stop`` run.
     - runs pass; the assertion fails on a scratch copy whose copy is loaded from
       ``stopped`` a cycle late; the copy is a separate flip-flop after a flat
       synthesis of the top; RTL of 688b4e9; routed setup met (44f2f19)
   * - 47
     - The read beat's valid passed the ID compare before it selected the annotation
       block's 256-bit beat register (-6 ps on 4 endpoints of ``bk_data``).
     - low
     - The memory manager decodes the ID before the register and keeps a valid register
       for each client.
     - Assertion ``beat_split`` in the memory manager; every run of the top testbench.
     - runs pass; the assertion fails on a scratch copy whose brick valid skips the ID;
       RTL of 688b4e9; routed setup met (44f2f19)
   * - 48
     - The top's detailed route stalled at the hub corner of the horizontal channel:
       150 of the 590 nets across x = 286 um were west hub legs' register outputs
       running back west to their pins, since the legs lay east of their pins.
     - high
     - After global placement each hub leg register more than 2 um beyond its
       partition pin moves with its output inverter to stop at the pin (3dec909), and
       the west channel's blockage ends 20 um before the pins.
     - Global route of 3dec909 and b4961e2, Top routing run record.
     - 451 of 1,176 registers moved; 506 nets across x = 286 um; the detailed route
       then stalled 20 um further west (row 50)
   * - 49
     - Hold repair filled the channel's rows: 9,996 hold buffers at the tree stage,
       116 of the 382 cells at the hub corner, most on the legs' scan inputs.
     - medium
     - Hold repair takes the kit's RVT delay cells HB1xp67 to HB4xp67 (b4961e2).
     - Tree stage of b4961e2; on the stand-in partition, both variants side by side.
     - 5,070 hold cells and +6.9 ps of hold at the tree stage; on the stand-in of the
       flow of 3dec909, buffers alone stopped at 14,633 (RSZ-0060)
   * - 50
     - The top's detailed route stalled at 1,116 violations in the hub's channel
       (x = 260 to 270 and 300 to 310 um), half of them within 0.9 um of the grid's M5
       strap pairs, whose via stacks put an M4 pad on every rail there.
     - high
     - The VSS strap on M5 stands half a pitch from the VDD strap (358673f).
     - Global and detailed route of the tree-stage database of b4961e2 with the new
       grid, Top routing run record.
     - violations after iteration 3 fell from 2,042 to 1,793, after iteration 9 from
       1,116 to 901, and 535 were left after iteration 12, when that route was
       stopped; not routed to the end. With this grid the top of 4bfb975 later routed to
       0 violations (e53a66d), and its drop is 1.29% VDD and 1.32% VSS on round 1 of the
       ECO stage with the flow of 44f2f19 (sign-off without record)
   * - 51
     - RTL match of the routed top failed on 57 registers of ``u_annotate``: the brick
       row and column bounds (``echo_last_*``, ``shadow_last_*``) have no reset and are
       loaded only with constants whose low bits are 1, and ``opt_dff`` replaced those
       bits by constants, which a start state holding 0 tells apart.
     - medium
     - Synthesis gives those registers a start value of 0, which keeps their flops, and
       the netlist leaves the attribute out (6a28279).
     - ``signoff run --only rtl`` on the floorplan of the new netlist.
     - registers item passes on the new netlist (6a28279); the routed top is not yet
       rebuilt from it
   * - 52
     - The strip's clock-gate tree drove 22 gates over 181 um from one BUFx12f: the
       ``u_means`` gates read 432.5 ps of clock slew at the tree stage and 481.5 ps at
       sign-off (35ae84f).
     - medium
     - Slow gate clock nets are split like slow register leaves, ahead of the
       gated-branch balance (b99755a), and a late gate may move to an earlier net and be
       delayed (b7481dd).
     - Tree stage report ``cts.rpt`` of the rebuilt top.
     - gate and gate-delay clock pin slew at most 104.4 ps on estimates, ``clk`` spread
       73.2 ps at SS (93.2 ps before), tree stage of b7481dd
   * - 53
     - A slow clock leaf's far loads went to one buffer at their centre, so loads on
       both sides of the driver shared a net of 43 x 94 um, and four flops read
       90.6 ps of clock pin slew at TT against 60 ps (35ae84f).
     - low
     - The far loads are grouped around seeds within the reach, one buffer a group
       (6a28279).
     - The split run alone on the tree database of 44f2f19.
     - worst clock pin slew after the split 43.3 ps against 111.1 ps on estimates
