Release 1.1: one library revision from synthesis to sign-off
============================================================

Release 1.0.1 was signed off on other cell views than it was built on. Sign-off's configurations named no corner, so sign-off timed with its default views, the flow scripts' platform copy of the standard cells (revision 0.1.3), while synthesis, the flow, the timing views and flat timing read the kit's own views (revision 0.1.4), whose input pins carry a capacitance range (``runs/release_1_0_1.rst``). On the kit's views the top late change failed ``electrical`` on one pin. Release 1.1 signs off all four configurations on the kit's views. The frozen engine, the frozen top and the engine late change keep their released layouts. The top late change was rebuilt from its committed scripts (``top-eco-34``) with two changes to its stages. The runs of this note are ``record-3``, ``top-eco-34`` and ``make-signoff-5``.

1. Sign-off's cell views
------------------------

``signoff/cell_views.toml`` names the kit's standard-cell views under ``[[corner]]``: ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each ``lib`` taken from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`` and not copied. All four configurations include it. The locked limits did not change. ``flow/README.rst`` (Cell views) lists every step of the project that reads cell views and the revision that each reads: all read 0.1.4. Sign-off's gate-level simulation and equivalence name no Liberty file in their command lines. The Boolean functions of the cells are equal in both revisions, once ``!X`` is written as ``X'``.

Sign-off's own timing script of each configuration (``timing/func/slow_1p08V_125C/sta.tcl`` in its output folder; ``record-3``) reads:

.. code-block:: text

    hutt_engine      set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...
    hutt_engine_eco  set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...
    hutt_bd          set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...
    hutt_bd_eco      set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...
    that file:       revision : "$Revision: 0.1.4 $";

The fast and typical timing scripts and the power script (typical) of every configuration name the kit's views of their corners too. ``make signoff`` now checks this itself (``scripts/check_cell_views.py``). It reads the Liberty list of every timing and power script of the four runs and fails unless the standard-cell view is the kit's own at revision 0.1.4. On release 1.0.1's sign-off outputs it failed, as it should, with ``/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib has revision 0.1.3, not 0.1.4`` and 13 more such lines. Its self-test, a run that reads a 0.1.3 copy, runs in CI and is rejected.

The memories' views come from the kit too. Sign-off reads the two-port memory straight from the kit. It reads the single-port one from the flow scripts' platform copy, which it rewrites into a copy of its own, and that copy equals the kit's view byte for byte at all three corners. The only difference is one ``max_capacitance`` that the platform copy writes as a string.

2. The overloaded pin
---------------------

What each reading was
~~~~~~~~~~~~~~~~~~~~~

``_17808_/Y`` is a frozen ``sg13g2_nor2_2`` that drives one ``a221oi_1`` input 990 um away (net ``_08535_``, two pins). Its readings at the slow corner, on the same extraction (capacitance scaled by 1.12):

.. list-table::
   :header-rows: 1

   * - Layout and views
     - Wire
     - Pin ``_17809_/C1``
     - Total
   * - Frozen top, kit's views (flow and sign-off alike)
     - 296.392 fF
     - 2.316 to 3.092 fF
     - 299.485 fF (99.83%)
   * - Release 1.0.1 late change, sign-off's default views (0.1.3)
     - 296.956 fF
     - 2.767 fF (no range)
     - 299.7 fF
   * - Release 1.0.1 late change, kit's views (flow and sign-off alike)
     - 296.956 fF
     - 2.316 to 3.092 fF
     - 300.048 fF (100.02%)

The net and its wires are the frozen top's, unchanged in the late change (its DEF routing is identical). New wires of the late change beside it added 0.56 fF of coupling. The timer takes the high end of the pin's range for the limit check in the flow's OpenROAD sessions as in sign-off, so the flow read 300.048 fF as well. The 299.7 fF came from sign-off's default views, whose range is the single value 2.767 fF.

