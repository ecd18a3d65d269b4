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
       ``SHADOW_RD_BASE`` bits 39:12, ``SHADOW_WR_BASE`` bits 39:12.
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
