Top rebuilt on the frozen RTL and outline
=========================================

The top was rebuilt from synthesis on the frozen RTL (commit ``fa69f1e``), the outline of the freeze and the views of the engine's signed-off run (``engine-route-3``), with ``make final-top`` at 8 threads, and then taken through whole sign-off runs (``signoff run signoff/hutt_bd.toml -j 8``).

Validator band (``top-route-3``)
--------------------------------

The tree step ended at -0.67 ns at slow with estimated wires after 4 buffer chains (47 buffers) were removed. Global routing then ran its 50 extra rounds against overflow and started them again clock net by clock net, taking the non-default rule off one clock net each time, and was stopped. A trial global route of two rounds from the same tree kept 14,521 overflows (Metal3 5,966, Metal5 4,631), within x 1,600 to 2,600 um and y 600 to 1,100 um. A map of cell area in bins of 200 by 100 um showed that part of the strip filled to 85 to 100%:

.. list-table::
   :header-rows: 1

   * - Trial (same engine views, two rounds of global routing)
     - Overflow
     - Wire
     - Tree step, setup at slow
   * - Validator registers in a 900 by 200 um band
     - 14,521
     - 6.47 m
     - -0.67 ns
   * - Band of 1,800 um, placement density 0.45
     - 2,976
     - 5.78 m
     - -0.042 ns
   * - No band
     - 1,553
     - 4.68 m
     - +0.046 ns

The placer spreads the cells at its target density of 0.6 without the regions, which the flow then enforces by moving each region's cells into its box. The band took the validator's 695 registers (44,000 um2) on top of the logic that the placer had already put there. The band was removed (commit ``69012b5``).

Free validator, one ECO round (``top-route-4``, ``top-signoff-1``)
------------------------------------------------------------------

