Clock spread of the routed top
==============================

The top's ``clk_core`` tree was measured on the final database of ``top-route-6`` (``build/hutt_bd/6_final.odb``), the layout that signs off as ``top-signoff-3``. The database was read as the flow's report step reads it, with the slow Liberty of the cells, memories and engine views, the extracted parasitics scaled for the slow corner (``6_final_slow.spef``, capacitance 1.12) and the ``func`` constraints, and every clock was propagated. Each register clock pin's latency was taken midway between its early and late arrival, the same measure that the constraints use for the port budgets. Macros (the engines and the soft-buffer memories) are not counted as registers, as in the flow's own arrival report.

The 4,494 register clock pins of ``clk_core`` arrive from 3.055 to 4.077 ns at slow, mean 3.264 ns, a spread of 1.022 ns. This equals the flow's line::

    clock clk_core slow: 4494 registers, mean 3.264 ns, from 3.055 to 4.077 ns

The 1.2 ns given in Hutt-BD, Status, is the flat timing figure (``scripts/flat_timing.py``), whose "top" row counts the eight soft-buffer memory clock pins with the registers (4,502 pins, 2.871 to 4.077 ns, 1.206 ns). Without the memories the spread of the registers is 1.02 ns.

Tree
----

The register tree (``clk_core_regs``) starts at the clock pin on the south edge. Five delay buffers (``delaybuf_17`` to ``delaybuf_21``, ``sg13g2_buf_16``, about 100 um apart) carry the clock north to ``clkbuf_regs_0`` and the H-tree root ``clkbuf_0_clk_core_regs`` at (2,162, 594) um, which is reached at 1.019 ns. From there every register sits 20 or 21 buffers further down, counting the repeaters of the long branches at levels 1, 2, 3 and 5, for 26 cells from pin to register. Every stage on that path takes 0.10 to 0.15 ns when its net is short.

The two gated banks hang on the macro net instead. It runs from the pin to ``clkbuf_0_clk_core``, out along the level-1 repeaters to the engines' branches, and through the delay buffers ``delaybuf_0`` to ``_4`` and ``delaybuf_8`` to ``_13`` into the clock gates ``u_scheduler/u_settings_gate`` and ``u_regs/u_copy_clock_gate``, below which a tree of four or five levels reaches the 393 registers of each bank. The soft-buffer memories are fed by ``early_clock_buffer_0`` to ``_7`` (``sg13g2_buf_8``) from level-5 nets of the register tree (``end-4``). The tree step reported::

    [INFO CTS-0098] Clock net "clk_core_regs"
    [INFO CTS-0099]  Sinks 3708
    [INFO CTS-0100]  Leaf buffers 487
    [INFO CTS-0101]  Average sink wire length 3084.47 um
    [INFO CTS-0102]  Path depth 19 - 20
    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 22 delay buffers
    clock: u_soft_buffer\/u_bank_0_sram_1\/u_macro on early_clock_buffer_1 from clknet_5_12_0_clk_core_regs, 299.53 um away

Of the 22 delay buffers, 5 stand at the root of the register tree, 3 each on the branches of ``u_engine_1`` and ``u_engine_2``, and 11 before the two clock gates. Implementation flow, Clock tree, speaks of a chain of about 20 delay buffers at the root of the register tree. The final database has 5 there, and the other cells on a register's path are the tree's own branch and repeater buffers.

Early and late sinks
--------------------

Arrivals at slow, grouped by unit and by the part of the tree that feeds them:

.. list-table::
   :header-rows: 1

   * - Unit
     - Fed by
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - ``u_scheduler``
     - gate ``settings_clk``
     - 393
     - 3.105
     - 3.119
     - 3.130
   * - ``u_regs``
     - gate ``copy_clk``
     - 393
     - 3.055
     - 3.182
     - 3.194
   * - ``u_engine_port_0`` to ``_3``
     - tree
     - 466
     - 3.164
     - 3.223
     - 3.282
   * - ``u_validator``
     - tree
     - 690
     - 3.163
     - 3.231
     - 3.335
   * - ``u_capture_pipe``
     - tree and 3 distant-sink buffers
     - 266
     - 3.082
     - 3.238
     - 3.309
   * - ``u_report``
     - tree
     - 575
     - 3.197
     - 3.241
     - 3.345
   * - ``u_scheduler``
     - tree
     - 116
     - 3.140
     - 3.253
     - 3.330
   * - ``u_fetch``
     - tree
     - 494
     - 3.130
     - 3.260
     - 3.405
   * - ``u_soft_buffer``
     - tree
     - 445
     - 3.181
     - 3.292
     - 3.388
   * - ``u_ingress``
     - tree
     - 216
     - 3.219
     - 3.298
     - 3.388
   * - ``u_fetch``, ``u_soft_buffer``, ``u_ingress``, ``u_report``, ``u_validator``
     - long leaf feeders (below)
     - 422
     - 3.404
     - 3.583
     - 4.077
   * - ``u_fetch``, ``u_soft_buffer``, ``u_ingress``, ``u_regs``, ``u_core_reset_sync``
     - distant-sink buffers (4), ECO port buffers (5), tree (9)
     - 18
     - 3.203
     - 3.335
     - 3.671
   * - Soft-buffer memory clock pins (``A_CLK``)
     - early taps
     - 8 pins
     - 2.871
     - 2.927
     - 3.005
   * - Engine clock pins (``u_engine_N/clk_core``)
     - macro net
     - 4 pins
     - 1.333
     - 1.497
     - 1.656

