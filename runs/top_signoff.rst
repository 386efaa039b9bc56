Top to GDS and its first whole sign-off run
===========================================

The top was built by make from its placement to GDS (``make final-top``) with the views of the routed engine, then run through ``signoff run signoff/hutt_bd.toml``. The flow's own reports on the routed top gave, in ns::

    func   slow  setup_wns -0.405  hold_wns -0.039
    func   fast  setup_wns  1.611  hold_wns  0.019
    shift  slow  setup_wns  0.429  hold_wns -1.988
    shift  fast  setup_wns  1.611  hold_wns -0.922

The whole run failed five checks::

    FAIL  structure    constant_output: ahb_hrdata[26..31]; unread_input: ahb_htrans[0], ahb_hwdata[15], ahb_hwdata[26..31]
    FAIL  crossings    unlisted/func: 430 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over, worst 2.57 ns (at most 2.507);
                       capacitance/func/slow_1p08V_125C: 11 pins over, worst 380.4 fF (at most 300)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.22843 ns, u_ingress/fill_bank_reg/Q to
                       u_soft_buffer/memory_address[56]_reg/D; 5 of 11492 endpoints miss
                       hold/shift/slow_1p08V_125C: -1.925 ns, u_regs/settings_bus[313]_reg/Q to
                       u_regs/settings[313]_reg/D; 393 of 10984 endpoints miss

The structure and crossings misses were the configuration's. The reserved register bits (no field at bit 15 or above bit 25, and HTRANS[0], since NONSEQ and SEQ are served alike) are now listed with their reasons, and the register block's crossings are listed by scheme: the request, acknowledge, copy request and Gray counts as synchronizers, both resets into their synchronizers, and the settings bus as qualified by the synchronized request.

The shift-mode hold misses were all on the settings bus, whose crossing exception stood in the functional constraints only, so in shift mode the bus was timed as a same-period path between the two clocks. The shift constraints now carry the same bound. A run of the changed checks then gave::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.22843 ns; 5 of 11492 endpoints miss, by 0.4753 ns in all
    figures: setup_slack_ns=-0.22843 hold_slack_ns=0.006111

The remaining setup misses start at the fill-bank and decode-bank selects (``u_ingress/fill_bank_reg``, ``u_scheduler/decode_bank_reg``), each of which fans out across the strip to both banks' SRAM inputs and to the fetch network. They and the slew and capacitance misses are for an ECO round on the routed top, and stand in ``signoff/pending``. The same run also gave::

    FAIL  clocks       slew/func/typ_1p20V_25C: 213.56 ps (at most 150), u_capture_pipe/stage1_valid_reg/CLK; 1 of 5353 pins over
    ERROR lvs          inside/hutt_engine: nothing shows that this macro is clean
    PASS  gatesim      22 of 22 items passed
    PASS  rtl, ir, antenna, macros, bench, mutants, coverage, equiv, routing, grid

The LVS error came from the order of the runs: the engine's GDS was streamed again at 08:23 and its sign-off on that GDS passed only after the top's LVS had looked for it. The clock-pin slew is at the capture bus's first stage, which stands alone a third of the way along the strip. A rerun of ``lvs`` alone then passed, with the engine taken as clean from its own passing run. The DRC and ``levels`` checks had not finished when this record was written.
