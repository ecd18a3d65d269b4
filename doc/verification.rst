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
     - Refresh along z and y against the model's W beats, the z refresh on the memory
       of the throughput runs with at most 128 x 128 / ``LANES`` cycles a slice (the
       figure ``refresh_cycles_per_slice``), both jobs together with brick reads first
   * - ``errors``
     - SLVERR and DECERR on reads and writes, status bits, interrupt, clear
   * - ``resets``, ``stop``
     - Each reset alone and both together, in mid-traffic and in both phases of
       ``clk_lite``, an access in the first cycle after each reset, commands during
       reset, stop and drain (see Resets below). ``stop`` also stops a refresh in
       each of the 80 cycles after its first write address, in 160 trials, so that a
       stop meets the cycle in which the next address is taken, and checks that every
       address taken gets its four data beats and that the engine falls idle. Its last
       phase uses a memory that raises ``awready`` only after a W beat of a burst whose
       address it has not taken, and then in 3% of cycles (1% in the stop trials): a
       refresh of two slices against the model, a stop after it, and eight stops just
       after a burst's data has passed its address. The memory model fails a run when
       ``awvalid`` waits 1,000 cycles without a W beat of its burst
   * - ``one_ray``
     - The ``readout`` case first after both resets, in which rays read out early in the
       super-tile take their last samples in the walk's last brick, against the model
       with a read latency of 20 to 60 cycles. Then frames in which every pixel has the
       same ray, entering the volume exactly on a step through a face with a step of
       1/256 voxel (see Mutants below), which also show any ray state left by the
       first frame
   * - ``lite``
     - Every register, strobes, unmapped addresses, a read and a write in one cycle

The partition testbench plays one core (``+core``), builds every brick beat from the
phantom and the case's brick list, keeps the dispatcher's credits, and checks pixels,
sample counts, ``st_idle``, ``st_stranded`` and the credit rules. Its runs add random
gaps and pauses in the brick stream, beats for other cores, a brick with none of the
core's samples, withheld bricks, a reset in mid-brick, and cases that make the light and
opacity ramps saturate.

Resets
------

The minimum lengths are derived in :doc:`specification` (3 cycles of ``clk`` for
``rst_n`` at both levels, 2 of ``clk_lite`` for ``s_axil_aresetn``). The ``resets`` run of the top
testbench applies them in mid-traffic after its own tests at the interface's lengths.
Two monitors run in
every test of the top testbench. At each of the four ``clk`` edges after an edge that
sampled ``rst_n`` low, no valid or ready of the memory and pixel ports may be high, and
at each of the three ``clk_lite`` edges after one that sampled ``s_axil_aresetn`` low,
no ready, response valid or ``irq`` of the AXI4-Lite port. The four-state benches (``make reset-sim``) start from all X, release both resets
at their minimums, and require every control output to be known from the first cycle
after the release.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Test
   * - ``rst_n`` alone in mid-traffic: a brick broadcast, a refresh write burst, a pixel
       beat held by ``m_axis_tready`` low, an AXI4-Lite write
     - ``resets``: ``core_reset_in_traffic``, each at 3 cycles, then status, counters
       and a frame against the model
   * - The partition's ``rst_n`` in mid-traffic
     - Partition ``reset`` runs at 3 cycles, one in mid-brick and one
       (``+reset_at=pixel``) while a pixel waits for ``px_ready``, then the frame again
       against the model
   * - ``s_axil_aresetn`` alone in mid-traffic: the same four
     - ``resets``: ``lite_reset_in_traffic``, each at 2 cycles during one frame and
       refresh, which must match the model afterwards
   * - ``s_axil_aresetn`` returns every control register to its reset value
     - ``resets``: each writable bit of the registers at 0x08 to 0x98 written to the
       opposite of its reset value and read back, then a lite reset, then every
       register read against its reset value. A register left out of the reset keeps
       the written value there, where the test case's values, mostly equal to the
       reset values, would hide it
   * - An access in the first cycle after each reset ends
     - ``resets``: ``lite_access_at_release`` after every lite reset (a write and a read
       at that edge), ``core_access_at_release`` (a start offered on the first
       ``clk_lite`` edge after ``rst_n`` rises, taken whole or dropped with
       ``cmd_dropped``)
   * - No port accepts a transfer while the logic behind it is in reset
     - The two port monitors, in every run
   * - Each reset at its minimum, alone and together, from a random start state
     - ``resets``: ``both_resets_minimum`` and the tests above, from the state that
       random traffic leaves. Four-state benches at 3 and 2 cycles from all X, in place
       of a random start state (``+core_cycles=3 +lite_cycles=8`` and
       ``+core_cycles=16 +lite_cycles=2`` for each alone). The RTL testbench cannot
       start from a random state, because the dispatcher's ``footprint_delay``
       assertion fails at the first edge, before the reset has reached it.
   * - Each reset in each cycle of a command or status transfer between ``clk_lite``
       and ``clk``
     - ``resets``: ``resets_across_transfers``, ``rst_n`` at each of eight ``clk``
       cycles after a refused start (its command, then its ``cmd_dropped`` event), and
       ``s_axil_aresetn`` at each of four ``clk_lite`` cycles
   * - One cycle shorter than the minimum fails
     - ``+reset_short`` on the ``resets`` run (2 and 1 cycles), ``+reset_cycles=2`` on
       the partition's ``reset`` runs, and the four-state bench of the top with
       ``+core_cycles=2 +expect_unknown=core`` and
       ``+lite_cycles=1 +expect_unknown=lite``

