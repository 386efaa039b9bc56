Late change on the routed top (top-eco-1 to top-eco-18, not closed)
====================================================================

The top's part of the late change tests r XOR 1 beside r for every result that an engine flags as format 0, and fills ``port1`` and ``both`` in the report. ``make eco-top`` applies the difference between the frozen routed top (``top-route-6``) and the synthesis of the patched RTL in ``5_1_change``, on the engine ECO's views. None of these runs reached sign-off. Each stopped at placement or global routing with setup far from met, and the next run removed the cause that its paths showed. Timing below is setup at the slow corner, ``func``.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Setup (ns)
     - Cause and next step
   * - ``top-eco-1``
     - Y(k) of r XOR 1 as Y(k) plus or minus a weight from a 16-entry table of A^(k+1) mod 65537, one add and a modular correction at the handoff; 875 cells added, 156 removed, 58 registers
     - -22.4 on the extraction of ``5_1_change``; the timing ECO then stopped with RSZ-0074
     - New cells were placed at the mean of all pins of their nets, so a gate on a net that fans out over the die went to its middle, and a chain of new gates followed whichever end was placed first. New registers took the nearest clock leaf with room, up to 770 um away, since the top's leaves are nearly all full. Placement now uses the drivers of a cell's inputs and the loads of its outputs, and registers farther than 100 um from a leaf with room share a new clock buffer.
   * - ``top-eco-2``
     - as ``top-eco-1``
     - -17.8 (placement estimate)
     - The weight table reads ``decode_subframe`` in the scheduler, 1,000 um from the validator, inside the handoff cycle. The weight is now registered with the result at the power stage's take, where the power steps read the same subframe number. The new cells are relaxed over 50 rounds towards their neighbours, and each shared clock buffer takes the place of the nearest old sink on the nearest leaf, because a buffer fed from a leaf with room 365 um away clocked its group 0.75 ns late.
   * - ``top-eco-3``
     - registered weight
     - -10.5 before repair, -7.0 after sizing on placement estimates
     - The add, compare and correction of 17-bit values is a 25-gate ripple at unit drive, 16 ns from clock to data at slow. The stage's own repair can only size: with the frozen cells held, ``repair_design`` and buffering in ``repair_timing`` stop with RSZ-3006 where they would buffer ahead of a held load. The add is replaced by a second power chain that raises r XOR 1 in lockstep with r, through the same three registered phases a step, so that no new path is longer than the frozen power stage's.
   * - ``top-eco-4``
     - second power chain; 1,570 cells added, 137 removed, 150 registers
     - -8.6 before repair, -6.9 after sizing on placement estimates
     - The copied six-operand fold is 24 gates deep at unit drive, and each of its nets carries about 0.04 pF, because legalization spreads the new cells through the crowded validator area. The same logic meets timing in the frozen top only after the flow's buffering and sizing. A trial without held cells, with ``repair_design`` and full ``repair_timing`` on placement estimates, inserted 87 buffers and reached -8.5 ns before its setup repair stopped with GRT-0703 inside the incremental global route.

A fifth trial (``top-eco-5``) left the incremental global route off and ran ``repair_design`` and full ``repair_timing`` on placement estimates after the patch, without holding the frozen cells, and stopped before routing. Repair inserted 385 buffers and sized 246 cells and reached -1.49 ns, but legalizing the 2,062 new cells among the locked frozen ones (up to 138 um of displacement) pulled the repair's buffer chains apart, and the estimate fell back to -5.26 ns, with 30 frozen cells resized. The validator's part of the strip has no room for the patch where its logic sits.

Two more trials stopped at the same point. ``top-eco-6`` let the legalizer move frozen cells too: repair reached -0.69 ns, and legalization moved 1,612 frozen cells and ended at -6.53 ns. ``top-eco-7`` spread the new cells with the global placer at a density of 0.8, every frozen cell fixed, before any repair. Repair then reached -0.15 ns and, after legalization that moved new cells by at most 69 um and no frozen cell, -0.62 ns, with 46 frozen cells resized. The flow now takes that order at the top (``flow/hutt_bd/eco_place.tcl`` and ``eco.tcl``). Because repair stops with GRT-0703 inside the incremental global route, such a level routes globally anew once its edits are done, and the detailed router then routes only the nets whose wires the stage removed.

``top-eco-8`` is the first run of that flow to routing. Global placement, repair and a second repair after legalization gave -6.35, -0.15 and -0.09 ns on placement estimates, and the last legalization -2.60 ns. The fresh global route and the detailed route of 2,283 changed nets ended with no violation after one antenna round, and 46 frozen cells were resized and none moved. On its own extraction (``5_1_change``, read in a scratch session) the top gives setup -4.09 ns at slow, TNS -47.6 ns, and hold -0.34 ns at fast::

    u_validator/alternate_terms[0][50]_reg -> u_validator/alternate_folded[6]_reg   -4.094 (slow, setup)
      launch clock 4.540 ns; 29 rebuffer cells of sg13g2_buf_1 in series on the path
    u_validator/alternate_terms[0][42]_reg -> u_validator/alternate_terms[0][83]_reg  -0.341 (fast, hold)
      launch clock 1.455 ns, capture clock 2.180 ns

The run's own extraction, read again in a scratch session, names the two causes. The second repair strung buffer chains that legalization pulled apart, the trap that ``remove_buffer_chains`` of the frozen flow answers. And the nearest leaf with room that took some new registers is one of the few late branches of the top's tree: ``clknet_leaf_189_clk_core_regs`` arrives at 4.08 ns at slow, against a median of 3.26 ns over the top's 487 core leaves, and a group buffer hung on it clocked seven ``alternate_terms`` registers at 4.29 ns.

