Cymbal-VRE engine
=================

The engine lights and renders 256 x 256 x 256 8-bit echo volumes for a 4D obstetric
ultrasound processor. A propagation unit turns the echo volume into a 128 x 128 x 128
shadow volume (deep shadows), and four ray cores march orthographic rays through both
volumes and composite them front to back into a 512 x 512 RGBA8 image. It is built in
ASAP7 at 1.067 GHz as one block, ``vre_top``, with four placements of one hardened
partition, ``vre_raycore`` (``u_core0`` to ``u_core3``).

The ports, registers and everything seen at them are in :doc:`interface`, the pixel
and texel arithmetic in :doc:`arithmetic`, and the checks in :doc:`verification`.

Data flow
---------

Software writes the view and the job's settings into the control registers and starts
a frame. The brick dispatcher walks the super-tiles of the image. For each it walks the
16 x 16 x 16 echo bricks (at a stride of 14 voxels) and their 8 x 8 x 8 shadow bricks
that the super-tile's rays cross, front to back, and reads them from memory. Each R
beat is broadcast, as received, to the cores whose rays cross the brick, and each core
writes the row that it carries into its brick banks. A core marches its 256 rays of the
super-tile through the two bricks that it holds, one sample a cycle, and sends its
pixels once the super-tile is closed. The pixel merge packs them onto the pixel stream.

A refresh runs beside the frame. The propagation unit reads the echo volume row by row,
downsamples it, maps it to opacity, and carries the light slice by slice through a pair
of slice memories, writing the shadow volume back to memory.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - Memory manager
     - top
     - AXI4 read and write engines, one ID per client, stop and drain
   * - Brick dispatcher
     - top
     - Brick walk, core masks, credits, row reads, beat sideband, broadcast pipeline
   * - Propagation unit
     - top
     - ``LANES`` texels a cycle: downsample, opacity ramp, 3 x 3 blur, attenuation
   * - Slice pair
     - top
     - Four 256 x 256 single-port memories holding the previous and current slice
   * - Pixel merge
     - top
     - Core order, four pixels a beat, ``tlast`` and ``tuser``
   * - Control registers
     - top
     - AXI4-Lite registers, interrupt, command and status transfer to ``clk``
   * - Brick fill
     - core
     - Writes row beats into the free slot's banks, frame and tile headers
   * - Ray scheduler
     - core
     - Chooses rays with samples in a loaded brick, owns the ray-state memory
   * - Ray stepper
     - core
     - Advances a ray's position and finds the brick exit
   * - Echo and shadow samplers
     - core
     - Trilinear interpolation from 8 and 4 banks
   * - Classification and shading
     - core
     - Opacity and colour ramps, ambient plus diffuse times shadow
   * - Compositor
     - core
     - Front to back with early ray termination
   * - Pixel output
     - core
     - Reads finished rays and sends pixels

Throughput
----------

A volume at 512 x 512 pixels and 512 samples a ray is 134,217,728 samples. At 31
volumes a second and 1.067 GHz that is 3.90 samples a cycle, so the four cores,
each able to take one sample a cycle, must be busy 97.5% of the time.

The figure is measured as ``PERF_SAMPLES / PERF_CYCLES`` on the throughput frame,
which is the top testbench's workload run. The frame is 2 x 2 super-tiles (64 x 64
pixels at half a voxel a pixel) of an oblique view along (0.55, 0.62, 0.56), with 512
steps a ray and no early ray termination. Every ray enters the volume at its first step
and is still inside at its last, so every ray takes 512 samples, and the dispatcher
changes super-tile three times within the frame. The memory behaves as stated under
memory latency below. Two more figures are kept beside it: a single super-tile of the
same view with early ray termination (``samples_per_cycle_deep``) and the diagonal
view along (1, 1, 1) (``samples_per_cycle_diag111``).

The performance counters register the hub's sample flags before they count them, which
takes the wire from the hub off the counters' adder. Both counters therefore run one
cycle later than the flags, which leaves ``PERF_CYCLES`` unchanged, and ``PERF_SAMPLES``
holds the frame's last sample two edges after the hub has registered it. Software reads
the counters after ``frame_done``, which follows the frame's last pixel beat, and a core
sends its last pixels only after its last sample has passed its compositor, so the value
read is exact. No sample falls in the cycle of a ``start_frame``, which clears both
counters, because a frame starts only after the previous one is done.

Rays are given to cores by pixel parity inside each 32 x 32 super-tile (core ``q`` takes
the pixels with ``u mod 2 = q & 1`` and ``v mod 2 = q >> 1``). The four cores' rays are
then never more than a pixel apart, so their path lengths in every super-tile are
nearly equal, and almost every brick goes to all four cores. With quarters of the
super-tile instead, the core nearest the image centre would carry up to 6% more samples
in diagonal views and hold the others back.

A core holds the brick it is marching and one more, so the memory must deliver a brick
while a core works through the previous one. A brick costs about 370 R beats on
average (256 to 512 echo beats, since a row that crosses a 32-byte boundary takes two,
and about 78 shadow beats), against roughly 1,300 samples of each core in a brick of a
fully covered super-tile.

Memory latency
~~~~~~~~~~~~~~

