Low-power engine revision (lp-engine-1, lp-signoff-1 and -2)
============================================================

The revision ``hutt_engine_lp`` was built from ``rtl_lp/`` and ``rtl/`` by ``make lp-engine`` at 8 threads into ``build/hutt_engine_lp``, with the released engine's outline, pins, floorplan and power grid, a clock tree of its own and a planned reset tree. Its sign-off draws 26.81 mW on the workload run, 36.6% less than release 1.1's 42.28 mW over the same 2,288,073.75 ns, against the locked goal of 35.9 mW and the project's own target of 34.0 mW. Its energy over the run is 61,338 nJ against 96,745 nJ.

.. image:: pictures/hutt_engine_lp_final.png
   :alt: The routed revision: survivor memories at the top and in the middle, the candidate buffer below, the logic between and under them

Runs
----

``lp-signoff-1`` is ``signoff run signoff/hutt_engine_lp.toml --record`` without the release bars, so the kit's extra DRC rules ran. It gave SIGNOFF PASS with 29 checks passed and wrote the configuration's rows to ``runs/signoff.csv``. ``lp-signoff-2`` is the same layout with ``--release``. Both read the final database of ``lp-engine-1`` (``6_final.odb`` and ``6_final.gds``, whose SHA-256 sums open with ``526cafa9`` and ``dfbf1240``).

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_candidate_cycles=279 synth_cells=20831 die_area_um2=1.3792e+06 cell_area_um2=3.5794e+05
      wire_length_um=1.1629e+06 power_mw=26.808 setup_slack_ns=0.069748 hold_slack_ns=0.050052
    SIGNOFF PASS hutt_engine_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine late change (release 1.1)
     - Revision
   * - Power, workload run (mW)
     - 42.28
     - 26.81
   * - Workload run (ns)
     - 2,288,073.75
     - 2,288,073.75
   * - Cycles a candidate, stream run
     - 279
     - 279
   * - Setup, ``func``, slow (ns)
     - +0.160
     - +0.070
   * - Hold, ``func``, fast (ns)
     - +0.087
     - +0.050
   * - Cells placed
     - 23,034
     - 23,356
   * - Cell area (um2)
     - 366,968
     - 357,943
   * - Wire length (um)
     - 1,128,300
     - 1,162,934
   * - Clock tree
     - 543 ``sg13g2_buf_16``, 3 ``_8``, 8 ``_4``, 1 gate
     - 102 ``sg13g2_buf_16``, 3 ``_8``, 528 ``_4``, 20 gates
   * - Worst clock-pin slew of a register, slow
     - 62.9 ps
     - 103.1 ps
   * - Worst load and slew of any pin against its limit, slow
     - 88.3% and 99.8%
     - 92.0% and 92.7%

Power by group
--------------

Both columns are sign-off's figures at ``typ_1p20V_25C`` in ``func`` over the whole workload run (``scripts/power_breakdown.py`` with ``--after``).

.. list-table::
   :header-rows: 1

   * - Group
     - release 1.1, hutt_engine_eco in make-signoff-5 (mW)
     - hutt_engine_lp in lp-signoff-1 (mW)
     - Difference (mW)
   * - clock
     - 13.089
     - 3.932
     - -9.158
   * - sequential
     - 12.333
     - 7.597
     - -4.736
   * - combinational
     - 6.751
     - 6.427
     - -0.324
   * - macro
     - 10.109
     - 8.852
     - -1.257
   * - leakage (within the groups above)
     - 0.0055
     - 0.0051
     - -0.0004
   * - total
     - 42.282
     - 26.808
     - -15.475

Power by unit
-------------

The units and the rule that assigns each cell are those of ``runs/lp_breakdown.rst``. The new clock gates and their buffers belong to the clock network.

