Read-out, refresh window and write order (0d3a132)
==================================================

Three defects seen at the top's ports were mended in one RTL change, each with a test
of the top testbench that fails on the RTL before its fix and passes after it. The
runs below are ``signoff run signoff/vre_top.toml --only bench`` and the refresh
testbench ``tests/refresh/run.sh``, both on RTL.

Pixel read-out before the last write-back (5a9d4f1)
---------------------------------------------------

A slot frees at its last bank read, and the read-out of a closed super-tile opened once
no slot of it was occupied, while the state of its last visits still went through the
compositor. A ray read out in that window lost its last samples, and the late
write-back cleared the fresh bit that the read-out had set, so the next super-tile's ray
in that slot started from the old final state. The pixel unit now issues no read-out
of a ray while the ray map's busy bit of that ray is set. The sweep's own state reads
were already held by the busy bit through the scan.

The ``readout`` case (``model/gen_cases.py``) is the frame where core 0's ray 5 takes
sample 0 in brick (0,7,9) and samples 1 to 19 in (0,6,8), the walk's last brick. It is
the first frame of the ``one_ray`` run, on a memory that answers 20 to 60 cycles after
each AR, followed by the run's one-ray frames of another view.

.. code-block:: text

   rtl/core of 5a9d4f1^:
   beat 1 (super-tile 0, core 0) is 5b0202024e0101010b0000005c020202, expected 5b02020263020202630202025c020202
   readout: STATUS 00002100 (stranded), 4 of 256 pixel beats differ
   next frame: 5 pixels differ from the first pixel, PERF_SAMPLES 44836, expected 45056
   BENCH FAIL (one_ray; the other eleven runs pass)

   5a9d4f1:
   readout: 256 pixel beats, 20480 samples in 5858 cycles
   BENCH PASS

The partition testbench passes all its runs with the fix, and the throughput frame's
samples and cycles are unchanged (2.8876 samples a cycle).

Refresh rate on the specification's memory (5a8acd9, a7623a1)
-------------------------------------------------------------

The refresh run had measured a refresh on a fixed 12-cycle memory with 5% and 1,000
cycles of slack. It now runs on the memory of the throughput runs (first beat 52 to 140
cycles after AR, drawn per burst, R beats on 85% of the cycles) and is timed from the
write burst of the first slice's last row to that of the last slice, so that start-up
and drain fall outside. The bound is exactly 128 x 128 / ``LANES`` cycles a slice.
``tests/refresh/run.sh`` builds the top at two and four lanes, since the sign-off
testbench cannot set ``LANES``, and runs 16 slices of ``refresh_z``'s registers.

The block-mean FIFO held 8 entries, so at most 8 blocks of four echo reads were in
flight, about 1.6 texels a cycle at 52 cycles of latency whatever ``LANES`` is. A
block's time from reservation to push measured 59 cycles at 52 cycles of latency and up
to 177 with 15% gaps, and a row start needs three entries on hand, so the FIFO now
holds ``1 << $clog2(180 * LANES / 16 + 3)`` entries, 32 at two lanes (4,096
flip-flops, against 1,024). The 9 cycles a slice left over were the slice boundary,
where row 0 of the next slice waited for the lanes to empty. At two lanes row 127 now
chains into row 0 like any other row, since its next read of the odd slice macro comes
8 cycles after the last word's write there. At four lanes that read would meet the
write, so the boundary keeps its wait.

.. list-table:: Cycles a slice, ``tests/refresh/run.sh``, seed 1, 15 slices
   :header-rows: 1

   * - RTL
     - 2 lanes, 52
     - 2 lanes, specification's memory
     - 4 lanes, 52 to 140, no gaps
     - 4 lanes, specification's memory
   * - 5a9d4f1 (before)
     - 9,984.0
     - 20,033.3
     - 19,117.3
     - 19,246.2
   * - 5a8acd9 (window)
     - 8,201.0
     - 8,201.0
     - 4,105.0
     - 4,824.4
   * - a7623a1 (slice chained at two lanes)
     - 8,192.0
     - 8,192.0
     - 4,105.0
     - 4,824.4

The top testbench's refresh run gave 20,043.7 cycles a slice and BENCH FAIL at
5a9d4f1, 8,201.0 and BENCH FAIL at 5a8acd9, and 8,192.0 and BENCH PASS from a7623a1.
Four lanes need an R beat every cycle, so on the specification's memory they cannot go
below 4,096 / 0.85 = 4,819 cycles a slice, and the script holds them on a memory with
no gaps, where 4,105.0 misses by the slice boundary's 9 cycles. d4ade55 mends that
miss (:doc:`refresh_four_lanes`). The shadow beats matched ``refresh_z`` in
every run, and ``tests/latency/run.sh`` still gives 8 cycles from a slice word's last
read (bound 9).

Write data before the address handshake (e83e974)
-------------------------------------------------

The memory port passed W beats only after the AW handshake of their burst, so a
subordinate that raises ``awready`` only after it has seen ``wvalid`` deadlocked the
refresh and the stop, which AXI4 (A3.3.1) forbids. Data beats now pass once their
burst's address is presented. The memory model has a mode that raises ``awready`` only
after a W beat of a burst whose address it has not taken, and the ``stop`` run ends
with a two-slice refresh, a stop and eight stops just after a burst's data has passed
its address on that memory.

.. code-block:: text

   before e83e974:
   ERROR axi_memory_model cycle 68494: awvalid at 0020200000 waited 1000 cycles without a W beat of its burst
   render_refresh: 0 W beats, expected 1024
   stop after a refresh with awready after data: STATUS 00000002 after 20000 cycles, waiting for 00004004
   BENCH FAIL

   e83e974:
   189 of 256 bursts with their data ahead of the address, 17184 cycles
   idle after each of 8 stops during a refresh
   BENCH PASS

The write-address skid's spare stage now fills, and the mutant that inverts its data
bit 37, a survivor before, is caught by the ``refresh`` and ``stop`` runs: ``make ci``
on a clean clone of 0d3a132 gives the top's mutants 26 of 30 and 20 of 20 in control
logic, both at or over their bars.

Not run
-------

The twelve runs of the top testbench take about 170 to 200 s together on this machine
beside other runs, against the 40 s that ``design.json`` gives, mostly in the
``workload`` and ``deep`` runs, before and after these tests. No gate-level run of the
new netlists has been made, since neither level of the frozen RTL has a final
database yet.
