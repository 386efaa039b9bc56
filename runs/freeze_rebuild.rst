Rebuild on the frozen RTL
=========================

Both levels were rebuilt from synthesis on the frozen RTL and the outlines of the freeze (``make final-engine abstract-engine``, then ``make final-top``, 8 threads), and the engine was taken through whole sign-off runs.

Engine, first run at the new outline (``engine-route-2``)
----------------------------------------------------------

The placed netlist filled 48.0% of the 1,030 by 1,339 um die. The flow's final reports gave setup +0.062 ns at slow and hold +0.088 ns at fast. The whole sign-off run failed two checks::

    FAIL  clocks   slew/func/typ_1p20V_25C: 177.81 ps (at most 150), u_decoder/u_acs/decisions[42]_reg/CLK; 1 of 2176 pins over
    FAIL  record   synth_cells 20589, recorded as 19779; die_area_um2 1.3792e+06, recorded as 1.2793e+06; ...

The register sat directly on a level-6 tree net, 775 um from the buffer that drives it, next to a leaf buffer of that net. The tree builder had connected the lone sink to the branch. The flow now gives every register or gate more than 150 um from its clock driver a ``sg13g2_buf_4`` of its own after the tree (8 in the engine, 10 at the top). The ``record`` miss follows from the new outline and the flat-vector dematch (20,589 cells after synthesis, against 19,779).

Top with the new RTL (``top-route-2``)
--------------------------------------

This run used the engine views of ``engine-route-2`` and the flow before the fixes below. Global routing had no overflow. The fill-bank, decode-bank and ``rpt_tready`` misses of the first top run were gone, but the final reports gave setup -1.216 ns (TNS -6.795 ns) at slow, all on the validator::

    u_validator/queue_priority[0]_reg/Q -> _14531_/Y (sg13g2_a221oi_1) 5.396
      rebuffer3648 ... rebuffer3592 (27 buffers in series, 0.003 to 0.016 pF each)   8.679
      _17475_/Y (sg13g2_a221oi_1) on 0.131 pF, slew 2.56 ns                     10.717
    u_validator/power_result[8]_reg/D                                              11.198   slack -1.216

The chain was built by the setup repair after the tree. The flow now removes every chain of four or more ``rebuffer`` cells after each setup repair and repairs again by sizing alone. A trial tree on the same placement removed the chain and was left with -0.45 ns on the same paths, because the validator's result queues had spread under the four engines (x from 652 to 3,584 um) and its round-robin select then crossed 1,200 um to the power registers. The validator's registers are now held in a 900 by 200 um band in the middle of the strip.

Engine with the fixes (``engine-route-3``)
------------------------------------------

The tree step buffered 8 distant sinks and removed one chain of 5 buffers. Final reports: setup +0.160 ns at slow, hold +0.088 ns at fast, 0 antenna violations after the ECO stage. The whole sign-off run passed every check but ``record``::

    PASS  slack, clocks, electrical, drc (574 s), lvs, routing, antenna, ir, power, rtl, equiv, gatesim, coverage, mutants, ...
    FAIL  record
    figures: setup_slack_ns=0.25721 hold_slack_ns=0.10747 power_mw=41.713 cell_area_um2=3.6625e+05 wire_length_um=1.1223e+06

A run with ``--record`` followed (``engine-signoff-2``) and renewed ``runs/signoff.csv``::

    figures: setup_slack_ns=0.25721 hold_slack_ns=0.10747 power_mw=41.713 cell_area_um2=3.6625e+05 ...
    SIGNOFF PASS hutt_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Static IR drop was 0.10% on VSS and 0.068% on VDD, coverage 99.3% of lines and 98.6% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``engine-signoff-1`` (old outline)
     - ``engine-route-3``
   * - Die
     - 992 by 1,289.6 um
     - 1,030 by 1,339 um
   * - Setup slack, slow, ``func``
     - +0.303 ns
     - +0.257 ns
   * - Hold slack, worst corner
     - +0.087 ns
     - +0.107 ns
   * - Clock-pin slew misses
     - 0
     - 0 (1 in ``engine-route-2``)
   * - Cells after synthesis
     - 19,779
     - 20,589
   * - Power on the workload
     - 40.8 mW
     - 41.7 mW

Top with the fixes
------------------

The top's rebuild on ``engine-route-3`` was still in global routing, in its extra iterations against overflow, when this record was written. After the tree, 10 distant sinks were buffered and 4 chains (47 buffers, the longest 20) were removed, and setup at the end of the tree step was -0.67 ns with estimated wires. Its routed figures and its sign-off run are not yet measured.
