Release history
===============

A release of Hutt-BD is one ``make signoff`` from a clean checkout with ``SIGNOFF_FLAGS=--release``, in which every configuration gives SIGNOFF PASS under the release bars with nothing pending, and ``make handoff`` then passes in the same checkout. Each release run is recorded in ``make_signoff.rst``, and its status stands below as the README gave it, newest first.

Release 1.2 (make-signoff-6)
----------------------------

Release 1.2 is ``make-signoff-6`` (``runs/make_signoff.rst``), and it is the current release. ``make signoff`` ran on a clean checkout of commit ``4b454c3``, not moved during the run, with ``SIGNOFF_FLAGS=--release``. It built all six configurations to GDS, release 1.1's four and the two of the low-power engine revision, signed off each under the release bars and ran every own check of the three designs: 43 of 43 steps passed in 15,240 s. All six give SIGNOFF PASS with nothing pending (frozen engine 29 checks, engine late change 30, frozen top 31, top late change 33, revision 30, subsystem with the revision 32). The two engine runs, the first to start, gave ``lock`` as not applicable, because the locked files were not yet beside the clone; ``signoff run --only lock`` of both then passed in the same clone, and the four later runs passed ``lock``. ``make handoff`` then passed in the same checkout and collected the views of the three designs. Release 1.1's four layouts were rebuilt byte for byte with every sign-off figure unchanged, and so were the revision's and the subsystem's layouts of ``lp-engine-1`` and ``lp-top-signoff-1``. What differs from release 1.1 is two new configurations (section Low-power engine revision below): the revision ``hutt_engine_lp`` draws 26.81 mW on its workload against the late change engine's 42.28 mW, and the top late change with it in all four places, ``hutt_bd_lp``, draws 170.35 mW against 232.40 mW, because the revision gates its clocks, reads one survivor memory a step and holds its idle datapaths. The revision keeps less margin (setup +0.070 ns and hold +0.050 ns against +0.160 ns and +0.087 ns), because its clock tree, reset tree and hold repair were built anew; the subsystem keeps the top late change's +0.061 ns and +0.008 ns. The kit's extra DRC rules, which the release bars leave out on designs of this size, passed on the revision's GDS (``lp-signoff-1``) and on the subsystem's merged GDS (``lp-top-drc-2``). ``make signoff`` now has 43 steps and takes about twice as long as release 1.1's 25. The figures of the README come from ``make-signoff-6``: rows and cells that name ``make-signoff-5`` give figures that ``make-signoff-6`` repeated exactly, and those that name a working run of the revision (``lp-*``) give figures that ``make-signoff-6`` repeated exactly on the same layouts.

Release 1.1 (make-signoff-5)
----------------------------

Release 1.1 was ``make-signoff-5`` (``runs/make_signoff.rst``). ``make signoff`` ran on a clean checkout of commit ``3f18d4a``, not moved during the run, with ``SIGNOFF_FLAGS=--release``. It rebuilt both levels of the frozen design and of the late change to GDS and passed all 25 steps in 7,685 s. All four configurations give SIGNOFF PASS under the release bars with nothing pending (frozen engine 30 checks, engine late change 31, frozen top 31, top late change 33). Sign-off now reads the kit's own standard-cell views (revision 0.1.4), the views that synthesis, the flow, the timing views and flat timing read (``flow/README.rst``, Cell views), and ``make signoff`` checks that every sign-off run read them. Every own check passes on both designs, and ``make handoff`` then passed in the same checkout. The frozen engine, the engine late change and the frozen top are release 1.0's layouts byte for byte. The top late change is ``top-eco-34``, rebuilt from its committed stages with two changes (``runs/release_1_1.rst``). Its tie cells stand at their registers, and a last stage keeps every pin at or under 98% of its load and slew limits on the extraction that sign-off reads. Release 1.0.1 had left ``_17808_/Y`` at 300.048 fF against 300 fF on these views. The figures that differ from release 1.0.1 are the timing and power figures of all four configurations, which moved with the views: sign-off's setup now equals the flow's (the engines +0.160 ns, the frozen top +0.056 ns, the late change +0.061 ns). The late change's layout figures differ too (2,017 cells added, 2,849 nets rerouted, hold +0.008 ns). The record is ``record-3``. The frozen design's RTL and outlines are those of its sign-off runs (``engine-signoff-2``, ``top-signoff-3``): the frozen RTL of commit ``fa69f1e`` (``runs/rtl_freeze.rst``), the engine 1,030 by 1,339 um at 48.0% placed utilization, the subsystem 4,312 by 2,536 um (``runs/top_rebuild.rst``). The top's routed timing was closed by the scripted ECO stages ``5_4_eco`` and ``5_5_eco``, and ``make-signoff-1`` to ``-5`` all rebuilt it unchanged.

