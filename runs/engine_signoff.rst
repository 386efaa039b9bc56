Engine to GDS and sign-off
==========================

The engine was taken from its placed database through the clock tree, global and detailed routing, one ECO round on the routed database, fill, extraction and streaming, all by make (``make final-engine abstract-engine``), and then through a whole ``signoff run signoff/hutt_engine.toml``.

First routed run
----------------

The first sign-off run on the routed engine failed four checks::

    FAIL  slack        setup/func/slow_1p08V_125C -2.5448 ns, u_candidate_buffer/read_data[2]_reg/Q
                       to u_decoder/u_bmu/branch_metric[46]_reg/D; 40 of 4533 endpoints miss, by 33.93 ns in all
    FAIL  electrical   slew/func/slow_1p08V_125C 13 pins over; worst u_candidate_buffer/u_macro/A_ADDR[2]
                       0.7616 ns (at most 0.5952)
    FAIL  rtl          46 of 2247 registers' next states differ from the RTL: u_dematch.aligned_llr[1][0] ...
    ERROR record       runs/signoff.csv has no row for hutt_engine

The setup path showed its cause in the report: single-drive cells carried the branch-metric logic across the die, with loads of 155 to 183 fF and slews of 2.0 to 2.3 ns (``_25113_/Y (sg13g2_nor2b_1)`` 1.83 ns, ``_28559_/Y (sg13g2_xnor2_1)`` 2.00 ns). The candidate buffer's read register sits at the memory's pins on the south half, and the branch-metric registers sit by the add-compare-select array in the middle, so the repair at global route saw wires it had not seen at placement. The flow now repairs design rules and setup at global route with the routed wire estimates, and the ECO round after detailed routing repairs the rest without new buffers on unrouted nets. The candidate buffer's address slews were repaired in the same rounds.

The ``rtl`` miss was a naming fault, not a logic one. Synthesis had merged the dematch's unpacked lane array into two memory words of 24 bits (``aligned_llr[0][0..23]``), so the check paired each register with another lane's. The lane and bank registers are now packed arrays in the RTL, so both reads name them alike.

Signed-off run
--------------

The run on the rebuilt engine gave::

    PASS  slack        42 of 42 items passed
    PASS  rtl          7 of 7 items passed (1 of 7706 compare points rests on 20,000 random cycles)
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    figures: setup_slack_ns=0.3027 hold_slack_ns=0.087301 power_mw=40.784 cell_area_um2=3.5601e+05
    SIGNOFF PASS hutt_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed run
     - Signed-off run
   * - Setup slack, slow corner, ``func``
     - -2.545 ns
     - +0.303 ns
   * - Hold slack, worst corner
     - +0.103 ns
     - +0.087 ns
   * - Slew misses
     - 13 pins
     - 0
   * - Router violations, DRC, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop
     - 0.058%
     - 0.061%
   * - Power on the workload
     - 40.4 mW
     - 40.8 mW

The recorded figures are in ``runs/signoff.csv``. Density was not checked by the DRC run, and the SRAMs are black boxes to DRC and LVS, as the kit's views are.
