Verification
============

The testbenches are self-checking against the reference model ``model/vre_model.py``,
which follows :doc:`arithmetic`. The model's generator ``model/gen_cases.py`` writes the
expected outputs of each case into ``tests/cases/``, and the testbenches read them with
``$readmemh``. The generated files say so in their first line.

Phantom
-------

No volume is stored. The echo voxel at ``(x, y, z)`` (0 to 255) is computed by the model
and by the testbenches' memory models alike:

| ``d1 = (x - 100)^2 + (y - 128)^2 + (z - 128)^2``
| ``d2 = (x - 180)^2 + (y - 150)^2 + (z - 100)^2``
| ``echo = 180 + ((x + 2 y + 3 z) & 31)`` where ``d1 < 3600``
| ``echo = 120 + ((x ^ z) & 15)`` elsewhere where ``d2 < 1600``
| ``echo = (7 x + 11 y + 13 z) & 15`` elsewhere

A shadow texel at ``(x, y, z)`` (0 to 127) that no refresh has written reads
``255 - ((5 x ^ 3 y ^ z) & 127)``.

Case files
----------

Each case ``NAME`` of the top testbench has these files, all hexadecimal, one value a
line:

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - ``NAME.meta.hex``
     - 32-bit words: number of register writes, number of pixel beats, expected
       ``PERF_SAMPLES``, number of expected shadow beats, ``ECHO_BASE`` bits 39:12,
       ``SHADOW_RD_BASE`` bits 39:12, ``SHADOW_WR_BASE`` bits 39:12, and the read beats
       of the bricks in the model's walk of the frame (ID 0).
   * - ``NAME.regs.hex``
     - 40-bit words ``{offset[7:0], data[31:0]}``: the register writes that set the
       case up, in order, before the start command.
   * - ``NAME.pixels.hex``
     - 128-bit words: the expected ``m_axis_tdata`` beats of the frame, in order.
   * - ``NAME.shadow.hex``
     - 256-bit words: the expected ``m_axi_wdata`` beats of the refresh, in order.

A case of the partition testbench, ``core_NAME``, has:

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - ``core_NAME.meta.hex``
     - 32-bit words: number of super-tiles, then for each core ``q`` (0 to 3) the
       number of bricks it receives, its expected sample count, and ``ECHO_BASE`` and
       ``SHADOW_RD_BASE`` bits 39:12 as above.
   * - ``core_NAME.frame.hex``
     - 256-bit words: frame header beats 0 and 1, then the ``bk_data`` of each
       super-tile's tile end.
   * - ``core_NAME.qQ.bricks.hex``
     - 32-bit words ``{tile[7:0], 1'b0, mask[3:0], 4'b0, brick[14:0]}``, in the order in
       which core ``Q`` receives its bricks. ``tile`` counts the super-tiles of the
       frame from 0.
   * - ``core_NAME.qQ.pixels.hex``
     - 32-bit words: the expected pixels of core ``Q``, super-tile by super-tile.

Testbenches
-----------

Both sign-off testbenches are self-checking against the case files and print
``BENCH PASS`` or ``BENCH FAIL``. Their runs are listed in ``designs/vre_top.json`` and
``designs/vre_raycore.json``.

.. list-table::
   :header-rows: 1

   * - Run of ``vre_top_tb``
     - What it covers
   * - ``workload``
     - Oblique view through the full depth, pixels and ``PERF_SAMPLES`` against the
       model, the figure ``samples_per_cycle``
   * - ``diag111``
     - View along (1, 1, 1), its throughput figure
   * - ``roll45``, ``rowmiss``
     - Super-tiles and cores with no brick, tile ends in a burst under heavy
       ``tready`` back-pressure
   * - ``edge``
     - The last brick on each axis, with a memory model that fails any access outside
       the buffers or across 4 KB
   * - ``refresh``, ``render_refresh``
     - Refresh along z and y against the model's W beats and its cycle bound, both jobs
       together with brick reads first
   * - ``errors``
     - SLVERR and DECERR on reads and writes, status bits, interrupt, clear
   * - ``resets``, ``stop``
     - Each reset alone and both together at their minimum lengths from a random start,
       in mid-traffic and in both phases of ``clk_lite``, an access in the first cycle
       after each reset, commands during reset, stop and drain
   * - ``lite``
     - Every register, strobes, unmapped addresses, a read and a write in one cycle

The partition testbench plays one core (``+core``), builds every brick beat from the
phantom and the case's brick list, keeps the dispatcher's credits, and checks pixels,
sample counts, ``st_idle``, ``st_stranded`` and the credit rules. Its runs add random
gaps and pauses in the brick stream, beats for other cores, a brick with none of the
core's samples, withheld bricks, a reset in mid-brick, and cases that make the light and
opacity ramps saturate.

The fixed-latency testbench (``tests/latency/run.sh``) binds probes into the macro
models of ``vre_top`` and checks both fixed latencies on RTL. It has not yet run on a
netlist.
