Late change on the routed engine (engine-eco-1)
===============================================

The engine's part of the late change sets result bit 47 for a decoded format 0. ``make eco-engine`` synthesized the patched RTL and applied the difference to the frozen routed engine (``engine-route-3``) as the scripted stage ``5_1_change``, then ran the frozen timing ECO, ``6_final``, the stream and the views. ``signoff run signoff/hutt_engine_eco.toml --record`` gave SIGNOFF PASS (30 checks passed, none failed; ``rebuilt``, ``levels`` and ``faults`` had nothing to judge, and ``record`` wrote the run's first row).

Patch
-----

``scripts/eco_patch.py`` found one changed endpoint (``res_data[47]``, a tie cell in the frozen engine) and fourteen new ones, the D and reset pins of seven new registers: ``cand_data_q[19]``, the two queue entries and two slot descriptors of bit 19 in ``u_ctrl``, ``u_decoder/first_bit`` and ``u_ctrl/res_data[47]``. It proved every other endpoint of the 5,347 unchanged::

    eco_patch: formal check proven after 1 rounds
    counts: cells_added 26, cells_removed 1, nets_added 26, nets_reused 12, endpoints_changed 1,
            endpoints_new 14, registers_new 7, connections 82

The stage buffered ``cand_data[19]`` and ``res_data[47]`` as the flow buffers every port, put each new register on the nearest clock leaf with fewer than eight sinks (at most 78 um away), and appended them to the nearest chain ends::

    eco: u_ctrl\/queue\[1\]\[19\]_reg stitched into chain 0 after u_dematch\/u_response_walk\/group_remaining_ahead\[5\]_reg, 49.9 um on
    eco: u_decoder\/first_bit_reg stitched into chain 3 after cand_data_q\[19\]_reg, 608.2 um on
    scan: chain 0 on clk_core, 368 flops
    scan: chain 3 on clk_core, 365 flops

All seven new registers are stitched: chain 0 takes five and chain 3 two, so the engine's chains hold 361 to 368 flops. The incremental route ended with no violation, and no antenna repair was needed.

Before and after
----------------

Figures from sign-off, ``engine-signoff-2`` (frozen) against ``engine-eco-1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - Late change
   * - Placed cells
     - 22,998
     - 23,038
   * - Cell area (um2)
     - 366,249
     - 367,001
   * - Utilization of the core (cells and macros)
     - 50.65%
     - 50.71%
   * - Cells added, removed, resized, moved (frozen check)
     - 
     - 36, 1, 0, 0
   * - Nets rerouted (frozen check)
     - 
     - 105
   * - Wire length (um)
     - 1,122,307
     - 1,129,240
   * - Setup, ``func``, slow / fast (ns)
     - +0.257 / +1.814
     - +0.070 / +1.813
   * - Hold, ``func``, slow / fast (ns)
     - +0.228 / +0.107
     - +0.231 / +0.107
   * - Setup, ``shift``, slow / fast (ns)
     - +27.813 / +28.960
     - +27.811 / +28.959
   * - Hold, ``shift``, slow / fast (ns)
     - +0.360 / +0.107
     - +0.359 / +0.107
   * - Workload power (mW)
     - 41.71
     - 41.79
   * - Static IR drop, VSS / VDD
     - 0.100% / 0.068%
     - 0.100% / 0.069%
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - Flow time (s, all stages as last run)
     - 1,002
     - 781
   * - Sign-off time (s, sum of checks, 6 threads)
     - 2,779
     - 3,382

TNS is 0 wherever the slack is positive. The setup slack at slow fell from +0.257 to +0.070 ns on a branch-metric path (``u_candidate_buffer/read_data[22]_reg`` to ``u_decoder/u_bmu/branch_metric[53]_reg``) that the ECO does not touch. Its wires were rerouted around the new cells' nets, which the detailed router may do to neighbours. Earlier builds of the same patch, with the new cells placed differently, kept +0.256 ns. The margin is positive and was left as it is.

The [frozen] table of ``signoff/hutt_engine_eco.toml`` lists the removed tie cell and the seven new clock sinks by name. Ports, pins, pin order, outline, placement and the rest of the clock tree are unchanged, so the top takes the ECO engine's views in place of the frozen ones.

Sign-off on the timestamp-free GDS (engine-eco-2)
-------------------------------------------------

