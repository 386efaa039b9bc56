Verification of the second base (bd2-verify-1)
==============================================

The second base ``hutt_bd2`` was checked on its RTL and on its placed netlist before routing. The RTL is the file list of ``designs/hutt_bd2.json``: the released top RTL of ``rtl/``, the late change's validator and the engine port with its release register kept apart (both in ``rtl_bd2/``), and the revision's engines from ``rtl_lp/`` over ``rtl/``. The netlist is ``build/bd2/hutt_bd2/3_place.v`` of ``make bd2-place`` (SHA-256 opening with ``4bed2622``), with the top's twelve scan chains stitched and the reset trees that the flow builds after global placement: 526 fabric reset pins and 384 core reset pins under five levels of buffers, and each engine's release register under that engine's reset pin. No routed netlist of the second base existed yet. Every check that reads a netlist takes it from the make variable ``BD2_NETLIST``, so the routed one runs the same way once it is there.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Result
   * - ``make bd2-compare``
     - Report stream against the late change's top, on the 12 top bench runs
     - PASS, 2,115 beats, all in the same cycle
   * - ``make bd2-compare-selftest``
     - A changed report field, a late beat and swapped beats
     - PASS, each fails as expected
   * - ``signoff run ... --only lock,design,bench,coverage,mutants,gatesim``
     - Sign-off's function checks
     - SIGNOFF FAIL, because ``gatesim`` finds no final database
   * - ``make bd2-resets``
     - Reset tests on the RTL (28 runs) and on the netlist (21 runs)
     - PASS
   * - ``make bd2-resets-selftest``
     - Three broken RTL copies and one broken netlist copy
     - PASS, each fails as expected
   * - ``make bd2-scan``
     - Scan shift through all 36 chains
     - PASS
   * - ``make bd2-xcheck``, ``make bd2-xcheck-selftest``
     - Four-state reset check on the RTL and on the netlist
     - PASS, and both fail without a reset

The targets stand in ``flow/hutt_bd2/verify.mk``, which the Makefile includes. They were run with ``BD2_JOBS=4`` (3 for the comparison, which ran beside another check).

Report stream
-------------

``scripts/bd2_compare.py`` builds the locked top bench with Verilator twice, once on the second base's RTL and once on the late change's top (``designs/hutt_bd_eco.json``), each with ``tb_bd2/bd2_report_monitor.sv`` bound into the bench. The monitor takes the bench's own sampling point ahead of each ``clk_core`` edge and prints every beat that leaves (``rpt_tvalid`` and ``rpt_tready`` high, once the first core reset has acted) with its cycle, ``rpt_tdata`` and ``rpt_tlast``. The script runs each plusarg set of ``designs/hutt_bd2.json`` on both builds, with the arguments that sign-off gives, and fails when the words or their order differ, or when a bench does not end with BENCH PASS. A beat that leaves in another cycle fails the check too, because the specification states no such case (``--allow-shifts`` lists such beats without failing).

.. list-table::
   :header-rows: 1

   * - Run
     - Beats
     - Cycles
     - Difference
   * - ``test=workload``
     - 35
     - 343,529
     - none
   * - ``test=stream,seed=1``
     - 36
     - 307,571
     - none
   * - ``test=registers``
     - 49
     - 13,395
     - none
   * - ``test=cases``
     - 111
     - 146,295
     - none
   * - ``test=backpressure,seed=1`` and ``seed=2``
     - 562 and 561
     - 42,977 and 41,534
     - none
   * - ``test=resets,seed=1`` to ``seed=3``
     - 69, 68 and 69
     - 23,879, 23,624 and 23,773
     - none
   * - ``test=sweep,seed=1`` and ``seed=2``
     - 193 and 193
     - 29,552 and 29,551
     - none
   * - ``test=format0``
     - 169
     - 127,895
     - none

All 2,115 beats (1,720 reports and 395 summaries) over 1,153,575 cycles leave in the same cycle with the same content and in the same order, and every run ends with BENCH PASS on both designs. No beat leaves in another cycle, so the specification needs no such statement.