.. list-table::
   :header-rows: 1

   * - Unit
     - release 1.1, hutt_engine_eco in make-signoff-5 (mW)
     - hutt_engine_lp in lp-signoff-1 (mW)
     - Difference (mW)
   * - hutt_engine pin registers and port buffers
     - 1.250
     - 1.172
     - -0.078
   * - u_ctrl
     - 0.831
     - 0.170
     - -0.661
   * - u_dematch
     - 4.717
     - 2.434
     - -2.283
   * - u_dematch.u_issue_walk
     - 0.383
     - 0.087
     - -0.296
   * - u_dematch.u_response_walk
     - 0.268
     - 0.057
     - -0.210
   * - u_candidate_buffer macro
     - 4.793
     - 4.819
     - +0.027
   * - u_candidate_buffer read register
     - 0.262
     - 0.268
     - +0.006
   * - u_decoder control
     - 0.613
     - 0.511
     - -0.102
   * - u_decoder.u_bmu
     - 0.858
     - 0.651
     - -0.208
   * - u_decoder.u_acs path metrics
     - 7.256
     - 7.176
     - -0.080
   * - u_decoder.u_acs decisions
     - 0.706
     - 0.581
     - -0.125
   * - survivor memories
     - 5.423
     - 4.156
     - -1.267
   * - survivor read registers
     - 0.397
     - 0.134
     - -0.263
   * - u_decoder.u_traceback
     - 0.120
     - 0.108
     - -0.012
   * - u_decoder.u_crc
     - 0.194
     - 0.067
     - -0.127
   * - u_decoder.u_reencode
     - 0.671
     - 0.387
     - -0.284
   * - u_decoder.u_reencode.u_divider
     - 0.412
     - 0.053
     - -0.359
   * - clock network
     - 13.089
     - 3.932
     - -9.158
   * - other (scan, reset, ties, fill)
     - 0.039
     - 0.044
     - +0.005
   * - total
     - 42.282
     - 26.808
     - -15.475

The clock network fell by 9.16 mW. The gates stop 1,947 of the RTL's flop bits for 70% of the cycles, weighted by flops, and the tree below each gate stops with them. The leaves are ``sg13g2_buf_4`` where the released tree used ``sg13g2_buf_16`` throughout, and the clock-pin slews still pass sign-off (worst 65.9 ps at typical against 150 ps). The flops fell by 4.74 mW, most of it their clock pins. The memories fell by 1.26 mW, all in the survivor memories, because each traceback step reads one of them where it read both. The other logic fell by only 0.32 mW: the branch-metric, add-compare-select and correlation cones still toggle whenever their unit works.

Worst paths
-----------

From ``lp-signoff-2``'s timing reports in ``func``. The setup list is led by the recovery of the pin registers, whose reset comes straight from the pin, then by the add-compare-select recursion as in the released engine. Hold is tightest on scan-data paths between neighbouring flops of a chain.

.. code-block:: text

    slow, setup and recovery
    rst_core_n -> cand_valid_q_reg (recovery)                                       +0.158
    rst_core_n -> res_ready_q_reg (recovery)                                        +0.158
    u_decoder/u_bmu/branch_metric[60]_reg -> u_decoder/u_acs/path_metric[691]_reg   +0.070
    u_decoder/u_bmu/branch_metric[51]_reg -> u_decoder/u_acs/path_metric[468]_reg   +0.091

    fast, hold and removal
    rst_core_n -> fetch_rsp_valid_q_reg (removal)                                   +0.390
    reset_release_reg -> u_dematch/u_issue_walk/group_left_ahead[3]_reg (removal)   +0.393
    u_dematch/g_bank[0].values[66]_reg -> u_decoder/u_reencode/correlation_term[7]_reg   +0.050
    u_decoder/u_reencode/tail_count[2]_reg -> u_decoder/u_crc/residue[6]_reg        +0.050

How the tree was reached
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - What followed
   * - Clock-tree trials on the placed revision, at typical
     - The released settings gave 662 ``sg13g2_buf_16`` and about 13.9 mW in the clock group. Leaves of ``sg13g2_buf_4`` or ``_8`` gave 6.1 to 7.6 mW, but small gated subtrees got nets of fanout 16.
     - Leaves of ``sg13g2_buf_4``, over-wide nets split.
   * - First route, the stock tree builder throughout
     - Mean register arrival 2.145 ns at slow (spread 0.98 ns) and 0.859 ns at fast on the extraction, a gate's clock pin at 333 ps of slew, setup -0.24 ns and hold -0.19 ns at global route. The builder had put 1.37 ns of delay buffers ahead of the whole ungated tree.
     - Gates moved to the middle of their registers, each with its own subtree of equal depth. The stock builder keeps only the ungated registers, without its own balancing, and each group is delayed behind its gate to a target at slow.
   * - Own subtrees, memories on a branch of their own
     - 1.802 ns at slow and 0.819 ns at fast, memories 0.866 and 0.407 ns. Seven nets routed in the east margin up to x = 1023.5 um, past the released obstruction.
     - Margin blockages and rerouting in the headroom stage, and the obstruction check.
   * - Two trunk variants
     - 1.887 and 1.886 ns at slow, 0.075 ns past the window. The offset between the tree's estimate and the extraction moved from -0.083 to -0.031 ns.
     - Every gate on trunks of equal depth, target lowered to 1.87 ns.
   * - ``lp-engine-1``
     - Global route without overflow at -0.03 ns setup and -0.04 ns hold, detailed route with 0 violations and 0 antennas, 50% utilization. The headroom stage buffered two memory read-data nets at 108.6% and 103.4% of their load limit and rerouted six stray nets, and ended at +0.070 ns setup and +0.050 ns hold.
     - Rebuilt after edits to comments only, which gave the same database and GDS byte for byte.

