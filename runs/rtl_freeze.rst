RTL freeze
==========

The RTL is frozen at commit ``fa69f1e`` ("Count sent reports one cycle after the handshake"). From there on, an RTL change needs a reason from a report, a review or a failing test, and the reason goes into its commit message and into this folder.

Last changes before the freeze
------------------------------

Each change came from a timing report of the top and was checked by the top bench (15 of 15 items, subframe cycles 76,659 and decodes 1,320, the same as before).

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The soft buffer registers the write request (valid, bank, beat, data) before the memory input registers.
     - First whole sign-off run of the top: setup -0.228 ns from ``u_ingress/fill_bank_reg`` through the fill bank's state and the write request to ``u_soft_buffer/memory_address[56]_reg``, with single-drive cells on 130 fF.
   * - Each memory pair selects its read data with a copy of the decode bank of its own, which follows the scheduler's register while the pair is idle.
     - Same run: setup -0.159 ns from ``u_scheduler/decode_bank_reg`` through a fanout tree of 2.5 ns, a ``sg13g2_mux2_1`` on 280 fF and a ``sg13g2_mux4_1`` on 340 fF to ``u_fetch/selected_data[0]_reg``, and the capacitance misses of up to 380 fF on the same multiplexers.
   * - The report queue counts sent words from a registered flag, one cycle after the handshake.
     - Global route of the top: setup -0.37 ns from ``rpt_tready`` to ``u_report/reports_gray`` and ``subframes_gray``.

The second change was first written as four equal copies, and synthesis merged them into one register in spite of a ``keep`` attribute. The idle condition makes each copy a register of its own.

Outlines at the freeze
----------------------

The engine's die was sized so that the placed netlist of the frozen RTL fills 48% of the core at 1 to 1.3.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core area (mm2)
     - Placed utilization
   * - ``hutt_engine``
     - 1,030 by 1,339
     - 994.7 by 1,303.7
     - 1.297
     - 48.0% (cells and memories)
   * - ``hutt_bd``
     - 4,312 by 2,536 (1.70 to 1)
     - 4,276.7 by 2,500.7
     - 10.695
     - not yet measured at this outline

The top's channels stay at 48 um. Both levels are being rebuilt on these outlines, and their sign-off runs at the freeze are recorded in the runs table once they finish.