The engine must keep its rate with the read latency that its AXI4 port sees behind the
NoC and an LPDDR5X-8533 controller. The time from the AR handshake to the first R beat
is built up as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Least
     - Most
   * - DRAM read latency and burst, open row
     - 24 ns
     - 24 ns
   * - Row miss (precharge and activate, 18 ns each)
     - 0 ns
     - 36 ns
   * - Memory controller and PHY, with queueing behind other clients
     - 10 ns
     - 56 ns
   * - NoC, four router hops each way at two cycles a hop
     - 15 ns
     - 15 ns
   * - Total
     - 49 ns (52 cycles)
     - 131 ns (140 cycles)

The port is exactly as wide as one x32 LPDDR5X-8533 channel (32 bytes at 1.067 GHz),
so it never gets more than one R beat a cycle, and it gets fewer because of refresh, row
misses that cannot be hidden behind other banks, and bus turnarounds for the
propagation unit's writes. A sustained efficiency of 85% is assumed. ``rvalid`` is low
on 15% of the cycles, drawn at random for each cycle, which also separates the two beats
of a two-beat burst. Bursts return in the order of their AR, and a burst whose latency
has passed may follow the previous burst's last beat at once. AR is accepted at once.

Every throughput run of the testbench draws the latency of each burst evenly from 52 to
140 cycles and holds ``rvalid`` low on 15% of the cycles (``read_latency_min``,
``read_latency_max`` and ``rvalid_gap_percent`` of its memory model).

Brick dispatcher
----------------