Release 1.0.1 (make-signoff-4)
------------------------------

Release 1.0.1 was ``make-signoff-4`` (``runs/make_signoff.rst``): ``make signoff`` on a clean checkout of commit ``f6f1946``, not moved during the run, with ``SIGNOFF_FLAGS=--release``, rebuilt both levels of the frozen design and of the late change to GDS and passed all 23 steps in 7,646 s. All four configurations give SIGNOFF PASS under the release bars with nothing pending (frozen engine 30 checks, engine late change 31, frozen top 31, top late change 33), and every own check passes on both designs. ``make handoff`` then passed in the same checkout. The layouts and every sign-off figure are those of release 1.0 (``make-signoff-3``). Release 1.0.1 answers the questions of the hand-off (``runs/release_1_0_1.rst``): flat timing now refers every port budget to the top level's reference pin, the gap between sign-off's setup and the flow's is traced to the cell views' revision, the record holds the released figures, and the resets are described. The README of release 1.0.1 took its figures from ``make-signoff-4``, unless a row named another run. The frozen design keeps the figures of its sign-off runs (``engine-signoff-2``, ``top-signoff-3``): the frozen RTL of commit ``fa69f1e`` (``runs/rtl_freeze.rst``), the engine 1,030 by 1,339 um at 48.0% placed utilization, the subsystem 4,312 by 2,536 um (``runs/top_rebuild.rst``), with the top's routed timing closed by the scripted ECO stages ``5_4_eco`` and ``5_5_eco``, all rebuilt unchanged by ``make-signoff-1`` to ``-4``.

Release 1.0 (make-signoff-3)
----------------------------

Release 1.0 was ``make-signoff-3`` (``runs/make_signoff.rst``): ``make signoff`` from a clean checkout, with ``SIGNOFF_FLAGS=--release``, rebuilt both levels of the frozen design and of the late change to GDS and passed all 23 steps in 7,816 s. All four configurations give SIGNOFF PASS under the release bars with nothing pending (frozen engine 30 checks, engine late change 31, frozen top 31, top late change 33), and every own check passes on both designs. ``make handoff`` then passed in the same checkout. The README of release 1.0 took its figures from that run (the checkout of commit ``9ffe7a5``, brought to ``c496662`` ahead of the top's late change; the commits between changed only the top late change's restore stage and the records), unless a row named another run. The frozen design keeps the figures of its sign-off runs (``engine-signoff-2``, ``top-signoff-3``): the frozen RTL of commit ``fa69f1e`` (``runs/rtl_freeze.rst``), the engine 1,030 by 1,339 um at 48.0% placed utilization, the subsystem 4,312 by 2,536 um (``runs/top_rebuild.rst``), with the top's routed timing closed by the scripted ECO stages ``5_4_eco`` and ``5_5_eco``, all rebuilt unchanged by ``make-signoff-1``, ``-2`` and ``-3``.

Targets at release 1.2
----------------------

