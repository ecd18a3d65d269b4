Hand-off views
==============

``make handoff`` was run on the routed partition (flow of 8f2e6a7, signed off at
5f695ec) and the routed top without its ECO stage (signed off at f7adc7b), on four
threads (two sessions of two). The first full run took 17 min 18 s, most of it in the
six flat sessions (about four minutes each) and the three timing-model sessions of the
top (about 70 s each). The figures below are from the run at commit e52c2d4, whose flat
reports were made at dcffdda with the same inputs.

Views and read-back
-------------------

All 20 views were written and read back. ``vre_top_SS.lib`` is 781,323 bytes, the top's
GDS 248,418,538, and the sha256 of both GDS files equals the digest that each level's
sign-off run recorded.

.. code-block:: text

   PASS lef vre_raycore: 178.000 x 141.000 um, 342 signal pins
   PASS liberty vre_raycore FF: 342 pins
   PASS lef vre_top: 486.000 x 304.000 um, 940 signal pins
   PASS liberty vre_top FF: 940 pins
   INFO gds build/handoff/vre_top/vre_top.gds: top cells vre_top, 239 cells, 47 layers, dbu 0.00025 um
   INFO gds build/handoff/vre_top/vre_top.gds: 4 placements of vre_raycore, which has shapes on 36 layers
   PASS sdc constraints/vre_raycore.func.sdc: the signed-off copy is that of the commit a10d1bc, which differs from the working tree

The first run stopped at the manifest, because the SDC copies no longer matched
``constraints/``: the partition's budgets were changed at bf86590 while the run was in
its flat sessions. The hand-off copied the working tree's constraints then, which need
not be those that a sign-off run read. It now takes each SDC by the digest that the
level's ``report.json`` recorded, from the working tree or the history, and fails when
none matches. The partition's constraints in this hand-off are therefore those of
a10d1bc and c6623c4, not the committed ones.

Damaged inputs
--------------

Each check was run once on a damaged input, with ``RAYCORE_BUILD`` pointed at a scratch
copy of the partition's folder (``build/h5/damaged``).

.. list-table::
   :header-rows: 1

   * - Input
     - Intact
     - Damaged
   * - Partition database touched after its views
     - ``PASS views: 20 sources present``
     - ``FAIL view: .../views/vre_raycore.gds is older than .../final.odb``, and the
       same for the other six views, before any session started
   * - ``vre_raycore_TT.lib`` removed
     - ``PASS views``
     - ``FAIL view: .../views/vre_raycore_TT.lib is missing``
   * - ``report.json`` with another digest of ``final.odb``
     - ``PASS ir vre_raycore``
     - ``FAIL ir vre_raycore: ... was made from another build/raycore/final.odb``
   * - GDS cut at 1 MB
     - ``PASS gds: both layouts read``
     - ``FAIL gds ...: Unexpected end-of-file (position=1000000, record number=78110, ...)``
   * - Top timing models for TT and FF absent
     - ``READBACK PASSED``
     - ``FAIL liberty vre_top TT: cannot read file ...``, ``READBACK FAILED: 2 items``

Flat timing
-----------

.. code-block:: text

   FAIL setup SS: worst slack -52.7 ps, TNS -3772.4 ps
   INFO worst setup SS: -52.7 ps from u_dispatch/u_footprint/result[10][3]$_DFFE_PP_/QN to u_dispatch/state[7]$_DFF_P_/D
   FAIL hold SS: worst slack -48.4 ps, TNS -535.3 ps
   INFO worst hold SS: -48.4 ps from scan_in[9] to u_hub/bk_data[162]$_DFF_P_/SI
   PASS setup FF: worst slack 156.7 ps, TNS 0.0 ps
   FAIL hold FF: worst slack -53.2 ps, TNS -9417.0 ps
   FAIL budget u_core0 px_data[*] output max 467 ps SS: worst margin -49.4 ps at u_core0/px_data[19], 32 pins
   FAIL budget u_core0 bk_ready st_tile_done st_sample st_stranded output min -51 ps FF: worst margin -5.2 ps at u_core0/st_tile_done, 4 pins
   PASS clk insertion delay SS: 499.1 ps, at most 595
   FAIL clk and clk_lite skew SS: 150.6 ps, at most 100 (clk 415.7 to 499.1 ps, clk_lite 348.5 to 371.5 ps)
   INFO crossing clk_lite to clk min SS: worst slack -31.019798 ps
   INFO crossing clk to clk_lite min FF: worst slack 70.291023 ps
   INFO crossing clk_lite to clk min FF: worst slack -53.232224 ps

