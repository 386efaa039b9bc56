Second base of the subsystem
============================

The second base ``hutt_bd2`` is built afresh from its RTL with the flow of ``flow/hutt_bd2/`` in ``build/bd2/hutt_bd2``, beside a link to the revision's engine, at 8 threads (``make bd2-route``). This record follows its clock and reset trees from the first placement to the routed layout. The figures of release 1.2's subsystem come from ``bd2-ref-1``.

Release 1.2's subsystem (bd2-ref-1)
-----------------------------------

``scripts/top_clock_report.tcl`` and ``scripts/top_reset_report.tcl`` were run on ``build/hutt_bd_lp/6_final.odb`` with its extraction, scaled as sign-off scales it (capacitance 1.12 at slow and 0.88 at fast), the revision's timing views and the functional constraints. The clock report takes the mean arrival as sign-off does, midway between early and late, at the top's own registers, and the registers on port paths are those in the fanout of a data input or the fanin of an output::

    top_clock: clk_core registers: 4644, mean 3.257 ns, from 2.932 to 4.000 ns, spread 1.068 ns
    top_clock: clk_core port registers: 416, mean 3.264 ns, from 2.990 to 3.653 ns
    top_clock: clk_fabric registers: 925, mean 1.409 ns, from 1.271 to 1.438 ns, spread 0.167 ns
    top_clock: clk_core registers and memory pins: 4652, from 2.881 to 4.000 ns, spread 1.120 ns
    top_clock: engine: u_engine_0 clock pin at 1.226 ns, registers at 3.066 ns, -0.191 ns from the top's mean

At fast the ``clk_core`` mean is 1.429 ns (1.427 ns on port paths) and the ``clk_fabric`` mean 0.597 ns. The reset report on the same layout fails its own check, as it must, because every reset net there was built by repair::

    top_reset: fabric from ahb_hresetn, 527 pins at depth 1 at 1, 7 at 3, 12 at 4, 110 at 5, 268 at 6, 121 at 7, 8 at 8
    top_reset: fabric worst late slack +0.506 ns at u_regs/threshold[17]_reg/RESET_B
    top_reset: core worst slew 0.913 ns at u_validator/queue_count[6]_reg/RESET_B
    top_reset: engine_0 worst slew 1.051 ns at u_engine_3/rst_core_n
    top_reset: engine_1 shares the net u_engine_port_0\/engine_rst_n with engine_0

The self-tests of both reports (``make bd2-selftest``) use this layout: a reference whose ``clk_core`` mean is moved by 0.1 ns, and these reset nets, each rejected.

Clock tree trials
-----------------

The tree was built eight times on the same placement before its structure held. Each trial is a run of ``flow/hutt_bd2/clock_tree.tcl`` at 8 threads, judged on the placement's estimates and, from ``bd2-cts-9`` on, on global routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - ``clk_core`` registers at slow
     - ``clk_fabric`` at slow
     - Engine pins at slow
   * - ``bd2-cts-1``
     - tree builder on each band, band roots at the bands' middles
     - mean 3.617 ns, 3.086 to 5.564 ns
     - 2.453 ns
     - 2.241 ns
   * - ``bd2-cts-2``
     - band roots at the trunk's end, engines on a tree of their own
     - mean 3.324 ns, 3.195 to 3.965 ns
     - 2.263 ns
     - 1.600 ns
   * - ``bd2-cts-4``
     - gaps of the memory rows kept free, fabric on a tree of equal depth
     - mean 3.314 ns, 3.097 to 3.971 ns
     - 1.731 ns
     - 1.438 ns
   * - ``bd2-cts-6``
     - the tree builder's own clustering of the released top
     - mean 3.263 ns, 3.052 to 3.662 ns
     - 1.592 ns
     - 1.432 ns
   * - ``bd2-cts-9``
     - every band on trees of equal depth, each subtree of up to 320 registers delayed on its own
     - mean 3.247 ns, 3.094 to 3.439 ns
     - 1.537 ns
     - 1.432 ns
   * - ``bd2-cts-10``
     - coarse delay gates, the bus gate clocked ahead of the fabric trunk's last buffer
     - mean 3.242 ns, 3.126 to 3.414 ns
     - 1.493 ns
     - 1.447 ns

