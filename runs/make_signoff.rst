make signoff from a clean checkout
==================================

``make signoff`` was run once on a fresh clone of commit ``5080157``, with ``THREADS=8 SIGNOFF_CORES=8``, in a build folder of its own. It rebuilt both levels from synthesis to GDS, ran ``signoff`` at each level and then the project's own checks. It passed every step in 10,619 s (2 h 57 min)::

    === engine_build passed in 816 s
    === engine_signoff passed in 683 s
    === top_build passed in 3422 s
    === top_signoff passed in 5153 s
    === floorplan passed in 2 s
    === capture_stages passed in 3 s
    === scan_shift passed in 172 s
    === reset_unknowns passed in 2 s
    === flat_timing passed in 329 s
    === engine_budgets_top passed in 24 s
    === engine_budgets_engine passed in 13 s
    11 passed, 0 failed

The verdicts were ``SIGNOFF PASS hutt_engine: 28 passed`` and ``SIGNOFF PASS hutt_bd: 30 passed``. The figures equal those of the recorded runs ``engine-signoff-2`` and ``top-signoff-3`` (engine setup +0.25721 ns and hold +0.10747 ns; top +0.19275 ns and +0.068229 ns), and the ``record`` check passed against ``runs/signoff.csv``. The routed netlists of both levels are byte for byte those of the working build. The top's DRC took 5,148 s of the top's 5,153 s of sign-off, against 4,647 s in ``top-signoff-3`` on the same layout, so a run's time on this machine varies by about a tenth.

Flat timing (``scripts/flat_timing.py --routed``) gave the same slack as before:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Setup, whole subsystem
     - +0.056
     - +1.670
     - +0.520
     - +1.670
   * - Hold, whole subsystem
     - +0.116
     - +0.035
     - +0.116
     - +0.035

Two checks were added to ``make signoff`` after this run, and each was run alone on the same layouts:

- The scan shift now reads the routed netlists (``scan_shift_check.py --routed``). Both levels pass: 6 engine chains of 361 to 363 flops and 36 top chains of 361 to 463 flops shift exactly, with the hold cells and buffers of the routing and the ECO in place. In the run above it still read the placed netlists.
- ``scripts/antenna_strict.py`` runs the kit's antenna deck with a diode counted only on the metals that already join it to the gate (321 s for the engine, 1,050 s for the top). It finds two nets in the engine and one in the top whose gates lie inside the SRAMs, 15 to 37 um in from their pin edge: in the engine near the pins of bits 4 and 14 of the low survivor memory's data inputs, ratio 212.9 and 208.1, and in the top near the pins of bits 2 to 5 of the address of soft-buffer memory ``u_bank_0_sram_0``, ratio 206.1, each against 200. Which of the pins beside each gate it is was not traced. The check passes a metal ratio within a tenth of the limit and prints it. These nets are left as they are. The first change to the routed engine can put a diode beside those pins.

With both added, ``make signoff`` is expected to take about 25 minutes longer, since the antenna deck is single-threaded and runs after the other checks.

The strict antenna script was later taken out of ``make test`` and ``make signoff``, because antennas are judged by sign-off alone. Its three observations are kept in the README's known weaknesses.

Both designs with the release bars (make-signoff-2)
----------------------------------------------------

``make signoff`` ran on a fresh clone of commit ``fdb11b8`` with ``THREADS=8 SIGNOFF_CORES=6 SIDE_CORES=5 SIGNOFF_FLAGS=--release``, in a build folder of its own, beside the working build's scratch runs of the top's late change. While its frozen top was being built, the clone was brought forward to commit ``5a6bd32``, whose flow for the top's late change keeps every frozen cell in place (``eco_top.rst``, top-eco-31). The commits between changed only that stage's scripts, its [frozen] exceptions and the pending rows; the frozen builds had read none of them. The top's late change was built after the update, on the new flow.