The sign-off's gate-level simulation runs every run of ``designs/vre_top.json`` on the
synthesized and the final netlist, so it runs all of the top testbench's reset tests
above, from three random starts and from all ones. It passed on round 1 of the top's
ECO stage with the flow of f34d637, in a sign-off run without record that was stopped
before its drc and mutants items (:doc:`route_top`). It does not run
``+reset_short`` or the four-state benches, which ``make reset-sim`` runs on RTL and on
the synthesized netlist at the minimum lengths only.

Results, from the testbench built on commit c88ddc6 with these tests added. The tests
were committed at ce65f13 (four-state benches), 4629f84 (partition ``reset`` runs) and
26209df (``resets`` and ``one_ray``), and the messages of the first two give the same
results.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``resets`` at 3 and 2 cycles
     - pass
   * - ``resets +reset_short`` (2 and 1 cycles)
     - fails as it must: ports open inside the pipeline, AXI4-Lite requests taken and
       never answered, a refresh that never writes after a 2-cycle reset (98 errors)
   * - Four-state, top, 3 and 2 together, each alone
     - pass
   * - Four-state, top, ``rst_n`` 2 cycles, ``s_axil_aresetn`` 1 cycle
     - 6 unknown outputs in that domain each, as expected
   * - Partition ``reset`` runs (``small`` core 3 seed 5 in mid-brick, ``glow`` core 2
       seed 12 at a held pixel), 3 cycles
     - pass
   * - The same at 2 cycles
     - fail as they must: one ``st_sample`` counted after the release (6145 against
       6144), and the held pixel taken after the release ahead of its tile end
   * - Four-state, partition, 3 cycles
     - pass (at 2 it also passes, because a start from all X has no work to leak, and
       at 1 it finds 7 unknown outputs)

Mutants
-------

The top's mutants check (``signoff run signoff/vre_top.toml --only mutants``) draws 30
mutants over all modules and 20 in control logic. Of the five survivors on commit
c88ddc6, ``one_ray`` catches the entry estimate's ``x3`` bit 3, which reaches a ray's
first sample only when the entry falls exactly on a step through a face with an
exponent of 8 or more. Its frames give every pixel the same ray, so all pixels must
agree and ``PERF_SAMPLES`` is 1024 times the ray's span from the entry and exit rule,
without the model.