The tree builder left the late registers of every trial up to ``bd2-cts-6``. Its last level drove leaf buffers up to 1.4 mm apart, and some leaves drove registers 0.5 mm apart, so their registers came 0.4 to 0.7 ns late (``clkbuf_6_47__f`` in ``bd2-cts-4`` drove leaves from x = 2,364 to 3,811 um). The released tree had the same tail where its branches crossed a memory row. From ``bd2-cts-9`` on, each band is a tree of equal depth whose leaves hold at most eight registers within 120 um, and the balance delays each subtree of up to 320 registers on its own, which took the tail away.

The placement's estimates and the extraction disagree on the tree. ``bd2-cts-10`` was routed (``make bd2-route``) and measured on its extraction:

.. list-table::
   :header-rows: 1

   * - Figure, slow / fast
     - Placement estimates
     - Global routes
     - Extraction
   * - ``clk_core`` registers, mean
     - 3.242 / 1.486 ns
     - 3.182 / 1.439 ns
     - 3.038 / 1.303 ns
   * - ``clk_fabric`` registers, mean
     - 1.493 / 0.744 ns
     - 1.356 / 0.626 ns
     - 1.250 / 0.532 ns
   * - Engine clock pins
     - 1.431 / 0.793 ns
     - 1.262 / 0.660 ns
     - 1.138 / 0.510 ns

The clock's long wires take the upper layers, whose resistance the placement's single wire value overstates, so the tree is balanced on global routes, and its targets there are the released means plus what the global routes read over the extraction in this trial (``estimate_offsets`` in ``flow/hutt_bd2/clock.tcl``).

First routed base (bd2-route-1)
-------------------------------