The budget session gives the top's side of each partition budget. Against the budgets
of a10d1bc the top missed four groups in every placement; against those of bf86590 it
meets all of them, and the partition's side now misses instead (above).

.. list-table::
   :header-rows: 1

   * - Group, SS, worst placement
     - Budget a10d1bc
     - Top's delay
     - Budget bf86590
     - Margin
   * - ``bk_*`` input max (``u_core1``)
     - 300 ps
     - 470.3 ps
     - 501 ps
     - +30.7 ps
   * - ``px_valid`` output max (``u_core2``)
     - 350 ps
     - 483.2 ps
     - 514 ps
     - +30.8 ps
   * - status output min (``u_core1``)
     - 0 ps
     - -28.5 ps
     - -51 ps
     - +22.5 ps
   * - ``scan_in`` input max (``u_core2``)
     - 469 ps
     - 599.7 ps
     - 630 ps
     - +30.3 ps

From the crossing slacks, ``clk_lite`` must reach its pin 31 to 153 ps after ``clk`` at
SS and 53 to 70 ps after it at FF. Edge-aligned clocks, which the interface states, fail
hold from the lite registers into the control unit at both corners.

Static drop
-----------

.. code-block:: text

   INFO ir vre_top VDD: 562 mW, 803 mA at 0.70 V, worst drop 52.8 mV (7.54%) at u_core1 (391.87, 76.42), sign-off open
   INFO ir vre_top VSS: 562 mW, 803 mA at 0.70 V, worst drop 55.0 mV (7.86%) at u_core1 (391.87, 76.80), sign-off open
   INFO ir vre_raycore VDD: 127 mW, 181 mA at 0.70 V, worst drop 7.0 mV (1.00%) at clkbuf_macro_g_echo_3_u_bank_u_macro (151.42, 137.97), sign-off open

Not checked
-----------

The SPEF files are not read back, and the timing models are not compared with the flat
timing. The abstracts are checked for their pins only, not for their obstructions
against the GDS. The scan netlists are written from the stitched databases and not
simulated. The static drop is read from the sign-off runs of f7adc7b and 5f695ec and not
computed again. Every figure here will change when the levels are rebuilt from the new
RTL, budgets and grid. The partition has since been rebuilt and signed off at 5d4307f,
and the top routed again (ECO round 1 of 44f2f19); the section below is the hand-off of
those rebuilt levels.

Hand-off of the rebuilt levels (02cd4c0)
----------------------------------------

``make handoff`` then ran on the partition signed off at 5d4307f and the top's final
database of ECO round 2 (flow of 44f2f19), after the top's recorded sign-off run at
35ae84f, and ``make integration-tables`` put its nine tables into the Integration
notes. Every view was written and read back, and each signed-off SDC was found in the
working tree:

.. code-block:: text

   PASS views: 20 sources present and not older than their databases
   INFO ir vre_top VDD: 328 mW, 469 mA at 0.70 V, worst drop 9.2 mV (1.31%) at
        clkbuf_2_2_0_clk_strip_gates (89.96, 195.75), sign-off pass
   INFO ir vre_top VSS: 328 mW, 469 mA at 0.70 V, worst drop 9.2 mV (1.32%) at
        clkbuf_2_3_0_clk_strip_gates (89.96, 195.48), sign-off pass
   PASS lef vre_top: 486.000 x 304.000 um, 940 signal pins
   PASS liberty vre_top SS: 940 pins (and TT, FF; the partition's 342 pins alike)
   READBACK PASSED
   INFO gds build/handoff/vre_top/vre_top.gds: top cells vre_top, 249 cells, 47 layers
   INFO gds build/handoff/vre_top/vre_top.gds: 4 placements of vre_raycore, which has
        shapes on 36 layers
   PASS views: 20 views written to build/handoff/manifest.txt
   PASS tables: 9 tables written to build/handoff/integration_tables.rst

The flat sessions of the hand-off repeat ``make flat-timing`` and ``make
clock-latency`` on the same databases (hold -1.3 ps at FF, ``clk`` insertion 604.4 ps
and skew 116.6 ps at SS). Its budget session measures the top's side of each partition
budget and finds the status outputs' maximum over by up to 141.0 ps at SS
(``u_core1``, ``bk_ready`` at 321.0 ps against 180 ps), ``px_ready``'s input maximum by
33.1 ps, ``px_data``'s output minimum by up to 19.0 ps at FF, ``scan_out``'s maximum by
13.2 ps at SS and ``rst_n``'s input minimum by up to 2.0 ps at FF. The window of
``clk_lite``'s offset now holds zero at both corners (-77 to +38 ps at SS, -26 to +10
ps at FF). The damaged-input runs above were not repeated.