.. code-block:: text

    bd2_compare: 12 runs, 1153575 cycles, 2115 beats compared (1720 reports, 395 summaries), 0 in another cycle
    bd2_compare: check PASS

The self-test runs the workload run three times against the late change. A copy of ``rtl_bd2/bd_validator.sv`` in the scratch folder that reports the subframe number with bit 0 inverted fails on content at beat 1 (``000020bf12ac44f5`` against ``000020ff12ac44f5``). The monitor's own faults, beat 5 printed one cycle late and beats 5 and 6 swapped, fail on the cycle and on the order.

Sign-off's function checks
--------------------------

The run was ``signoff run signoff/hutt_bd2.toml --only lock,design,bench,coverage,mutants,gatesim --out build/bd2_verify/signoff_fn -j 3``, three cores because the project's own checks ran beside it. Its gate simulation read ``build/bd2/hutt_bd2/1_synth.v`` as it stood when the run started. The flow synthesized the same RTL again three minutes later, after a change of ``flow/hutt_bd2/setup.tcl``, and wrote a netlist of the same size (SHA-256 opening with ``87ac2df1``), on which sign-off was not repeated.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 490 s
    PASS  coverage     3 of 3 items passed, 506 s
    ERROR gatesim      12 of 13 items passed, 580 s
            error final/build: files.odb: there is no file build/bd2/hutt_bd2/6_final.odb
    PASS  mutants      2 of 2 items passed, 982 s
    figures: bench_subframe_cycles=76659 bench_decodes=1320
    SIGNOFF FAIL hutt_bd2 (not signed off): 5 passed; failed: gatesim; ...

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Lines covered
     - 99.44% (1,235 of 1,242)
     - 90%
   * - Branches covered
     - 97.6% (488 of 500)
     - 90%
   * - Mutants, all modules
     - 27 of 30 (mutant 15 set aside by rule and redrawn)
     - 26 of 30
   * - Mutants, control logic
     - 20 of 20 (1 more proved equivalent)
     - 14 of 20
   * - Gate simulation, synthesized netlist
     - all 12 runs from three random starts and from all ones
     - every run
   * - Gate simulation, final netlist
     - not run, no routed database
     - every run

The three survivors are the same three as in ``hutt_bd_lp``'s sign-off.

