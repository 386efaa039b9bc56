Hutt-BD integration notes
=========================

Hutt-BD is delivered as a hardened block ``hutt_bd`` of 4,312 by 2,536 um that contains four copies of the hardened engine ``hutt_engine``. ``make handoff`` builds the views of both levels and collects them in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hutt_bd.gds``, ``hutt_engine.gds``
     - Layout, the top with the engine's layout merged in
   * - ``hutt_bd.lef``, ``hutt_engine.lef``
     - Abstracts with pins and obstructions
   * - ``hutt_bd_slow.lib``, ``_typ.lib``, ``_fast.lib`` (and the engine's)
     - Timing views, each written from the routed database at one corner, from constraints without a driving cell
   * - ``hutt_bd.v``, ``hutt_engine.v``
     - Final netlists, scan included
   * - ``*_slow.spef``, ``*_fast.spef``
     - Extracted parasitics with the maximum and minimum RC
   * - ``*_func.sdc``, ``*_shift.sdc``
     - Constraints of the functional and scan-shift modes. They source the port-budget helper of the sign-off installation, ``/opt/signoff/sdc.tcl``.

Placement and pins
------------------

The LLR stream and the capture-bus inputs are on the west edge, the capture-bus outputs on the east edge, the reports on the north edge above the middle channel, and the AHB-Lite port, clocks, resets and scan pins on the south edge. The engines claim Metal5 and TopMetal1 over their area, so nothing of the chip may be routed across the top's north part above TopMetal1 except its supply on TopMetal2. The top's supply pins are its TopMetal2 straps.

Clocks and resets
-----------------

``clk_core`` (133 MHz) and ``clk_fabric`` (100 MHz) are asynchronous. The port budgets are counted from the mean clock arrival at the port registers, so the chip's tree must balance the insertion delay that the timing views give for ``clk_core`` and ``clk_fabric``. ``rst_core_n`` may be asserted and released at any time, because it is synchronized inside, and must stay low for 4 ``clk_core`` cycles. ``ahb_hresetn`` must be released synchronously to ``clk_fabric`` and stay low for 3 ``clk_fabric`` cycles. In scan shift, hold ``test_se`` and ``test_mode`` at 1 and run both clocks at 25 MHz.

Software
--------

The registers and words are specified in the interface document (Hutt-BD interface). A consumer of the reports must merge the lower-level copies of one DCI by RNTI, size, level and start CCE, and must discard the reports that an aborted summary word closes.
