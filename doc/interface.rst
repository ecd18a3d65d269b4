Interface
=========

The engine is one block, ``vre_top``, with four copies of the ray-core partition
``vre_raycore``. This document gives everything that is seen at the ports of both
levels and in the control registers, in enough detail to verify the block from it.
The arithmetic behind the pixel values and the shadow volume is in
:doc:`arithmetic`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - Core clock, 0.937 ns (1.067 GHz). Every port but ``s_axil_*``, ``irq``,
       ``scan_in[10]`` and ``scan_out[10]`` is timed against it.
   * - ``clk_lite``
     - AXI4-Lite clock, 1.874 ns. It is the clock generator's divide-by-two of ``clk``,
       and its rising edges coincide with every second rising edge of ``clk`` at the
       ports. The offset that the routed block tolerates is measured in
       :doc:`integration` (Clocks).
   * - ``rst_n``
     - Core domain reset, synchronous to ``clk``, active low. It is also the ARESETn of
       ``m_axi_*`` and ``m_axis_*``.
   * - ``s_axil_aresetn``
     - Lite domain reset, synchronous to ``clk_lite``, active low.

Both resets are distributed by register pipelines, ``rst_n`` through three registers
at the top (``D`` = 3) and two more inside each ray core, ``s_axil_aresetn`` through
two (``D`` = 2). The system must hold each reset low for the length in the table. The
logic needs less, as derived in the specification (Clocks and resets), and the
testbenches run both resets at that least length and at one cycle less.

.. list-table::
   :header-rows: 1

   * - Reset
     - Length to provide
     - Least length the logic needs
     - What it clears
   * - ``rst_n``
     - 16 cycles of ``clk``
     - 3 cycles of ``clk``
     - The memory manager, dispatcher, propagation unit, slice pair control, pixel merge,
       all four ray cores, the command and status transfer registers in the ``clk``
       domain, and the performance counters.
   * - ``s_axil_aresetn``
     - 8 cycles of ``clk_lite``
     - 2 cycles of ``clk_lite``
     - The AXI4-Lite interface, every control register (to the reset values below), the
       sticky status bits and ``irq``.

A reset shorter than the least length has no defined outcome. Registers that only hold
data behind a valid, the six stages of the brick broadcast among them, are not reset
and need no flushing.

Each domain's ports are closed by a gate register beside its pipeline. Counting the
first edge that samples the reset low as edge 0, a reset of ``L`` cycles closes the
ports at edges 1 to ``L + D``. While they are closed, ``m_axi_arvalid``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axis_tvalid``, ``m_axi_rready`` and
``m_axi_bready`` are low, so no transfer takes place at the memory or pixel ports.
Beats that are in flight at these ports when ``rst_n`` falls are lost. The sequence
that avoids this is given in :doc:`integration` (Resets).

While ``rst_n`` is low the AXI4-Lite port stays fully usable. A command written while
the core domain is in reset is dropped, and ``STATUS.cmd_dropped`` is set.

While ``s_axil_aresetn`` is low, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are low. A frame or
refresh in progress in the ``clk`` domain is not affected, because the core domain works
on copies of the registers that it takes at each start command. Its completion events
that occur during the lite reset are lost.

The first cycle after a reset ends (the first rising edge at which the reset input is
high) may already carry a transfer at any port of that domain: the ports accept it if
their ready is high, and ready stays low until the pipeline has cleared. Masters must
follow the handshake and never assume readiness.

Memory port, ``m_axi_*``
------------------------