Survivor 3 (``rtl_lp/eng_decoder.sv:92``, bit 3 of ``multiple_length - 11'(WRAP_STEPS)`` stuck at 1 in ``u_engine_0.u_decoder.start_index``)
    The subtraction that survives is 2D - 32, which gives the first trellis step only for D of 28 to 31, and for those its bit 3 is already 1 (24, 26, 28 and 30). The top dispatches only sizes of 12 to 112 bits, so D is never below 28, and the mutant is equivalent at the top, as the run record Surviving mutants (mutants-1) found for the same term of the released decoder. A copy of the decoder with bit 3 forced in the 2D - 32 term alone passed all 12 bench runs, and the same force in the D - 32 term failed 6 of them.

Survivor 17 (``rtl_lp/hutt_sram_2p.sv:60``, ``test_mode`` stuck at 0 in ``read_done <= read_enable & ~test_mode``)
    The mutant loads the read-data register after a read request in test mode as well. In test mode the wrapper holds ``B_MEN`` low, so the memory makes no read, and its output keeps the data of the last read made outside test mode, which the register loaded one cycle after that read. Loading the same data again changes nothing, so the mutant is equivalent. No test was written, because decoding in test mode is not specified.

Survivor 20 (``rtl_bd2/bd_engine_port.sv:52``, ``u_engine_port_3.fetch_req_ready`` never reset)
    The register loads the fetch pop of the cycle in which the core reset takes effect and holds it for one cycle, so engine 3 can see ``fetch_req_ready`` high while its own reset pin is low. The engine's pin register is reset by that pin in the same cycles and does not take it, so nothing changes at the top's ports (run record Surviving mutants (mutants-1), survivor 19). The reset bench below checks every engine pin in every cycle. Its ``core`` test now applies a core reset zero to three cycles after a fetch grant to each engine, and with this fault placed in a copy of the top (engine port 3 alone) all four RTL runs of that test fail with ``engine 3 pin moves an item while its reset pin is low``. Sign-off still counts the mutant as a survivor, because the reset bench is not one of sign-off's benches. It cannot be one as it stands, since it reads pins inside ``dut``.

Reset tests
-----------

The locked bench already tests resets in ``+test=resets`` (seeds 1 to 3), ``+test=sweep`` (seeds 1 and 2) and ``+test=registers``. Those runs pass on the RTL in ``bench`` and on the synthesized netlist in ``gatesim``. They check the top's ports only. The table maps them and the project's own bench ``tb_bd2/bd2_reset_tb.sv`` against the statement of work's list.

.. list-table::
   :header-rows: 1

   * - Test
     - Locked bench
     - ``bd2_reset_tb``
   * - Each reset alone
     - four core resets and three fabric resets in ``resets``, and 24 of each in ``sweep``
     - ``core`` (25 core resets), ``fabric`` (5 fabric resets), and the sweeps
   * - In mid-traffic
     - core reset while a subframe streams, while one decodes, at beat 300 of 787 and with ``rpt_tready`` low, and a fabric reset while one decodes and the next streams
     - the same kinds, and a core reset zero to three cycles after a fetch grant to each engine, with every engine pin checked in every cycle
   * - An access in the first cycle after each reset ends
     - a register write and read in the first ``clk_fabric`` cycle after one fabric reset, and LLR beats held over core resets
     - a write and read back in the first ``clk_fabric`` cycle after every fabric reset, and after every core reset a beat that waits from the reset and must be taken at the first edge at which ``llr_ready`` can be high
   * - Minimum lengths alone
     - 4 ``clk_core`` edges and 3 ``clk_fabric`` cycles in every pulse
     - the same
   * - Minimum lengths together
     - one pulse of each 0 to 20 ns apart, and 24 in ``sweep``
     - at power-up in three orders, the fabric reset 4 cycles before to 4 cycles after the core reset, and 24 after a write
   * - From a random start state
     - power-up from one Verilator seed with resets of random length, and sign-off's gate simulation from three seeds and all ones
     - RTL from three random starts and from all ones, and the netlist from unknown values in Icarus (the engines under it are RTL, where an unknown branch condition can hide a difference)
   * - In each cycle of a transfer between clocks
     - a core, fabric or both reset 0 to 23 core cycles after a write (the settings copy)
     - the same, a core or fabric reset 0 to 23 cycles after a core reset (the copy that the core asks for), and 0 to 11 cycles after a summary leaves (the counters' Gray crossing)
   * - Settings copy after the resets
     - not timed
     - timed after every reset against 8 ``clk_fabric`` plus 8 ``clk_core`` cycles (140 ns)

Every test of ``bd2_reset_tb`` starts with both resets at their minimum lengths, then decodes the short subframe ``sweep`` of the late change's cases after every reset and checks its reports and summary, the aborted summary, ``SUBFRAMES`` and ``REPORTS``, the settings registers, and the settings that the core uses. In every cycle it checks that ``llr_ready`` and ``rpt_tvalid`` are low in a core reset, that the capture bus follows its two stages, that all four engine reset pins fall with the top's reset and rise exactly one ``clk_core`` edge after it (straight from the pin in test mode), that no engine pin carries a valid or ready while that engine's reset pin is low, and that no control output or engine handshake is unknown. ``scripts/bd2_resets.py`` runs it on the RTL with Verilator and on a netlist with Icarus, with the engine's RTL from ``rtl_lp/`` and ``rtl/`` under the netlist and the kit's cell and memory models. The net ``settings_valid`` must be in the netlist, because the bench times the settings copy there.

Every run passed. The RTL ran from seeds 1 to 3 of Verilator's random initial values, each with the bench seed of the same number, and from all ones with bench seed 1. The netlist ran from unknown values with bench seeds 1 to 3. The bench seed sets the fabric clock's phase, the order of release at power-up and the points in the cycle at which the resets are asserted and released.

.. list-table::
   :header-rows: 1

   * - Test
     - Resets in one run
     - Subframes checked, RTL and netlist
     - Worst settings copy, RTL or netlist (ns)
   * - ``power``
     - both at power-up
     - 4 and 3
     - 64.7
   * - ``core``
     - 25 core resets, one in test mode
     - 104 and 78
     - 65.9
   * - ``fabric``
     - 5 fabric resets
     - 44 and 33
     - 64.7
   * - ``both``
     - 9 pairs at minimum length, 4 cycles apart at most
     - 40 and 30
     - 118.1
   * - ``sweep_write``
     - 72 after a write (24 core, 24 fabric, 24 both)
     - 292 and 219
     - 87.0
   * - ``sweep_copy``
     - 48 after a core reset (24 core, 24 fabric)
     - 200 and 150
     - 102.0
   * - ``sweep_count``
     - 24 after a summary (12 core, 12 fabric)
     - 104 and 78
     - 65.7

.. code-block:: text

    bd2_resets: 28 runs, 28 passed, 788 subframes checked, 688 aborted summaries, 756 settings copies timed (worst 116.5 ns), 541767 cycles of engine pins checked
    bd2_resets: 21 runs, 21 passed, 591 subframes checked, 516 aborted summaries, 567 settings copies timed (worst 118.1 ns), 406655 cycles of engine pins checked

The settings copy was valid again at most 118.1 ns after both resets had ended, within the interface's 140 ns.

The fabric reset has no release register (design review findings R7 and B5). The write in the first cycle after each of the 147 fabric resets that carry one completed with OKAY and read back, held 8 or 9 ``clk_fabric`` cycles behind the copy that the reset starts. After every core reset ``llr_ready`` rose at the third ``clk_core`` edge after ``rst_core_n`` rose, one edge after the synchronizer released the core, and the beat that waited from the reset was taken at the next edge. The interface says that ``llr_ready`` stays low until the second edge after the pin rises. That holds, but a reader can take it to mean that ``llr_ready`` rises at that edge, so the interface should give the third edge. The bench holds the design to the third.

The self-test breaks copies in the scratch folder. Each fails as expected.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - First failure
   * - Engine port without its release register (RTL)
     - ``power``
     - ``engine reset pins 1111, expected 0000``
   * - A release register on the fabric reset in ``bd_regs`` (RTL)
     - ``power``
     - ``register 0b4 reads 00000000 (ERROR 0), expected 03ff03ff``, the lost first write
   * - ``fetch_req_ready`` of every engine port never reset (RTL)
     - ``core``
     - ``engine 1 pin moves an item while its reset pin is low``
   * - Engine 2's release register with its reset pin tied high (netlist)
     - ``power``
     - ``engine reset pins 0100, expected 0000``

Reset tests on the routed netlist
---------------------------------

On ``build/bd2/hutt_bd2/6_final.v`` (SHA-256 opening with ``95762494``) every one of the 21 netlist runs first failed with ``unknown core output: llr_ready 1 rpt_tvalid x`` from core cycle 848 or 859, while the RTL runs passed. The cause is a race in the bench's simulation, not in the design. The routed netlist carries a built clock tree, and the kit's flop models have no delay without timing annotation, so a flop on a shallow branch changes its output before a flop on a deeper branch has taken the same edge. The first flop that differs from a run with delayed flop outputs is ``u_fetch/data_pending[0]_reg``, 19 cells below ``clk_core``. At core edge 458 it took the new value of ``u_engine_port_0/fetch_req_ready`` from ``u_fetch/read_pending[0]_reg``, 16 cells below ``clk_core``, one cycle early. The fetch response then ran a cycle ahead of its memory data, and the unknown data reached ``u_validator/report_valid`` and ``rpt_tvalid``.

For a netlist run, ``scripts/bd2_resets.py`` now writes the kit's cell models into its work folder with a 0.1 ns delay on the outputs of the 9 flop models, as the scan shift check does, and compiles the bench with that copy. The RTL runs are unchanged. The delay is far below the 0.2 ns by which the bench samples ahead of each edge. The option ``--no-q-delay`` restores the kit's models and brings the failure back.

.. list-table::
   :header-rows: 1

   * - Netlist run
     - Runs passed
     - Subframes checked
     - Settings copies timed (worst, ns)
     - Cycles of engine pins checked
   * - ``6_final.v``, kit's flop models
     - 0 of 21
     - 0
     - 0
     - 0
   * - ``6_final.v``, 0.1 ns Q delay
     - 21 of 21
     - 591
     - 567 (118.2)
     - 406,655
   * - ``3_place.v``, 0.1 ns Q delay
     - 21 of 21
     - 591
     - 567 (118.2)
     - 406,655

.. code-block:: text

    bd2_resets: 28 runs, 28 passed, 788 subframes checked, 688 aborted summaries, 756 settings copies timed (worst 116.5 ns), 541767 cycles of engine pins checked
    bd2_resets: Q delay of 0.1 ns on 9 flop models
    bd2_resets: 21 runs, 21 passed, 591 subframes checked, 516 aborted summaries, 567 settings copies timed (worst 118.2 ns), 406655 cycles of engine pins checked

``make bd2-resets-selftest`` with the routed netlist also passed with the delayed models. The four faults fail with the same first failures as in the table above. ``--no-q-delay --tests power`` on the routed netlist failed in all three seeds at core cycle 848, 859 and 849, as before the change.

Scan shift and four-state reset check
-------------------------------------

``make bd2-scan`` ran ``scripts/scan_shift_check.py hutt_bd`` on the placed top with the revision's routed engine netlist (``build/hutt_engine_lp/6_final.v``) in all four places and both flow logs. It found 14,320 scan flops, all on a chain, and shifted 728 cycles on each clock. Every chain shifts exactly and agrees with the flow's log.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 23, six in each engine
     - ``clk_core``
     - 365 (362 for the last chain of each engine)
   * - 24 to 33, the top's
     - ``clk_core``
     - 465 (462 for chain 33)
   * - 34 and 35, the top's
     - ``clk_fabric``
     - 463 and 462

``make bd2-xcheck`` gathers the RTL of ``designs/hutt_bd2.json`` into one folder and runs ``scripts/reset_xcheck.py hutt_bd`` on it, then on the placed netlist with the same RTL under it for the engines (the new option ``--netlist``). Both pass all three reset sequences (minimum lengths, the fabric reset held 60 cycles, the core reset held 80), with ``llr_ready``, ``rpt_tvalid``, ``rpt_tlast`` and ``cap_out_valid`` known at 401 to 477 ``clk_core`` samples and ``ahb_hreadyout`` and ``ahb_hresp`` at 301 to 358 ``clk_fabric`` samples. Without a reset both fail (``llr_ready is x at 22.50 ns``). The script's released calls print the same as before the option, apart from run times, on ``hutt_engine``, ``hutt_bd``, ``hutt_engine_lp``, their self-tests and the revision's top folder.

What failed and what was not run
--------------------------------

- ``gatesim`` failed on the final netlist, which does not exist yet. It passed on the synthesized netlist.
- The reset tests ran on the routed netlist with a single Q delay on every flop and no other delays. The scan shift and the four-state check in this record ran on ``3_place.v``, and again on ``6_final.v`` of ``bd2-route-2``, where both passed (``runs/bd2.rst``). No timing annotation from the routed database is in any simulation, so the skew of the clock tree and any delay cells that hold repair puts on the reset nets are not yet simulated.
- Sign-off counts survivor 20 although the project's reset bench catches it, and survivors 3 and 17 rest on the reasoning above.
- The reset bench reaches an engine's pins only through the top, so it cannot offer an engine a candidate in the first cycle after that engine's reset ends. The earliest dispatch after a core reset comes hundreds of cycles later, after the settings copy and a subframe.
- In four-state simulation of the RTL, ``fetch_rsp_valid`` at the engine pins is unknown after reset, because ``bd_fetch`` indexes its grants with a fetch address that has no reset and Icarus gives an unknown result for an unknown index. The netlist resolves it to 0. The reset bench therefore runs the RTL in Verilator from random starts, and only the netlist from unknown values.
