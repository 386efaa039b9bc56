Register block mend, top views and hand-off constraints
=======================================================

Three faults of the delivered designs are mended here: the register block let a fabric reset reload the settings crossing bus while the core was capturing it, the top's timing views counted a driving cell into every input arc, and the hand-off's engine constraints of the revision only sourced a repository path. Every run below was made in the working build at 8 threads, on commits of this job.

Settings bus through a fabric reset
-----------------------------------

In release 1.2's ``bd_regs`` the enable of the bus clock gate is ``copy_start``. A fabric reset sets ``copy_pending`` and clears ``settings_request``, the synchronized acknowledge and ``data_settings_write``, so ``copy_start`` was 1 and the bus loaded the registers' reset values at every ``clk_fabric`` edge of the reset, while the core, which sees the reset two ``clk_core`` edges late, could still capture the bus. A register ``fabric_running``, cleared by ``ahb_hresetn`` and set at the first ``clk_fabric`` edge after its release, now enables ``copy_start``. The bus then loads only at a copy start, together with the request, and the copy after a fabric reset starts at the second edge after the release (``mend/bd_regs.patch``).

The register block bench (``scripts/regs_crossing_test.sh``, ``tb/regs/bd_regs_crossing_tb.sv``) runs 1,501 scenarios: a fabric reset at every ``clk_fabric`` edge from a settings write to 12 edges later, at 1.0, 3.5, 6.0 and 8.5 ns into the cycle, 1, 2 and 5 cycles long, at six phases of ``clk_core`` against ``clk_fabric``, with core resets, both resets and held writes. It checks that the bus never changes while the request is high or a capture is pending (from the levels ahead of each time step, so that a change on the capture edge's own step counts), that the valid core copy is one whole word, and that the copy after a reset is valid within 8 ``clk_fabric`` plus 8 ``clk_core`` cycles:

.. list-table::
   :header-rows: 1

   * - Register block
     - Verdict
     - Bus stability misses
   * - Release 1.2 (``build/base/src/rtl/bd_regs.sv``)
     - FAIL
     - 83 scenarios, the first being the known case: ``settings_bus changed at 665.000 ns to the reset values on a core capture edge``
   * - Mended (``rtl/bd_regs.sv``)
     - PASS, 146,548 checks
     - 0

In zero-delay simulation the capture registers all take the old bus on that step, so no mixed word appears in either design, and only the timing check shows the fault. ``make test`` runs the bench on both blocks and expects the failure on release 1.2's.

ECO on the released tops (mend-top-2, mend-eco-1)
-------------------------------------------------

Release 1.2's frozen top and late change were rebuilt from release 1.2's sources first. Their flow timing equals the release (+0.056 / +0.050 ns and +0.061 / +0.008 ns in ``func``) and the late change's generated [frozen] exceptions equal the committed ones. ``scripts/eco_patch.py`` against each mended synthesis found 3 endpoints changed (``copy_pending_reg/D``, ``settings_request_reg/D`` and the bus clock gate's ``GATE``) and proved 13,168 unchanged, in 8 s. On both tops the patch added 6 cells (the register, four gates and a tie cell) and removed 4. The register took ``clknet_leaf_65_clk_fabric_regs``, 14.3 um from its nearest register, and the end of chain 34 (464 flops). ``5_2_resets`` moved its reset from ``net3474``, which the patch had filled to 9 loads, to ``net3485`` (5 loads, 38.7 um from its driver), and its scan enable from ``net2859`` (9 loads after the stitch) to ``net2836`` (6 loads). The first build, without that stage (``mend-top-1``), failed sign-off's fanout check at ``fanout3487/X`` (9 against 8) and its frozen check on an exception that matched no change (``eco_clock_buffer_*``, which the generator now lists only where the ECO added a clock buffer).

.. list-table::
   :header-rows: 1

   * - Flow timing, 6_final (ns)
     - func setup slow
     - func hold fast
     - shift setup slow
     - shift hold fast
   * - Frozen top, release 1.2
     - +0.056
     - +0.050
     - +0.520
     - +0.050
   * - Frozen top, mended
     - +0.055
     - +0.050
     - +0.513
     - +0.050
   * - Late change, release 1.2
     - +0.061
     - +0.008
     - +0.517
     - +0.008
   * - Late change, mended
     - +0.061
     - +0.008
     - +0.516
     - +0.008

The subsystem with the revision is the mended late change's DEF with the revision's abstract. 

