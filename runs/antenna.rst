Antennas on the GDS
===================

Sign-off judges antennas by ``check_antennas`` on the routed database, which sees an SRAM or an engine only as its abstract states it: no metal and no gate inside, and a diode or driver counted wherever any metal joins it. Counted on the whole GDS, with the macros' metal and gates and a diode or driver counted only from the metal that joins it, the second base and the revision engine broke the rule. This record gives the count, the diode stage that mends both layouts and the runs after it. Every run below was made in the working build at 8 threads, on commits of this job.

The count
---------

``scripts/antenna_strict.py`` writes a copy of the kit's antenna deck at run time with three edits, as the sign-off guidance for this kit gives them: the diode flag of the last step is dropped, each metal's ratio is evaluated with the diffusion (``diode`` in the deck: any source, drain or diode region) beside it, and a metal's ratio counts as 0 only where a diffusion of over 0.16 um2 is already joined through that metal or a lower one. Ratios add up the layers, so a ratio that a lower metal reached before a diode joins stays. The check runs the copy in KLayout on a GDS and its top cell, reads the report, and fails on any cumulative metal ratio over 220 (the limit of 200 and a tenth, which the guidance lets stand) and on any item that it can't read; items between 200 and 220 are printed. It takes about 5 minutes on an engine and 20 to 25 minutes on a top, single-threaded.

Its selftest (in ``make test``) writes two small layouts: a gate whose only wire is a 150 um Metal1 plate, and the same gate with a diode that only Metal2 joins to the plate. The check fails both at 460.6, and the kit's unedited deck passes the second, so the edits are what tells them apart.

Before
------

The layouts as release 1.2 and the last sign-off runs left them, rebuilt from a clean build folder (``diodes-before-1``): the revision engine streamed from ``5_4_headroom`` (its last routed stage then) and the second base from ``5_2_resets`` with that engine. The rebuild repeats ``bd2-route-6``: setup +0.182 ns and hold +0.051 ns at the last routed stage, the mend's patch 8 cells added and 6 removed. Worst ratio of each gate, in um from the cell's origin:

.. list-table::
   :header-rows: 1

   * - Design
     - Gate
     - Ratio (layer where it peaks)
     - Verdict
   * - revision engine
     - inside ``u_candidate_buffer/u_macro``, at 516.2, 364.8
     - 220.2 (Metal3), 234.3 (Metal4)
     - fail
   * - revision engine
     - inside ``u_decoder/u_survivor_high/u_macro``, at 281.1, 600.8
     - 207.7 (Metal4)
     - within a tenth
   * - revision engine
     - ``hold2632/A`` (net ``net73``, from the input buffer ``input73``), at 480.6, 110.2
     - 202.6 (Metal4)
     - within a tenth
   * - second base
     - inside ``u_engine_3`` at 3954.9, 1195.1, on the net of its pin ``scan_in[4]`` (``net248``) by the fault report
     - 2216.6 (Metal4)
     - fail
   * - second base
     - inside ``u_engine_2`` at 2664.1, 1202.6, on the net of its pin ``cand_data[7]`` by the fault report
     - 989.1 (Metal3)
     - fail
   * - second base
     - inside a soft-buffer memory at 2466.2, 489.3, ``u_soft_buffer/u_bank_1_sram_2`` pin ``A_ADDR[6]`` (``net3756``) by the fault report
     - 222.7 (Metal3)
     - fail
   * - second base
     - at 3092.7, 522.9
     - 203.2 (Metal5)
     - within a tenth
   * - second base
     - ``u_fetch/response_data[10]_reg``, at 729.3, 1036.4
     - 200.1 (Metal2)
     - within a tenth

The engine's items count once for all four placements. The fault report's figures (2223, 992, 224 and, for the engine, 236) lie within 1% of these; the pin names come from it, and the gates' places match them. On the routed database, the nets of the two engine pins had diodes from the flow's step before global routing, but 29.8 and 38.8 um from their pins (the step puts each diode in front of its pin, outside the halo, and legalization had moved them), and the memory's address net had none. On the frozen engine and the late change's engine (layouts unchanged by this job), the count passes with 4 gate shapes at up to 212.9 (``diodes-strict-1``).

The diode stage
---------------

``flow/lib/diodes.tcl`` runs on the last routed database as an ECO (``flow/README.rst``, Routing). It lists every signal input pin of a memory or an engine and every gate of the level that an engine output drives, leaving out clock nets and nets driven by a tie cell, and gives each pin whose net has no diode within 22 um (10 um for a gate) a new ``sg13g2_antennanp`` in front of it. The new diodes are legalized with every other cell locked, the wires of their nets are removed and routed anew, and the antennas that ``check_antennas`` then finds are repaired in up to six rounds. The stage fails on a router violation, an antenna left, or a listed pin with no diode on its net.

The second base's layout stages read the revision's views from before its diodes (``build/hutt_engine_lp/layout_views``), so that its layout is the one that was signed off; the diode stage and every later one read the revision's final views. The diodes changed the revision's Liberty (area and some arcs by about 1 ps) but not its abstract.