It passed 22 of its 23 steps in 6,954 s (1 h 56 min)::

    === engine_build passed in 694 s
    === engine_eco_build passed in 713 s
    === engine_signoff passed in 447 s
    === engine_eco_signoff passed in 452 s
    === top_build passed in 3013 s
    === top_signoff passed in 1043 s
    === floorplan passed in 2 s
    === capture_stages passed in 3 s
    === scan_shift passed in 131 s
    === reset_unknowns passed in 2 s
    === flat_timing passed in 254 s
    === engine_budgets_top passed in 15 s
    === engine_budgets_engine passed in 9 s
    === top_eco_build passed in 1676 s
    === top_eco_signoff FAILED in 1158 s
    === eco_capture_stages passed in 3 s
    === eco_scan_shift_engine passed in 16 s
    === eco_scan_shift_top passed in 118 s
    === eco_reset_unknowns passed in 2 s
    === eco_flat_timing passed in 245 s
    === eco_engine_budgets_top passed in 17 s
    === eco_engine_budgets_engine passed in 11 s
    === eco_table passed in 0 s
    22 passed, 1 failed in 6954 s

The verdicts, each under the release bars::

    SIGNOFF PASS hutt_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hutt_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hutt_bd: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL hutt_bd_eco (not signed off): 32 passed; failed: goals; not applicable: faults
            fail nets_rerouted: 3610 (at most 3000) [open: ...]

The top's late change fails only its own goal on rerouted nets, which stands as a pending row and which the release bars do not accept. The ``record`` check passed at every configuration against ``runs/signoff.csv``.

The clean checkout rebuilt the working build's databases: the frozen top's and the late change's routed DEF files, the top late change's ``5_2_eco.odb`` and its generated [frozen] exceptions are equal byte for byte, and the late-change engine's GDS too. The frozen engine's GDS differs from the working build's in its header time only, because the working build's was streamed before the stream stopped writing timestamps; its DEF, netlist, database and Liberty are equal byte for byte.

The figures equal the recorded runs: engine setup +0.257 ns and hold +0.107 ns (frozen and late change), frozen top +0.193 ns and +0.068 ns, top late change +0.241 ns and +0.042 ns (``top-eco-31``). Flat timing, setup and hold over the whole subsystem:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Frozen, setup
     - +0.056
     - +1.670
     - +0.520
     - +1.670
   * - Frozen, hold
     - +0.116
     - +0.035
     - +0.116
     - +0.035
   * - Late change, setup
     - +0.023
     - +1.668
     - +0.509
     - +1.668
   * - Late change, hold
     - +0.104
     - +0.015
     - +0.105
     - +0.015

The scan shift passed on the routed netlists of both designs (frozen: engine 6 chains of 361 to 363 flops, top 36 chains of 361 to 463; late change: engine 361 to 367, top 361 to 559), inside this run for the first time.

Under ``--release``, sign-off's DRC left out the kit's extra rules (its note: "the kit's extra rules were not run: this is a release of over 10,000 cells"), so the top's runs took 1,043 s and 1,158 s, against 5,153 s for the frozen top in ``make-signoff-1``. The run's time is therefore not comparable with ``make-signoff-1``'s; a run without the release bars would add about an hour to each top sign-off, and the two run side by side.

``make handoff`` then ran in the same checkout (about 9 minutes, since every stage's inputs were unchanged and nothing was rebuilt but the frozen top's abstract views, which ``make signoff`` does not build). It collected the frozen and the late change's views of both levels (database, GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC of both modes) into ``build/handoff/frozen`` and ``build/handoff/eco``, with the engine budgets at both levels (all four pass), flat timing of each design (both pass, with the figures above) and the before-and-after table.

Release 1.0 (make-signoff-3)
----------------------------