The earliest group is the two gated banks (786 registers, 3.055 to 3.194 ns, about 0.1 ns ahead of the mean). The latest group is 422 registers of the fetch, the soft buffer, the ingress and the report, on 56 leaf buffers that lie between the two memory rows or just above the upper row (3.404 to 4.077 ns). By tree level, 394 registers sit 21 cells from the pin and 392 sit 22 (the gated banks, 3.055 to 3.194 ns), 5 capture-pipe registers hang directly on level-7 nets at 25 (3.082 to 3.181 ns), and the other 3,703 sit at 26 (3.163 to 4.077 ns). The level alone does not separate the late sinks from the rest, because they sit at the same depth as the body of the tree.

Cause
-----

The late tail is made by 17 level-7 nets whose driver lies on the other side of a memory row from its leaf buffers. The soft-buffer memories stand in two rows across the middle of the strip (bank 1 at y 412 to 531 um, bank 0 at y 650 to 769 um, x 873 to 3,439 um). Each of these level-7 buffers stands on one side of a memory row and its leaves on the other, so each net must cross or go round a row. Most of the drivers stand below the lower row (y 125 to 412 um), and most of the leaves between the rows or above the upper one. On those nets the leaf stage takes 0.32 to 0.98 ns instead of 0.10 to 0.15 ns. The worst one, ``clknet_7_19_0_clk_core_regs``, carries 0.73 pF of wire, against 0.04 pF on ``clknet_7_66_0_clk_core_regs`` in the body of the tree::

    Net clknet_7_19_0_clk_core_regs
     Wire capacitance: 0.728
     Total capacitance: 0.786-0.797
    Driver pins
     clkbuf_7_19_0_clk_core_regs/X output (sg13g2_buf_16) (1811, 127)
    Load pins
     clkbuf_leaf_179_clk_core_regs/A input (sg13g2_buf_16) 0.015-0.017 (1758, 796)
     clkbuf_leaf_180_clk_core_regs/A input (sg13g2_buf_16) 0.015-0.017 (1851, 811)
     clkbuf_leaf_189_clk_core_regs/A input (sg13g2_buf_16) 0.015-0.017 (1909, 792)
     clkbuf_leaf_38_clk_core_regs/A input (sg13g2_buf_16) 0.015-0.017 (1839, 625)

Counting 3 port registers that the ECO moved onto buffers of their own and 2 registers on distant-sink buffers, 427 registers hang below these 17 nets, and they include all 249 registers later than 3.5 ns. The other 4,067 registers span 3.055 to 3.405 ns (0.35 ns). This is the same fault that the ECO handles for port registers (Implementation flow, Run record: ``clkbuf_7_16_0`` in ``top-signoff-1``). That net is unchanged in the final database (0.46 pF of wire), and only the port registers under it were moved.

The root's delay chain does not cause the spread, because all 3,708 sinks of the register tree share it. The memories' early taps do not cause it either. They widen the flat-timing figure from 1.02 to 1.21 ns, but they are meant to be early, and at 0.26 to 0.39 ns ahead of the register mean they are far less early than in the engine. The distant-sink buffers feed 7 registers (3.203 to 3.671 ns). Two of these buffers hang on long feeders, so they add a few sinks to the tail but do not make it. On the early side, the delay chains before the two clock gates leave the gated banks about 0.1 ns ahead of the mean at slow. The worst flat hold path at fast (+0.035 ns) starts in such a bank and ends at a register of the main tree 0.26 ns later::

    Startpoint: u_scheduler/settings_copy[50]_reg
    Endpoint: u_scheduler/size_active[1]_reg
       1.24    1.24   clock network delay (propagated)
       1.50    1.50   clock network delay (propagated)
               0.04   slack (MET)

Tree paths
----------

