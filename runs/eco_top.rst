Late change on the routed top (top-eco-1 to top-eco-8, not closed)
===================================================================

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

Two causes remain. The second repair strung buffer chains that legalization pulled apart, the trap that ``remove_buffer_chains`` of the frozen flow answers. The groups of new registers on their own clock buffers arrive up to 0.7 ns apart, so setup and hold between them both suffer. The next run removes the chains and repairs the second time by sizing only, and balances the groups' clock buffers against their neighbours before repair. The frozen timing ECO stage (``5_2_eco``) has not yet run on a routed top of this flow.

The patched benches pass on the RTL of ``top-eco-3`` and ``top-eco-4`` (``eco-bench-1``, 16 items at the top, the workload at 76,659 cycles). The RTL patch in ``eco/`` is that of ``top-eco-4``.

What is open
------------

- Timing repair of the new logic that may buffer. The choices are to run the full repair after routing on extracted parasitics (the frozen timing ECO, which stops with RSZ-0074 on a net whose global route no longer reaches its new pin), to end the incremental global route before a full repair ahead of detailed routing, or to place the new cells with the global placer, the frozen cells fixed, so that the copied logic stays as compact as the frozen power stage.
- Frozen cells that such a repair resizes, and the old sinks moved under new clock buffers, will join the [frozen] exceptions. ``scripts/eco_frozen_except.py`` writes the list from the patch report and the stage log.
- Sign-off of the top's ECO, flat timing across both ECO levels, and the own checks on the ECO netlists have not run.