Global routing ended with no overflow after its extra rounds (3 min 51 s). After the repair on global routes setup was -0.37 ns (``u_fetch/queue_valid[0]`` to the fetch queue entries and ``rpt_tready``). Detailed routing left no violation in 513 s, and ``5_3_eco`` repaired 22 antenna nets. On the extraction the ECO round found setup -0.642 ns, hold -0.043 ns and 10 overloaded nets, added 110 cells and resized 7, and ended at setup +0.013 ns and hold +0.035 ns. The whole sign-off run (commit ``69012b5``)::

    FAIL  electrical   fail pending/*: nothing fails under the pending row hutt_bd:electrical: remove the row
    FAIL  slack        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    FAIL  clocks       fail port_skew/func/slow_1p08V_125C/clk_core: 0.54831 ns (at most 0.5),
                            u_ingress/input_data[13]_reg/CLK at 3.815, mean 3.266; 5 of 413 port registers over
                       fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
    PASS  drc          3 of 3 items passed, 4341 s
    PASS  levels, lvs, routing, antenna, ir, power, rtl, equiv, gatesim, bench, coverage, mutants, crossings, ...
    OPEN  record
    figures: setup_slack_ns=0.16622 hold_slack_ns=0.063521 power_mw=227.52 cell_area_um2=6.1907e+05 wire_length_um=4.3305e+06

The three pending rows of the first top run no longer had anything under them and were removed. The late port registers hung on four leaf buffers between the memory rows, fed by ``clkbuf_7_16_0_clk_core_regs`` 400 um below the lower row, on a net of 2,407 um of wire (0.46 pF, Metal3 1,078 um, Metal5 715 um) that detoured round the memories. The leaves' inputs came at 3.49 ns and their outputs at 3.81 ns. The ECO stage now hangs every port register more than 400 ps after the mean on a copy of the nearest tree buffer whose output lies within 300 ps of the mean, fed from that buffer's input net, in a step after the data repairs are routed.

Port registers re-clocked, two ECO rounds (``top-route-5``, ``top-signoff-2``)
------------------------------------------------------------------------------

The first round added 3 clock buffers for 4 port registers, which then sat 0.24 ns or less from the mean, and left hold -0.110 ns at fast on the paths that they start (``u_ingress/input_data[28]`` to ``u_soft_buffer/memory_write_data[31]``). The second round (``5_5_eco``) repaired it: setup +0.054 ns, hold +0.050 ns, nothing left. The whole sign-off run (commit ``f4ba9ef``) passed slack, electrical and every clock item but one::

    FAIL  clocks       fail port_skew/func/slow_1p08V_125C/clk_core: 0.51289 ns (at most 0.5),
                            u_soft_buffer/memory_address[21]_reg/CLK at 3.779, mean 3.266; 1 of 413 port registers over

Sign-off counts the first register of each scan chain as a port register, through its scan input from ``scan_in``, and ``memory_address[21]`` starts chain 26. The ECO had left the scan inputs out of its port list. It now leaves out only scan enable and test mode, which case analysis holds in each mode, and the two resets. LVS, routing, antenna, IR, gate simulation, coverage and mutants passed in that run too; it was stopped during DRC once the next layout was ready, so that layout has no DRC verdict of its own.

Scan-chain heads counted (``top-route-6``, ``top-signoff-3``)
-------------------------------------------------------------

The first round now found 5 late port registers among 880, re-clocked them with 4 buffers and left hold -0.187 ns at fast; the second round repaired it and ended at setup +0.055 ns and hold +0.049 ns with nothing left. Final flow reports: ``func`` setup +0.056 ns (slow), hold +0.050 ns (fast); ``shift`` setup +0.520 ns, hold +0.050 ns. The whole sign-off run with ``--record`` (commit ``5ff2b57``) gave, per mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - +0.193
     - +0.131
   * - ``func``
     - fast
     - +1.681
     - +0.068
   * - ``func``
     - typ
     - +1.264
     - +0.122
   * - ``shift``
     - slow
     - +0.537
     - +0.131
   * - ``shift``
     - fast
     - +1.681
     - +0.077
   * - ``shift``
     - typ
     - +1.264
     - +0.145

Every check passed::

    PASS  slack, clocks (16 of 16), electrical, drc (4,647 s), lvs, routing, antenna, ir, power, rtl, equiv,
          gatesim, bench, coverage, mutants, crossings, macros, levels, goals, ...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=20112 cell_area_um2=6.1938e+05 wire_length_um=4.3304e+06 power_mw=227.62
             setup_slack_ns=0.19275 hold_slack_ns=0.068229 timed_endpoints=25113
    SIGNOFF PASS hutt_bd: 30 passed; not applicable: frozen, rebuilt, faults, record

Static IR drop was 0.121% on VSS and 0.112% on VDD, coverage 99.4% of lines and 99.1% of branches, 0 of 27,411 signal nets open, 0 router violations and 0 antenna nets. LVS and DRC took the engine as clean from its own passing run, and the kit's memory as the kit's.

The project's own checks on the same layout passed: flat timing across both levels (``scripts/flat_timing.py --routed``: ``func`` setup +0.056 ns and hold +0.116 ns at slow, setup +1.670 ns and hold +0.035 ns at fast; ``shift`` +0.520 / +0.116 ns and +1.670 / +0.035 ns; inside the engines at least +0.162 ns setup and +0.080 ns hold), the engine budgets in all four placements (least top-side margin 1.463 ns, at ``u_engine_0/rst_core_n``; engine side 0.337 ns, at ``fetch_rsp_data[1]``), the capture stages (stage 1 from 30.5% to 35.9% of the die width, stage 2 from 63.9% to 69.3%), the floorplan check, the scan shift (36 chains of 361 to 463 flops, on the placed netlist) and the four-state reset check. Flat timing reads the top's registers at 2.87 to 4.08 ns at slow (mean 3.25 ns): the tree still spreads them over 1.2 ns, and the latest, between and above the memory rows, are not on port paths.