The dispatcher walks the slabs of bricks along the major axis ``a`` front to back, and
within a slab the bricks along ``b`` and, inside that, along ``c``. For each slab the
footprint engine finds, for every core, the range of brick indices along ``b`` and
``c`` that the core's rays can reach inside the slab. It works from the core's four
corner rays at the slab's two faces, widened by ``MARGIN``, in 1/16 voxel with lower
bounds rounded down and upper bounds rounded up, through one accumulating adder in 70
cycles a slab. The spread of the corner rays over 30 pixel steps is scaled at full
precision and rounded once. A core whose footprint lies wholly below voxel 0 or above
voxel 255 along ``b`` or ``c`` gets an empty range and no brick of that slab. A sample
taken one step late at a side face lies up to one step beyond it and is clamped onto it,
so ``MARGIN`` must be at least the largest of ``|STEP_b|`` and ``|STEP_c|``. The reset
value of one voxel covers every legal step. The walk covers the union of the four cores'
ranges, and a brick's mask holds the cores whose ranges contain it. When every core's
range along an axis is empty, the union still runs from brick 31 up through the index's
wrap, so the walk passes over up to 40 empty positions of that slab (at most 0.13% of a
frame's cycles), which is a known weakness.

The ranges alone form a rectangle in ``b`` and ``c``, while the rays of a super-tile
cross a slab in a band along their drift (``RATIO_B``, ``RATIO_C``), which an oblique
view slants against both axes. A brick is therefore also tested against the band's
extent across the drift. With the drift ``r = (r_b, r_c)`` and a point ``p`` in ``b``
and ``c``, the measure across the drift is ``r_b p_c - r_c p_b``. The band's extent is
that of the super-tile origin plus 0 to 31 pixel steps along ``u`` and ``v``, and it
needs no slab term, because the drift has no part across itself. The extent is widened
by ``(|r_b| + |r_c|)`` times the brick's half width of 7 voxels, ``MARGIN`` and 1/16
voxel, and the brick is kept when the measure of its centre ``(14 n_b + 7, 14 n_c + 7)``
lies inside. The products are exact integers in the dispatcher and the reference model.
The products are formed bit-serially from local copies of ``RATIO_B``, ``RATIO_C`` and
``MARGIN``, one bit a cycle, and taken every 18 cycles. The term of each bit is
registered before it is added to the running sum, so that each cycle holds one carry
chain, and the sums are taken one cycle after the last bit. The extent is then summed in
four register stages, and the rounding constant of the low limit is taken off the radius
in the first of them, so that the last stage only shifts. The selects of each bit's term
are registered a cycle ahead from the next ratio bits. Counted from the cycle of the
tile end that loads a new super-tile origin (cycle 0), the last product run that can mix
the old and the new origin starts in cycle 1, the next run is taken at the end of cycle
37, the limits hold from cycle 42 and the keep bit from cycle 43. The walk's first
position of the super-tile holds from cycle 74, after the footprint of 70 cycles, and
its keep bit is first read in cycle 76.

The measure of each walk position is registered, and its keep bit a cycle later, so that
the measure and the 48-bit compares each have a cycle (in one cycle they missed the
clock by 567 ps at the top's placement of the band test before 2d4341b). The compares of the position against the four
cores' ranges are registered in the same way, which takes them out of the cycle that
decides a brick start and moves the position. The walk therefore spends three cycles on a
position, and a position whose mask is empty is passed over. The walk of a super-tile
ends after the slab that holds its rays' last samples.

The cycle that decides a brick start reads the keep bit only in its last gates. A brick
start needs the keep bit and a range hit, and only a position without one of them is
passed over, so a brick start and a step of the position never fall in the same cycle.
The compares of the position against its last ``b`` and ``c`` are registered like the
range compares, and the next slab's near face, ``slab_near + 57344``, is registered
beside ``slab_near``, so a step only selects between registers. Both are read under
``band_fresh`` or in ``ISSUE``, at least two cycles after the position or the slab last
moved. The echo and shadow row registers are loaded from the walk position in every
cycle without a generated brick, not under the brick start, since they are read only
while a brick is generated, and ``stop`` clears the generator and the address valid
without gating the row registers. The walk reads its own copies of the axis and the
direction signs, which follow the frame registers a cycle late and are first read in
``SLAB_WAIT``. None of this adds a cycle to the walk.

The measure is kept by differences and not formed from the position, because the two
products and their sum still missed the clock by 90 ps in one cycle at the top's
placement of 402b94e. Each move of the position registers its difference, and the measure adds it
at the next edge, the same edge at which the direct formula was registered. A step of
``c`` by one brick changes the measure by ``14 r_b``. A return of ``c`` to the slab's
first ``c`` adds ``14 r_b`` times the first less the last ``c``, and a step of ``b`` in
the same move adds ``14 r_c`` with the opposite sign. An empty union runs through the
index's wrap between 31 and 0, and since the position wraps in 5 bits, a step across it
changes the measure by 31 steps the other way. The end compares of the position are
registered with a flag for each axis that marks the brick before the wrap. A position
load takes the measure of the slab's first position. The products of the first and last
positions are registered at every edge from the registered footprint results, which
hold through the walk, so the load finds them ready, and the differences formed from
them hold two edges after the load, one edge before the first move can register one. The sums wrap at 28
bits like the direct formula, so the two agree exactly.

The walk reads ``stop`` from a copy of the control block's ``stopped`` register,
``walk_stop``, which loads the same next value and equals ``stopped`` in every cycle. The
control block lies across the die from the brick start, and its register reached the
dispatcher's state and descriptor count 60 ps late at the top's placement of 402b94e. A
copy one cycle late would let one more brick start or row address follow a stop, which the stop command does not allow, so
the copy is exact. Synthesis merges registers with the same next value, so both
registers carry a keep attribute.

A brick is issued when every core of its mask has a free slot. Its echo rows and then
its shadow rows are requested one AR a cycle, and its R beats are broadcast to the cores
of its mask as they arrive.

The footprint engine is placed apart from the walk, so its results and its ready are
registered beside the walk, and the walk of a slab starts one cycle after the engine is
ready. The assertion ``footprint_delay`` in the dispatcher checks every cycle that the
registered ready and results equal the engine's of the cycle before. ``stop`` does not
gate the updates of the super-tile origins, which keeps it off the path to
``tile_origin``. A frame start loads every origin again, so an update in the cycle of a
stop has no effect.

The descriptor queue is in the annotation block, which is placed east of the hub and far
from the walk, so the walk does not read the queue's count or the block's idle flag
directly. The dispatcher keeps its own count of the queue, which rises with a brick start
in the same cycle and falls a cycle after each pop, through a pop register in the
annotation block. The local count therefore equals the queue's count plus the pop of the
cycle before, it is never below the queue's count, and no brick is started into a full
queue. A late pop can hold a brick start back by one cycle only when the queue is full.
The idle flag is registered beside the walk and read only in ``DRAIN``. Every cycle in
``DRAIN`` follows a cycle without a brick start, and an idle annotation block stays idle
until a descriptor is pushed, so the registered flag never reads 1 while the block is
busy there. A tile end can thus come one cycle after the block falls idle. The credit
and tile returns are taken from the hub's registers without a second register, which
would delay every credit by a cycle and cost throughput (see :doc:`design_review`, row 33).
The kind and row of a header or tile end beat are registered in the annotation block,
beside the beat select, from the state that sets ``local_send``, so they arrive with it.
The memory manager decodes the ID of a read beat before its valid register and keeps a
valid register for each client, so the annotation block's beat select is driven by a
register without the ID compare. The assertion ``beat_split`` checks that each client's
valid equals the shared valid with that client's ID.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Checked in every cycle after reset
   * - ``footprint_delay``
     - The registered ready and results equal the engine's of the cycle before.
   * - ``range_delay``
     - In ``WALK`` under ``band_fresh``, the registered range hits and their empty flag
       equal those of the current position.
   * - ``position_delay``
     - At every advance, the registered end compares, wrap flags and next near face equal
       those of the current position and slab.
   * - ``band_track``
     - In ``WALK`` and ``ISSUE``, in a cycle that follows one without a move and has no
       move of its own, the measure equals the direct formula at the current position.
   * - ``stop_copy``
     - In the control block, ``walk_stop`` equals ``stopped``.
   * - ``index_copy``
     - Outside ``IDLE``, the walk's copies of the axis and the direction signs equal the
       frame registers.
   * - ``band_select``
     - The registered term selects equal the ones formed from ``band_first`` and the
       ratio bits.
   * - ``descriptor_bound``
     - The local count equals the queue's count plus the registered pop, and no push
       meets a full queue.
   * - ``idle_delay``
     - In ``DRAIN``, a registered idle flag of 1 is matched by the annotation block's
       own idle flag.

In the reference model's walk at 8d9713f, the band test takes the throughput
frame's walk from 359,936 beats to 266,688, of which 205,568 belong to bricks where a
core takes samples. The walk has two known weaknesses.
The per-core ranges still cover the cores' rectangles inside the band, and with early
ray termination the walk still sends every brick of the footprint, also after the rays
in it have finished, so the brick stream bounds the rate. In the single super-tile of
``samples_per_cycle_deep`` the rays take 728,459 samples, against 841,786 without
termination, from the same 230 bricks and 96,540 beats, and the figure is 2.80 samples a
cycle against 2.89 for the throughput frame (both at 8d9713f).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Echo banks
     - ``fakeregfile_128x64``
     - 8 a core
     - Bank by voxel parity ``(x, y, z)``, word ``{slot, z >> 1, y >> 1}``, byte lane
       ``x >> 1``. The eight corners of a trilinear sample always lie in eight
       different banks.
   * - Shadow banks
     - ``fakeregfile_64x64``
     - 4 a core
     - Bank by ``(y, z)`` parity, word ``{slot, z >> 1, y >> 1}`` in the lower 32 words,
       a word is one 8-texel row. A row holds both x corners of a sample.
   * - Ray state
     - ``fakeram_256x128``
     - 1 a core
     - One word a ray: next step, last step, transmittance, colour.
   * - Slice pair
     - ``fakeram7_256x256``
     - 4 at the top
     - Two pairs of even and odd rows, 32 texels a word.

That is 13 macros a core and 56 in all. The upper 32 words of each shadow bank are not
used, because one shadow brick needs 16 words a bank and a core holds two bricks. The
stride of 14 voxels makes a shadow brick row exactly eight texels (one word), which lets
four single-read banks give the shadow sampler its eight corners in one cycle.

Sizes
-----

The partition is planned at 24,000 cells and the top's own logic at 15,000, so the block
holds about 111,000 cells as placed. The propagation unit's ``LANES`` (2 to 4) is set
at the first synthesis to bring the top nearest its planned size, which gave two lanes.
The design as built is much larger than planned: 68,551 cells in the partition (placed,
RTL 9609df0) and 51,780 in the top's own logic (first synthesis, RTL 67b3d95), about
326,000 as placed. Later runs give other counts, such as 64,301 synthesized cells in the
partition's signed-off netlist (5d4307f) and 64,900 placed cells of the top's own logic
at 688b4e9. The counts and their causes are in the run records First synthesis,
Partition placement and Top placement. The plans were then corrected to the synthesized
netlists, 70,000 cells for the partition and 52,000 for the top's own logic, with
ceilings of twice that, 140,000 and 104,000 (8f89783).

Clocks and resets
-----------------

``clk`` (0.937 ns) and ``clk_lite`` (1.874 ns) enter at the south-west corner from the
memory PHY's clock generator, which divides ``clk`` by two with rising edges aligned.
Both are timed as synchronous clocks, so commands and status pass between them as
ordinary single-cycle paths of ``clk``: a command is a toggle in the lite domain that
``clk`` turns into one pulse, and an event of ``clk`` is held until the lite domain has
seen it. There is no clock crossing and no synchronizer.

The top's clock runs in one trunk of BUFx12f buffers, one every 60 um, from the
south-west corner east under the slice memories, north beside the array's west edge and
east along the horizontal channel to the hub, where the last buffer drives the four
partitions' clock pins, so the four see the same latency. Two regional trees hang on
the trunk, one for the west strip's registers and one for the registers of the channel
and the hub. The slice memories' clock pins are taken off the tree builder's macro tree
and hung on the nearest register leaf, so that they are clocked with their registers.
Each branch is delayed at its head with BUFx4 until it lies within 12 ps of the latest,
where a partition's branch counts the hub's latency plus the partition's own mean
insertion from its views (220 ps at SS in the views of the partition routed at
5f695ec), and the ``clk_lite`` tree is delayed at its
root to the mean of ``clk``. Inside a partition an H-tree of BUFx12f starts at the
corner pin, and its SRAMs are hung on the register leaves in the same way. The limits
are 595 ps of insertion delay for ``clk``, 714 ps for ``clk_lite`` and 100 ps of skew,
measured flat at every partition's port registers and the top's registers and macros
(``make clock-latency``).

Port budgets are counted from the mean clock arrival at the port registers, because the
NoC router and the display compositor are clocked from the same generator and see the
same tree delay in their own clocks. The registers of one port are held within 30 ps of
that mean.

Register groups that load on an enable, and the partition's SRAM clock pins, are
clocked through clock gates (see clock gating below), so the trees of both levels have
gated branches.

Both resets are synchronous and active low. ``rst_n`` passes three registers
(``u_core_reset``) before it reaches the top's ``clk`` logic, and each ray core adds two
of its own, so a core enters and leaves reset two cycles after the top. The dispatcher is
placed far from ``u_core_reset`` and takes the reset through one more register of its own
(``dispatch_rst_n``), so it enters and leaves reset one cycle after the rest of the top.
``s_axil_aresetn`` passes two registers (``u_lite_reset``). No flip-flop has an
asynchronous reset, because ASAP7 has no scan flip-flop with one.

Every register that holds a valid, a credit, a count or a state is reset, so one edge
in reset clears it. The data registers behind a valid, the six stages of the brick
broadcast among them, are not reset and need no flushing. Each domain's ports are
gated by a register beside its pipeline. The gate closes at the first edge that samples
the reset input low and opens one edge after the pipeline has passed the release on.
The pixel port takes its gate from a copy of ``u_core_reset``'s gate register placed
beside the port, ``pixel_open``, which loads the same next value, so that the far
register is off the path to ``m_axis_tvalid``. Both registers carry a keep attribute,
so that synthesis does not merge them, and the assertion ``pixel_gate`` in ``vre_top``
checks that they are equal after reset.
Counting the first edge that samples the input low as edge 0, a reset of ``L`` cycles
keeps the logic in reset at edges ``D`` to ``L + D - 1``, where ``D`` is the pipeline's
depth, and the gate closes the ports at edges 1 to ``L`` through its input term and at
edges ``D + 1`` to ``L + D`` through its pipeline term. The minimum length of each reset
is the least that meets every row below.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it must clear
     - Least length
   * - ``rst_n``
     - The ports of ``m_axi_*`` and ``m_axis_*`` stay closed at every edge at which the
       top's logic is in reset, which needs the input term to reach edge ``D`` (``D = 3``).
     - 3 cycles of ``clk``
   * - ``rst_n``
     - A core's last credit returns, tile ends, samples and pixels before its own reset
       reach the hub registers at edge 5, which must still lie in the top's reset (edges
       3 to ``L + 2``).
     - 3 cycles of ``clk``
   * - ``rst_n``
     - The brick broadcast resets its valid in every stage, and the dispatcher sends
       nothing before a start command has crossed from ``clk_lite``, so the cores' later
       release meets an idle bus.
     - 1 cycle of ``clk``
   * - ``rst_n``
     - The dispatcher still runs at edge ``D``, and the address, descriptor push and
       local send that it sets there reach the memory manager and the annotation block
       at edge ``D + 1``, which must still lie in the top's reset.
     - 2 cycles of ``clk``
   * - ``rst_n``
     - A command lasts one ``clk_lite`` cycle and is dropped while ``STATUS.core_reset``
       (the gate) shows the domain in reset, and an event is held for two ``clk``
       cycles, so a reset of any length keeps or loses a transfer whole.
     - 1 cycle of ``clk``
   * - ``s_axil_aresetn``
     - The ports of ``s_axil_*`` and ``irq`` stay closed at every edge at which the lite
       logic is in reset (``D = 2``).
     - 2 cycles of ``clk_lite``
   * - ``s_axil_aresetn``
     - The command register falls back to zero one cycle after it is written, and the
       lite logic enters reset two cycles after the fall, so no reset cuts a command
       short.
     - 1 cycle of ``clk_lite``

The dispatcher is in reset at edges ``D + 1`` to ``L + D``, and it exchanges nothing
with its neighbours at the two edges by which it lags. At edge ``D`` it takes inputs
that were set at edge ``D - 1`` in normal operation. The address, descriptor push and
local send that it sets there meet the memory manager and the annotation block in reset
at edge ``D + 1``, where the dispatcher clears them. At edge ``L + D``, the top's first
edge out of reset, the dispatcher is still in reset, and every input that it would take
there comes from a register that was in reset at the edge before. These are
``start_frame`` and ``stop`` from the control block, the credit and tile returns from
the hub and the pop from the annotation block. A start needs a command event registered
at edge ``L + D`` or later, so it reaches the dispatcher at edge ``L + D + 2`` at the
earliest. The assertions ``dispatch_release`` and ``dispatch_entry`` in ``vre_top``
check both edges.

``rst_n`` therefore needs 3 cycles of ``clk`` and ``s_axil_aresetn`` 2 cycles of
``clk_lite``. One cycle less reopens a gate for one cycle while the logic behind it is
in reset, and a beat or an AXI4-Lite request taken in that cycle is lost. A partition on
its own has no port gate, and its outputs at the edge that first samples ``rst_n`` high
were set at the edge before, which must already lie in its own reset (edges 2 to
``L + 1``). It therefore also needs 3 cycles of ``clk``, and with 2 a sample or a pixel
of the interrupted work is counted after the release. The interface asks the system for 16
and 8 cycles, which cover these minimums with room to spare, and the testbenches test
both resets at the minimums given here and at one cycle less.

Clock gating
------------

A register group that loads on an enable is clocked through a clock gate instead of
holding its value through a multiplexer, and so is every SRAM clock pin of the
partition. Each gate is an instance of ``vre_clock_gate`` (``rtl/common``), which holds
exactly one kit cell, ``ICGx1_ASAP7_75t_R``. The cell latches ``ENA`` or ``SE`` while
the clock is low and passes the next high phase when the latch holds a one, so an
enable is timed like the enable of a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``
     - input
     - Clock of the group, ``clk`` or ``clk_lite``
   * - ``enable``
     - input
     - The group loads at the next rising edge
   * - ``test_enable``
     - input
     - Opens the gate in every cycle, tied to ``scan_en``
   * - ``gated_clock``
     - output
     - Clock of the group's flip-flops or of one SRAM clock pin

A gate opens under the condition that loaded its group before gating, and a group with
a synchronous reset adds the reset to that condition, so its gate is open while the
reset is asserted. Groups of fewer than 16 bits are not gated. Some groups were loaded
in every cycle although nothing reads them without a valid flag beside them: the sweep
stages from the origin line to stage 11, the fill port and fill registers, the
compositor's write-back registers, the pixel read-out stages, the beat register of
``vre_annotate`` and the read beat of ``vre_memory``. These now load only with their
flag, so their contents differ from the ungated design only in cycles where they are
not read. The SRAM views draw clock power on every edge whether or not the macro is
enabled, so each macro clock pin is gated by the enable that the macro samples.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Gated groups
     - Gates
     - Flip-flops
   * - Partition
     - Fill
     - Port registers on ``bk_valid``, fill register on a row beat, frame constants of
       each header beat, tile origin of each epoch, geometry of each slot
     - 8
     - 1,069
   * - Partition
     - Ray map
     - Busy, fresh and pending maps, each on its own updates or the reset
     - 3
     - 768
   * - Partition
     - Sweep
     - Hit map of each slot, origin line stages 3 to 9, ray state stages 8 to 11, each
       entry of the visit queue
     - 17
     - 2,414
   * - Partition
     - Compositor
     - Each entry of the visit store, visit context, colour sum, write-back registers
     - 11
     - 863
   * - Partition
     - Pixel read-out
     - Ray-state read stage, blend stage, each entry of the output queue
     - 8
     - 364
   * - Partition
     - SRAMs
     - Read and write clock of each echo and shadow bank, clock of the ray-state RAM
     - 25
     - none
   * - Top
     - Control
     - Frame copies, refresh copies
     - 2
     - 691
   * - Top
     - Control registers (``clk_lite``)
     - Register file on a write or the lite reset, read data
     - 2
     - 690
   * - Top
     - Propagation
     - Each of the three row windows, each entry of the mean queue, each group of the
       word assembly, write data, held window view, read address
     - 30
     - 2,461
   * - Top
     - Annotate
     - Beat register, each entry of the descriptor queue
     - 9
     - 445
   * - Top
     - Memory manager
     - Read beat, output and spare registers of the AR and AW skid buffers
     - 5
     - 427
   * - Top
     - Pixel merge
     - Each 32-bit lane of the output beat
     - 4
     - 128
   * - Top
     - Performance counters
     - ``PERF_SAMPLES`` and ``PERF_CYCLES``
     - 1
     - 64

A partition thus has 72 gates and 5,478 of its 8,191 flip-flops behind them, and the
top's own logic has 53 gates and 4,906 of its 8,405 flip-flops behind them, counted in
the synthesized netlists of 3e87c13 (partition) and fba3962 (top). The brick hub, the dispatcher and the footprint engine are not
gated.

``test_enable`` is ``scan_en`` at both levels, so every gated flip-flop and SRAM is
clocked in shift. In capture, with ``scan_en`` low, each gate follows its enable as in
functional operation.

The wrapper instantiates the kit cell by name, so synthesis keeps the Liberty cell and
never builds the gate from a latch and an AND. The flow's ``DONT_USE_CELLS`` list holds
``ICG*``, which keeps synthesis and repair from choosing the cell but leaves the
instances in place. For simulation, ``models/ICGx1_ASAP7_75t_R.v`` describes the cell
as a latch that is open while the clock is low, followed by an AND. A gated edge then
comes in the same time step as its clock edge and ahead of every nonblocking update,
so Verilator and Icarus run it without races. The file lists ``rtl/core/files.f`` and
``rtl/top/files.f`` name the model for the latency and four-state reset runs. Synthesis
reads the same lists but ignores the model, because the slang read step of ORFS
black-boxes every module that has a Liberty cell of the same name (it does so when
``ADDITIONAL_LIBS`` is set, as at both levels). The design files
(``designs/*.json``) leave the model out, because sign-off supplies its own model of
each kit cell. Netlist simulations that build their cells from the kit's Liberty must
also read the model, since Yosys skips the cell's state table.

Port budgets
------------

Each port of the partition has a budget, the delay outside the partition that its
constraints state, counted from the mean clock arrival at the partition's registers.
The budgets are taken from flat timing of the routed levels. For an input the figure
is the latest arrival at the partition's cells on the pin at SS, and the earliest at
FF. For an output it is the time that the top takes after the pin, which at SS is the
period less the 30 ps setup uncertainty less the latest arrival at which the top's
capturing register is still met, and at FF is the 8 ps hold uncertainty less the
earliest arrival that the top's hold check allows. Each maximum is the SS figure plus
30 ps and each minimum the FF figure less 20 ps, rounded outward to whole picoseconds.
The 30 ps is the window around the mean within which the clock check holds a port
register, so a budget survives a register that lands at the far side of the window in
the next placement. The 20 ps is the same window scaled by the ratio of the mean clock
arrival at FF to that at SS (302 ps against 440 ps).

The figures are the worst of the four placements on the routed partition (RTL 9609df0)
and the routed top (RTL 10ccaec), with the netlists and parasitics that
``make flat-timing`` extracts and stitches, read in a session of
``scripts/flat_session.tcl`` at commit 4d2984e.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - SS figure (ps)
     - Maximum (ps)
     - FF figure (ps)
     - Minimum (ps)
   * - ``bk_*``
     - input
     - 470.3
     - 501
     - -1.6
     - -22
   * - ``px_ready``
     - input
     - 269.3
     - 300
     - 22.1
     - 2
   * - ``rst_n``, ``core_id``
     - input
     - 584.6
     - 615
     - 240.4
     - 220
   * - ``scan_in``
     - input
     - 599.7
     - 630
     - 11.2
     - -9
   * - ``scan_en``
     - input
     - 945.0
     - 975
     - 20.4
     - 0
   * - ``bk_ready``, ``st_tile_done``, ``st_sample``, ``st_stranded``
     - output
     - 149.9
     - 180
     - -31.0
     - -51
   * - ``px_valid``
     - output
     - 483.2
     - 514
     - 58.1
     - 38
   * - ``px_data``
     - output
     - 436.3
     - 467
     - 91.2
     - 71
   * - ``scan_out``
     - output
     - 580.0
     - 610
     - 63.6
     - 43

The brick bus was measured with one inverter at the hub driving all four legs, so its
SS figure holds the inverter and the long wires behind it, and its maximum may be loose
now that each leg has its own register at its partition's pins (c88ff50). Flat timing
has not been run on a top routed with the leg registers. Its FF figure is
taken at the outputs of the hub's broadcast registers rather than at the pins (28.6 ps),
because a register at the pins drives them with neither. The hub's clock leaf runs up
to 14 ps ahead of the partitions' mean at FF, so the earliest bit leaves the hub before
the mean, and the partition keeps its own hold margin on ``bk_*``.

``core_id`` is tied at the top and takes the budget of ``rst_n``. ``scan_en`` is held
by case analysis in functional sign-off, so its figures were read with the case
analysis removed. They are set by the top's enable tree, and only the flow times them,
under a multicycle of ten cycles for setup. ``st_idle`` has no reader at the top and
takes the status maximum with a minimum of 0. In the shift constraints every port has
half the shift period, and the ports with a functional minimum below zero keep it.

``make flat-timing`` holds each placement to these budgets, with a verdict for every
port group, side and placement.

Test
----

Scan chains are inserted after synthesis by swapping each flip-flop for the kit's scan
flip-flop and stitching the chains by location. Chains are kept apart by clock domain:
two in each core, two for the top's ``clk`` registers and one for its ``clk_lite``
registers, eleven at the top ports. ``scan_en`` selects shift, in which both clock ports
run at 100 MHz. The flow's constraints leave ``scan_en`` free, so that shift paths get
hold repair, and the sign-off constraints hold it by case analysis in each mode.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Die
     - 486 x 304 um (1.6:1), fixed from the first synthesis.
   * - Partitions
     - 178 x 141 um at 54% utilization, a 2 x 2 array on the east side with
       11.88 um channels. ``u_core0`` south-west (R180), ``u_core1`` south-east (MX),
       ``u_core2`` north-west (MY), ``u_core3`` north-east (R0), so that each
       partition's own south-west corner lies at the centre of the array.
   * - West strip
     - About 108 um wide: memory manager at the south-west corner, slice pair and
       propagation unit above it, dispatcher at the west mouth of the horizontal
       channel, control registers under the north edge.
   * - Hub
     - The centre of the array: the last broadcast stage, the partitions' ``bk_*``,
       ``px_*`` and ``clk`` pins, the pixel merge just east of it.
   * - Pins
     - ``m_axi_*``, ``clk`` and ``clk_lite`` on the south and west edges at the
       south-west corner, ``s_axil_*`` and ``irq`` on the north edge above the west strip,
       ``m_axis_*`` on the east edge at the horizontal channel. Partition pins at their
       south-west corner.

A partition holds 4,588 um2 of macros (eight 8.36 x 33.6 um, four 8.36 x 28.0 um and
one 16.72 x 84.0 um). The plan of 144 x 114 um left about 4,280 um2 for standard cells
at 54% utilization, but the first synthesis (RTL 963835f) gave 8,119 um2 of cells
(65,743 cells), so
the outline was grown at the same aspect ratio to 178 x 141 um, where macros and cells
fill 54.8% of the core at the floorplan. The array is then 2 x 178 + 11.88 = 368 um wide
and 2 x 141 + 11.88 = 294 um tall, which with a west strip of about 108 um and 5 um
margins gives the die of 486 x 304 um.

The brick bus (256 data bits and 37 sideband bits) runs from the dispatcher east along
the horizontal channel to the hub, and the pixel stream from the hub east along the
same channel to the east edge. A 12 um channel offers about 770 tracks on M2, M4 and
M6, which the channel keeps for these wires, with repeaters only where timing needs
them.

All macro pins are on one edge on M4. Macros stand in columns with that edge facing the
logic that uses them, mirrored where needed and never rotated.

Partitions route M1 to M6, signals and supplies, with supply pins on M6. The top routes
signals on M1 to M7 and owns M7 to M9 for power, with an M8 and M9 mesh fed from bumps
that are given to sign-off as power sources.

Power
-----

Static IR drop is limited to 3% per rail, shared as 1% in the partition and 2% at the
top, since the drops of the two levels add. The macros are counted at 6 mW
(256 x 256), 3 mW (256 x 128), 2 mW (128 x 64) and 1.2 mW (64 x 64), which are
estimates, because the kit's macro views are abstract and typical only.

Power grid
~~~~~~~~~~

Both rails come from a bump array over the whole die. The bump columns stand
23.735 um apart, an eighth of the 189.88 um between the middles of the west and east
partitions, so that a bump column runs over the middle of every partition. Rows are 25 um apart,
and the two rails alternate from bump to bump like a checkerboard, which gives 20
columns of 12 bumps, 120 for each rail. Each bump has a 16 um pad over two M9 straps,
VDD 2 um west and VSS 2 um east of the column centre, and is joined to the strap of
its own rail only. M8 straps of the two rails alternate across the whole die. Over
each partition, M7 straps come in pairs (VDD west, VSS east, 0.072 um apart) at
5.4 um, the pitch of the partition's own M6 supply straps, and one pair stands
astride the middle of the partition's pins. Elsewhere the top keeps M7 pairs at
10.8 um, M5 and M6 straps at 5.4 um and M1 and M2 rails on the rows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Strap width
     - Pitch for one rail
     - Vias to the layer below
     - Resistance
   * - M9
     - 1.6 um
     - 23.735 um
     - 14 x 14 cuts at 0.114 um, 0.032 ohm
     - 0.25 ohm/um
   * - M8
     - 1.6 um
     - 6.25 um
     - 21 x 7 cuts at 0.078 um, 0.056 ohm
     - 0.25 ohm/um
   * - M7 over a partition
     - 0.544 um
     - 5.4 um
     - 4 x 7 cuts at 0.078 um on each pin, 0.29 ohm
     - 0.74 ohm/um
   * - M6 (partition pins)
     - 0.288 um
     - 5.4 um
     - -
     - 1.32 ohm/um

The resistances are those of sign-off's extraction: 0.401 ohm a square on M7 to M9,
0.38 on M6, 8.2 ohm a cut on V6 and V7 and 6.3 on V8. Strap spacings follow the wide
metal rules (0.072 um on M7, 1.0 um on M8 and M9 for straps over 1 um wide, where
1.525 um and 2.4 um are used). The V6 cuts stand 0.078 um apart to keep the deck's
45 nm cut spacing and the V8 cuts 0.114 um apart.

Sign-off draws a hardened block's current at the middle of each of its supply pins,
with the middles of one rail tied together. The top's grid must therefore bring the
whole current of a partition to a line down the partition's middle, and every um of
pin between a middle and the nearest M7 strap adds 1.32 ohm. The grid was derived when
a partition took 126.9 mW (181 mA on each rail at 0.7 V, routed without clock gates at
5f695ec), and the margin was also given at 80 mW (114 mA) for the clock gates then
planned. The routed partition with clock gates takes 68.7 mW (98 mA), in its recorded
sign-off run at 5d4307f. The top's 2% is 14 mV, or 77 milliohm at 181 mA.

The drop was derived with a resistor model of the straps over the die. M9 and M8
straps are wires between their crossings, the 13 M7 straps nearest the middle of
each partition are wires between the M8 crossings and the pins, each via array
spans the strap that it crosses, every pin middle is tied to the partition's sink,
and the bump points are ideal sources. The top's own cells (54 mW in the recorded
sign-off of f7adc7b) are left out.
For the worst partition and VDD:

.. list-table::
   :header-rows: 1

   * - Stage
     - 126.9 mW
     - 80 mW
   * - Pin middles to the M7 straps (V6 and the pins)
     - 2.7 mV
     - 1.7 mV
   * - M7 to the M8 straps
     - 1.7 mV
     - 1.1 mV
   * - M8 to the M9 strap over the middle
     - 1.2 mV
     - 0.8 mV
   * - M9 and the bumps
     - 3.9 mV
     - 2.5 mV
   * - Bump to partition pin, VDD
     - 9.6 mV (1.37%)
     - 6.0 mV (0.86%)
   * - Bump to partition pin, VSS
     - 8.4 mV (1.20%)
     - 5.3 mV (0.76%)

This leaves 0.63% of the supply as margin at the present power and 1.14% at 80 mW.
A bump column over each middle matters most. With columns on a plain 25 um grid a
middle lies up to 12.5 um from the nearest column, and all the partition's current
then crosses that distance on M8. The M7 pairs over a partition block 21 of the 84
M7 tracks in every 5.4 um (25%), against 13% elsewhere. The top routes almost no
signal wire on M7 over the partitions, since it can only cross them north to south
there.

Inside the partition the core's M5 pairs at 5.4 um leave one pair in each 7 um
channel between SRAM columns, near one of its edges. Each such channel gets a second
pair midway between that pair and the far edge, so that no cell in the channel is
more than 2.5 um from a strap of either rail.
