Brick bus and partition budgets
===============================

The hub broadcasts each brick beat (``bk_*``, 294 bits) from its last register stage at
the centre of the array to the four partitions. In the routed top (:doc:`route_top`)
one INVx3 behind each of those registers drove all four legs, at 290 ps slew at SS
into each partition's hold buffers. The flat check (``make flat-timing``, on the routed
partition of 5f695ec and the routed top of f7adc7b) found the brick bus 170.3 ps past its
300 ps budget and ``scan_in`` 130.7 ps past 469 ps. Every
minimum in the partition's constraints was 0, and none of the budgets came from a
measurement.

Hub
---

Each partition leg now has its own broadcast register, in its own processes with
``keep`` (commit c88ff50), so that each can be placed at its partition's
pins. Synthesis needed both measures. With one process for all legs, Yosys narrowed
the one-bit fields (``bk_valid``, ``bk_part``, ``bk_first``, ``bk_last``) back to one
flop each in ``wreduce``, and without ``keep`` its ``opt_merge`` merged the copies.
Synthesis of the top at commit e7b6a39 (``make top-synth``) then left 1,189 flops in
the hub (four legs of 294 and 13 for the returns), against 307 before, named ``bk_data[0]`` to
``bk_data[1023]`` and so on. The hub's RTL, elaborated by Yosys through ``proc``,
``opt -full`` and ``wreduce``, keeps the same 1,189 register bits under the same names,
so a register match between RTL and netlist finds every copy. No cycle was added.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Top bench
     - ``signoff run signoff/vre_top.toml --only design,bench``, on commit 4d2984e
     - design 14 of 14, bench 16 of 16
   * - Brick beat latency
     - ``tests/latency/run.sh``, on commit 4d2984e
     - 5 edges into ``u_core3``, bound 6
   * - Hub flops
     - ``make top-synth``, on commit e7b6a39
     - 1,189 of the hub's 2,394 cells, 54,757 cells in the top

Budgets
-------

The budgets were set from the flat figures of the routed levels as the specification
derives them, with 30 ps of margin at SS and 20 ps at FF. The check was then run on
the same netlists and parasitics (``build/scripts``, as ``make flat-timing`` extracts
them) with the constraints of commit bf86590, one session a corner, and now gives a
verdict for each placement.

.. code-block:: text

   before  FAIL budget bk_* input max 300 ps SS: worst margin -170.3 ps at u_core1/bk_data[168], 1176 pins
   before  FAIL budget rst_n core_id[*] scan_en scan_in[*] input max 469 ps SS: worst margin -130.7 ps at u_core2/scan_in[1]
   after   PASS budget u_core1 bk_* input max 501 ps SS: worst margin +30.7 ps at u_core1/bk_data[168], 294 pins
   after   FAIL budget u_core0 px_data[*] output max 467 ps SS: worst margin -49.4 ps at u_core0/px_data[19], 32 pins
   after   FAIL budget u_core0 bk_ready st_tile_done st_sample st_stranded output min -51 ps FF: worst margin -5.2 ps at u_core0/st_tile_done

The table gives the worst margin of each budget over the four placements, maximums at
SS and minimums at FF. Before, ``rst_n``, ``core_id``, ``scan_en`` and ``scan_in``
shared one budget, and the pixel outputs another, so their margins are shown apart.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Before (ps)
     - Margin (ps)
     - After (ps)
     - Margin (ps)
   * - ``bk_*``
     - max
     - 300
     - -170.3
     - 501
     - +30.7
   * - ``bk_*``
     - min
     - 0
     - +28.6
     - -22
     - +50.6
   * - ``px_ready``
     - max
     - 300
     - +30.7
     - 300
     - +30.7
   * - ``px_ready``
     - min
     - 0
     - +22.1
     - 2
     - +20.1
   * - ``rst_n``
     - max
     - 469
     - -115.6
     - 615
     - +30.4
   * - ``rst_n``
     - min
     - 0
     - +240.4
     - 220
     - +20.4
   * - ``scan_in``
     - max
     - 469
     - -130.7
     - 630
     - +30.3
   * - ``scan_in``
     - min
     - 0
     - +11.2
     - -9
     - +20.2
   * - ``bk_ready``, ``st_*``
     - max
     - 600
     - +86.6
     - 180
     - +506.6
   * - ``bk_ready``, ``st_*``
     - min
     - 0
     - +41.4
     - -51
     - -5.2
   * - ``st_idle``
     - min
     - 0
     - +41.4
     - 0
     - +41.4
   * - ``px_valid``
     - max
     - 350
     - +322.1
     - 514
     - +158.1
   * - ``px_data``
     - max
     - 350
     - +67.6
     - 467
     - -49.4
   * - ``px_valid``, ``px_data``
     - min
     - 0
     - +45.8
     - 38, 71
     - +89.3, +116.8
   * - ``scan_out``
     - max
     - 700
     - +47.5
     - 610
     - +137.5
   * - ``scan_out``
     - min
     - 0
     - +48.6
     - 43
     - +91.6

The inputs pass with their margins by construction. Two output budgets miss in all four
placements. The pixel merge needs 436.3 ps after the pin for ``px_data`` from the west
partitions, and the partition's ``px_data[19]`` leaves 519.4 ps after the mean in
``u_core0``, so the two levels' worst bits do not fit one budget, though every bit
meets flat setup on its own (28.7 ps at worst). The hub's return registers need the
status 39.0 ps after the mean at FF (``bk_ready`` of ``u_core1``) and ``st_tile_done``
of ``u_core0`` arrives at 45.8 ps, which leaves 6.8 ps against a margin of 20.

Scan enable
-----------

Timed on the routed partition of 5f695ec with the scan_en multicycle taken out (its func
constraints with ``SCAN_EN_FREE`` set, netlist and parasitics from ``build/scripts``),
``scan_en`` misses setup by 535.6 ps at SS and 179.1 ps at FF, since it reaches the
farthest of 8,203 scan enables through eight buffers 875 ps after the pin. Hold at the
launching edge passes by 55.8 ps at SS and 18.5 ps at FF. The flow needs the exception,
so it stays, and the partition's scan bench now asserts its condition (commit 776c9e0).
Built on ``build/verify/netlist/raycore-final.v``, the bench passes at the 10 ns shift
period (both chains of 4,095 flops) and stops at 8 ns with
``scan_en changed at 8.000 ns between edges at 4.000 and 12.000 ns``.

Open
----

The ``bk_*`` figures are those of the shared inverter, since the leg registers had not
been placed and routed when this record was made. They must be measured again on a top
routed with the leg registers, and the top's clock check must then hold the leg
registers within 30 ps of the mean. The top has since been routed with them (ECO round 1
of 44f2f19, :doc:`route_top`), but ``make flat-timing`` has not been run on it. The
partition's sign-off configuration (``signoff/vre_raycore.toml``) still states the old
budgets, so ``signoff run signoff/vre_raycore.toml --only sdc`` passes 18 of 20 items
and fails ``input_delay/func`` and ``output_delay/func`` wherever a new maximum lies
below the old one (status, ``scan_out``) or a new minimum above zero. The configuration
took the new budgets at 4aca437. The RTL match and equivalence of the new hub were not
run here, because they need a routed netlist with the leg registers. Both passed later
on round 1 of the top's ECO stage with the flow of f34d637, in a sign-off run without
record (:doc:`route_top`). The top's own scan_en exception (a setup false path in its
flow) was not covered by the assertion, because the top's scan bench held ``scan_en``
high. At 0aaf2c5 the top's flow took a ten-cycle multicycle in its place, and its scan
bench asserts the window.