``make signoff`` ran on a fresh clone of commit ``9ffe7a5`` with ``THREADS=8 SIGNOFF_CORES=6 SIDE_CORES=5 SIGNOFF_FLAGS=--release``, in an empty build folder of its own (``build/`` of the clone). A first start of the same clone with ``SIGNOFF_FLAGS="--release --record"`` was stopped after its engine sign-offs refused the pair ("CI and releases compare figures with the record; write it in a run of your own"). While the frozen top was being built, the clone was brought forward to commit ``c496662``, whose restore stage gives the router's wires back to restored nets on tight paths (``eco_top.rst``, top-eco-33); the commits between changed only that stage's scripts, the ``Makefile`` lines of that stage and the records, none of which the frozen builds or the engine's late change read. The top's late change was built after the update.

It passed all 23 steps in 7,816 s (2 h 10 min)::

    === engine_build passed in 773 s
    === engine_eco_build passed in 706 s
    === engine_signoff passed in 459 s
    === engine_eco_signoff passed in 351 s
    === top_build passed in 2946 s
    === top_signoff passed in 1054 s
    === floorplan passed in 2 s
    === capture_stages passed in 3 s
    === scan_shift passed in 146 s
    === reset_unknowns passed in 1 s
    === flat_timing passed in 229 s
    === engine_budgets_top passed in 16 s
    === engine_budgets_engine passed in 8 s
    === top_eco_build passed in 2597 s
    === top_eco_signoff passed in 1113 s
    === eco_capture_stages passed in 3 s
    === eco_scan_shift_engine passed in 13 s
    === eco_scan_shift_top passed in 104 s
    === eco_reset_unknowns passed in 2 s
    === eco_flat_timing passed in 240 s
    === eco_engine_budgets_top passed in 16 s
    === eco_engine_budgets_engine passed in 8 s
    === eco_table passed in 1 s
    23 passed, 0 failed in 7816 s

The verdicts, each under the release bars, with ``signoff/pending`` empty::

    SIGNOFF PASS hutt_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hutt_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hutt_bd: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hutt_bd_eco: 33 passed; not applicable: faults

This is release 1.0. The ``record`` check passed at all four configurations against ``runs/signoff.csv`` as committed at ``9ffe7a5``, which for the top's late change holds ``top-eco-31``'s figures (setup +0.190 ns measured against +0.241 ns recorded, within its bound of 0.15 ns).