The targets of release 1.2 in one column of figures, each row with the run that gave them:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Subframe time of the workload (88 CCEs, eight sizes)
     - at most 133,000 ``clk_core`` cycles
     - 76,659 cycles
     - top bench ``+test=workload``
   * - Decodes of that subframe
     - at least 1,320
     - 1,320
     - top bench ``+test=workload``
   * - Engine, setup and hold at 7.5 ns, all modes and corners, extracted
     - slack at least 0
     - setup +0.160 ns, hold +0.088 ns (the kit's views; +0.257 and +0.107 ns on sign-off's default views in ``engine-signoff-2``)
     - ``make-signoff-5``
   * - Engine sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS under the release bars, DRC and LVS clean, 0 router and antenna violations
     - ``make-signoff-5``
   * - Engine static IR drop
     - 1.5%
     - 0.102% (VSS), 0.069% (VDD)
     - ``make-signoff-5``
   * - Engine cells
     - planned 16,000
     - 20,589 cells after synthesis
     - ``engine-route-3``
   * - Engine outline
     - 1 to 1.3, 48% utilization at RTL freeze
     - 1,030 by 1,339 um, 48.0% placed
     - ``engine-route-3``
   * - Top, setup and hold, extracted, engines by their views
     - slack at least 0
     - setup +0.056 ns (``func``, slow), hold +0.050 ns (``func``, fast); ``shift`` +0.520 ns and +0.050 ns (the kit's views)
     - ``make-signoff-5``
   * - Top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS in both modes and all three corners: DRC (4,647 s) and LVS clean, 0 router violations, 0 antenna nets, levels passed against the engine's own run
     - ``top-signoff-3``
   * - Top static IR drop
     - 1.5%
     - 0.122% (VSS), 0.113% (VDD)
     - ``make-signoff-5``
   * - Top cells
     - planned 14,000
     - 13,281 logic cells
     - ``synth-1``
   * - Subsystem outline
     - about 1.7 to 1, channels at most 50 um
     - 4,312 by 2,536 um (1.70 to 1), channels of 48 um, core 4,276.7 by 2,500.7 um, 619,382 um2 of cells
     - ``top-route-6``
   * - Scan chains
     - at most 600 flops, one clock domain each
     - engine 6 chains of up to 363, top 36 chains of up to 463, each shifting exactly on the routed netlist
     - ``scripts/scan_shift_check.py --routed``
   * - Outline goals of the locked limits
     - engine die at most 1,379,171 um2, height to width 1.29 to 1.31; subsystem die at most 10,935,233 um2, width to height 1.65 to 1.75
     - engine 1,379,170 um2 and 1.30; subsystem 10,935,232 um2 and 1.70
     - ``goals-1``
   * - ``make signoff`` from a clean checkout
     - passes
     - all three designs with the release bars: 43 of 43 steps passed in 15,240 s at 8 threads, SIGNOFF PASS at all six configurations on the kit's views, every layout rebuilt byte for byte (release 1.2)
     - ``make-signoff-6``
   * - Flat timing across both levels
     - slack at least 0
     - setup +0.056 ns, hold +0.134 ns at slow; setup +1.670 ns, hold +0.035 ns at fast (``func``); ``shift`` +0.520 / +0.134 ns and +1.670 / +0.035 ns; inside the engines at least +0.162 ns setup, +0.080 ns hold
     - ``scripts/flat_timing.py --routed`` in ``make-signoff-5``
   * - Coverage
     - 90% of lines and branches
     - engine 99.3% and 98.6% (frozen RTL), top 99.4% and 99.1% (frozen RTL)
     - sign-off coverage
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - engine 30 of 30 and 20 of 20, top 27 of 30 and 19 of 20 (survivors listed below)
     - ``mutants-1``
   * - Low-power engine revision, power on its workload run
     - at most 35.9 mW (locked), 34.0 mW (own target), run length within 0.5%
     - 26.81 mW over 2,288,073.75 ns (release 1.1: 42.28 mW)
     - ``lp-signoff-2``, ``make-signoff-6``
   * - Subsystem with the revision, power on the top's workload run
     - at most 208.1 mW, at most 76,659 cycles
     - 170.35 mW over 2,576,470 ns, 76,659 cycles (release 1.1: 232.40 mW)
     - ``lp-top-signoff-1``, ``make-signoff-6``
   * - Revision's mean clock insertion delay against release 1.1's engine
     - within 0.05 ns at slow and fast
     - registers +0.029 and +0.022 ns, memory clock pins -0.019 and +0.026 ns
     - ``lp-engine-1``, whose reports ``make-signoff-6`` repeated byte for byte
   * - Revision and subsystem sign-off
     - SIGNOFF PASS under the release bars
     - both pass (30 and 32 checks); the kit's extra DRC rules pass on both GDS
     - ``lp-signoff-2``, ``lp-top-signoff-1``, ``make-signoff-6``; ``lp-signoff-1``, ``lp-top-drc-2``

Late change
-----------

The late change (format 0 with transmit antenna selection, the specification, Late change) is built as an ECO on the frozen routed databases, with its RTL and bench changes as patches in ``eco/`` (``flow/README.rst``, Late change). The patched benches pass at both levels on the patched RTL, with the workload unchanged at 76,659 cycles and 1,320 decodes (``eco-bench-1``, and the ``bench`` check of each sign-off run below).

- Engine: SIGNOFF PASS under the release bars (``engine-eco-3``, rebuilt byte for byte by ``make-signoff-3`` to ``-5``; ``runs/eco_engine.rst``): 32 cells added, 1 removed, none resized or moved, 97 nets rerouted, outline, pins and pin order unchanged; setup +0.160 ns and hold +0.087 ns on the kit's views (+0.257 and +0.107 ns on sign-off's default views up to release 1.0.1), DRC and LVS clean. Its seven new registers are stitched into scan chains 0 and 1. The engine's timing stage now leaves antenna diodes out of ``repair_design``'s fanout count: the frozen stage had split a net with four diodes behind fanout buffers, which cost 0.63 ns on a branch-metric path and made flat timing fail inside every engine (-0.112 ns, ``engine-eco-2``).
- Top: SIGNOFF PASS under the release bars (``top-eco-34``, rebuilt byte for byte by ``make-signoff-5``; ``runs/eco_top.rst``, ``runs/release_1_1.rst``): 33 checks pass on the kit's views, setup +0.061 ns and hold +0.008 ns in sign-off, the flow and flat timing, DRC and LVS clean, the [frozen] exceptions listed by name; 2,017 cells added, 144 removed, 23 resized in place, none moved, 2,849 nets rerouted against the ECO's own goal of 3,000; every pin at or under 95.6% of its load limit and 92.4% of its slew limit. The copied power chain sits in a region of empty rows of its own beside the frozen chain with a clock subtree of its own, and each of its new registers' ``RESET_B`` ties to a tie cell beside it. Every legalization keeps the frozen cells in place, each resized one at the widest size of its family that fits where it stands (``flow/hutt_bd/eco_keep.tcl``). The routed timing stage ``5_2_eco`` sets useful skew (two more delay stages on the fold's capture clock, later clocks for registers short of 0.05 ns, the decision's clock buffers one level up the tree), buffers the drivers over their load limit, sizes without pin swaps and repairs hold. The restore stage ``5_3_restore`` then gives 149 of the 170 resized frozen cells their frozen size back and all 51 frozen cells with swapped pins their frozen nets, where timing keeps its floors and a 0.1 ns margin at the cell. It gives every untouched net that the routing had taken up its frozen wires back where the router's checker finds no violation, and gives the router's wires back to restored nets on tight paths that lost over 0.1 ns. The last stage ``5_4_headroom`` buffers every net with a pin over 97% of a load or slew limit on the full list of the restore's extraction, sizes what still misses setup, and fails above 98% (six nets and two cells in ``top-eco-34``).
- Own checks on the late change's netlists pass (``make-signoff-5``): flat timing across both levels (setup +0.061 ns at slow, hold +0.008 ns at fast, both modes; inside each engine at least +0.163 ns and +0.079 ns), the capture stages, the scan shift through every chain (engine 361 to 367 flops, top 361 to 559), the four-state reset check, and the engine budgets.