Second base (bd2-route-5, bd2-route-6)
--------------------------------------

The second base was first rebuilt from synthesis on the mended RTL (``bd2-route-5``). Its flow reports kept setup +0.119 ns and hold +0.068 ns, but its clock report failed the plan's spread: 0.536 ns at slow against 0.35 ns, with capture-pipe stage-2 registers at 3.66 ns and stage-1 registers at 3.13 ns about a mean of 3.27 ns. The cause was not traced. ``bd2-route-6`` builds the layout on release 1.2's register block instead (``BD2_BASE_RTL``), which repeats ``bd2-route-4`` (setup +0.182 ns and hold +0.051 ns at its last routed stage), and takes the mend as an ECO after that stage. The patch changed 4 endpoints, the mend's three and one more (below), added 8 cells and removed 6. The new register went to the end of chain 35 (463 flops), and its reset, scan enable and clock pins, which the patch and the stitch had put on leaves then at 9 loads, moved to leaves of the same depth with room: ``fabric_reset_0_47_net`` (5 loads, 111.6 um from its buffer), ``net3231`` (6) and ``clock_fabric_0_47_net`` (5, 27.1 um). The change stage's clock leaf search knows only the flow's tree names, so there the register keeps the patch's leaf and the next stage moves it.

The clock and reset reports pass at slow and fast with ``bd2-route-4``'s figures: ``clk_core`` means 3.269 and 1.404 ns, spread with the memory pins 0.270 and 0.115 ns, engines -0.036 to -0.017 ns and +0.039 to +0.054 ns from the top's mean; the fabric reset reaches 528 pins, 527 at depth 5 and the core's synchronizer behind the trunk buffer, with slew 0.132 ns, recovery +2.764 ns and removal +0.456 ns.

Its first sign-off under the release bars (``mend-bd2-1``) passed every check but ``record``: the mended synthesis has 21,920 cells against the 21,488 recorded, 2.0% more, and ``bd2-record-2`` renewed the second base's synthesis and slack rows of ``runs/signoff.csv``. The sign-off under the release bars then passed (``mend-signoff-4``): ``SIGNOFF PASS hutt_bd2: 31 passed; not applicable: frozen, rebuilt, faults``. Its own checks passed as well (capture stages, engine budgets, scan shift, reset check, netlist reset tests, cell views, limit ratios at most 81.976%, power 157.33 mW with the top's own 50.10 mW), except flat timing, which holds the plan's margins and reports the setup miss below, and the view comparison. Hold stays +0.051 ns and power 157.33 mW, but setup fell from +0.182 to +0.066 ns, on ``rpt_tready`` into ``u_report/rpt_tdata[7]_reg``, under the plan's +0.10 ns with an end in the top, which flat timing reports as a miss. The patch changed a fourth endpoint besides the mend's three: the next-state logic of ``u_report/rpt_tvalid_reg``. The second base keeps each engine's reset release register apart, the four are equal, and the mended synthesis reads ``u_engine_port_1/release_engine`` where the routed netlist read another, which the proof, taking registers as free, counts as a change. The patch rebuilt that logic with a ``sg13g2_nand3b_1`` and removed the repair buffer ``rebuffer4162``, which had kept that logic's load off ``_07604_``. That net is the output of ``_15995_``, the first gate after ``rpt_tready``'s input buffer on the worst path, which now drives the new gate itself. The layout is kept as built. A patch that leaves ``rpt_tvalid`` alone, or a timing repair after it, is the next step for that target.

Timing views without the driving cell (views-1)
-----------------------------------------------

The top's ``func.sdc`` and ``shift.sdc`` applied ``set_driving_cell -lib_cell sg13g2_buf_4`` to every input with no condition, so ``::writing_views`` had no effect at the top. The views of release 1.2's frozen top were written twice from its routed database, each corner in a session of its own, once with release 1.2's constraints and once with the present ones, and compared by ``scripts/view_compare.py``. Every one of the 1,078 timed arcs moves, most by more than 0.05 ns, because the clock ports carried the driving cell too: it delayed each clock in the view by the buffer's delay into the clock root's net. One input arc:

.. list-table::
   :header-rows: 1

   * - ``ahb_hwdata[0]`` against ``clk_fabric`` (ns)
     - slow, with
     - slow, without
     - fast, with
     - fast, without
   * - Hold, rise / fall
     - -0.301 / -0.168
     - -0.572 / -0.445
     - -0.118 / -0.078
     - -0.195 / -0.158
   * - Setup, rise / fall
     - +1.231 / +1.037
     - +1.494 / +1.307
     - +0.484 / +0.414
     - +0.558 / +0.491