The clean checkout rebuilt the working build's databases of the top's late change byte for byte (``5_3_restore.odb`` and ``6_final.def`` of ``top-eco-33``, the frozen top's ``6_final.def``, and the generated [frozen] exceptions, equal to ``signoff/hutt_bd_eco_frozen.toml``). Sign-off figures: engine setup +0.257 ns and hold +0.107 ns (frozen and late change), frozen top +0.193 ns and +0.068 ns, top late change +0.190 ns and +0.042 ns, with 2,122 cells added, 144 removed, 27 resized, 0 moved and 2,980 nets rerouted. Flat timing over the whole subsystem:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Frozen, setup
     - +0.056
     - +1.670
     - +0.520
     - +1.670
   * - Frozen, hold
     - +0.116
     - +0.035
     - +0.116
     - +0.035
   * - Late change, setup
     - +0.009
     - +1.669
     - +0.510
     - +1.669
   * - Late change, hold
     - +0.108
     - +0.022
     - +0.108
     - +0.022

Inside the engines the late change keeps at least +0.163 ns of setup and +0.079 ns of hold. The scan shift passed on both designs' routed netlists (late change: engine 6 chains of 361 to 367 flops, top 36 chains of 361 to 559), and the engine budgets in all four placements (top side, late change: worst ``rst_core_n`` of ``u_engine_0``, 3.004 of 4.50 ns; engine side ``fetch_rsp_data[1]``, 2.416 of 2.75 ns).

``make handoff`` then ran in the same checkout (about 10 minutes; nothing was rebuilt but the frozen top's abstract views). It collected the frozen and the late change's views of both levels into ``build/handoff/frozen`` and ``build/handoff/eco``, with the engine budgets at both levels (all four pass), flat timing of each design (both pass, with the figures above) and the before-and-after table.

Release 1.0.1 (make-signoff-4)
------------------------------

``make signoff`` ran on a fresh clone of commit ``f6f1946``, not moved during the run, with ``THREADS=8 SIGNOFF_CORES=6 SIDE_CORES=5 SIGNOFF_FLAGS=--release``, in an empty build folder of its own (``build/`` of the clone). That commit holds the flat script that refers every port budget to the top level's reference pin, the renewed record and the check on machine paths (``release_1_0_1.rst``). It passed all 23 steps in 7,646 s (2 h 7 min)::

    === engine_build passed in 770 s
    === engine_eco_build passed in 651 s
    === engine_signoff passed in 407 s
    === engine_eco_signoff passed in 381 s
    === top_build passed in 2675 s
    === top_signoff passed in 955 s
    === floorplan passed in 2 s
    === capture_stages passed in 4 s
    === scan_shift passed in 165 s
    === reset_unknowns passed in 2 s
    === flat_timing passed in 252 s
    === engine_budgets_top passed in 18 s
    === engine_budgets_engine passed in 12 s
    === top_eco_build passed in 2738 s
    === top_eco_signoff passed in 1076 s
    === eco_capture_stages passed in 2 s
    === eco_scan_shift_engine passed in 14 s
    === eco_scan_shift_top passed in 131 s
    === eco_reset_unknowns passed in 2 s
    === eco_flat_timing passed in 215 s
    === eco_engine_budgets_top passed in 15 s
    === eco_engine_budgets_engine passed in 8 s
    === eco_table passed in 0 s
    23 passed, 0 failed in 7646 s

The verdicts, each under the release bars, with ``signoff/pending`` empty, and ``lock`` and ``record`` passed at all four::

    SIGNOFF PASS hutt_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hutt_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hutt_bd: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hutt_bd_eco: 33 passed; not applicable: faults

This is release 1.0.1. The layouts are those of release 1.0 byte for byte (``6_final.def`` of all four, both tops' GDS and netlists, the late change's ``5_3_restore.odb``), and the generated [frozen] exceptions equal ``signoff/hutt_bd_eco_frozen.toml``. Every sign-off figure of the four ``report.json`` files equals release 1.0's but the RTL simulation time. The other differences from release 1.0 are these:

- Flat timing refers the port budgets to the top level's reference pin. The frozen design's hold over the whole subsystem at the slow corner is +0.134 ns, against +0.116 ns in release 1.0, where an input path timed against the old reference was the worst. The worst input and output paths moved by about 0.155 ns at slow, and every other figure of the whole subsystem and inside the engines is unchanged (``release_1_0_1.rst``).
- The ``record`` check compared the top late change with its own figures, renewed in ``record-2``, where release 1.0 compared it with ``top-eco-31``'s.
- Run times differ, as they do on this machine from run to run.

Flat timing over the whole subsystem:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Frozen, setup
     - +0.056
     - +1.670
     - +0.520
     - +1.670
   * - Frozen, hold
     - +0.134
     - +0.035
     - +0.134
     - +0.035
   * - Late change, setup
     - +0.009
     - +1.669
     - +0.510
     - +1.669
   * - Late change, hold
     - +0.108
     - +0.022
     - +0.108
     - +0.022

Inside the engines the late change keeps at least +0.163 ns of setup and +0.079 ns of hold. The scan shift passed on both designs' routed netlists (late change: engine 6 chains of 361 to 367 flops, top 36 chains of 361 to 559), and the engine budgets in all four placements (top side, late change: worst ``rst_core_n`` of ``u_engine_0``, 3.004 of 4.50 ns; engine side ``fetch_rsp_data[1]``, 2.416 of 2.75 ns). ``eco_before_after.rst`` was generated again from this run.

``make handoff`` then ran in the same checkout (about 8 minutes; nothing was rebuilt but the frozen top's abstract views). It collected both designs' views of both levels into ``build/handoff/frozen`` and ``build/handoff/eco``, with the engine budgets at both levels (all four pass), flat timing of each design (both pass, each clock referred to the top level's reference pin, with the figures above) and the before-and-after table.

Release 1.1 (make-signoff-5)
----------------------------

``make signoff`` ran on a fresh clone of commit ``3f18d4a``, not moved during the run, with ``THREADS=8 SIGNOFF_CORES=6 SIDE_CORES=5 SIGNOFF_FLAGS=--release``, in an empty build folder of its own (``build/`` of the clone). That commit holds the four sign-off configurations on the kit's own cell views, the top late change's tie cells at their registers and its last stage ``5_4_headroom``, the renewed record (``record-3``) and the two new steps of ``make signoff`` (``release_1_1.rst``). It passed all 25 steps in 7,685 s (2 h 8 min)::

    === engine_build passed in 657 s
    === engine_eco_build passed in 625 s
    === engine_signoff passed in 343 s
    === engine_eco_signoff passed in 328 s
    === top_build passed in 2497 s
    === top_signoff passed in 983 s
    === floorplan passed in 3 s
    === capture_stages passed in 3 s
    === scan_shift passed in 131 s
    === reset_unknowns passed in 2 s
    === flat_timing passed in 239 s
    === engine_budgets_top passed in 15 s
    === engine_budgets_engine passed in 7 s
    === top_eco_build passed in 2959 s
    === top_eco_signoff passed in 1160 s
    === cell_views passed in 0 s
    === limit_ratios passed in 56 s
    === eco_capture_stages passed in 3 s
    === eco_scan_shift_engine passed in 15 s
    === eco_scan_shift_top passed in 108 s
    === eco_reset_unknowns passed in 1 s
    === eco_flat_timing passed in 204 s
    === eco_engine_budgets_top passed in 15 s
    === eco_engine_budgets_engine passed in 9 s
    === eco_table passed in 0 s
    25 passed, 0 failed in 7685 s

The verdicts, each under the release bars and on the kit's cell views (revision 0.1.4), with ``signoff/pending`` empty, and ``lock`` and ``record`` passed at all four against ``record-3``::

    SIGNOFF PASS hutt_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hutt_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hutt_bd: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hutt_bd_eco: 33 passed; not applicable: faults

``cell_views`` printed ``cell views: PASS, every timing and power run of the four configurations read the kit's views, revision 0.1.4``. The frozen engine, the engine late change and the frozen top are release 1.0's layouts byte for byte (``6_final.def`` and GDS of each, against ``make-signoff-4``'s). The top late change is ``top-eco-34`` byte for byte (``5_3_restore.odb``, ``6_final.def`` and GDS, against the working build), and the generated [frozen] exceptions equal ``signoff/hutt_bd_eco_frozen.toml``.

Sign-off figures, in ns (setup at slow, hold at fast):

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
     - Power (mW)
     - IR drop, VDD / VSS
   * - Engine, frozen
     - +0.160
     - +0.088
     - +27.772
     - +0.087
     - 42.21
     - 0.069% / 0.102%
   * - Engine, late change
     - +0.160
     - +0.087
     - +27.771
     - +0.087
     - 42.28
     - 0.070% / 0.102%
   * - Top, frozen
     - +0.056
     - +0.050
     - +0.520
     - +0.050
     - 230.02
     - 0.113% / 0.122%
   * - Top, late change
     - +0.061
     - +0.008
     - +0.517
     - +0.008
     - 232.40
     - 0.107% / 0.125%

Flat timing over the whole subsystem:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Frozen, setup
     - +0.056
     - +1.670
     - +0.520
     - +1.670
   * - Frozen, hold
     - +0.134
     - +0.035
     - +0.134
     - +0.035
   * - Late change, setup
     - +0.061
     - +1.669
     - +0.517
     - +1.669
   * - Late change, hold
     - +0.112
     - +0.008
     - +0.113
     - +0.008

Inside the engines the late change keeps at least +0.163 ns of setup and +0.079 ns of hold. The worst load and slew against their limits (``limit_ratios``) are those of ``release_1_1.rst``: 95.56% and 92.42% in the top late change, and 99.83% and 99.91% in the frozen top, at the same pins. The scan shift passed on both designs' routed netlists (late change: top 36 chains of 361 to 559 flops), and so did the engine budgets in all four placements (top side, late change: worst ``rst_core_n`` of ``u_engine_0``, 3.000 of 4.50 ns; engine side ``fetch_rsp_data[1]``, 2.416 of 2.75 ns). ``eco_before_after.rst`` was generated again from this run.

This is release 1.1. What differs from release 1.0.1 (``make-signoff-4``):

- Every sign-off figure that reads cell timing moved with the kit's views. Setup fell by 0.097 ns in the engines and 0.137 ns in the frozen top, hold at fast by 0.020 ns and 0.018 ns, and power rose by 1.2% and 1.1%. The figures now equal the flow's and flat timing's (``release_1_1.rst``, section 5).
- The top late change is ``top-eco-34``. Setup is +0.061 ns against +0.190 ns (0.1.3 views) and +0.009 ns on the flow, and hold is +0.008 ns against +0.042 ns. 2,017 cells were added against 2,122 and 2,849 nets rerouted against 2,980. Every pin is at or under 98% of its load and slew limits.
- Flat timing of the frozen design is unchanged. The late change's flat setup rose from +0.009 to +0.061 ns and its flat hold fell from +0.022 to +0.008 ns.
- ``make signoff`` has two more steps, ``cell_views`` and ``limit_ratios``.
- Run times differ, as they do on this machine from run to run.

``make handoff`` then ran in the same checkout (about 8 minutes; nothing was rebuilt but the frozen top's abstract views). It collected both designs' views of both levels into ``build/handoff/frozen`` and ``build/handoff/eco``, with the engine budgets at both levels (all four pass), flat timing of each design (both pass, each clock referred to the top level's reference pin, with the figures above) and the before-and-after table.


Release 1.2 (make-signoff-6)
----------------------------

``make signoff`` ran on a fresh clone of commit ``4b454c3``, not moved during the run, with ``THREADS=8 SIGNOFF_CORES=6 SIDE_CORES=5 SIGNOFF_FLAGS=--release``, in an empty build folder of its own (``build/`` of the clone). That commit holds release 1.1's four configurations unchanged, the low-power engine revision ``hutt_engine_lp`` with its flow, and the subsystem with it ``hutt_bd_lp`` (``lp_engine.rst``). It built all six configurations from synthesis (the revision) or from the frozen RTL and the late change's patches (the other four) to GDS, signed off each under the release bars and ran every own check of the three designs. It passed all 43 steps in 15,240 s (4 h 14 min)::

    === engine_build passed in 943 s
    === engine_eco_build passed in 833 s
    === engine_signoff passed in 517 s
    === engine_eco_signoff passed in 550 s
    === top_build passed in 3688 s
    === top_signoff passed in 1372 s
    === floorplan passed in 3 s
    === capture_stages passed in 4 s
    === scan_shift passed in 191 s
    === reset_unknowns passed in 2 s
    === flat_timing passed in 328 s
    === engine_budgets_top passed in 19 s
    === engine_budgets_engine passed in 13 s
    === top_eco_build passed in 4308 s
    === top_eco_signoff passed in 1543 s
    === cell_views passed in 0 s
    === limit_ratios passed in 85 s
    === eco_capture_stages passed in 5 s
    === eco_scan_shift_engine passed in 20 s
    === eco_scan_shift_top passed in 161 s
    === eco_reset_unknowns passed in 2 s
    === eco_flat_timing passed in 307 s
    === eco_engine_budgets_top passed in 24 s
    === eco_engine_budgets_engine passed in 13 s
    === eco_table passed in 1 s
    === lp_engine_build passed in 1824 s
    === lp_engine_signoff passed in 413 s
    === lp_top_build passed in 81 s
    === lp_top_signoff passed in 1231 s
    === lp_floorplan passed in 1 s
    === lp_abstract passed in 0 s
    === lp_compare passed in 28 s
    === lp_scan_shift_engine passed in 22 s
    === lp_scan_shift_top passed in 154 s
    === lp_reset_unknowns passed in 7 s
    === lp_top_reset_unknowns passed in 2 s
    === lp_capture_stages passed in 4 s
    === lp_flat_timing passed in 291 s
    === lp_engine_budgets_top passed in 22 s
    === lp_engine_budgets_engine passed in 12 s
    === lp_power_table passed in 5 s
    === lp_cell_views passed in 0 s
    === lp_limit_ratios passed in 43 s
    43 passed, 0 failed in 15240 s

The machine was slower on this day than in ``make-signoff-5``: the same four builds of release 1.1 took 1.33 to 1.48 times as long (the engine 943 s against 657 s, the top late change 4,308 s against 2,959 s), with the same layouts as their result. Beside it, in the working build, ran the extra-rules DRC of the subsystem with the revision (``lp-top-drc-2``, 4 threads, from the run's 28th to its 110th minute) and a trial of ``make handoff`` (its 76th to its 97th minute).

The verdicts, each under the release bars and on the kit's cell views (revision 0.1.4), with ``signoff/pending`` empty and ``record`` passed at all six against ``runs/signoff.csv``::

    SIGNOFF PASS hutt_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hutt_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hutt_bd: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hutt_bd_eco: 33 passed; not applicable: faults
    SIGNOFF PASS hutt_engine_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hutt_bd_lp: 32 passed; not applicable: rebuilt, faults

The clone first stood in a folder without the locked files beside it, so the two engine sign-offs, the first to run, found nothing to compare and gave ``lock`` as not applicable. The locked files were put beside the clone while the frozen top was being built, so the four later sign-offs passed ``lock`` (3 of 3 items at ``hutt_bd``, ``hutt_engine_lp`` and ``hutt_bd_lp``, 2 of 2 at ``hutt_bd_eco``), and ``signoff run signoff/hutt_engine.toml --only lock`` and ``signoff run signoff/hutt_engine_eco.toml --only lock``, each with an ``--out`` of its own in the same clone, passed 3 of 3 and 2 of 2 items. Apart from ``lock``, each check of the four release 1.1 configurations has the status that it had in ``make-signoff-5``.

Every layout is the one signed off before, byte for byte:

- The frozen engine, the engine late change, the frozen top and the top late change: ``6_final.def``, ``6_final.gds`` and ``6_final.v`` equal those of ``make-signoff-5`` (release 1.0's layouts and ``top-eco-34``).
- The revision: ``6_final.odb``, ``6_final.def``, ``6_final.gds`` and ``6_final.v`` equal those of ``lp-engine-1``, which ``lp-signoff-1`` and ``lp-signoff-2`` signed off (GDS SHA-256 ``dfbf1240``).
- The subsystem with the revision: ``6_final.odb``, ``6_final.def``, ``6_final.gds`` and ``6_final.v`` equal those of ``lp-top-signoff-1``; the GDS is the one that ``lp-top-drc-2`` checked with the kit's extra rules (SHA-256 ``e7b243e0``).

Every figure of sign-off equals that of the run that signed the same layout off before (``make-signoff-5`` for the four configurations of release 1.1, ``lp-signoff-2`` and ``lp-top-signoff-1`` for the two new ones); only the seconds of the RTL simulation differ. In ns (setup at slow, hold at fast):

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
     - Power (mW)
     - IR drop, VDD / VSS
   * - Engine, frozen
     - +0.160
     - +0.088
     - +27.772
     - +0.087
     - 42.21
     - 0.069% / 0.102%
   * - Engine, late change
     - +0.160
     - +0.087
     - +27.771
     - +0.087
     - 42.28
     - 0.070% / 0.102%
   * - Engine, low-power revision
     - +0.070
     - +0.050
     - +27.696
     - +0.050
     - 26.81
     - 0.059% / 0.054%
   * - Top, frozen
     - +0.056
     - +0.050
     - +0.520
     - +0.050
     - 230.02
     - 0.113% / 0.122%
   * - Top, late change
     - +0.061
     - +0.008
     - +0.517
     - +0.008
     - 232.40
     - 0.107% / 0.125%
   * - Top late change with the revision
     - +0.061
     - +0.008
     - +0.517
     - +0.008
     - 170.35
     - 0.107% / 0.125%

Flat timing over the whole subsystem, each design on its sign-off outputs:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Frozen, setup
     - +0.056
     - +1.670
     - +0.520
     - +1.670
   * - Frozen, hold
     - +0.134
     - +0.035
     - +0.134
     - +0.035
   * - Late change, setup
     - +0.061
     - +1.669
     - +0.517
     - +1.669
   * - Late change, hold
     - +0.112
     - +0.008
     - +0.113
     - +0.008
   * - With the revision, setup
     - +0.061
     - +1.669
     - +0.517
     - +1.669
   * - With the revision, hold
     - +0.176
     - +0.008
     - +0.176
     - +0.008

Inside the engines the frozen design keeps at least +0.162 ns of setup and +0.080 ns of hold, the late change +0.163 ns and +0.079 ns, and the revision +0.069 ns and +0.049 ns. The revision's own checks passed: the floorplan, its LEF against the late change's engine (0 differences in outline, pins or obstructions), the cycle-for-cycle comparison of its pins with the late change's engine (13 runs, 1,225,564 cycles, 3,338 results), the scan shift through its 6 chains and through the subsystem's 36, the four-state reset check of the revision and of the top with it, the capture stages, the engine budgets in all four placements, the before-and-after power table (42.282 to 26.808 mW, equal to ``lp_engine.rst``'s), the cell views of both runs, and every pin of both at or under 98% of its load and slew limits (engine 92.022% and 92.742% at worst). The revision's build also ran the clock insertion, reset tree and LEF comparisons of ``make lp-engine``, which passed.

This is release 1.2. What differs from release 1.1 (``make-signoff-5``):

- Two configurations are new: the low-power engine revision ``hutt_engine_lp`` (26.81 mW against the late change engine's 42.28 mW, setup +0.070 ns and hold +0.050 ns against +0.160 and +0.087 ns) and the top late change with it in all four places, ``hutt_bd_lp`` (170.35 mW against 232.40 mW; setup +0.061 ns and hold +0.008 ns, as in the top late change, whose layout it keeps). The power falls because the revision gates its clocks, reads one survivor memory a step and holds idle datapaths; the margins fall because the revision's hold repair and reset tree were built anew (``lp_engine.rst``).
- The four configurations of release 1.1 are unchanged: their layouts are byte for byte those of release 1.1, and so is every sign-off figure.
- ``make signoff`` has 18 more steps, those of the revision and the subsystem with it, and takes about twice as long; ``make handoff`` also collects ``build/handoff/lp``.
- Run times differ, as they do on this machine from run to run.

``make handoff`` then ran in the same checkout and passed in 1,178 s. Nothing was rebuilt but the views that ``make signoff`` does not build: the frozen top's abstract and timing views and the timing views of the subsystem with the revision, each corner in a session of its own. It collected the views of both levels of the three designs into ``build/handoff/frozen``, ``build/handoff/eco`` and ``build/handoff/lp`` (database, GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes), with the engine budgets at both levels (all pass; the revision's worst port is ``rst_core_n``, 2.592 ns of 2.75 ns on the engine side), flat timing of each design (all pass, with the figures above) and the late change's before-and-after table, which equals ``eco_before_after.rst`` but for the run times. Each collected file equals that of a trial of ``make handoff`` in the working build, but for the date line of each SPEF and the run times of that table.