.. list-table::
   :header-rows: 1

   * - 
     - Revision engine, ``5_5_diodes`` (``diodes-lp-1``, ``diodes-lp-2``)
     - Second base, ``5_3_diodes`` (``diodes-bd2-1``)
   * - Pins listed
     - 181 memory inputs
     - 324 engine inputs, 268 gates after engine outputs, 472 memory inputs
   * - Without a diode within reach
     - 179
     - 129, 90 and 472
   * - Diodes added
     - 179, the farthest 32.6 um from its pin, 42 beyond 22 um
     - 691, the farthest 45.1 um from its pin, 341 beyond their reach; 34 more in six rounds of antenna repair
   * - Nets routed again
     - 149, 0 violations, no antenna left
     - 685, 0 violations; 3 nets over the limit after the first route, none after the sixth round (three rounds at a margin of 10 left 2)
   * - Run time
     - 160 s
     - 1,472 s
   * - Headroom after it
     - ``5_6_headroom``: the read-data net of ``u_candidate_buffer/u_macro/B_DOUT[5]``, which the stage did not change, stood at 98.8% of its load limit on the stage's extraction, over the project's own bound of 98% (``limit_ratios``), and got a buffer; worst 92.0% after (``diodes-lp-2``)
     - ``diodes-bd2-1`` (the diode stage alone) failed sign-off's slew limits on 18 memory data pins, up to 1.345 ns against 0.595 ns at slow, since their nets were routed anew. ``5_4_headroom`` buffered them (worst slew 90.7% of a limit after) and ended at +0.169 ns setup and +0.049 ns hold on its extraction; ``5_5_headroom``, on that extraction, repaired hold to +0.067 ns (``diodes-bd2-2``)

After
-----

.. list-table::
   :header-rows: 1

   * - Design
     - Strict count (``diodes-strict-1``)
     - Worst gates
   * - revision engine (``diodes-lp-2``)
     - PASS, 2 gate shapes within a tenth
     - ``hold2632/A``, 202.6
   * - subsystem with the revision (assembled with ``diodes-lp-2``)
     - PASS, 4 gate shapes within a tenth
     - a gate inside a soft-buffer memory, 206.1; the engine's ``hold2632/A``, 202.6
   * - second base (``diodes-bd2-2``)
     - PASS, 6 gate shapes within a tenth
     - a gate inside ``u_soft_buffer/u_bank_1_sram_3``, 202.7 (Metal3); the engine's ``hold2632/A``, 202.6; ``u_fetch/response_data[10]_reg``, 200.1
   * - frozen and late-change engines (unchanged)
     - PASS, 4 gate shapes within a tenth
     - 212.9

The frozen and late-change tops were not counted on their mended layouts in this job. ``hold2632/A`` and ``u_fetch/response_data[10]_reg`` are standard-cell inputs on nets that a standard cell drives, at no macro pin; they stood in the layouts before too.

Sign-off
--------

Each under the release bars, in the working build:

- ``diodes-lp-signoff-1`` (the revision with the diode stage alone): SIGNOFF PASS, 30 checks, setup +0.063282 ns, hold +0.050101 ns, 26.809 mW.
- ``diodes-lp-signoff-2`` (``diodes-lp-2``): SIGNOFF PASS, 30 checks, ``record`` 16 of 16, setup +0.063307 ns, hold +0.050112 ns, 26.81 mW, drop 0.059%. Against ``lp-signoff-2`` (+0.070 / +0.050 ns) setup lost 7 ps. Clock insertion against the late change's engine: registers +0.032 and +0.024 ns, memory clock pins -0.034 and +0.014 ns at slow and fast, within 0.05 ns (memory pins -0.019 and +0.026 ns before); the reset tree passes.
- ``diodes-lp-top-signoff-1`` (the subsystem assembled with ``diodes-lp-1``): SIGNOFF PASS, 32 checks, +0.061122 / +0.007985 ns, 170.36 mW. ``diodes-lp-top-signoff-2`` stopped in error in DRC and LVS, since the revision's sign-off folder was being rewritten beside it; ``diodes-lp-top-signoff-3`` (assembled with ``diodes-lp-2``): SIGNOFF PASS, 32 checks, +0.061122 / +0.007985 ns, 170.36 mW. The assembled DEF equals the mended late change's.
- ``diodes-bd2-signoff-1`` (``diodes-bd2-1``): SIGNOFF FAIL, electrical (the slew above).
- ``diodes-bd2-signoff-2`` (``diodes-bd2-2``): SIGNOFF PASS, 31 checks, ``record`` 18 of 18, setup +0.169111 ns, hold +0.066531 ns, 157.36 mW, drop 0.084%. Its clock means lie within 0.027 ns of ``hutt_bd_lp``'s at slow and fast and its reset trees pass; its LEF equals ``hutt_bd_lp``'s; its views lie more than 0.05 ns from ``hutt_bd_lp``'s on 783, 579 and 880 of 2,142 arcs at slow, fast and typical, a pending target.

The signoff/pending row ``*:antenna_strict`` (a ``tool:`` row, a key of the project's own) was in place in every run above, and the release bars took it.