``bd2-route-1`` is the flow of this record through the trim stage and the timing rounds, at 8 threads: the tree balanced on global routes in four rounds, routed (0 violations after the router's optimization, no antenna violation), extracted, and trimmed on the extraction (``5_4_clock``). The balance on global routes had left the registers' mean 0.12 ns early at slow on the extraction, and one subtree of 171 registers (``clock_north_2_15``, the latest on the global routes, with no delay cells) 0.14 ns earlier than the rest, because the global routes read its long repeated wires slower than the extraction does. The trim stage timed every group and chain on the extraction, fitted the delay cells (``sg13g2_dlygate4sd3_1`` 0.651 / 0.285 ns, ``sg13g2_buf_4`` 0.136 / 0.058 ns at slow / fast) and changed 14 chains::

    clock: clk_core groups to 3.262 ns at slow, means aimed at 3.267 / 1.407 ns against 3.257 / 1.429 ns
    clock: clk_fabric groups to 1.359 ns at slow, means aimed at 1.414 / 0.603 ns against 1.409 / 0.597 ns
    clock: 14 chains changed
    eco: cells 34 added, 29 removed, 0 resized, 0 moved, 14 reconnected

The project's clock report on the trimmed extraction, against ``bd2-ref-1``:

.. list-table::
   :header-rows: 1

   * - Figure, slow / fast
     - ``hutt_bd_lp``
     - ``bd2-route-1``
     - Target
   * - ``clk_core`` registers, mean
     - 3.257 / 1.429 ns
     - 3.271 / 1.409 ns
     - within 0.05 ns
   * - ``clk_core`` port registers, mean
     - 3.264 / 1.427 ns
     - 3.282 / 1.419 ns
     - within 0.05 ns
   * - ``clk_fabric`` registers, mean
     - 1.409 / 0.597 ns
     - 1.416 / 0.604 ns
     - within 0.05 ns
   * - ``clk_fabric`` port registers, mean
     - 1.400 / 0.586 ns
     - 1.424 / 0.609 ns
     - within 0.05 ns
   * - ``clk_core`` spread, registers alone
     - 1.068 / 0.633 ns
     - 0.275 / 0.133 ns
     - 
   * - ``clk_core`` spread with the memory clock pins
     - 1.120 / 0.667 ns
     - 0.376 / 0.181 ns
     - at most 0.35 ns at slow
   * - Engine registers against the top's mean
     - -0.191 to +0.130 / -0.056 to +0.064 ns
     - -0.042 to -0.015 / +0.026 to +0.042 ns
     - within 0.10 ns

The spread with the memory clock pins misses by 0.026 ns, because the memories were aimed 0.15 ns ahead of the registers and the registers spread over 0.275 ns. The memories are now aimed 0.10 ns ahead.

The reset report passes at fast and fails at slow on ``u_engine_0/rst_core_n``: slew 0.564 ns and setup +0.666 ns at the pin. The release register stood under the pin, but synthesis also takes its output, and its inverse, into the scheduler's logic across the strip, so the register drove 0.232 pF with a slew of 1.460 ns and the inverter ahead of the bypass another 0.232 pF::

    1.337    4.785 ^ u_engine_port_0/release_engine_reg/Q (sg13g2_sdfrbpq_1)
    1.854    6.640 v _25557_/Y (sg13g2_inv_1)
    0.846    7.486 ^ _25558_/Y (sg13g2_o21ai_1)

The reset stage now stands the inverter beside the bypass, hangs the other loads of the register and the inverter on buffers of their own, and drives each engine pin through a ``sg13g2_buf_4`` beside it. Every other reset figure passes: the fabric reset's 526 pins and the core reset's 384 at depth 5, slews at most 0.130 and 0.112 ns, recovery at least +2.864 ns and +4.044 ns at slow, removal at least +0.441 ns and +0.755 ns at fast.

The first timing round (``5_5_eco``, ``flow/lib/eco_timing.tcl`` as in the released top) took setup from -1.606 ns to +0.068 ns on its estimates, buffering 30 overloaded nets, and its extraction reads::

    eco: setup 0.056 ns, hold 0.045 ns, 1 overloaded nets, 0 slow clock pins, 0 late port registers

A second round on that extraction stopped in repair with RSZ-0074 on ``net2156``, whose global route the first round's incremental routing had left without one of its five pins, so the flow runs the headroom stage (``flow/hutt_bd2/headroom.tcl``) after the first round instead. That stage buffers every net with a pin over 93% of a load or slew limit, repairs setup with a margin of 0.15 ns and hold with 0.07 ns, and fails above 95% of a limit. The plan's margins of +0.10 ns and +0.05 ns are not yet met.

The headroom stage ran on a copy of ``bd2-route-1``'s first timing round at 4 threads. It buffered the 15 nets over 93%, repaired setup and hold on the global routes' estimates (+0.093 / +0.070 ns there), routed the changes with no violation and extracted::

    headroom: end: worst capacitance 95.922% at _20267_/X (0.287765 of 0.300000)
    headroom: end: worst slew 88.338% at u_soft_buffer/u_bank_1_sram_1/u_macro/A_DIN[28] (0.525788 of 0.595200)
    eco: setup 0.067 ns, hold 0.066 ns, 0 overloaded nets, 0 slow clock pins, 0 late port registers

The stage failed, as it must, on the one pin over 95%. Hold now keeps the plan's +0.05 ns, while setup keeps +0.067 ns on ``u_scheduler/size_index[0]_reg``, short of +0.10 ns, because the extraction of the new wires took back about 0.03 ns of the repair's margin. A second round on the first one's extraction (``5_7_headroom``) buffered that net, repaired again and, on its own extraction::

    headroom: end: worst capacitance 92.806% at _19423_/X (0.278418 of 0.300000)
    headroom: every pin at or under 95.0% of its capacitance and slew limits
    eco: setup 0.071 ns, hold 0.070 ns, 0 overloaded nets, 0 slow clock pins, 0 late port registers

Every pin now stands at or under 95% of its limits and hold keeps +0.070 ns. One setup path stays short of the plan's +0.10 ns: ``u_scheduler/size_index[0]_reg`` to ``u_scheduler/decodes[10]_reg`` at +0.071 ns, the next at +0.138 ns. It runs through the decode counter's ripple of nine ``sg13g2_and2`` cells (2.0 ns), behind a ``sg13g2_a22oi_1`` that drives a long wire (1.1 ns), and its capturing register's clock arrives 0.46 ns before its launching register's at slow (0.21 ns after common-path pessimism removal). The flow now runs the headroom stage twice and fails only in the second round.

Second routed base (bd2-route-2)
--------------------------------

``bd2-route-2`` is the flow rebuilt from the reset stage with each engine pin behind its own buffer, the release register's far loads split off, and the memories aimed 0.10 ns ahead. After the trim on its extraction (17 chains changed) the reset report passes at slow and fast, with every engine pin's slew at 0.066 ns or less, and the clock report gives:

.. list-table::
   :header-rows: 1

   * - Figure, slow / fast
     - ``hutt_bd_lp``
     - ``bd2-route-2``
     - Target
   * - ``clk_core`` registers, mean
     - 3.257 / 1.429 ns
     - 3.275 / 1.414 ns
     - within 0.05 ns
   * - ``clk_core`` port registers, mean
     - 3.264 / 1.427 ns
     - 3.288 / 1.422 ns
     - within 0.05 ns
   * - ``clk_fabric`` registers, mean
     - 1.409 / 0.597 ns
     - 1.420 / 0.603 ns
     - within 0.05 ns
   * - ``clk_fabric`` port registers, mean
     - 1.400 / 0.586 ns
     - 1.434 / 0.611 ns
     - within 0.05 ns
   * - ``clk_core`` spread, registers alone
     - 1.068 / 0.633 ns
     - 0.268 / 0.125 ns
     - 
   * - ``clk_core`` spread with the memory clock pins
     - 1.120 / 0.667 ns
     - 0.365 / 0.168 ns
     - at most 0.35 ns at slow
   * - Engine registers against the top's mean
     - -0.191 to +0.130 / -0.056 to +0.064 ns
     - -0.051 to -0.022 / +0.019 to +0.042 ns
     - within 0.10 ns

The spread with the memory pins still misses by 0.015 ns. The trim aimed the memories at 3.177 ns and they came to 3.085 to 3.144 ns, 0.06 ns early, because one ``sg13g2_buf_4`` step (0.134 ns at slow) is coarser than the residual, and the latest group of registers stands at 3.449 ns. A finer last step and a second trim round are the next attempts.

After the trim, one timing round (``5_5_eco``: 192 cells added, setup +0.132 ns and hold +0.048 ns on its extraction) and one headroom round (``5_6_headroom``: 313 cells added on 24 nets over 93% of a limit) the base meets the plan's margins in the flow's own reports on its extraction, the engines by their views::

    headroom: end: worst capacitance 92.659% at _24882_/X (0.277976 of 0.300000)
    headroom: end: worst slew 91.003% at u_soft_buffer/u_bank_1_sram_1/u_macro/A_DIN[39] (0.541648 of 0.595200)
    eco: setup 0.161 ns, hold 0.064 ns, 0 overloaded nets, 0 slow clock pins, 0 late port registers
    headroom: every pin at or under 95.0% of its capacitance and slew limits

.. image:: pictures/hutt_bd2_final.png
   :alt: The routed second base, four engines in a row over the strip, bd2-route-2

The final database was made from this round, before the flow gained its second headroom round. Its reports (``make bd2-final``), the abstract and the views (``make bd2-views``), and the checks of the routed netlist gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup / hold, ``func``, slow
     - +0.161 / +0.264 ns
   * - Setup / hold, ``func``, fast
     - +1.714 / +0.064 ns
   * - Setup / hold, ``shift``, slow and fast
     - +0.625 / +0.264 ns and +1.714 / +0.064 ns
   * - Clock report, slow (``6_clock_second_slow``)
     - FAIL on the spread with the memory pins, 0.365 ns; means and engines within their targets
   * - Clock report, fast
     - PASS
   * - Reset report, slow and fast
     - PASS; fabric recovery +2.958 ns, removal +0.397 ns; core +4.078 ns and +0.747 ns; slews at most 0.132 ns
   * - LEF against ``hutt_bd_lp``'s (``scripts/lef_compare.py``)
     - PASS, 0 differences in outline, pins or obstructions
   * - Timing views against ``hutt_bd_lp``'s (``scripts/view_compare.py``)
     - FAIL at every corner: 950 arcs over 0.05 ns at slow (679 later or larger, 271 earlier or smaller), 720 at fast, 826 at typical, none missing
   * - Scan shift, routed netlist (``make bd2-scan``)
     - PASS, 36 chains of 362 to 465 flops
   * - Four-state reset check, routed netlist (``make bd2-xcheck``)
     - PASS
   * - Reset tests, routed netlist (``make bd2-resets``)
     - first FAIL: the 28 RTL runs passed, the 21 netlist runs failed with ``rpt_tvalid`` unknown from about core cycle 848; PASS, 21 of 21, once the bench's flop models had a delay from clock to output

The timing views differ from ``hutt_bd_lp``'s on most port arcs, because each port path of a new placement has other cells and wires. The largest are ``ahb_hrdata[9]``'s clock-to-output, 1.126 ns later at slow, and the scan inputs' hold constraints, up to 0.926 ns larger. The plan's target of 0.05 ns for every arc is not met, and the comparison's rule, which fails an earlier clock-to-output as well as a later one, still has to be weighed against the port budgets.

The reset tests passed on the placed netlist, which has no clock tree, and failed on the routed one. The cause was a race in the bench's simulation: without delays, a flop on a shallow clock branch changed its output before a flop 3 cells deeper took the same edge, so the fetch response ran a cycle ahead of its memory data (``runs/bd2_verification.rst``, Reset tests on the routed netlist). The bench now gives its flop models a delay of 0.1 ns from clock to output for netlist runs, as the scan shift check does, and all 21 netlist runs pass, on the routed and the placed netlist alike.

The trim stage was run once more on a copy of ``bd2-route-2``'s routed database (``5_3_eco``) with the memories aimed 0.05 ns ahead of the registers' mean instead of 0.10 ns (``bd2-trim-3``, at 8 threads). The memory pins came to 3.209 to 3.268 ns and the registers to 3.181 to 3.449 ns, so the spread with the memory pins fell to 0.269 ns and the clock report passes at slow::

    top_clock: clk_core registers and memory pins: 4655, from 3.181 to 3.449 ns, spread 0.269 ns
    top_clock: PASS

The flow now aims the memories 0.05 ns ahead. Its effect on the memory read paths' setup has not yet been timed through the timing and headroom rounds.

Third and fourth routed bases (bd2-route-3, bd2-route-4)
--------------------------------------------------------

A sign-off run of ``bd2-route-2``'s layout without the release bars (``bd2-trial-1``, 6 cores) failed two checks and passed the rest, the kit's extra DRC rules included (4,183 s). ``electrical`` found ``ahb_hresetn`` meeting logic with no buffer between: the reset script had built the fabric tree from the pin and left the core's synchronizer of the fabric reset on the pin's net. That synchronizer now hangs behind the trunk buffer, so the pin meets that buffer alone. ``crossings`` found two names of the synchronizer entry that cross nothing, ``u_report.reports_count[15]_reg`` and ``subframes_count[15]_reg``: the second base's synthesis keeps each count's top bit apart from its Gray code, which the released top shares, so the entry no longer names them.

``bd2-route-3`` is the flow rebuilt from the reset stage with that fix and with the memories aimed 0.05 ns ahead. The clock report passes at slow and fast. Setup came to +0.095 ns at slow in the flow's own reports, short of the plan's +0.10 ns. The worst path ran through ``_15862_`` (``sg13g2_a22oi_1``), which drove 0.098 pF with a slew of 1.284 ns, and both headroom rounds left it. Each repaired the endpoint with two buffers on the load side, and the new wires took the gain back. The headroom rounds now put a ``sg13g2_buf_4`` beside every driver that slews over 1 ns on a path under the setup margin of 0.15 ns, and hold repair keeps that setup margin too.

``bd2-route-4`` reruns the headroom rounds of ``bd2-route-3`` with that change. The first round buffered 18 nets (three of them for slews of 1.28 to 1.75 ns), added 124 cells and routed 245 changed nets, and the second found nothing to repair::

    headroom: worst setup +0.056 ns, worst hold +0.035 ns
    headroom: _15862_/Y slews 1.284 ns on a path under the margin
    eco: setup 0.182 ns, hold 0.051 ns, 0 overloaded nets, 0 slow clock pins, 0 late port registers
    headroom: end: worst capacitance 90.996% at _21098_/X (0.272987 of 0.300000)
    headroom: every pin at or under 95.0% of its capacitance and slew limits

.. list-table::
   :header-rows: 1

   * - Figure, slow / fast
     - ``hutt_bd_lp``
     - ``bd2-route-4``
     - Target
   * - ``clk_core`` registers, mean
     - 3.257 / 1.429 ns
     - 3.269 / 1.404 ns
     - within 0.05 ns
   * - ``clk_core`` port registers, mean
     - 3.264 / 1.427 ns
     - 3.250 / 1.406 ns
     - within 0.05 ns
   * - ``clk_fabric`` registers, mean
     - 1.409 / 0.597 ns
     - 1.421 / 0.599 ns
     - within 0.05 ns
   * - ``clk_fabric`` port registers, mean
     - 1.400 / 0.586 ns
     - 1.407 / 0.595 ns
     - within 0.05 ns
   * - ``clk_core`` spread with the memory clock pins
     - 1.120 / 0.667 ns
     - 0.270 / 0.115 ns
     - at most 0.35 ns at slow
   * - Engine registers against the top's mean
     - -0.191 to +0.130 / -0.056 to +0.064 ns
     - -0.036 to -0.017 / +0.039 to +0.054 ns
     - within 0.10 ns
   * - Fabric reset: pins, depth, slew, recovery at slow, removal at fast
     - 526 pins at depths 1 to 8, 0.498 ns, +0.506 ns, +0.352 ns
     - 526 pins at depth 5, 0.132 ns, +2.764 ns, +0.456 ns
     - recovery at least +1.0 ns, removal +0.10 ns, slew 0.5 ns
   * - Core reset: pins, depth, slew, recovery, removal
     - 381 pins at depths 2 to 7, 0.913 ns, +1.583 ns, +0.600 ns
     - 384 pins at depth 5, 0.110 ns, +3.966 ns, +0.810 ns
     - as above
   * - Engine reset pins: slew, removal at fast
     - 1.051 ns, +0.904 ns
     - 0.059 to 0.065 ns, +0.646 to +0.680 ns
     - as above
   * - Setup / hold in the flow's reports, ``func``
     - +0.061 / +0.008 ns (sign-off)
     - +0.182 / +0.051 ns
     - +0.10 / +0.05 ns

With the memories 0.05 ns ahead, the worst setup path through a memory's read data keeps +1.090 ns at slow (``u_soft_buffer/u_bank_1_sram_3/read_data[22]_reg``), timed on the final database with its extraction and the functional constraints. The LEF equals ``hutt_bd_lp``'s in outline, pins and obstructions, and ``make bd2-capture`` and ``make bd2-budgets`` pass on the routed layout. The views differ as the next section explains.

.. image:: pictures/hutt_bd2_final.png
   :alt: The routed second base, four engines in a row over the strip, bd2-route-4

Timing views against release 1.2's subsystem
--------------------------------------------

``scripts/view_compare.py`` compares every arc of the new views with ``hutt_bd_lp``'s at each corner. A setup or hold constraint that only fell counts as better. A clock-to-output delay counts as better when it only fell at slow, where the receiver's setup binds, or only rose at fast, where its hold binds. At typical either change beyond 0.05 ns fails. On ``bd2-route-4``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Within 0.05 ns
     - Better
     - Over 0.05 ns
     - Largest over the limit
   * - Slow
     - 781
     - 725
     - 636
     - ``ahb_hrdata[9]`` clock-to-output +0.962 ns, ``scan_in[26]`` hold +0.851 ns, ``cap_in_data[77]`` setup +0.704 ns
   * - Fast
     - 1,021
     - 498
     - 623
     - ``rpt_tdata[12]`` clock-to-output -0.502 ns, ``llr_data[5]`` setup +0.408 ns, ``ahb_hwdata[19]`` hold +0.330 ns
   * - Typical
     - 911
     - 414
     - 817
     - 
   
Of 2,142 arcs, no arc is missing, and the ``clk_core`` clock-tree arcs differ by design: the latest register now arrives 0.753 ns sooner at slow and the earliest 0.167 ns later, since the spread fell from 1.120 to 0.270 ns. The listings are ``build/bd2/hutt_bd2/reports/view_compare_*.txt``.

Part of the differences follows the clock arrival at each port's register. Of the 396 ``clk_core`` registers on port paths that both layouts share, 190 arrive more than 0.05 ns from their released arrival at slow (96 earlier and 94 later), 34 by more than 0.15 ns and 9 by up to 0.455 ns, measured with the clock report's arrivals on both layouts. The larger differences come from the data paths of the new placement. Input paths carry hold cells that the released layout did not need (``cap_in_data[108]``: a 0.601 ns delay cell ahead of its first register), output registers drive longer wires (``cap_out_data[74]``: 0.156 pF on the register's output, 1.027 ns against 0.591 ns), and repair left paths with far less slack than the released layout had (``ahb_hrdata[9]``: +0.349 ns against +1.518 ns on its budget).

Three trials aimed repair at the released slacks (flow/hutt_bd2/port_targets.tcl). ``flow/hutt_bd2/port_reference.tcl`` measured every budgeted port's worst setup and hold slack on ``hutt_bd_lp`` (532 ports, 14 untimed). The first headroom round on a copy of ``bd2-route-2``'s timing round then tightened each port's budgets to ask for those slacks less 0.03 ns, repaired, and put the constraints' budgets back before routing:

- ``bd2-ports-1`` tightened both sides at once. The targeted arcs improved (``ahb_hrdata[9]`` at slow from +0.448 to +0.138 ns, ``cap_in_data[108]``'s setup from +0.680 to -0.322 ns), but hold repair at the ports took setup down to -0.584 ns at ``rpt_tready``, and the hold constraints of the inputs rose. 705 and 644 arcs were over the limit at slow and fast, against 693 and 555 for ``bd2-route-2``'s own first headroom round, from which its final layout came.
- ``bd2-ports-2`` (``make bd2-port-trial``) tightened the setup side for setup repair and then the hold side for hold repair, with the real setup budgets in force. Repair left 19 ports short of their setup target and 22 of their hold target, but 3 of its 100 hold cells found no legal site (DPL-0036). A retry in the same round that let the new cells move 200 um, not kept in the flow, failed the same way.

- ``bd2-ports-3`` (``make bd2-port-grt-trial``) rebuilt ``bd2-route-4`` from its clock tree with the same targets on every repair on the global routes, where every cell may still move, and ran the rest of the flow unchanged. Repair left 14 ports short of their setup target and none of their hold target, the layout met its margins (setup +0.141 ns, hold +0.069 ns, clock and reset reports pass), and legalization found room. The setup side improved at slow (939 arcs better, against 725), but the hold side lost at fast: 635, 859 and 959 arcs were over the limit at slow, fast and typical, against 636, 623 and 817.

No trial was adopted, and the target of 0.05 ns on every arc stays on the pending list. The slack of a port's worst path at one corner does not hold its arcs at the other. Repair that speeds an output path for setup at slow also shortens its clock-to-output at fast (360 such arcs over the limit at fast in ``bd2-ports-3``, against 250), and the hold cells that the inputs gained raise their setup constraints at fast (329 against 230). The port budgets of the constraints hold at sign-off at every port, and the integration notes list what an integrator sees differ.

Sign-off and own checks of bd2-route-4
--------------------------------------

``bd2-record-1`` is ``signoff run signoff/hutt_bd2.toml --record`` on ``bd2-route-4`` (10 cores, without the release bars, so the kit's extra DRC rules ran), and wrote the configuration's rows of ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 3326 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS hutt_bd2: 30 passed; not applicable: frozen, rebuilt, faults, record

``bd2-signoff-1`` is the same configuration under the release bars (8 cores). Its DRC left out the kit's extra rules, as the bars do on designs of over 10,000 cells, and ``record`` compared its figures with ``bd2-record-1``'s rows::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hutt_bd2: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hutt_bd_lp``, release 1.2
     - ``hutt_bd2``, ``bd2-record-1``
     - Target
   * - Setup / hold, ``func``, slow / fast
     - +0.061 / +0.008 ns
     - +0.182 / +0.051 ns
     - +0.10 / +0.05 ns
   * - Setup / hold, ``shift``
     - +0.517 / +0.008 ns
     - +0.356 / +0.051 ns
     - +0.10 / +0.05 ns
   * - Power on the workload run
     - 170.35 mW
     - 157.33 mW
     - at most 173.7 mW
   * - Workload: subframe cycles, decodes, run length
     - 76,659, 1,320, 2,576,470 ns
     - 76,659, 1,320, 2,576,470 ns
     - 
   * - Static IR drop, worst
     - 0.125%
     - 0.084%
     - 1.5%
   * - Coverage, lines and branches
     - 
     - 99.4% and 97.6%
     - 90%
   * - Mutants, all and control
     - 
     - 27 of 30, 20 of 20
     - 85% and 70%
   * - Cells after synthesis, placed cells
     - 
     - 21,488, 28,006
     - 

The project's own checks on the same layout, with the sign-off outputs of ``bd2-record-1`` where they need them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make bd2-flat``), paths with an end in the top
     - PASS: setup +0.182 ns at slow and hold +0.051 ns at fast in ``func``, +0.356 and +0.051 ns in ``shift``
   * - Flat timing, paths inside each engine
     - PASS: +0.070 / +0.049 ns in both modes, beside +0.070 / +0.050 ns in the revision's sign-off
   * - Flat timing, each engine's reset release at fast
     - PASS: removal +0.545 to +0.580 ns from the release registers in ``func``, +0.802 to +1.254 ns through the engine reset pins in ``shift``
   * - Engine budgets in all four placements (``make bd2-budgets``)
     - PASS: worst ``u_engine_0/cand_data[6]``, 2.380 ns of 4.50 ns on the top's side
   * - Capture-bus stages (``make bd2-capture``)
     - PASS: stage 1 at 30.5 to 36.2% of the die width, stage 2 at 63.9 to 69.9%
   * - Scan shift, routed netlist (``make bd2-scan``)
     - PASS: 36 chains of 362 to 465 flops
   * - Four-state reset check, routed netlist (``make bd2-xcheck``)
     - PASS
   * - Reset tests, routed netlist (``make bd2-resets``)
     - PASS: 21 of 21 runs
   * - Limit ratios (``make bd2-ratios``)
     - PASS: worst capacitance 90.996% at ``_21098_/X`` and slew 90.393% at ``_19352_/B``, both at slow
   * - Cell views (``make bd2-cells``)
     - PASS: every timing and power run read the kit's views, revision 0.1.4
   * - Clock and reset reports (``make bd2-final``)
     - PASS at slow and fast (section above)
   * - LEF against ``hutt_bd_lp``'s
     - PASS
   * - Timing views against ``hutt_bd_lp``'s
     - FAIL: 636, 623 and 817 of 2,142 arcs over 0.05 ns (section above)

The top's own power by group, against ``hutt_bd_lp`` (``make bd2-power``, written by ``scripts/power_breakdown.py`` from both sign-off runs, each engine at its own run's 26.808 mW):

.. list-table::
   :header-rows: 1

   * - Group
     - ``hutt_bd_lp`` (mW)
     - ``hutt_bd2`` (mW)
     - Difference (mW)
   * - Clock network
     - 30.194
     - 17.384
     - -12.810
   * - Registers
     - 24.455
     - 24.304
     - -0.151
   * - Logic
     - 6.633
     - 6.576
     - -0.056
   * - Soft-buffer memories
     - 1.835
     - 1.834
     - -0.000
   * - Leakage, within the groups above
     - 0.0106
     - 0.0091
     - -0.0015
   * - The top's own
     - 63.117
     - 50.099
     - -13.018
   * - Four engines
     - 107.230
     - 107.230
     - +0.000
   * - Total
     - 170.347
     - 157.329
     - -13.018

A clean clone of commit ``c670663``, with release 1.2's revision and subsystem copied into its build folder, rebuilt the second base from synthesis with ``make bd2-final`` (``bd2-repro-1``, 8 threads, 32 minutes). Its ``6_final.gds``, ``6_final.odb``, ``6_final.def``, ``6_final.v``, LEF and timing views equal ``bd2-route-4``'s byte for byte (GDS SHA-256 ``245fa641``).

The worst paths in sign-off's reports of ``bd2-record-1``: setup at slow runs inside the scheduler (``u_scheduler/decode_bank_reg`` to ``u_scheduler/decode_sequence[0]_reg``, +0.182 ns), and hold at fast from ``llr_data[20]`` to ``u_ingress/input_data[20]_reg`` (+0.051 ns), the thinnest margin of the layout and 1 ps over the plan's +0.05 ns.

Register block mend (bd2-route-6)
---------------------------------

The layout that carries the register block mend is ``bd2-route-4`` rebuilt on release 1.2's register block, with the mend as an ECO after ``5_7_headroom``. Its clock and reset figures equal ``bd2-route-4``'s, its views are written without the driving cell, and a rebuild from synthesis on the mended RTL that spread the ``clk_core`` arrivals over 0.536 ns was not adopted (``runs/mend.rst``).