The figures before and after are in ``runs/eco_before_after.rst``, generated by ``scripts/eco_table.py`` from the four sign-off runs of ``make-signoff-5``, under the release bars and on the kit's cell views. Slack comes from sign-off and flat timing from ``scripts/flat_timing.py`` on the sign-off outputs. The top's workload power counts its four engines. Run times are sums of check times, with checks running side by side, and the two top sign-offs ran side by side.

Low-power engine revision
-------------------------

The revision ``hutt_engine_lp`` is the late change's engine with its power recovered (the specification, Low-power engine revision). It keeps the module and macro name ``hutt_engine``, the outline, pins, pin order, obstructions and power grid, so the released top late change takes it in all four places with its layout unchanged, as ``hutt_bd_lp``. Its RTL stands in ``rtl_lp/`` for the units that change and takes the rest from ``rtl/``. Its benches are the late change's, made by ``scripts/eco_src.sh`` from the locked benches, cases, model and bench patch. The breakdown of the released engine's power came first (``runs/lp_breakdown.rst``) and set the project's own target of 34.0 mW, which stands as a goal in the revision's configuration beside the locked 35.9 mW.

- 19 new clock gates (``sg13g2_slgcp_1``, test enable ``test_se``) stop 1,179 register bits whenever their unit is idle, the memories' read-data registers load only after a read, the traceback reads one survivor memory a step where it read two, datapath registers hold while idle, and the reset reaches only the 245 control-state pins through a tree of depth 4 from the release register beside the pin.
- The pins equal the late change's engine cycle for cycle wherever a valid qualifies the data, on all 12 engine bench runs and a reset sweep (``scripts/lp_compare.py``, 1,225,564 cycles and 3,338 results, which fails on a broken copy). The locked benches pass at both levels with the released figures (279 cycles a candidate; 76,659 cycles and 1,320 decodes). Coverage is 99.3% of lines and 95.9% of branches, mutants 29 of 30 and 19 of 20 in control. Both survivors are equivalent by reasoning, and both pass the cycle-for-cycle comparison: 4 (``rep_span[2]`` of the response walk stuck at 1) adds lanes past the end of the stream or outside the beat, which the write walk never reads and the bank clear zeroes, and 112 (``start`` inverted for the divider's ``score_full``) loads it during the division, whose inputs hold until the next decode. The four-state reset check watches 79 control registers, 20 gate enables and the memories under traffic.
- ``lp-signoff-2``: SIGNOFF PASS under the release bars, 30 checks, on ``lp-engine-1`` (``runs/lp_engine.rst``). Power 26.81 mW on the workload run of 2,288,073.75 ns, against 42.28 mW in release 1.1 (clock network 13.09 to 3.93 mW, flops 12.33 to 7.60, memories 10.11 to 8.85, other logic 6.75 to 6.43). Setup +0.070 ns, hold +0.050 ns. The mean clock insertion delay is within 0.03 ns of the released engine's at the registers and at the memory clock pins, at slow and fast. Every pin is at or under 92.0% of its load limit and 92.7% of its slew limit. The LEF equals the released one in outline, pins and obstructions (``scripts/lef_compare.py``). ``lp-signoff-1`` (``--record``, with the kit's extra DRC rules) passed too and wrote the configuration's record rows.
- ``hutt_bd_lp`` is top-eco-34's DEF read with the revision's abstract and written back byte for byte equal, streamed with the revision's GDS (``make lp-top``, ``flow/hutt_bd_lp/``). Its ``[frozen]`` table against top-eco-34 keeps ports, netlist, clock tree, placement, the same cells in the same places and the wires of every layer, with no exception, and 0 cells added, removed, resized or moved and 0 nets rerouted. ``lp-top-record-1`` (``--record``, every check but DRC) passed all 30 of its checks, with the top's bench on the revision's RTL (76,659 cycles, 1,320 decodes), LVS of the merged GDS and ``levels`` against ``lp-signoff-1``. Power 170.35 mW on the top's workload run of 2,576,470 ns, against 232.40 mW in release 1.1 and the goal of 208.1 mW: four engines at 26.81 mW and the top's own 63.12 mW (63.27 mW in release 1.1). Setup +0.061 ns and hold +0.008 ns, as in top-eco-34. Flat timing across both levels passes with setup +0.061 ns and hold +0.008 ns, and at least +0.069 ns and +0.049 ns inside the engines, as do the engine budgets in all four placements, the scan shift through all 36 chains, the capture stages and the reset check on the combination. ``lp-top-signoff-1``, the whole run under the release bars, gives SIGNOFF PASS with 32 checks, ``levels`` against ``lp-signoff-2``. On both runs every pin stays at or under 98% of its load and slew limits at every mode and corner (``scripts/limit_ratios.sh --lp``: subsystem 95.6% and 92.4% at worst, as in top-eco-34), and every timing and power run read the kit's cell views (``scripts/check_cell_views.py --lp``). The run without the bars that includes the kit's extra DRC rules on the merged GDS, ``lp-top-drc-2`` (``--only drc``), passed 862 rules with no marker in 4,887 s; the engine inside it is a black box, whose own GDS passed the extra rules in ``lp-signoff-1`` (``runs/lp_engine.rst``). ``make-signoff-6`` rebuilt the revision and the subsystem byte for byte and signed both off again with the same figures.

