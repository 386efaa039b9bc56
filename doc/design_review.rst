Hutt-BD design review
=====================

The plan was reviewed before any design work, from the statement of work and the plan alone, by passes that each worked concrete cases through it: normal operation, limits and mode changes, and budgets. A second review of the plan added six cases (S1 to S6), a review of the low-power engine revision five more (P1 to P5), and a review of the second base of the subsystem five more (B1 to B5). The table keeps each fault with its failing case, its severity, the fix, and the test or run that covers it. A test that can only run after routing or at sign-off names its planned run and stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An SI-RNTI DCI sent at level 8 on CCEs 8 to 15 is also a valid level-4 send on CCE 8 (and on CCE 12 when 3D divides 288), so it is reported more than once.
     - high
     - None in hardware, because every accepted candidate is reported. Reports carry RNTI, size, level and start CCE so that software merges the copies, and the model predicts them.
     - Top testbench ``+test=cases``: a level-8 SI-RNTI DCI at D = 48 on CCEs 8 to 15 gives exactly the model's seven reports, with the level-4 copies at CCE 8 and 12. Passes.
   * - R2
     - A raw correlation against one threshold per level accepts a boosted neighbouring PDCCH and random input at D = 77 on level 1.
     - high
     - The metric is the correlation as a fraction of the magnitude sum, with a threshold per size and level. A threshold of 1023 switches a level off.
     - Model threshold study (``model/threshold_study.py``). Top testbench ``+test=cases`` with boosted neighbours and random input at D = 77 on level 1: no false report. Passes.
   * - R3
     - 24-step wrap windows do not converge at level 1 for D of 68 or more.
     - medium
     - The window is set from the model's decode sweep over every length and level.
     - Model window sweep (``model/window_sweep.py``). Engine testbench ``+test=lengths``: every workload length at every level, including D = 77 at level 1, matches the model bit for bit. The model itself cannot decode D = 77 at level 1 at any window, so that level is switched off for it. Passes.
   * - R4
     - A subframe with no candidates (5 beats, or every size disabled) never releases its bank, and the LLR stream stalls two subframes later.
     - high
     - The bank is released when the walk has ended and no result is outstanding, and its summary word is still sent. Settings are latched when the scheduler takes the bank.
     - Top testbench ``+test=registers``: a 5-beat subframe, every size disabled, decoding disabled, lengths out of range, and the table rewritten during a subframe, each with its summary and the stream flowing. Passes.
   * - R5
     - A core reset alone leaves the core on reset settings while the registers keep the programmed ones.
     - medium
     - The core asks for a fresh copy whenever its copy is invalid, so after a core reset. The agreement time is bounded in the interface document.
     - Top testbench ``+test=resets`` (three seeds): the core reset alone in mid-traffic, then subframes decoded with the programmed table and no register write. Passes.
   * - R6
     - A core reset at beat 300 of a 787-beat subframe makes the ingress frame CCEs from a wrong beat.
     - medium
     - After a core reset the ingress discards beats up to and including the next ``llr_last``.
     - Top testbench ``+test=resets``: the core reset at beat 300 of a 787-beat subframe, and the next reports from the following subframe only. Passes.
   * - R7
     - A write in the first cycle after the fabric reset is dropped by a reset synchronizer.
     - medium
     - The fabric reset is the AHB-Lite reset, released synchronously by the system, with no synchronizer in the register block. It is timed by recovery and removal.
     - Top testbench ``+test=resets``: a write and read-back in the first cycle after ``ahb_hresetn`` rises. Passes. Sign-off recovery and removal at the top stays open until the routed run.
   * - R8
     - With the late change, a format 0 in the common space passes with both masks and is reported twice.
     - medium
     - One report for each candidate. The rule is restated by S1.
     - Late-change top testbench ``+test=format0``: format-0 DCIs in the common space, sent with either mask, give one report each, with ``both`` set (``eco-bench-1``). Passes.
   * - R9
     - The top's SRAMs have Metal4 supply pins and the top had no Metal5, so their supplies are open.
     - high
     - Metal5 straps over every SRAM at both levels, crossing both pin bands, joined to TopMetal1.
     - The flow's supply check through global placement (``make ci-flow``) in CI. Passes. Sign-off macros and grid checks stay open until the routed runs.
   * - R10
     - The engine's aspect was inverted (1,245 by 957 um).
     - high
     - The engine is upright, 1 wide to 1.3 high, and four engines stand in a row over a strip, giving a 1.7 to 1 subsystem.
     - ``scripts/check_floorplan.py`` in CI: engine aspect and its 48% placed utilization within one point, subsystem aspect, channels at most 50 um and free of cells. At RTL freeze: engine 1,030 by 1,339 um at 48.0%, subsystem 4,312 by 2,536 um. Passes.
   * - R11
     - Sharp data edges at the SRAM inputs raise their hold time at the slow corner to 1.045 ns, and 64 decision bits an engine miss hold by 0.76 ns.
     - medium
     - Sharp edges on the SRAM clock pins, the SRAMs clocked ahead of the registers around them, delay cells budgeted on the inputs, data drivers left normal.
     - Hold at the slow and fast corners in sign-off timing at each level and in flat timing (after routing).
   * - R12
     - The cell ceilings of sign-off allow three times the estimates.
     - medium
     - None to the limits. The size is held by ``ACS_UNITS`` and by 48% utilization at RTL freeze.
     - Cell counts in the runs table (engine 16,380 logic cells, top 13,281).
   * - R13
     - The west channel had 188 signals on at most 208 tracks.
     - medium
     - With engines in a row over a strip, only the 67 report signals cross a channel.
     - Global-route overflow of the top's first routed run, read over the middle channel (after routing).
   * - R14
     - The frozen engine reads no format flag and drives a constant ``res_data[47]``, which fails the structure check.
     - medium
     - The frozen engine's sign-off configuration allows both, with the late change as the reason. The ECO configuration drops them.
     - Sign-off structure check at the engine level: frozen with the two entries, and the late change without them, where ``cand_data[19]`` is read and ``res_data[47]`` is driven by a register (``engine-eco-signoff-1``). Passes.
   * - S1
     - With the late change, a format 0 sent to 0x1234 with the port-1 mask (residue 0x1235) at CCE 0, level 4, passes the port-0 test in the common space, so the port-1 test is skipped and the report names 0x1235 on port 0.
     - medium
     - For a flagged format 0 both tests always run. One report is sent. When both pass it carries the residue with ``both`` set, and software takes the residue XOR 1 as the other RNTI. The model follows the same rule.
     - Late-change top testbench ``+test=format0``: format 0 at CCE 0, level 4, with the port-1 mask reports the residue with ``both``, a port-1 format 0 in a UE-specific space only reports r XOR 1 with ``port1``, and the engine bench checks bit 47 of every result against the model (``eco-bench-1``). Passes.
   * - S2
     - With registers on both sides of the engine boundary, a plain valid and ready handshake transfers a result twice, and a "room left" ready loses fetch requests under SRAM contention.
     - high
     - Every channel with back-pressure uses credits: the receiver returns a one-cycle ``ready`` pulse for each entry it frees, and the sender never sends without a credit. Fetch responses need none, because the engine never asks for more than it can take.
     - Engine testbench ``+test=fetch`` and ``+test=results`` (credit stalls, fetch latency jitter, result back-pressure, with checks of every credit), and ``+test=edges +then=stray`` (responses that no request asked for, which kills engine mutant 100). Top testbench ``+test=backpressure``. Pass.
   * - S3
     - A fabric reset alone returns the registers to reset values while the core goes on with the old table, or a mixture if the reset cuts a copy.
     - medium
     - The core copy becomes invalid on the synchronized fabric reset, the fabric side sends a full copy after every fabric reset, and no bank is handed to the scheduler until that copy has arrived. The crossing bus loads only when a copy starts, and no copy starts during a fabric reset or at the first ``clk_fabric`` edge after it, so the core never captures a bus that the reset changes.
     - Top testbench ``+test=resets`` (a fabric reset of 150 cycles while a subframe arrives, which must wait for the copy of the reset values) and ``+test=sweep`` (resets swept over the 24 core cycles after a register write). Register block bench ``scripts/regs_crossing_test.sh`` (a fabric reset at every ``clk_fabric`` edge of a copy, at four times within the cycle and six clock phases, with checks that the bus never changes while the request is high or a capture is pending), which fails on release 1.2's register block. Pass. Top mutant 25 survives: it moves the moment at which settings reach the core copy inside the window that the interface leaves free, and the bench accepts either outcome there (``mutants-1``).
   * - S4
     - After a core reset alone the consumer sees the reports of two subframes closed by one summary word.
     - medium
     - After every core reset an aborted summary word is sent before any later report, and the consumer discards the reports that it closes.
     - Top testbench ``+test=resets``: the aborted summary word after every core reset, before any later report, checked on every word. Passes.
   * - S5
     - An asynchronous core reset can change ``llr_ready`` and ``rpt_tvalid`` inside the neighbours' setup window.
     - medium
     - The core reset is asserted and released through a synchronizer, so the ports change only on a clock edge and their paths are timed. The minimum reset length includes the synchronizer.
     - Top testbench ``+test=resets`` at the minimum lengths, with ``llr_ready`` and ``rpt_tvalid`` checked from the second edge. Passes. Sign-off timing of the reset paths stays open until the routed run.
   * - S6
     - An all-zero candidate gives 0 / 0, which a plain serial divider returns as all ones, so a silent subframe gives 144 false reports.
     - high
     - The metric is 0 when the magnitude sum is 0, and a candidate is accepted only when its metric is greater than the threshold.
     - Engine testbench ``+test=noise`` (all-zero candidates, metric 0). Top testbench ``+test=cases``: an all-zero subframe of 88 CCEs at eight sizes gives no report. Pass.
   * - P1
     - The late change's bench exists only as a patch on a copy, and the committed engine bench expects results without bit 47, which the revision sets. Locking a patched bench in ``tb/`` would fail the frozen configurations and stop the late change's patch.
     - high
     - The revision starts from the late change's patched RTL, and its bench is the late change's, made by ``scripts/eco_src.sh`` from the committed benches, cases, model and bench patch. The lock covers all of these.
     - ``signoff run --only lock,design,bench`` of ``hutt_engine_lp`` and ``hutt_bd_lp`` in ``make test``, and release 1.1's four configurations rebuilt byte for byte by ``make signoff``. The first passes (279 cycles a candidate; 76,659 cycles and 1,320 decodes). The rebuild passes: ``make-signoff-6`` (release 1.2) rebuilt the four configurations' layouts byte for byte with every sign-off figure unchanged.
   * - P2
     - ``power_mw`` averages over a window that a configuration may set, so an engine that stretched every candidate to 279 cycles would lower it by up to 17% at the same energy.
     - high
     - The locked limits fix the workload, mode and corner, hold ``workload_ns`` within 0.5% of the released runs and hold the top's subframe at 76,659 cycles.
     - The goals of ``lp-signoff-2`` (2,288,073.75 ns, 26.81 mW) and ``lp-top-record-1`` (2,576,470 ns, 76,659 cycles, 170.35 mW), and ``scripts/lp_compare.py``: the revision's pins equal the late change's engine cycle for cycle on all 12 engine bench runs and a reset sweep. Pass.
   * - P3
     - Two planned savings already existed (the path-metric gate and the memory enables), and the goal was set before any breakdown.
     - high
     - A breakdown by group, unit, bank duty and port access comes first and sets the project's own target. The locked floor is 15%.
     - ``runs/lp_breakdown.rst`` (``lp-breakdown-1``), committed ahead of the RTL, with the own target of 34.0 mW, and the power goals of ``hutt_engine_lp``: 26.81 mW. Pass.
   * - P4
     - A reset tree from the pin leaves a few tenths of a nanosecond of recovery inside the engine's 2.75 ns, for no saving, since the reset does not toggle in the workload.
     - high
     - The planned tree starts at the release register beside the pin, and the test-mode bypass from the pin stays.
     - Recovery and removal in ``lp-signoff-2`` in both modes at both corners, and ``scripts/reset_tree_report.tcl``: 245 pins at depth 4, recovery +5.244 ns at slow and removal +0.393 ns at fast, beside release 1.1's +4.720 ns and +0.320 ns over 430 pins. Pass.
   * - P5
     - The top's own 63.27 mW and four engines at the goal left 0.03 mW of the first subsystem bound, while the top's own power moves with the new engine views.
     - medium
     - The bound is four engines at the floor and the top's own power with 2% allowed, 208.1 mW.
     - The power goal of ``hutt_bd_lp`` in ``lp-top-record-1``: 170.35 mW, of which the top's own 63.12 mW. Passes.
   * - B1
     - A new tree that bounds only its spread and the engines' balance could move the top's mean insertion, about 3.3 ns at slow, by 0.4 ns. The capture bus would then sample 0.4 ns early against the west neighbour and the east neighbour would lose 0.4 ns of hold, while port checks referred to the new mean still pass.
     - high
     - The mean insertion at the top's port registers stays within 0.05 ns of ``hutt_bd_lp``'s at slow and fast for both clocks, the trunk is padded where the tree comes out short, the constraints keep the released reference, and the timing views are compared with ``hutt_bd_lp``'s port by port.
     - Clock report of ``bd2-route-4`` (``make bd2-final``): ``clk_core`` port registers 3.250 and 1.406 ns against 3.264 and 1.427 ns, ``clk_fabric`` 1.407 and 0.595 ns against 1.400 and 0.586 ns, at slow and fast. Passes. The view comparison (``make bd2-views``) fails: 636, 623 and 817 of 2,142 arcs over 0.05 ns at slow, fast and typical, mostly because the new placement's port paths carry other cells and wires (``runs/bd2.rst``). Open.
   * - B2
     - A release register under an engine's reset pin leaves a net of tens of microns with no delay, while the engine's capturing registers see about 0.15 ns of skew at fast, and repair was barred from reset nets.
     - high
     - The reset script builds each engine reset net to a least delay sized from the engine's hold arc and the clock report, and hold repair may add delay cells to reset nets where flat timing needs it.
     - Flat timing of ``bd2-route-4`` (``make bd2-flat`` on ``bd2-record-1``'s outputs): removal from each release register into its engine at fast in ``func`` +0.545 to +0.580 ns, and through each engine's reset pin in ``shift``, where test mode bypasses the register, +0.802 to +1.254 ns, against at least +0.10 ns. Pass.
   * - B3
     - Flat timing includes paths with both ends in an engine, whose slack is the engine's own, +0.069 ns and +0.049 ns, so a flat margin of +0.10 and +0.05 ns would fail on the revision's unchanged layout.
     - high
     - The margins apply to paths with at least one end in the top. Paths with both ends in one engine are held to at least 0 and reported beside the revision's sign-off.
     - Flat timing of ``bd2-route-4`` split by where each path starts and ends: with an end in the top +0.182 ns setup at slow and +0.051 ns hold at fast in ``func``, +0.356 and +0.051 ns in ``shift``; inside each engine +0.070 and +0.049 ns, beside +0.070 and +0.050 ns in the revision's sign-off. Pass.
   * - B4
     - Release 1.2's 170.35 mW with 2% gives 173.76 mW, while the bound read 174.0 mW.
     - medium
     - The bound is 170.35 mW plus 2%, rounded down, 173.7 mW.
     - The power goal of ``hutt_bd2`` in ``bd2-record-1``: 157.33 mW on the workload run, of which the top's own 50.10 mW. Passes.
   * - B5
     - A release register added to the fabric reset to root its tree would hold the fabric logic one cycle longer in reset, and a write in the first cycle after ``ahb_hresetn`` rises would be lost.
     - medium
     - The fabric reset tree starts at the pin, with no register, and its recovery is timed from the 5.0 ns input delay.
     - The statement of work's reset tests, an access in the first cycle after each reset ends included: 28 runs on the RTL (``bd2-verify-1``) and 21 on the routed netlist of ``bd2-route-4`` (``make bd2-resets``). Pass. Recovery at slow in sign-off (``bd2-record-1``), and +2.764 ns in the reset report of ``bd2-route-4``. Passes.
