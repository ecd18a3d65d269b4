Refresh at four lanes (d4ade55)
===============================

At ``LANES`` = 4 a refresh took 4,105 cycles a slice against 128 x 128 / 4 = 4,096 on a
memory that returns an R beat in every cycle. The 9 cycles were the slice boundary.
Since a7623a1 the first row of a slice was chained behind the last row of the slice
before only at two lanes. At four lanes a chained start reads the row below (row 1,
odd macro of the slice just finished) 7 cycles after the last group of row 127, the
cycle in which word 3 of row 127 is stored into that macro, so ``CHAIN_SLICES`` kept
the start waiting until the lanes had emptied. At two lanes that read comes 15 cycles
after the last group and meets nothing.

Row 127 now chains into row 0 at every ``LANES``. At four lanes a store that meets a
read of its macro goes one cycle later: its word, row and pair registers hold, and its
first group is kept in ``store_held``, since the next row's first group enters the
assembly in the cycle of the clash. The cycle after the clash has no read, because the
new row is then in the last group of its first word. The late store is built only
where ``GROUPS_WORD`` is 8 (``g_late_store``, 33 flip-flops at four lanes). The last
word of a chained slice is then written 9 cycles after its last previous-slice read,
the bound that the Arithmetic document gives (a probe added to a copy of
``refresh_tb`` saw 9 cycles at each of the three boundaries of ``refresh_z``).

.. code-block:: text

   RTL of 0d3a132, tests/refresh/run.sh of d4ade55 (LANES 4, 52 to 140 cycles, no gaps):
   0 of 15 slice starts chained, 2048 of 8192 W beats compared with refresh_z
   ERROR cycle 70362: 0 of 15 slice starts chained
   cycles a slice: 4105.0, exactly 4096
   ERROR cycle 70362: refresh at 4 lanes not at 4096 cycles a slice
   start_refresh to refresh_done: 4295 cycles for slice 40 alone, 65870 for 16 slices, 4105.0 a slice

   RTL of 0d3a132 with CHAIN_SLICES forced to 1 (refresh_y_up, LANES 4):
   cycle 4396: a slice macro is written and read at once (write 0010, read 0011)
   ERROR cycle 16770: W beat 512 (slice 81, row 0, beat 0) differs from refresh_y_up
   ERROR cycle 16770: 3 cycles with a slice macro written and read at once

   d4ade55 (refresh_z, LANES 4, 52 to 140 cycles, no gaps):
   15 of 15 slice starts chained, 2048 of 8192 W beats compared with refresh_z
   cycles a slice: 4096.0, exactly 4096
   start_refresh to refresh_done: 4295 cycles for slice 40 alone, 65735 for 16 slices, 4096.0 a slice
   PASS

.. list-table:: Cycles a slice, ``tests/refresh/run.sh`` and ``refresh_tb``, seed 1, ``refresh_z`` from slice 40
   :header-rows: 1

   * - Run
     - 0d3a132
     - d4ade55
   * - 4 lanes, first beat 8 cycles after AR, 15 slices
     - 4,105.0
     - 4,096.0
   * - 4 lanes, 52 cycles, 15 slices
     - 4,105.0
     - 4,096.0
   * - 4 lanes, 52 to 140 cycles, 15 slices
     - 4,105.0
     - 4,096.0
   * - 4 lanes, 52 to 140 cycles, 20 slices (``+slices=21``)
     - 4,105.0
     - 4,096.0
   * - 4 lanes, specification's memory (R beats on 85% of cycles)
     - 4,817.5
     - 4,817.5
   * - 2 lanes, specification's memory
     - 8,192.0
     - 8,192.0
   * - 2 lanes, 8, 52 and 52 to 140 cycles, no gaps
     - 8,192.0
     - 8,192.0

The rows without gaps ran with write responses 20 cycles after the last W beat, the
others with 1 to 8. The figures are timed from the last-row write bursts of the first
and last slice. Where a run also timed the difference of a one-slice and a whole refresh
(``+alone``), that gave the same figure, except 8,192.3 at two lanes with 52 to 140
cycles, where the two refreshes end on different drawn latencies. Seeds 2 to 9 at four
lanes with 52 to 140 cycles gave 4,096.0 from the write bursts and 4,095.9 to 4,096.1
from the difference. ``refresh_z``, ``refresh_z_down``, ``refresh_y`` and
``refresh_y_up`` run whole at both lane counts, every W beat equal to the model's and
every slice start chained. In the specification's memory at four lanes 1 of 15 slice
starts was chained, and the first four slices matched ``refresh_z``.

Two lanes
---------

The top of 0d3a132 is being laid out from its synthesized netlist, so the change must
leave two lanes as they were. ``vre_propagate`` at ``LANES`` = 2 of d4ade55 was proven
equivalent to that of 0d3a132 by yosys (``equiv_make``, ``equiv_simple``,
``equiv_induct``: 11,804 cells proven). The same check with the late store built at two
lanes left 34 cells unproven.

The top's synthesis (``make top-synth`` into another ``TOP_BUILD``) repeated on 0d3a132
gave a netlist byte for byte equal to the one being laid out, and on d4ade55 a different
one. The 104 other modules are equal, and ``u_propagate`` has 6,711 cells against 6,632
(756.6 against 753.6 um2), with its 256 assembly flip-flops named after ``assembly``
instead of ``ram_write_data``. The frontend numbers a module's internal signals in the
order of its source, the numbers decide which of two joined names survives and the order
of the logic handed to ABC, and ABC maps the same logic differently. Removing only the
constant factor ``CHAIN_SLICES &`` from ``chain_row`` in 0d3a132, which changes no
logic, gave a netlist that differs in 49,905 lines. No form of the change that leaves
the two-lane logic alone keeps those numbers, short of a factor that is always 1.

``u_propagate`` of both netlists, cut at its 806 flip-flops (paired by name) and its 26
submodule instances, was compared as combinational logic by ABC (``iprove``): the
miter of 2,601 inputs is unsatisfiable. One gate of the new netlist changed from
NAND2 to AND2 made it satisfiable. The netlist being laid out therefore implements
d4ade55 at two lanes, but a new synthesis does not reproduce it. A top stage made from
a tree at d4ade55 synthesizes the top again, since ``rtl/top/vre_propagate.sv`` is one
of its sources, and starts the layout over.

Not checked
-----------

Four lanes were not synthesized or timed. The top testbench and the latency testbench
cannot set ``LANES``. Copies of both built at four lanes passed the ``render_refresh``,
``stop`` and ``resets`` runs and the latency run, and the ``refresh`` run matched every
W beat but measured 4,822.7 cycles a slice on the specification's memory against its
bound of 4,096. The latency run, whose frame's brick reads go first, chained no slice
start at four lanes, so its 8 cycles do not cover the late store. The light axis is z or
y (``REFRESH`` bit 0), so there is no refresh along x. Rows 0, 1 and 127 hold one texel
value a slice in every case, since the phantom's spheres do not reach them, and
``refresh_y`` holds one value in each whole slice. The W beat checks of a chained start
therefore catch data of the wrong slice, pair or address, but not the wrong row or word
of the right slice there. The macro conflict check covers the clash itself. No
gate-level simulation was run.