Clock insertion delay
---------------------

The top's clock tree was balanced against the released engine, so the revision keeps its mean insertion delay. ``scripts/clock_insertion.tcl`` reads each final database with its extraction scaled as sign-off scales it, one corner a session, and fails above 0.05 ns:

.. list-table::
   :header-rows: 1

   * - Mean clock arrival
     - Released, slow
     - Revision, slow
     - Released, fast
     - Revision, fast
   * - Registers
     - 1.811 ns
     - 1.840 ns (+0.029)
     - 0.799 ns
     - 0.821 ns (+0.022)
   * - SRAM clock pins
     - 0.843 ns
     - 0.824 ns (-0.019)
     - 0.366 ns
     - 0.392 ns (+0.026)

The registers' arrivals spread over 0.450 ns at slow (released 0.441 ns). Each gate sits at the root of its own subtree. The memory clock pins are still clocked ahead of the registers around them. Sign-off's gating checks pass at every mode and corner.

Reset tree
----------

The reset leaves the release register beside the pin through the test-mode bypass and reaches the 245 reset pins of the control state through a buffer tree of equal depth, four buffers after the bypass at every pin (``scripts/reset_tree_report.tcl``). Counted the same way, release 1.1 reached 430 pins at depths 1 to 6. The tree is built after global placement and kept out of repair until after the clock tree. The pin registers' own reset comes straight from ``rst_core_n`` as released; the flow's hold repair put ``hold2645`` (``sg13g2_dlygate4sd3_1``) on that net, with a slew of 1.0 ns, and the recovery from the pin to ``cand_valid_q_reg`` keeps +0.158 ns at slow, against +0.964 ns in release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision
   * - Reset pins
     - 430
     - 245
   * - Depth
     - 1 to 6
     - 4
   * - Worst slew at a pin, slow
     - 0.413 ns
     - 0.298 ns
   * - Recovery, slow
     - +4.720 ns
     - +5.244 ns
   * - Removal, fast
     - +0.320 ns
     - +0.393 ns

Abstract
--------

``write_abstract_lef`` bloats the obstruction of each layer to the box of the revision's shapes, 17.76 to 1012.32 um in x, where the released engine's box starts at 17.135 um. The flow keeps the released obstructions in the revision's LEF after ``flow/hutt_engine_lp/abstract_obstruction.py`` has checked that they cover every shape of the revision on every layer (it fails on shapes 11 um past them in its self-test), and it keeps the generated LEF as ``reports/hutt_engine_generated.lef``. ``scripts/lef_compare.py`` then compares the revision's LEF with the released engine late change's: outline, 151 pin names with their shapes and layers, and the six obstructions are equal, and it lists no other difference.

.. code-block:: text

    hutt_engine pins: 151 in the reference, 151 in the revision, 0 with other shapes or layers
    hutt_engine obstructions: 6 shapes in the reference, 6 in the revision
    lef_compare: 0 other differences
    lef_compare: PASS, 0 differences in outline, pins or obstructions

Own checks
----------

On the final layout: the floorplan check, the scan shift through the six chains (362 to 365 registers, every gated register among them), the engine budgets (worst port ``rst_core_n``, 2.592 ns of 2.75 ns inside the engine), the four-state reset check on the RTL and the cycle-for-cycle comparison with the late change's engine on all 12 bench runs and a reset sweep (1,225,564 cycles and 3,338 results, no difference) all pass. ``scripts/limit_ratios.sh --lp``, which fails above 98% of a limit, was seen failing on release 1.1's engine run (99.761% slew at ``u_decoder/u_survivor_low/u_macro/A_DIN[18]``).