``engine-eco-1``'s proof named a GDS whose header carried the time it was written, so the engine's late change, rebuilt with equal databases, streamed other bytes, and the top's LVS stopped on the macro. With ``flow/lib/stream.py`` writing no timestamps, ``make eco-engine`` (nothing to rebuild but the stream) gave ``6_final.gds`` with SHA-256 ``b38d30a9…``, and ``signoff run signoff/hutt_engine_eco.toml -j 4 --record`` gave SIGNOFF PASS again (``engine-eco-2``): 30 checks passed, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge; ``6_final.odb`` is ``8ec897c8…`` as before. Setup +0.0696 ns at slow and hold +0.1074 ns at fast in ``func``, DRC and LVS clean, the other figures as in the table above. The checks took 7,896 s of check time in all (4 at a time, beside scratch runs of the top).

Fanout buffers on a diode-loaded net (engine-eco-3)
---------------------------------------------------

Flat timing across both late-change levels (``scripts/flat_timing.py`` on the sign-off outputs of ``engine-eco-2`` and ``top-eco-29``) failed: setup -0.112 ns at slow inside each of the four engines, on the branch-metric path ``u_candidate_buffer/read_data[22]`` to ``u_decoder/u_bmu/branch_metric[53]``. The engine's own flow extraction gives the same -0.112 ns (sign-off's own timing of the engine gave +0.070 ns, see the sign-off of ``top-eco-29`` for the same gap at the top). Against the frozen engine (+0.519 ns on that path on the flow's extraction), the late change had put ``fanout2810`` (``sg13g2_buf_2``) between the register and eight of its loads, 0.63 ns. The late change adds no load to that net: it carries eight loads and four antenna diodes, which the frozen flow's antenna repair put there after its last ``repair_design``. The frozen timing stage, run on the late change, calls ``repair_design``, which counts the diodes as loads (12 against the limit of 8; sign-off leaves diodes aside) and split the net behind two fanout buffers; the other two of its five fanout repairs were of the same kind.

The engine's late change now has a timing stage of its own (``flow/hutt_engine/eco_timing.tcl``): the frozen one, with every net that is over the fanout limit only by its diodes held dont-touch while ``repair_design`` runs (three nets). ``make eco-engine`` (``engine-eco-3``, flow of the commit that records it): ``5_1_change`` as before, ``6_final`` setup +0.160 ns at slow and hold +0.087 ns at fast in ``func`` on the flow's extraction (``engine-eco-2``: -0.112 ns and +0.087 ns).

``signoff run signoff/hutt_engine_eco.toml -j 3 --record`` gave SIGNOFF PASS (30 checks passed; ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge, ``record`` writing the run's row): 32 cells added, 1 removed, none resized or moved, 97 nets rerouted; setup +0.257 ns at slow (the frozen engine's +0.257 ns) and hold +0.107 ns at fast in ``func``; ``shift`` +27.811 ns and +0.107 ns; 366,968 um2 of cells (50.71% of the core), 1,128,300 um of wire, 41.78 mW on the workload, IR drop 0.10%, DRC and LVS clean; GDS SHA-256 ``0f6aff1f…``. In this build (the patch's sweep now in name order) the seven new registers are stitched into chains 0 and 1 (366 and 367 flops; the six chains hold 361 to 367), and the scan shift check passes through all six on its netlist. The checks took 8,613 s of check time in all, three at a time beside the frozen levels' sign-off runs and the top's build.

What went wrong on the way
--------------------------

- The first build started the global router's incremental mode after the edits. The router kept the old guides of the changed nets, and the detailed router left 279 Metal5 shorts after 50 iterations, across the supply stripes. Started ahead of the edits, it converged in four iterations.
- The first stitch moved the scan port onto the last new register's output and left the old port buffer driving the first new register. Sign-off's structure check saw ``scan_out[5]`` driven twice, and the fight made equivalence and gate-level simulation fail on ``first_bit`` and ``res_data[47]``. The stitch now goes between the chain's last flop and the port's own buffer.
- ``res_data[47]`` reached its port straight from the new register, which ``electrical:port_buffers`` fails. The stage now buffers every port that the patch joins to logic.
- A new register on the leaf of a related but distant register was 0.5 ns late against the mean arrival of the port registers, and the timing ECO then rehung 46 frozen clock pins. New registers now take the nearest leaf with room.