Closed and open at release 1.2
------------------------------

What is closed: the specification, the interface, the reference model, the full RTL of both levels (frozen), both self-checking testbenches with coverage and mutants, the constraints of both modes, the flow to GDS at both levels with the scripted timing ECO of the routed top, SIGNOFF PASS at both levels on the frozen RTL and outlines, the outline goals of the locked limits (``goals-1``), flat timing across both routed levels with the port budgets referred to the top level's reference pin (``flat-ref-1``), the engine budgets, the capture stages, the scan shift and the reset check on the routed netlists, the late change at both levels as ECOs on the routed databases (``engine-eco-3``, ``top-eco-34``: SIGNOFF PASS under the release bars, every own goal met, no frozen cell moved), flat timing and the own checks on the late change, one cell-view revision (0.1.4) from synthesis to sign-off at all four configurations, checked by ``make signoff``, the record of all four configurations on those views (``record-3``), a docutils check of every committed document in ``make test``, ``make signoff`` of both designs from a clean checkout, ``make handoff`` of both designs, releases 1.0 (``make-signoff-3``), 1.0.1 (``make-signoff-4``) and 1.1 (``make-signoff-5``: all four configurations SIGNOFF PASS under the release bars on the kit's views with nothing pending, one commit from start to end), and release 1.2 (``make-signoff-6``): the breakdown of the released engine's power (``lp-breakdown-1``), the low-power engine revision's RTL and its verification (the late change's benches at both levels, the cycle-for-cycle comparison, coverage, mutants, the four-state reset check), its implementation, the subsystem with the revision (``hutt_bd_lp``), both with SIGNOFF PASS under the release bars, the kit's extra DRC rules on both GDS, all six configurations built and signed off by one ``make signoff`` on a clean checkout of one commit with every layout byte for byte, and ``make handoff`` of the three designs in that checkout. The revision's power goals are met with margin (26.81 against 34.0 and 35.9 mW, 170.35 against 208.1 mW). What is open: nothing stands on the pending list of any configuration, and no target of the statement of work is unmet. The known weaknesses below list what is thin: the late change's hold of +0.008 ns, and pins of the layouts kept from release 1.0 within 0.3% of a slew or load limit. The figures of the README come from ``make-signoff-6``, a clean checkout of commit ``4b454c3``. Rows and cells that name ``make-signoff-5`` (commit ``3f18d4a``) or a working run of the revision (``lp-*``, a working build of this repository's flow at commit ``555b766``) give figures that ``make-signoff-6`` repeated exactly on the same layouts.

Known weaknesses at release 1.2
-------------------------------

- Three nets reach an antenna ratio of 206 to 213 against 200 when the kit's antenna deck is read with a diode counted only on the metals that already join it to the gate. Their gates lie inside SRAMs, 15 to 37 um in from the pin edge: two in the engine, near data bits 4 and 14 of the low survivor memory, and one in the top, near address bits 2 to 5 of ``u_soft_buffer/u_bank_0_sram_0`` (``runs/make_signoff.rst``). The kit's deck, ``check_antennas`` and sign-off pass them. This reading is no longer checked by the project, because the antenna rule is judged by sign-off alone.
- The top's register clock arrivals spread over 1.02 ns at slow (1.21 ns with the soft-buffer memories' clock pins). Seventeen branch nets cross a memory row, and their last stage takes up to 0.98 ns. The other registers lie within 0.35 ns (``runs/top_clock_spread.rst``). Flat hold at the fast corner is +0.035 ns.
- Four mutants of the top survive (``runs/mutants.rst``). Mutant 3 changes decodes only for payloads of 0 to 3 and 8 to 11 bits, which the top never sends because it skips sizes outside 12 to 112 (the engine's own run ``+test=lengths +then=short`` catches the same fault). Mutant 19 changes outputs only after a core reset pulse with no ``clk_core`` edge in test mode, which the interface forbids. Mutant 25 moves the moment at which a settings change reaches the core copy, inside the window that the interface leaves free, and the bench accepts both outcomes. Mutant 98 is equivalent, and sign-off's proof does not finish at the top's size.
- The late change's hold keeps little: +0.008 ns at fast in sign-off, the flow and flat timing (``top-eco-34``), from ``u_report/queue_memory[7][15]`` to ``u_scheduler/reports[15]``, a frozen register that the routed timing stage clocks through a later capture buffer of its own (+0.022 ns in flat timing at release 1.0.1, +0.035 ns in the frozen design). That stage's hold repair, with a 0.03 ns margin, left the path at +0.006 ns; why was not traced. Seven frozen registers (``u_scheduler/reports[15]`` and six ``u_validator/remainder_y`` bits) have such buffers. Setup keeps +0.061 ns.
- The late change's restore stage (``5_3_restore``) gives frozen sizes and wires back on margins judged on ``5_2_eco``'s extraction, and judges the result only at its end, where it reports and does not act. In ``top-eco-34`` it ended with setup -0.046 ns (it had given ``fanout949`` its frozen ``sg13g2_buf_1`` back on a 0.1 ns margin) and two nets over their limits, and the new last stage ``5_4_headroom`` closed both (``runs/release_1_1.rst``). The goal on rerouted nets holds with 151 to spare (2,849 against 3,000).
- The frozen top's sign-off was run again with ``--record`` beside the engine's (``top-signoff-4``), and failed: the engine run had emptied the folder whose report proves the engine macro (LVS and ``levels``), and the DRC's KLayout (9 GB) was killed for memory beside the top ECO's DRC and four flat-timing sessions. ``make signoff`` runs the frozen and the ECO top's sign-off side by side too, but no flat timing beside them.
- The layouts that this release keeps have little headroom at a few pins on the kit's views, at slow: the slew at ``u_decoder/u_survivor_low/u_macro/A_DIN[18]`` is 99.76% of its limit in both engines, and in the frozen top the slew at ``u_soft_buffer/u_bank_1_sram_3/u_macro/A_DIN[42]`` is 99.91% and the load on ``_17808_/Y`` 99.83% (``scripts/limit_ratios.tcl``, ``record-3``). Sign-off passes them. Their layouts may not change in this release; the top late change keeps every pin at or under 98% (95.56% and 92.42% at worst).
- No reset has a tree of its own. The flow's repair steps buffered every reset net into an unbalanced fanout tree of mostly ``sg13g2_buf_1``: the fabric reset reaches 526 registers at depths 3 to 8 with +0.48 ns recovery at slow (six unit buffers in series take 3.06 ns of its path) and +0.36 ns removal at fast, the core reset spans the die at depths 4 to 9 with slews up to 1.32 ns, and one merged release register drives all four engine pins over 0.61 pF. Every recovery and removal check passes. The specification's section Clocks, resets and modes gives every reset net and what a later base should build.
- Under ``--release``, sign-off's DRC leaves out the kit's extra rules on a design of over 10,000 cells (its note), so the top's release runs took 1,054 s and 1,113 s in ``make-signoff-3`` against 5,153 s in ``make-signoff-1``. The extra rules passed on the same layouts in runs without the release bars: the frozen top (``top-signoff-5``) and the top's late change (``top-eco-33``, a ``drc``-only run of 3,432 s, ``runs/eco_top.rst``), both again in ``record-2`` (4,382 s and 4,277 s), and in ``record-3`` the frozen top (4,010 s) and ``top-eco-34`` (3,649 s).

- The revision keeps less timing margin than the released engine: setup +0.070 ns against +0.160 ns and hold +0.050 ns against +0.087 ns in sign-off, and the engine side of its worst port (``rst_core_n``) takes 2.592 ns of its 2.75 ns, where the released engine's worst took 2.416 ns (``lp-signoff-2``, ``scripts/engine_budgets.tcl``). That port's path is the recovery of the pin registers, +0.158 ns at slow against +0.964 ns, because the flow's hold repair put a delay cell with a slew of 1.0 ns on the ``rst_core_n`` net inside the engine. The mean clock arrivals lie 0.019 to 0.029 ns from the released ones, inside the 0.05 ns window, and the flow's estimate of them moved by up to 0.05 ns between runs, so an RTL change may need the tree's target moved.
- The revision's other logic fell by 0.32 mW only. The candidate buffer's read data feeds both the branch metrics and the re-encoding, so each cone toggles while the other unit works. Isolating their operands would save more, and was not done.
- The breakdown found that sign-off's power run takes each memory's ``A_MEN`` and ``A_WEN`` as independent although both carry the write enable, so its macro figure (10.11 mW) lies below the access counts times the kit's read and write energies (12.96 mW, ``runs/lp_breakdown.rst``). The revision drives both pins as released, so both runs are counted alike.
- ``make test`` runs the revision's function checks, comparison and reset check, but not its flow through global placement or ``signoff --early``, which run for the frozen engine only.
- With the released engine standing in, the subsystem's timing views that ``make lp-top-views`` writes from the DEF-read database differ from top-eco-34's in pin order and in the ``area`` attribute of the Liberty cell (9,613,257 against 9,654,046 um2). The timing values agree to the fifth digit. Why the area differs was not traced.

Commands at release 1.2
-----------------------

``make test`` is the test command that CI runs. It runs the model's self-tests, checks that the committed test cases equal their generators' output, runs ``signoff`` on lock, design, bench, mutants and coverage at both levels, builds the late change's patched sources and runs ``signoff`` on lock, design and bench of both late-change configurations, takes the engine through placement and the top through synthesis, runs ``signoff --early`` on both, and runs the project's own floorplan, scan-shift and reset checks, a check that no committed file names a folder of this machine and a check that every committed ``.rst`` renders without a docutils warning, each with a self-test on a bad input, and the self-test of the cell-view check. It takes about 20 minutes.

``make signoff`` builds both levels of all three designs (frozen, late change, and late change with the low-power engine revision) to GDS, runs ``signoff`` at each of the six configurations, and runs the project's own checks on the three designs that sign-off does not make: the floorplan, the two capture-bus stages, the scan shift through every chain of the routed netlists, the four-state reset check, flat timing across both levels (``scripts/flat_timing.py``), the engine budgets in all four placements, the cell views that every sign-off run read (``scripts/check_cell_views.py``), and the worst load and slew of any pin against its limit at every mode and corner (``scripts/limit_ratios.sh``), and for the revision also its cycle-for-cycle comparison with the late change's engine, its LEF against the released one and its power before and after. The three designs took 15,240 s at 8 threads with the release bars (``make-signoff-6``, ``runs/make_signoff.rst``). Set ``SIGNOFF_FLAGS=--release`` to give every sign-off run the release bars, so that one run also serves a release. ``make handoff`` collects the hand-off views of the three designs (``doc/integration.rst``).