AXI4 manager, 256-bit data, 40-bit address, 4-bit ID, on ``clk``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - AR
     - ``arid[3:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``,
       ``arvalid``, ``arready``
   * - R
     - ``rid[3:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
   * - AW
     - ``awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``,
       ``awvalid``, ``awready``
   * - W
     - ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``, ``wvalid``, ``wready``
   * - B
     - ``bid[3:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``

Every burst is INCR (``arburst`` and ``awburst`` are 1) with 32-byte beats (``arsize``
and ``awsize`` are 5), and no burst crosses a 4 KB boundary. ``wstrb`` is all ones.

.. list-table::
   :header-rows: 1

   * - ID
     - Client
     - Traffic
   * - 0
     - Brick dispatcher
     - Reads of echo and shadow brick rows, one or two beats each. A row read starts at
       the row's address aligned down to 32 bytes.
   * - 1
     - Propagation unit
     - Reads of echo rows, one beat each; writes of shadow rows, four beats each

Each client's reads complete in order, as AXI4 requires within one ID. Beats of the two
IDs may interleave in any way. ``rready`` is high in every cycle outside reset, because
each client has reserved space for a read before it issues it. ``bready`` is also high
outside reset.

When both clients have a read ready in the same cycle, the dispatcher's read is issued
first. Write address and write data are issued in order; ``awvalid`` of a burst is never
later than its first ``wvalid``. The data beats of a burst do not wait for its address
handshake.

A read or write response other than OKAY (``rresp`` or ``bresp`` not 0) changes no beat
count and no data path: the beat is used as it came. It sets ``STATUS.rd_error`` or
``STATUS.wr_error``.

Data in memory
~~~~~~~~~~~~~~

The echo volume is 256 x 256 x 256 bytes at ``ECHO_BASE``, voxel (x, y, z) at byte
``ECHO_BASE + 65536 z + 256 y + x``. A shadow volume is 128 x 128 x 128 bytes, texel
(x, y, z) at ``BASE + 16384 z + 128 y + x``. Rendering reads the shadow volume at
``SHADOW_RD_BASE`` and a refresh writes the one at ``SHADOW_WR_BASE``, so that software
can swap the two buffers between frames. Each base must be aligned to 4 KB. Every
access lies inside these buffers. Where the buffer that a refresh writes overlaps one
that a running frame reads, the order of the frame's reads and the refresh's writes of
one address is free.

Pixel port, ``m_axis_*``
------------------------

AXI4-Stream on ``clk``: ``tdata[127:0]``, ``tvalid``, ``tready``, ``tlast``,
``tuser[0:0]``.

A beat holds four RGBA8 pixels, the first in ``tdata[31:0]``. A pixel holds R in bits
7:0, G in 15:8, B in 23:16 and A in 31:24. The image is sent in super-tiles of 32 x 32
pixels, row of super-tiles by row (``ty`` outer, ``tx`` inner). A super-tile is 256
beats: the 256 pixels of core 0, then those of cores 1, 2 and 3. Core ``q`` owns the
pixels ``(32 tx + 2 i + (q & 1), 32 ty + 2 j + (q >> 1))`` for ``i, j`` in 0 to 15, and
sends them in the order ``r = 16 j + i``. ``tlast`` marks the last beat of each
super-tile, and ``tuser`` the first beat of each frame.

``tdata`` and the side signals hold their value while ``tvalid`` is high and ``tready``
is low. Back-pressure on ``tready`` stalls rendering but loses nothing.

Control port, ``s_axil_*``
--------------------------

AXI4-Lite subordinate on ``clk_lite``, 32-bit data, 8-bit address: ``awaddr[7:0]``,
``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``,
``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[7:0]``, ``arvalid``, ``arready``,
``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``, and ``irq``.

A write is taken when both ``awvalid`` and ``wvalid`` are high and no response is
waiting: ``awready`` and ``wready`` rise together for one cycle, and ``bvalid`` follows
in the next cycle. ``wstrb`` selects bytes. A read is taken when ``arvalid`` is high and
no read response is waiting, and ``rvalid`` follows in the next cycle. Every response is
OKAY. Reads of unmapped addresses return 0, and writes to them or to read-only fields
are ignored. When a write and a read arrive in the same cycle both are taken, and the
read returns the value from before the write.

Registers
~~~~~~~~~

Addresses are byte offsets of 32-bit words. Address bits 1:0 are not decoded, so an
access goes to the word that holds the addressed byte. Unlisted bits read 0. Q formats give integer and fraction
bits; signed fields are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Offset
     - Name
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - 0
     - Write 1 to act, reads 0. Bit 0 ``start_frame``, bit 1 ``start_refresh``,
       bit 2 ``stop``.
   * - 0x04
     - ``STATUS``
     - 0
     - Read only: bit 0 ``frame_busy``, bit 1 ``refresh_busy``, bit 2 ``idle``
       (stopped and drained), bit 3 ``core_reset`` (the ``clk`` domain is in reset).
       ``frame_busy`` is set when the start reaches the ``clk`` domain and cleared when
       ``frame_done`` or ``stop_done`` is raised there, and ``refresh_busy`` likewise
       with ``refresh_done``.
       Sticky, write 1 to clear: bit 8 ``frame_done``, bit 9 ``refresh_done``,
       bit 10 ``rd_error``, bit 11 ``wr_error``, bit 12 ``cmd_dropped``,
       bit 13 ``stranded``, bit 14 ``stop_done``.
   * - 0x08
     - ``IRQ_ENABLE``
     - 0
     - Bits 14:8 enable the sticky bits of ``STATUS`` onto ``irq``.
   * - 0x0C
     - ``INFO``
     - 2
     - Read only: bits 3:0 the number of propagation lanes (``LANES``, 2 as built).
   * - 0x10, 0x14
     - ``ECHO_BASE``
     - 0
     - Low word bits 31:12, high word bits 7:0 (address bits 39:32).
   * - 0x18, 0x1C
     - ``SHADOW_RD_BASE``
     - 0
     - As ``ECHO_BASE``.
   * - 0x20, 0x24
     - ``SHADOW_WR_BASE``
     - 0
     - As ``ECHO_BASE``.
   * - 0x28
     - ``TILES``
     - 0x1010
     - Bits 4:0 super-tiles across (1 to 16), bits 12:8 super-tiles down (1 to 16).
   * - 0x2C
     - ``VIEW``
     - 0
     - Bits 1:0 major axis ``a`` (0 x, 1 y, 2 z), bits 25:16 ``steps`` (samples a ray
       may take, 1 to 1023).
   * - 0x30 to 0x38
     - ``ORIGIN_X``, ``_Y``, ``_Z``
     - 0
     - Bits 23:0, signed Q12.12: the first sample of pixel (0, 0), in voxels.
   * - 0x3C to 0x44
     - ``PIXEL_U_X``, ``_Y``, ``_Z``
     - 0
     - Bits 23:0, signed Q12.12: the step from one pixel to the next across.
   * - 0x48 to 0x50
     - ``PIXEL_V_X``, ``_Y``, ``_Z``
     - 0
     - Bits 23:0, signed Q12.12: the step from one pixel to the next down.
   * - 0x54 to 0x5C
     - ``STEP_X``, ``_Y``, ``_Z``
     - 0
     - Bits 17:0, signed Q2.16: the sample step ``S`` along the ray. ``S`` must have a
       length of 0.5 voxel, each component rounded to its last bit.
   * - 0x60 to 0x68
     - ``RECIP_X``, ``_Y``, ``_Z``
     - 0
     - Bits 11:0 mantissa ``m`` (2048 to 4095, or 0 where ``STEP`` is 0), bits 15:12
       exponent ``e`` (1 to 11): ``1 / |S| = m 2^(e-11)``.
   * - 0x6C, 0x70
     - ``RATIO_B``, ``RATIO_C``
     - 0
     - Bits 17:0, signed Q2.16: ``S_b / |S_a|`` and ``S_c / |S_a|``, where ``b`` and ``c``
       are the axes after ``a`` (``b = (a + 1) mod 3``, ``c = (a + 2) mod 3``). Software
       may round the ``RECIP`` mantissa and the ratios either way to their last bit.
   * - 0x74
     - ``MARGIN``
     - 0x1000
     - Bits 15:0, unsigned Q4.12: widening of each core's footprint when the dispatcher
       forms brick masks. It must be at least ``|STEP_b|`` and ``|STEP_c|``.
   * - 0x78
     - ``OPACITY``
     - 0
     - Bits 7:0 ``lo``, bits 15:8 ``slope`` (rendering ramp).
   * - 0x7C
     - ``COLOUR_LO``
     - 0
     - Bits 23:0 RGB (R in 7:0) at echo value 0.
   * - 0x80
     - ``COLOUR_HI``
     - 0
     - Bits 23:0 RGB at echo value 256.
   * - 0x84
     - ``LIGHT``
     - 0
     - Bits 7:0 ``ambient``, bits 15:8 ``diffuse``.
   * - 0x88
     - ``TERMINATE``
     - 0
     - Bits 15:0: transmittance below which a ray stops.
   * - 0x8C
     - ``BACKGROUND``
     - 0
     - Bits 23:0 RGB.
   * - 0x90
     - ``REFRESH``
     - 0x7F0000
     - Bit 0 light axis (0 z, 1 y), bits 14:8 first slice, bits 22:16 last slice.
   * - 0x94
     - ``REFRESH_OPACITY``
     - 0
     - Bits 7:0 ``lo``, bits 15:8 ``slope`` (propagation ramp).
   * - 0x98
     - ``BLUR``
     - 0
     - Bits 7:0 centre weight, bits 15:8 edge weight, bits 23:16 corner weight.
   * - 0xA0
     - ``PERF_SAMPLES``
     - 0
     - Read only: samples composited by all cores in the last frame.
   * - 0xA4
     - ``PERF_CYCLES``
     - 0
     - Read only: ``clk`` cycles from the first sample of the last frame to its last
       sample, inclusive, and 0 after a frame without samples.

The view registers must describe rays that start on the entry face of the major axis:
``PIXEL_U_a = PIXEL_V_a = 0``, and ``ORIGIN_a`` is 0 where ``STEP_a`` is positive and
``255 x 4096 - 1`` where it is negative. ``|STEP_a|`` must be the largest of the three.

Commands
~~~~~~~~

A command bit written in the lite domain reaches the ``clk`` domain within four ``clk``
cycles. At ``start_frame`` or ``start_refresh`` the ``clk`` domain copies the registers
that the job uses, so that later register writes, and a lite reset, do not change a
running job. A ``start_frame`` while a frame runs, a ``start_refresh`` while a refresh
runs, either start after ``stop`` and before the next core reset, and any command while
the core domain is in reset, is dropped and sets ``cmd_dropped``. Software must not set
``stop`` and a start bit in one write. A frame and a refresh can run together.

``frame_done`` is set when the last beat of the frame has been taken at ``m_axis_*``.
``refresh_done`` is set when the last write response of the refresh has arrived.
``stranded`` is set when a ray core finished a super-tile with a ray that still had
samples to take, which means a brick that it needed was not sent to it. Each sticky bit
is set within 8 ``clk`` cycles of its event (the last pixel beat, the last write
response, the beat with an error response).

Stop command
~~~~~~~~~~~~

``stop`` ends both jobs. The dispatcher and the propagation unit issue no new address
after the cycle in which the stop reaches the ``clk`` domain, and the memory manager
still presents the addresses that it holds then, at most two a channel. A write burst
whose address was issued is completed with its data beats. The memory manager then
waits for every outstanding R beat and B response, and sets ``idle`` and
``stop_done``. Pixels that the cores still send are passed to ``m_axis_*``, and a frame
whose last beat is taken after a stop still sets ``frame_done``. A refresh whose last
write response arrives after the stop has reached the ``clk`` domain does not set
``refresh_done``. After ``stop`` the engine needs a core reset before the next start;
a start in between is dropped. A core reset ends the stopped state and clears
``idle``. A stop while stopped has no effect and sets neither ``cmd_dropped`` nor
``stop_done``.

Interrupt
~~~~~~~~~

``irq`` is a level, registered in the lite domain. It is high while any sticky bit of
``STATUS`` is set whose bit in ``IRQ_ENABLE`` is set.

Throughput counters
~~~~~~~~~~~~~~~~~~~

A sample is a ray position that a core composites while the ray's transmittance is at
or above ``TERMINATE`` (see :doc:`arithmetic`). ``PERF_SAMPLES`` and ``PERF_CYCLES`` are
cleared at ``start_frame`` and hold their values after the frame.

Brick bus, ``bk_*`` (partition input)
-------------------------------------

The dispatcher sends one beat per cycle at most, to all four cores at once. There is
no per-beat back-pressure. ``bk_valid`` must be low while ``rst_n`` is low and in the
first two cycles after it rises, because the core's own reset pipeline holds the fill
in reset until then. A beat in the third cycle is taken. Each core takes the beats whose ``bk_mask`` bit
``core_id`` is set.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bk_valid``
     - 1
     - A beat is present.
   * - ``bk_kind``
     - 2
     - 0 echo row, 1 shadow row, 2 frame header, 3 tile end.
   * - ``bk_mask``
     - 4
     - Cores that take the beat. All ones for frame headers and tile ends.
   * - ``bk_brick``
     - 15
     - Brick index (x in 4:0, y in 9:5, z in 14:10), on row beats.
   * - ``bk_row``
     - 8
     - Row within the brick, ``16 z + y`` (echo) or ``8 z + y`` (shadow), brick-local.
       Beat number (0 or 1) on frame headers.
   * - ``bk_shift``
     - 5
     - Byte of the beat that holds the row's byte 0 (first beat), or that would hold it
       (second beat).
   * - ``bk_part``
     - 1
     - 0 on the first beat of a row, 1 on the second.
   * - ``bk_first``
     - 1
     - First beat of a brick.
   * - ``bk_last``
     - 1
     - Last beat of a brick.
   * - ``bk_data``
     - 256
     - The R beat as received, or the header contents.

On the first beat of a row, byte ``i`` of the row is in beat byte ``bk_shift + i`` for
every ``i`` with ``bk_shift + i < 32``. On the second beat, byte ``i`` is in beat byte
``bk_shift + i - 32`` for every ``i`` with ``bk_shift + i >= 32`` and ``i`` less than the
row length (16 echo, 8 shadow). A row needs a second beat when ``bk_shift`` plus the
row length exceeds 32. Rows and bytes that lie outside the volume are not read and not
written.

A brick's beats are contiguous on the bus: its echo rows in the order ``z`` outer,
``y`` inner, then its shadow rows in the same order. ``bk_first`` marks its first beat
and ``bk_last`` its last. Bricks reach a core in front-to-back order along each of its
rays.

A frame starts with two frame header beats (``bk_row`` 0 and 1). Their fields, by bit
position of ``bk_data``:

.. list-table::
   :header-rows: 1

   * - Beat
     - Fields
   * - 0
     - ``ORIGIN`` of super-tile (0, 0) x, y, z in 23:0, 47:24, 71:48; ``PIXEL_U`` x, y, z
       in 95:72, 119:96, 143:120; ``PIXEL_V`` x, y, z in 167:144, 191:168, 215:192;
       ``steps`` in 225:216.
   * - 1
     - ``STEP`` x, y, z in 17:0, 35:18, 53:36; ``RECIP`` x, y, z (``e`` above ``m``,
       16 bits each) in 69:54, 85:70, 101:86; ``OPACITY`` lo and slope in 109:102 and
       117:110; ``COLOUR_LO`` in 141:118; ``COLOUR_HI`` in 165:142; ``ambient`` in
       173:166; ``diffuse`` in 181:174; ``TERMINATE`` in 197:182; ``BACKGROUND`` in
       221:198.

A tile end closes a super-tile. It reaches every core after the last beat of every
brick of that super-tile, and its ``bk_data[71:0]`` holds the origin of the next
super-tile (x, y, z), ``ORIGIN + 32 tx PIXEL_U + 32 ty PIXEL_V``, in the layout of beat 0.
Every super-tile has a tile end, also one that crosses no brick.

Flow control between dispatcher and cores
-----------------------------------------

Each core has two brick slots. ``bk_ready`` is a one-cycle pulse each time a core frees
a slot. The dispatcher keeps a credit count for each core, 2 after reset, takes one at
the first beat of a brick for every core in its mask, and adds one at each pulse. A
brick is started only when every core in its mask has a credit. A core frees a slot
once the last bank read of its last sample in that brick has been made, and, when the
brick holds none of its samples, once it has checked every ray against the brick and
the older slot is free. Slots are freed in the order in which they were filled.

``st_tile_done`` is a one-cycle pulse when a core's last pixel of a super-tile has been
taken at ``px_*``. The dispatcher keeps one tile credit per core, 1 after reset, and
sends a tile end only when all four cores have one. A core therefore never holds more
than one closed super-tile that it has not sent.

Pixel output, ``px_*`` (partition output)
-----------------------------------------

``px_valid``, ``px_data[31:0]`` (one RGBA8 pixel as above), ``px_ready``. A core sends
the 256 pixels of a super-tile in ray order after its tile end, and the pixel merge
takes them in core order.

Partition status, ``st_*``
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``st_tile_done``
     - Pulse, see above.
   * - ``st_sample``
     - High in each cycle in which the core composites a sample.
   * - ``st_stranded``
     - Pulse when a super-tile closes with a ray that still had samples to take. A ray
       is known to have samples once the core has checked it against a brick of that
       super-tile, so a core that receives no brick at all in a super-tile flags none.
   * - ``st_idle``
     - High when the core holds no brick, no ray in flight and no pixel to send.

Partition ports
---------------

Every partition port is timed against ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - input
     - 1
     - Core clock
   * - ``rst_n``
     - input
     - 1
     - Reset from the top's pipeline, active low
   * - ``core_id``
     - input
     - 2
     - Instance number, tied to a constant at the top
   * - ``bk_valid`` to ``bk_data``
     - input
     - 294
     - Brick bus, see above
   * - ``bk_ready``
     - output
     - 1
     - Slot freed
   * - ``px_valid``, ``px_data``
     - output
     - 1, 32
     - Pixel output
   * - ``px_ready``
     - input
     - 1
     - Pixel taken
   * - ``st_tile_done``, ``st_sample``, ``st_stranded``, ``st_idle``
     - output
     - 1 each
     - Partition status
   * - ``scan_en``
     - input
     - 1
     - Shift enable
   * - ``scan_in``, ``scan_out``
     - input, output
     - 2, 2
     - Chains 0 and 1 of the core

``core_id`` must be tied to a constant, because the core treats it as static. A
partition on its own has no port gate, and it needs ``rst_n`` low for at least 3 cycles
of ``clk`` (the specification, Clocks and resets).

Scan ports
----------

``scan_en`` and ``scan_in[10:0]``, ``scan_out[10:0]`` at the top. Chains 0 to 7 pass
through the cores (chain ``2 q + n`` is chain ``n`` of core ``q``), chains 8 and 9 hold
the top's ``clk`` registers and chain 10 its ``clk_lite`` registers. Chains are
inserted after synthesis, and the RTL declares the ports, with the top's own
``scan_out`` bits tied low. The shift clock, the chain lengths and the timing of
``scan_en`` are given in :doc:`integration` (Test).

Fixed latencies
---------------

Brick beats. An R beat with ID 0 that is transferred at the memory port at clock edge 0
is written into the banks of every core in its mask by edge 6 at the latest, whatever
the gaps in ``rvalid`` and the propagation beats between.

Slice pair. A word of the current slice is written into the slice pair at most 9 cycles
after the last read of the previous-slice words that it needs (see the read schedule in
:doc:`arithmetic`).

Ordering
--------

Requests meet at these shared resources:

- AR channel: the dispatcher's and the propagation unit's reads in one cycle. The
  dispatcher's goes first. The order of the two IDs' R beats is free.
- Ray-state memory in a core: a write-back, a pixel read and a ray read. A ray is not
  issued into a cycle in which a write-back will fall, and a pixel read waits for a ray
  read. Which ray is visited next is free, but the samples of one ray are composited in
  the order of its steps, so pixel values do not depend on it.
- Slice pair: the previous slice is read from one pair while the current one is
  written to the other, so no address is read and written in one cycle.
- Brick banks: a slot is written only while it is free, and sampled only once its last
  beat has arrived, so no bank word is read and written in one cycle.
- Control registers: a write and a read in one cycle (see above). A ``STATUS`` clear and
  a new event on the same bit in one cycle leave the bit set. A ``STATUS`` read and an
  event in the same cycle meet in either order.