A typical early sink, ``u_scheduler/settings_copy[114]_reg/CLK`` (3.105 ns, 21 cells), with each cell's output arrival at slow::

    clkbuf_0_clk_core                          (2155.7, 1069.7)  0.474
    clkbuf_1_1_0_clk_core ... clkbuf_1_1_5     (2193 to 2923, 1058 to 1157)  0.593 to 1.194
    delaybuf_5_clk_core ... delaybuf_7         (2880 to 2798, 1157 to 1145)  1.366 to 1.628
    delaybuf_0_clk_core ... delaybuf_4         (2801 to 2272, 1123 to 998)   1.783 to 2.233
    u_scheduler/u_settings_gate/u_cell         (2140.3, 960.1)   2.436  sg13g2_slgcp_1
    clkbuf_0_u_scheduler/settings_clk          (2136.5, 963.9)   2.588
    clkbuf_1_0_0_u_scheduler/settings_clk      (2103.8, 956.3)   2.706
    clkbuf_2_1_0_u_scheduler/settings_clk      (1959.4, 1020.6)  2.847
    clkbuf_4_4__f_u_scheduler/settings_clk     (1885.0, 1024.4)  2.987
    clkbuf_leaf_8_u_scheduler/settings_clk     (1890.7, 1035.7)  3.105
    u_scheduler/settings_copy[114]_reg/CLK     (1898.4, 1018.5)  3.105

A typical late sink, ``u_fetch/selected_data[70]_reg/CLK`` (4.064 ns, 26 cells)::

    delaybuf_17_clk_core ... delaybuf_21       (2158 to 2161, 98 to 491)     0.398 to 0.816
    clkbuf_regs_0_clk_core                     (2158.1, 597.2)   0.916
    clkbuf_0_clk_core_regs                     (2162.4, 593.5)   1.019
    clkbuf_1_0_0 ... clkbuf_1_0_6              (2123 to 1362, 594 to 1024)   1.132 to 1.823
    clkbuf_2_0_0, clkbuf_2_0_1                 (1400 to 1494, 851 to 756)    1.943 to 2.054
    clkbuf_3_1_0 ... clkbuf_3_1_3              (1505 to 1529, 714 to 147)    2.166 to 2.506
    clkbuf_4_2_0_clk_core_regs                 (1567.2, 223.0)   2.621
    clkbuf_5_4_0, clkbuf_5_4_1                 (1643 to 1695, 299 to 163)    2.740 to 2.854
    clkbuf_6_9_0_clk_core_regs                 (1732.8, 124.7)   2.968
    clkbuf_7_19_0_clk_core_regs                (1805.8, 124.7)   3.097
    clkbuf_leaf_189_clk_core_regs              (1897.9, 790.0)   4.062   (+0.965 ns across both memory rows)
    u_fetch/selected_data[70]_reg/CLK          (1856.6, 791.7)   4.064

Down to its level-7 buffer the late sink is on time (3.097 ns, against 3.159 ns on the path of ``u_report/push_ready_reg``, a register of the body of the tree at 3.305 ns). It loses 0.96 ns on the last net alone.

Spread through the flow
-----------------------

The tail is already there after the tree, and it grows once the feeders are routed round the memories. Register arrivals at slow from the flow's own logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``4_cts``, after repair
     - estimated from placement
     - 3.181
     - 3.353
     - 3.854
     - 0.673
   * - ``5_1_grt``
     - global routes
     - 3.325
     - 3.547
     - 4.586
     - 1.261
   * - ``6_final``
     - extracted, scaled for slow
     - 3.055
     - 3.264
     - 4.077
     - 1.022

Rework
------

A rework is worth making in a later release, when the top is rebuilt anyway (for example for the late change), but not on its own. The layout signs off today (setup +0.193 ns, hold +0.068 ns, port skew within 0.5 ns), and the late registers are not on port paths. Removing the 17 crossing feeders would bring the register spread from 1.02 ns toward the 0.35 ns of the rest of the tree, and the ECO's port-register step should then find nothing to move. Port skew failed sign-off in ``top-signoff-1`` and ``top-signoff-2`` before that step covered every port register. There are two ways to do it: keep each level-7 cluster on one side of a memory row when the tree is built, or extend the ECO's re-clocking to every register more than 0.3 ns after the mean. Either one requires a new routed run, extraction, an ECO and a whole sign-off run. The early side needs a separate fix, because the gated banks' margin at fast is set by the delay chains before the two clock gates.

Not checked
-----------

- Arrivals were measured at the slow corner only. The figures at fast come from the flat timing report.
- The routed length of the feeder nets was not measured. Their wire capacitance is given instead.
- The measurement scripts are not in the repository, so this record cannot be repeated from a checkout alone.
- Neither rework has been tried, so the spread after a rework is not known.