Over all arcs the hold constraints moved by -0.277 to +0.091 ns at slow and -0.080 to +0.021 ns at fast, the setup constraints by -0.098 to +0.270 and -0.024 to +0.077 ns, and clock-to-output fell by up to 0.299 ns at slow (``ahb_hrdata[16]``) and 0.087 ns at fast. The flow and sign-off, which do not set the flag, read the same constraints as before. Every design's top views are written anew.

Hand-off constraints
--------------------

``make handoff`` now writes each ``*_func.sdc`` and ``*_shift.sdc`` whole with ``scripts/handoff_sdc.py``, every repository source inlined and ``/opt/signoff/sdc.tcl`` the only source left, and ``scripts/check_handoff_sdc.py`` reads each in OpenSTA with its block's netlist and the kit's views, in a folder that holds only copies of the hand-off files. On the released form of the revision's engine constraints the check stops with ``couldn't read file "flow/hutt_engine/func.sdc"`` and no clock; on the generated files it reads ``clk_core`` at 7.5 ns (40 ns in shift) and 146 of 149 ports with a delay. Its selftest, in ``make test``, builds these cases and a mistyped port itself.

The same check on the top's files reads both clocks and 548 of 552 ports, and fails: OpenSTA's Verilog reader finds no cell for ``get_cells -regexp {u_regs/settings\[[0-9]+\]_reg}``, so the settings bus's maximum delay and hold exception are dropped with a warning, while OpenROAD, which the flow and sign-off use, finds all 393. The glob ``u_regs/settings[*]_reg`` finds them in both. This fault is not mended here, because the change would restart every top stage whose inputs hold the constraints. It was mended later (``runs/handoff_constraints.rst``). ``make handoff`` records the top's check as a listed miss in each design's folder. It ran in the working build after the sign-off runs (``mend-handoff-1``) and collected the four designs: in each, both engine files read from the copy with only the helper sourced, and the flat timing passed.

Sign-off and own checks (mend-engines-1, mend-signoff-1 to -3, mend-checks-1)
------------------------------------------------------------------------------

Each configuration was signed off under the release bars, the engines first, with the verdicts::

    SIGNOFF PASS hutt_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hutt_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hutt_engine_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hutt_bd: 33 passed; not applicable: faults
    SIGNOFF PASS hutt_bd_eco: 33 passed; not applicable: faults
    SIGNOFF PASS hutt_bd_lp: 32 passed; not applicable: rebuilt, faults

The engines' figures equal release 1.2's. The frozen top's sign-off now has a [frozen] check against release 1.2's top, which passed with the generated exceptions (the 4 removed gates and the new register), and the late change's is against release 1.2's late change; both count 6 cells added, 4 removed, none moved, and 33 and 38 nets rerouted. ``record`` passed at each against release 1.2's rows, so ``runs/signoff.csv`` is unchanged: setup +0.055 and +0.061 ns, hold +0.050 and +0.008 ns, power 230.02, 232.40 and 170.35 mW.

The own checks of ``make signoff`` for these three designs were run one by one on the mended layouts and their sign-off runs, with the commands of ``scripts/signoff_all.sh``, and every one passed: floorplan, capture stages (30.5% to 35.9% and 63.9% to 69.3% of the width), scan shift (36 chains of 361 to 464 flops at the frozen top), reset check, flat timing, engine budgets at both levels, cell views, limit ratios (unchanged at 99.910% and 99.828% on the pins kept from release 1.0), the late change's table, the revision's comparison, scan shift, reset checks, capture stages, flat timing, engine budgets, power table, cell views and limit ratios. The late change's table failed once when it ran ahead of that sign-off, whose report it reads, and passed after it. Flat timing, whole and inside the engines:

.. list-table::
   :header-rows: 1

   * - Flat timing (ns)
     - func, whole
     - shift, whole
     - inside the engines
   * - Frozen
     - +0.055 / +0.035
     - +0.513 / +0.035
     - +0.162 / +0.080
   * - Late change
     - +0.061 / +0.008
     - +0.516 / +0.008
     - +0.163 / +0.079
   * - Subsystem with the revision
     - +0.061 / +0.008
     - +0.516 / +0.008
     - +0.069 / +0.049

``make signoff`` itself was not run with the mend, so the order and waits of its new steps were not exercised in one run.