Runs ``top-eco-9`` to ``top-eco-16`` removed these causes one at a time, each judged at placement or on its own extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top-eco-9`` (scratch folder, routed and extracted)
     - ``remove_buffer_chains`` after the first repair, the second repair by sizing alone, hold repaired with the delay cell before routing; each new register takes only a leaf within 0.1 ns of the median arrival (timed on the frozen extraction), and a group's buffer is a copy of such a leaf's driver on the driver's input net, so that it moves no old sink
     - placement -0.088 / +0.050 ns; extraction -0.620 ns setup (TNS -21.5 ns), +0.043 ns hold. New registers now arrive within 0.3 ns of each other. The frozen timing ECO stopped with RSZ-0074 on an untouched net. A sizing ECO on the extraction took setup to -0.369 ns, and once legalized and routed to -0.395 ns; the extraction also showed scan enable nets with 30 new registers each, slewing 4.9 ns in shift mode
   * - ``top-eco-10`` to ``top-eco-13``
     - repair on a fresh global route of the whole top before detailed routing, as the frozen flow repairs after its global route
     - stopped: first with EST-0104, since global-route estimates keep the record of nets changed since the last placement estimate (cleared by a placement estimate first), then with RSZ-0074 on the untouched net ``_06393_``, whose route, taken from its wire, reaches one of its three pins. Dropped
   * - ``top-eco-14``
     - global placement of the new cells at a target density of 0.92 and timing-driven, since each gate of the copied fold drove 50 to 110 um of wire
     - placement -0.024 ns after repair (from -0.088), then RSZ-0074 again in the repair on global routes, which was then dropped
   * - ``top-eco-15``
     - the global-route repair dropped
     - stopped by hand at placement, since the scan enable nets were still unrepaired
   * - ``top-eco-16``
     - scan enable and test mode freed from case analysis for the stage's repairs, as the frozen flow's repairs do; the top's ``5_2_eco`` sizes the failing paths' cells on the extraction (``flow/hutt_bd/eco_timing.tcl``)
     - placement -0.031 / +0.050 ns, 2,222 cells added, 137 removed, 13 resized, none moved; routed clean, but one net kept an antenna violation after three rounds of diodes, and the stage stopped
   * - ``top-eco-17``
     - up to six antenna rounds, the margin growing from the fourth (commit ``0c2a263``)
     - placement -0.148 / +0.050 ns (the same flow up to routing as ``top-eco-16``), 2,228 cells added, 137 removed, 7 resized, none moved; the same net (``net7948``, a net that the stage's repairs created, into ``u_engine_port_0/fetch_rsp_data[39]_reg/D``, Metal2 ratio 382 against 200) kept its violation after six rounds, one diode each, and the stage stopped
   * - ``top-eco-18``
     - ``top-eco-17`` in a scratch folder, with the antenna stop turned into a message, then extraction and the top's ``5_2_eco``
     - placement repeated ``top-eco-17`` exactly. On the extraction: setup -0.939 ns (slow, TNS -21.4 ns), hold +0.028 ns (fast, scan enable free). The worst path is ``alternate_y[3]`` to ``alternate_terms[0][31]``, the three-operand sum of the second power chain, 26 gates at 0.15 to 0.47 ns each, most driving 0.02 to 0.03 pF. The sizing stage stopped with RSZ-0074 on ``net8157`` (a repair buffer's net), since with the incremental mode open repair builds trees from global routes too

.. image:: pictures/eco_top_18_validator.png
   :alt: The validator's part of the strip in top-eco-18: the late change's cells in red among the frozen cells in grey, and the worst path's 26 cells in blue, joined in path order

The picture shows the validator's part of the strip (x 1,550 to 2,150 um, y 760 to 1,160 um) in ``top-eco-18``, made by ``flow/lib/cell_list.tcl`` and ``scripts/eco_picture.py`` from the scratch folder's ``5_1_change.odb`` and its setup report (``--window 1550 760 2150 1160 --scale 1.6``). The late change's cells spread over about 350 by 250 um, and the worst path's gates go back and forth across it.

The copied power chain does not meet 7.5 ns where the flow can put it. Its gates go to free sites scattered among the frozen cells of the validator's part of the strip, and each drives two to three times the wire of a compact placement; the frozen chain meets the same logic depth with its cells together. Sizing on the extraction gained 0.25 ns in ``top-eco-9`` but cannot run reliably at the top, and repair on global routes stops with RSZ-0074. What is left to try is to give the new logic room next to the validator (a placement change that moves frozen cells, which the [frozen] check and the ``cells_moved`` goal would then have to allow), a faster structure of the three-operand sum and the six-operand fold in the RTL patch, or a sizing ECO that runs with no global-route state.


The patched benches pass on the RTL of ``top-eco-3`` and ``top-eco-4`` (``eco-bench-1``, 16 items at the top, the workload at 76,659 cycles). The RTL patch in ``eco/`` is that of ``top-eco-4``.

What is open
------------

- Setup of the second power chain at the top (``top-eco-18``: -0.939 ns on the extraction), for the reasons above.
- One antenna violation that six rounds of diodes did not mend (``top-eco-17``).
- A sizing ECO on the routed top that runs without the global router's state: with it closed, repair stops with a segmentation fault in the router's callback on the first resized cell; with its incremental mode open, with RSZ-0074 on some nets.
- The [frozen] exceptions in ``signoff/hutt_bd_eco_frozen.toml`` come from the patch report and the stage of ``top-eco-18`` (the scratch folder), since no run of the committed flow finished; the build regenerates them, and sign-off is set to compare the two ([[rebuilt]], not yet run).
- Sign-off of the top's ECO, flat timing across both ECO levels, and the top's own checks on the ECO netlists have not run.