The flow did not act because every stage of the late change judged limits with ``report_check_types -violators`` (``overloaded_nets`` in ``flow/lib/eco_procs.tcl`` and the stages' drive reports). OpenSTA lists a violator only where the slack is less than zero by its fuzzy comparison, and with one side zero that comparison takes anything within 1e-15 in SI units as equal. For a capacitance that is 1 fF. The -0.048 fF slack therefore read as met. A session on the released layout printed the pin with ``-verbose`` as ``Slack -0.000048 (VIOLATED)``, and left it out of the ``-violators`` list that the stages parse. No stage kept a margin either. The frozen flow's last design-rule repair ran at global route with estimated wires and a 25% margin, and left this net at 99.83% after extraction, and nothing after routing looked again.

The fix
~~~~~~~

The top late change has a last routed stage, ``5_4_headroom`` (``flow/hutt_bd/eco_headroom.tcl``), on the restore's routed database and its extraction at the slow, fast and typical corners. It reads every pin's capacitance and slew against its limit from the full list of ``report_check_types``, without ``-violators``. It puts a ``sg13g2_buf_4`` beside the driver of each signal net with a pin over 97% of a limit. If setup still misses, it sizes the failing paths' cells, each frozen one in its place. It routes the changed nets anew and repairs their antennas, extracts, and fails if any pin, clock nets included, stays over 98% of a limit, or if setup or hold misses. So every driver of the late change keeps at least 2% of headroom on the extraction that sign-off reads, with the views that sign-off reads.

In ``top-eco-34`` the stage found six nets over 97%. Two of them were over their limits by more than the 1 fF band. The restore's last report had counted them (``eco: setup -0.046 ns, hold 0.008 ns, 2 overloaded nets``), but that stage only reports. Where they came from in this build was not traced. The stage also found one setup miss that the restore left. It had given the frozen ``fanout949`` its frozen ``sg13g2_buf_1`` back on a 0.1 ns margin on ``5_2_eco``'s extraction, and the path ``u_scheduler/summary_valid`` to ``u_report/queue_memory[2][14]`` then read -0.046 ns on the restore's own extraction.

.. code-block:: text

    headroom: start: worst capacitance 103.222% at u_report/rpt_tdata[28]_reg/Q (0.309667 of 0.300000)
    headroom: start: worst slew 102.621% at _17588_/A2 (2.573111 of 2.507400)
    headroom: u_report/rpt_tdata[28]_reg/Q capacitance at 103.222% of its limit, net net455
    headroom: _17588_/A2 slew at 102.621% of its limit, net _08328_
    headroom: _17587_/Y slew at 102.537% of its limit, net _08328_
    headroom: _17808_/Y capacitance at 100.020% of its limit, net _08535_
    headroom: u_soft_buffer/u_bank_1_sram_3/u_macro/A_DIN[42] slew at 99.910% of its limit, net net1613
    headroom: _17642_/Y capacitance at 99.104% of its limit, net _08380_
    headroom: u_report/rpt_tdata[53]_reg/Q capacitance at 99.036% of its limit, net net481
    headroom: 6 nets over 97.0% of a limit
    eco: cells 6 added, 0 removed, 2 resized, 0 moved, 6 reconnected        (fanout949 buf_1 to buf_2, _18495_ nor2_1 to nor2_2, in place)
    headroom: end: worst capacitance 95.558% at _17735_/Y (0.286673 of 0.300000)
    headroom: end: worst slew 92.418% at u_soft_buffer/u_bank_1_sram_2/u_macro/A_DIN[44] (0.550071 of 0.595200)
    eco: setup 0.061 ns, hold 0.008 ns, 0 overloaded nets, 0 slow clock pins, 0 late port registers
    headroom: every pin at or under 98.0% of its capacitance and slew limits

The first build of ``top-eco-34`` (the same stages without the setup sizing in ``5_4_headroom``) ended at setup -0.046 ns. The stage's sizing was added, and only ``5_4_headroom`` and what follows it ran again.

Worst ratios on the kit's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/limit_ratios.tcl`` times the inputs that each sign-off run read (its database, Liberty list and extraction from its ``sta.tcl``, its applied constraints from ``effective.sdc``) and lists every pin. The worst of all modes and corners in ``record-3`` (frozen engine, engine late change and frozen top) and in ``top-eco-34``'s sign-off run were all at the slow corner, equal in ``func`` and ``shift``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Worst capacitance
     - Worst slew
   * - Engine, frozen
     - 88.30%, ``u_candidate_buffer/u_macro/B_DOUT[0]`` (56.5 of 64 fF)
     - 99.76%, ``u_decoder/u_survivor_low/u_macro/A_DIN[18]`` (0.5938 of 0.5952 ns)
   * - Engine, late change
     - 83.29%, ``u_ctrl/res_data[22]_reg/Q`` (249.9 of 300 fF)
     - 99.76%, ``u_decoder/u_survivor_low/u_macro/A_DIN[18]`` (0.5938 of 0.5952 ns)
   * - Top, frozen
     - 99.83%, ``_17808_/Y`` (299.5 of 300 fF)
     - 99.91%, ``u_soft_buffer/u_bank_1_sram_3/u_macro/A_DIN[42]`` (0.5947 of 0.5952 ns)
   * - Top, late change (``top-eco-34``)
     - 95.56%, ``_17735_/Y`` (286.7 of 300 fF)
     - 92.42%, ``u_soft_buffer/u_bank_1_sram_2/u_macro/A_DIN[44]`` (0.5501 of 0.5952 ns)

The three configurations whose layouts this release keeps pass, but with little headroom at the pins above: 0.24% of slew in both engines and 0.09% of slew and 0.17% of capacitance in the frozen top. These layouts may not change in this release, and the README lists them among the known weaknesses.

Goals of the late change
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hutt_bd_eco.toml -j 8 --record`` on ``top-eco-34`` (the working build, commit ``64ebd6d``) gave SIGNOFF PASS, 32 checks, with the kit's extra DRC rules included (3,649 s) and ``faults`` and ``record`` not applicable. Against release 1.0.1's ``top-eco-33``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ``top-eco-33`` (release 1.0.1)
     - ``top-eco-34``
   * - Cells added
     - at most 2,500
     - 2,122
     - 2,017
   * - Cells removed
     - at most 300
     - 144
     - 144
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - at most 3,000
     - 2,980
     - 2,849
   * - Outline, ports, pin places and order
     - unchanged
     - unchanged
     - unchanged (``frozen``: 7 of 7 items)
   * - Flat timing, setup at slow and hold at fast, ``func``
     - met
     - +0.009 and +0.022 ns
     - +0.061 and +0.008 ns
   * - Flat timing, ``shift``
     - met
     - +0.510 ns at slow, +0.022 ns hold at fast
     - +0.517 ns at slow, +0.008 ns hold at fast
   * - Sign-off setup and hold (its own views)
     - slack at least 0
     - +0.190 and +0.042 ns (0.1.3)
     - +0.061 and +0.008 ns (0.1.4)

Frozen cells resized in place: 23 (27 in ``top-eco-33``). The restore gave 149 of 170 resized frozen cells their frozen size back, and all 51 frozen cells with swapped pins their frozen nets. Placed cells: 29,112; cell area 649,022 um2; wire 4,473,379 um; IR drop 0.125%; workload power 232.40 mW. Flat timing is ``scripts/flat_timing.py`` on this sign-off run's outputs and the engine late change's ``record-3`` outputs, with the top level's reference pins (``build/flat/eco34``). ``scripts/eco_net_changes.py`` counts 2,850 nets: 2,017 new, 144 removed, 395 frozen with new pins, 42 on resized cells and 252 untouched but routed anew.

Hold is now the thin side: +0.008 ns at fast from ``u_report/queue_memory[7][15]_reg`` to ``u_scheduler/reports[15]_reg``, the frozen register that the routed timing stage clocks through a later capture buffer of its own. ``5_2_eco``'s hold repair, with a 0.03 ns margin and a 0.03 ns setup margin, left it at +0.006 ns. Why repair stopped short there was not traced.

3. The tie-off buffers
----------------------

``flow/hutt_bd/eco_place.tcl`` buffers each net that enters the copied power chain from outside at the middle of its loads in the chain. The patch gives each new register's ``RESET_B`` a tie cell of its own. The tie cell was first placed at the register's first place, outside the chain's region, so 109 tie nets entered the chain and each got a ``sg13g2_buf_4``. Now a net from a tie cell is not buffered. Its tie cell moves to its register, and the legalizer puts it on the nearest free sites, as the frozen top ties each ``RESET_B`` through a tie cell of its own beside the register (the script prints ``eco: 109 tie cells moved to their loads in the chain``, and 29 other nets are still buffered). In ``top-eco-34``'s netlist no tie net drives a buffer. All 148 new tie cells drive one ``RESET_B`` each, at a median of 9.8 um from it (at most 85.9 um), against 10.5 um for the frozen top's own tie cells. Every goal holds (see the goals above).

4. The specification
--------------------

The specification's undefined substitutions ``|v(s, i)|`` (section Scoring, the magnitude sum) and ``|C|`` (the width table) are now inline literals. ``make test`` has a step ``docs`` (``scripts/check_docs.py``) that renders every committed ``.rst`` to HTML with docutils and fails on any message at warning level or above. Before the correction it failed on the repository as it stood:

.. code-block:: text

    docs: doc/specification.rst:255: (ERROR/3) Undefined substitution referenced: "v(s, i)".
    docs: doc/specification.rst:362: (ERROR/3) Undefined substitution referenced: "C".
    docs: runs/eco_top.rst:203: (WARNING/2) Title underline too short.
    docs: FAIL, 8 message lines at warning level or above

The short title underline in ``runs/eco_top.rst`` was corrected too. The step ``docs_fails`` renders a file with an undefined substitution, and that file must be rejected. ``docutils`` joins ``requirements.txt``.

5. The record (record-3)
------------------------

Each configuration ran ``signoff run ... --record`` with the kit's views, without the release bars, so the kit's extra DRC rules ran too. The engines and the frozen top ran on release 1.0.1's build (``make-signoff-4``'s layouts, byte for byte release 1.0's), each from a checkout of commit ``ac235b3``: the engines side by side (-j 3 each, about 16 minutes), then the frozen top (-j 6, 70 minutes). The top late change ran on ``top-eco-34`` (-j 8, 61 minutes, commit ``64ebd6d``). All four gave SIGNOFF PASS: frozen engine 29 checks, engine late change 30, frozen top 30, top late change 32, with ``record`` (and ``frozen`` and ``rebuilt`` at the frozen levels) not applicable. ``runs/signoff.csv`` now holds their figures. Every figure that moved against ``record-2``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Figure
     - ``record-2``
     - ``record-3``
     - Reason
   * - Engine, frozen
     - setup_slack_ns
     - 0.257208
     - 0.160443
     - the kit's views: every input pin's capacitance at the high end of its range on late paths (``runs/release_1_0_1.rst``)
   * - Engine, frozen
     - hold_slack_ns
     - 0.107467
     - 0.087495
     - the kit's views: the low end on early paths, at fast
   * - Engine, frozen
     - power_mw
     - 41.7126
     - 42.2104
     - the kit's typical view (which of its values raise the figure was not traced)
   * - Engine, late change
     - setup_slack_ns
     - 0.256838
     - 0.16004
     - as the frozen engine
   * - Engine, late change
     - hold_slack_ns
     - 0.107409
     - 0.08747
     - as the frozen engine
   * - Engine, late change
     - power_mw
     - 41.7839
     - 42.2822
     - as the frozen engine
   * - Top, frozen
     - setup_slack_ns
     - 0.192749
     - 0.055533
     - the kit's views; the worst path is now the flow's (+0.056 ns in the flow and in flat timing)
   * - Top, frozen
     - hold_slack_ns
     - 0.068229
     - 0.0503
     - the kit's views, at fast
   * - Top, frozen
     - power_mw
     - 227.615
     - 230.019
     - the kit's typical view, in the top's cells and in the engines' figures
   * - Top, late change
     - setup_slack_ns
     - 0.189525
     - 0.061092
     - the kit's views, and the rebuilt layout (``top-eco-34``), where the restore and the headroom stage closed at +0.061 ns on the flow's extraction
   * - Top, late change
     - hold_slack_ns
     - 0.042051
     - 0.007889
     - the kit's views, and the rebuilt layout: ``u_report/queue_memory[7][15]`` to ``u_scheduler/reports[15]`` at fast
   * - Top, late change
     - power_mw
     - 230.048
     - 232.398
     - the kit's typical view, and the rebuilt layout
   * - Top, late change
     - cell_area_um2
     - 650526
     - 649022
     - the rebuilt layout: 109 ``sg13g2_buf_4`` fewer on the tie nets, six buffers and two upsized cells of the headroom stage, and the other differences of the rebuilt stages
   * - Top, late change
     - wire_length_um
     - 4.53737e+06
     - 4.47338e+06
     - the rebuilt layout, whose tie cells stand at their registers (in ``top-eco-33`` each of the 109 tie nets ran from the tie cell's first place to its buffer in the chain's region); the share of each change was not traced

All other figures are unchanged: the benches, the synthesized cell counts, the outlines and areas, the endpoints and exceptions, and every wire length but the late change's.

Integrators now budget against sign-off's figures. Sign-off, the flow, the timing views and flat timing read the same views, so sign-off's figures equal the flow's (the engine +0.160 against +0.160 ns, the frozen top +0.0555 against +0.056 ns, the late change +0.061 against +0.061 ns), and flat timing adds the paths across the levels. ``doc/integration.rst`` (Timing margins) says so, and the README's known weaknesses lose the gap between sign-off and the flow, the overloaded pin and the tie-off buffers.

6. Release run (make-signoff-5)
-------------------------------

``make-signoff-5`` is ``make signoff`` with ``THREADS=8 SIGNOFF_CORES=6 SIDE_CORES=5 SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``3f18d4a``, which holds items 1 to 5. The checkout was not moved during the run, and ``make handoff`` ran after it in the same checkout. It passed all 25 steps in 7,685 s, and ``runs/make_signoff.rst`` (Release 1.1) gives its steps, times and verdicts. All four configurations give SIGNOFF PASS under the release bars on the kit's views, with nothing pending: frozen engine 30 checks, engine late change 31, frozen top 31, top late change 33. ``lock``, ``record`` (against ``record-3``) and the new ``cell_views`` step passed. The frozen engine, the engine late change and the frozen top are release 1.0's layouts byte for byte. The top late change is ``top-eco-34`` byte for byte, and its generated [frozen] exceptions equal the committed ones. ``runs/eco_before_after.rst`` was generated again from this run. ``make handoff`` then passed in about 8 minutes. It collected the views of both levels of both designs, and the engine budgets (all four pass) and flat timing (both designs pass, with the figures above) were run again on them.