On commit 0d3a132 the check catches 26 of the 30, its bar, and 20 of 20 in control
logic (``make ci`` on a clean clone, 34 minutes beside a partition route). By the
arguments in the table below, the four survivors change no output that the
specification fixes under any legal sequence at the ports, so no test of the top
testbench is expected to catch them. The arguments rest on the RTL and on the probe
runs and the search named in each row, made on commit cfec920, where the same four
survived. Each change, applied to a copy of the RTL at cfec920 (the ray map's in all
four cores), left all twelve runs passing with the same printed lines as the RTL,
figures included. A second copy with probes on the conditions that the arguments rest
on was run through the same twelve runs. The table also names the sequence that was
examined for each survivor as a new test, and why it cannot show the change.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no legal sequence shows it
   * - Ray map ``marked_ray`` bit 1 stuck at 1 in ``u_core1``
     - The bypass covers the cycle after a visit issue, before the busy lookup holds
       the mark. A visit never shares a cycle with a scan step, so the scan pointer has
       not moved. A visited ray equal to the scan ray came from the slot that the scan is
       not in, because a slot holds hit bits only behind the scan pointer and is refilled
       only when none is left. That slot's hit lookup, registered in the issue cycle
       before the clear, still blocks the scan. A lost bypass therefore never lets a busy
       ray through, and a false one (ray ``R`` taken as ``R + 2``) delays the scan by one
       cycle, which changes no output that the specification fixes. In the probe runs the
       bypass matched only at ray 0, 40 to 82 times a core in the deep and workload runs,
       and never as the only thing that held the scan. A scan at ``R + 2`` just after a
       visit of ``R`` never arose.
   * - Footprint ``base_c`` bit 2 stuck at 0
     - It lowers a slab's faces by 4/65536 voxel where the bit is set, at most 76/65536
       over the 19 slabs of a super-tile. The reach at the faces enters each bound once,
       truncated to 1/16 voxel, so a bound falls by 1/16 voxel at most. Lower bounds
       only fall, which can add a brick at a low edge, and the specification sets no
       upper limit on the bricks read. An upper bound adds 4/16 voxel for its truncated
       terms, so it falls below the specification's bound (the corner rays at the faces,
       widened by ``MARGIN`` and rounded up to 1/16 voxel) only if those terms lose more
       than 3/16 beyond the gain of the spread's rounding. For the core that sets the
       union's upper edge, the tile origin, the positive pixel steps of its offset and a
       reach that the mutant moves lose at most 2.93/16 together, found by enumerating
       the fractions of the pixel steps in each sign case. A random search of 400,000
       cases over origins, steps, margins and reaches found no union below the
       specification's either. No brick that the specification requires leaves the walk.
       Core 3 alone can lose an edge brick from its mask when both its pixel steps along
       ``c`` are negative, but that brick holds none of its samples, and masks do not
       reach the ports.
   * - Pixel merge ``frame_active`` kept high after the last tile
     - It gates only the count of tile ends. No beat comes between the last tile end
       of a frame and the next ``start_frame``, which clears the count: every core has
       sent its last super-tile, and after ``stop`` a start needs a core reset, which
       clears both. A stray tile end would still need 511 more, as ``tiles_sent`` is 9
       bits wide and equals the frame's tiles after ``frame_done``. A status read after
       the last tile shows ``frame_done`` and ``frame_busy``, which do not depend on it.
       In the probe runs no beat with ``tlast`` was taken while ``frame_active`` was low.
   * - Propagation ``beat_index`` not restarted by ``start``
     - It counts ID 1 beats modulo 4. A refresh reads in blocks of four one-beat
       bursts and ends only after the means of its last row, so the index is 0 at every
       accepted ``start_refresh``. Only ``stop`` can leave it inside a block, and a
       refresh started after ``stop`` is dropped until a core reset, which clears the
       index. The memory model drops the reads in flight at ``rst_n``, as the interface
       requires of the NoC. In the stop run 61 core resets met the index inside a block,
       and every accepted start found it at 0.

The write-address skid's spare stage is reached too. The next address enters it when a
burst's data is taken ahead of its address and the next row is ready, which happens in
the ``refresh`` run's 300-cycle ``awready`` stall and many times in the ``stop`` run's
last phase.

The fixed-latency testbench (``tests/latency/run.sh``) binds probes into the macro
models of ``vre_top`` and checks both fixed latencies on RTL. Through
``make latency-netlist`` it passed on the routed netlists of the partition of 5f695ec
and the top of f7adc7b (brick beat 5 edges, slice word 8 cycles, recorded at e35eb90),
and again on the final netlists of the rebuilt levels at 4646ef3 (the partition of
5d4307f and round 2 of the top's ECO stage): 5 edges against the bound of 6, and 8
cycles against 9.

The refresh testbench (``tests/refresh/run.sh``, ``make refresh-rate``) builds
``vre_top`` at ``LANES`` = 2 and 4, which the sign-off testbench cannot set. Two lanes
run on the memory of the throughput runs, and four lanes on one that returns an R beat
in every cycle, since four lanes need a beat a cycle (:doc:`arithmetic`, Refresh time),
with the first beat 8, 52 and 52 to 140 cycles after AR. The rate runs take the
registers of ``refresh_z`` over 16 slices from its first and time the slices from the
write burst of the first slice's last row to that of the last slice's. Two lanes must
stay within 128 x 128 / ``LANES`` cycles a slice and four lanes take exactly that.
Every run checks every write address and the W beats of the case's own slices against
the model. ``refresh_z``, ``refresh_z_down``, ``refresh_y`` and ``refresh_y_up`` (both
directions on both light axes) also run whole at each count of lanes, and there every
slice start must be chained behind the slice before. A probe in the propagation unit
fails any cycle in which a slice macro is both written and read. At d4ade55 every run
passes, at 8,192.0 cycles a slice at two lanes and 4,096.0 at four.