The subsystem with the revision
-------------------------------

``make lp-top`` reads top-eco-34's DEF with the revision's abstract, writes it back byte for byte equal, extracts it and streams it with the revision's GDS into ``build/hutt_bd_lp``. ``lp-top-record-1`` (``signoff run signoff/hutt_bd_lp.toml --record`` with every check but DRC) passed all 30 of its checks and wrote the configuration's rows. Its ``[frozen]`` table against top-eco-34 keeps ports, netlist, clock tree, placement, base layers, pins, pin order, outline and the wires of all 13 routing and via layers with no exception, and counts 0 cells added, removed, resized or moved and 0 nets rerouted. Its ``levels`` check read ``lp-signoff-1``'s report, on the same GDS and RTL as ``lp-signoff-2``.

.. code-block:: text

    PASS  frozen       21 of 21 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        14 of 14 items passed
    figures: bench_subframe_cycles=76659 bench_decodes=1320 power_mw=170.35 setup_slack_ns=0.061092
      hold_slack_ns=0.007889
    SIGNOFF PARTIAL hutt_bd_lp (not signed off): 30 passed; not applicable: rebuilt, faults, record; not run: drc

The top's workload power falls from 232.40 mW to 170.35 mW: four engines at 26.81 mW and the top's own 63.12 mW (63.27 mW in release 1.1). Flat timing across both levels (``scripts/flat_timing.py`` on the sign-off netlists and parasitics of ``lp-signoff-2`` and ``lp-top-record-1``, ``build/flat/lp``) passes with the late change's figures at the top and the revision's inside the engines:

.. list-table::
   :header-rows: 1

   * - Flat slack (ns)
     - ``func`` slow
     - ``func`` fast
     - ``shift`` slow
     - ``shift`` fast
   * - Setup, overall
     - +0.061
     - +1.669
     - +0.517
     - +1.669
   * - Setup, inside the engines
     - +0.069
     - +4.352
     - +32.569
     - +36.852
   * - Hold, overall
     - +0.176
     - +0.008
     - +0.176
     - +0.008
   * - Hold, inside the engines
     - +0.185
     - +0.049
     - +0.185
     - +0.049

The engine budgets hold in all four placements (worst ``u_engine_3`` ``cand_data[14]``, 2.225 ns of 4.5 ns on the top's side), the scan shift passes through all 36 chains of the subsystem's netlist with the revision's engine netlist (362 to 559 registers), the capture stages stand where they stood, and the top's four-state reset check passes on the late change's top RTL with the revision's engine RTL.

``lp-top-signoff-1`` then ran every check under the release bars, ``levels`` against ``lp-signoff-2`` this time, and gave SIGNOFF PASS:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1279 s
    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hutt_bd_lp: 32 passed; not applicable: rebuilt, faults

Under the release bars the DRC leaves out the kit's extra rules on a design of over 10,000 cells. ``lp-top-drc-1``, ``--only drc`` without the bars on the same merged GDS, was stopped with the session before it ended, four of its six sets of extra rules clean. ``lp-top-drc-2`` ran it again: ``signoff run signoff/hutt_bd_lp.toml --only drc -j 4 --out build/signoff/hutt_bd_lp_drc`` in the working build, on the merged GDS whose SHA-256 sum opens with ``e7b243e0`` (the GDS of ``lp-top-signoff-1``; ``make-signoff-6`` streamed it again byte for byte). It passed 862 KLayout rules with no marker in 4,887 s:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4887 s
            note: black boxes, not checked inside: hutt_engine (passed in build/signoff/hutt_engine_lp/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL hutt_bd_lp (not signed off): 1 passed; not run: lock, design, ...

The verdict is PARTIAL, as for any ``--only`` run. The engine is a black box in the top's deck; its own GDS (SHA-256 ``dfbf1240``) passed the kit's extra rules in ``lp-signoff-1``. Density was not checked, as in every run of this project.

What was not checked
--------------------

The power figures rest on activity from a run without cell delays, so glitch power is left out on both sides. The comparison of the pins was run in RTL. Every figure above comes from one build of ``lp-engine-1``.
