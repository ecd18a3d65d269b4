Integration notes
=================

These notes are for the chip team that places ``vre_top`` beside the memory PHY, the
NoC and the display compositor.

Clocks
------

``clk`` and ``clk_lite`` come from the memory PHY's clock generator, ``clk_lite`` being
``clk`` divided by two with its rising edges aligned to those of ``clk`` at the block's
pins. The block treats them as synchronous and has no synchronizer between them, so the
two must not drift apart: the generator must hold their edge alignment within the
block's clock uncertainty (30 ps). Both clocks enter at the south-west corner.

Port budgets count from the mean clock arrival at the block's port registers. The NoC
router and the compositor must therefore be clocked from the same generator with a tree
balanced to that arrival (the block reports its latency in the timing views).

Resets
------

``rst_n`` resets the core domain and is also the ARESETn of the AXI4 manager and the
AXI4-Stream output, so the NoC port and the compositor input must be reset with it.
Before ``rst_n`` is asserted alone, software must write ``CTRL.stop`` and wait for
``STATUS.idle``. Otherwise R beats of reads that were in flight arrive after the reset
and fill the wrong bricks, and a write burst can be cut. ``s_axil_aresetn`` can be
asserted at any time, and a running job continues. Minimum lengths are 16 ``clk``
cycles for ``rst_n`` and 8 ``clk_lite`` cycles for ``s_axil_aresetn``.

Memory
------

The echo volume and the two shadow buffers must be 4 KB aligned, and every access of
the block lies inside them. Reads use ID 0 (bricks) and ID 1 (propagation), writes ID 1.
The block accepts R beats in every cycle, so the NoC needs no buffering for it. A
refresh at four lanes asks for more bandwidth than one LPDDR5X-8533 x32 channel gives
and is then bound by the memory, while brick reads keep their priority.

Software sequence
-----------------

1. Write the buffer bases, the view registers, the ramps and the light settings.
2. Write ``CTRL.start_refresh`` to relight the shadow volume into ``SHADOW_WR_BASE``,
   and ``CTRL.start_frame`` to render from ``SHADOW_RD_BASE``. Both may run together.
3. Wait for ``frame_done`` (and ``refresh_done``) by interrupt or by polling
   ``STATUS``, clear them by writing 1, and swap the shadow bases between frames.
4. After ``stranded`` is seen, the view registers are inconsistent (see :doc:`interface`,
   the view rule), and the frame's pixels may be wrong.

Partitions
----------

``core_id`` of each partition must be tied to a constant, because each core registers
it once and takes it as static.

Physical
--------

The block is 486 x 304 um. ``m_axi_*``, ``clk`` and ``clk_lite`` pins are on the
south and west edges at the south-west corner, ``s_axil_*`` and ``irq`` on the north
edge, ``m_axis_*`` on the east edge. Signals use M1 to M7. M7 to M9 carry power, with
an M8 and M9 mesh that takes bumps on its straps.
