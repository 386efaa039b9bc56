Hand-off questions after release 1.0
====================================

Release 1.0 left four questions that chip integration would ask. They concern which register the flat analysis refers the port budgets to, why sign-off reads setup better than the flow, whether the record holds the released figures, and how the resets are distributed. Each was traced on release 1.0's layouts (``make-signoff-3``'s build, the same layouts that every later clean checkout rebuilt). Nothing of the frozen design or of the late change's databases was changed.

Flat timing's clock reference (flat-ref-1)
------------------------------------------

The constraints of both levels refer every port budget to the register whose clock arrives nearest the mean arrival (``at_mean_arrival`` of the sign-off installation's SDC helper). The helper leaves out the instances of every block master that the database holds, and it finds them only in an OpenROAD session:

.. code-block:: tcl

    proc macros {} {
        if {[info commands ::ord::get_db] eq ""} { return {} }

The flow (``flow/lib/report.tcl``) and sign-off time the top in OpenROAD with the database loaded, so the engines and the memories are macros and only the top's own registers enter the mean. ``scripts/flat_timing.py`` timed the linked netlists in ``sta``, without a database, so the helper found no macro, and the mean took in the registers of the four engines and the clock pins of the memories as well. Sessions on the late change's layouts at the slow corner in ``func`` printed the registers behind each mean:

.. code-block:: text

    flow, OpenROAD:  probe macros: RM_IHPSG13_1P_256x48_c2_bm_bist hutt_engine
                     probe clk_core: 4644 register clock pins, mean 3.280814039889258
    flat, sta:       probe clk_core top: 4644 pins, mean 3.270
                     probe clk_core engine: 8732 pins, mean 3.052
                     probe clk_core sram: 32 pins, mean 2.297
                     probe clk_core overall mean 3.1260735642864517
                     probe chosen clk_core,u_regs/settings[59]_reg/CLK

Sign-off's applied constraints (``timing/func/slow_1p08V_125C/effective.sdc``) name ``u_validator/queue_entry[1][61]_reg/CLK`` for ``clk_core``. Its clock arrives at 3.281 ns in the flat analysis, against 3.126 ns at the register that the old flat analysis chose, so every ``clk_core`` port budget sat 0.155 ns earlier in flat timing than at the top level. That is the 0.2 ns seen on ``rpt_tdata[58]`` at ``top-eco-32``. ``clk_fabric`` reaches no register inside an engine or a memory, so its reference was the same.

The flat script now takes each clock's reference pin from the top level's applied constraints (``--top-sdc``, set by ``--routed``, ``make signoff`` and ``make handoff``). Without them, as for placed databases, it takes the mean over the top's own registers. It fails when a clock's reference differs from the top level's, when the file gives no reference pin, or when a pin is not found. It now also reports the worst paths from the inputs and to the outputs. Its self-test gained a case that runs the old reference (``FLAT_REFERENCE=all``) and must fail on it:

.. code-block:: text

    flat func slow: reference of clk_core u_regs/settings[59]_reg/CLK, clock arrival 3.126 ns; mean 3.270 ns at the top's registers, 3.126 ns at all
    flat func slow: FAIL reference of clk_core differs from the top level's, u_regs/settings[59]_reg/CLK at 3.126 ns against u_validator/queue_entry[1][61]_reg/CLK at 3.281 ns

Flat timing on both designs, before (the old reference, ``FLAT_REFERENCE=all``, which gives release 1.0's flat figures exactly) and after (``flat-ref-1``), in ns:

.. list-table::
   :header-rows: 1

   * - Slack
     - Frozen, before
     - Frozen, after
     - Late change, before
     - Late change, after
   * - Setup, whole subsystem, func slow
     - +0.056
     - +0.056
     - +0.009
     - +0.009
   * - Setup from the inputs, func slow
     - +0.442
     - +0.288
     - +0.449
     - +0.291
   * - Setup to the outputs, func slow
     - +0.118
     - +0.272
     - +0.173
     - +0.330
   * - Hold, whole subsystem, func slow
     - +0.116
     - +0.134
     - +0.108
     - +0.108
   * - Hold from the inputs, func fast
     - +0.042
     - +0.050
     - +0.048
     - +0.063
   * - Hold to the outputs, func fast
     - +0.280
     - +0.272
     - +0.276
     - +0.261
   * - Hold, whole subsystem, func fast
     - +0.035
     - +0.035
     - +0.022
     - +0.022

The worst output path of the late change is ``u_report/rpt_tdata[12]_reg`` to ``rpt_tdata[12]`` at +0.330 ns, against sign-off's +0.335 ns on the same path (``output_setup``). Every mode and corner passes on both designs. The worst paths of the whole subsystem are register to register and did not move, and ``shift`` moves as ``func`` does.

Sign-off's setup against the flow's
-----------------------------------

Sign-off reads setup 0.097 ns better than the flow in the engine (+0.257 against +0.160 ns) and 0.181 ns better in the late change's top (+0.190 against +0.009 ns), on byte-identical databases. The two slow SPEFs of each level differ only in their date line (the same rule file, capacitance times 1.12, couplings under 0.1 fF grounded), and derates, uncertainty, CRPR and constraints read the same. The cell views differ:

.. code-block:: text

    flow/lib/kit.tcl:      set cell_lib(slow) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    sign-off's sta.tcl:    set ::so::libs [list ".../flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...
    kit's view:            revision : "$Revision: 0.1.4 $";   rise_capacitance_range (0.00196024, 0.00228989);
    sign-off's view:       revision : "$Revision: 0.1.3 $";   rise_capacitance_range (0.00214982, 0.00214982);

The configurations name no ``[[corner]]``, so sign-off times with the cell views that it takes as the kit's, the copy of the flow scripts' platform, revision 0.1.3. The flow reads the kit's own views, revision 0.1.4. Their delay tables agree within 0.1%, but 0.1.4 gives the input pins a capacitance range, a median 9% above and below nominal, and the timer takes its high end on late paths and its low end on early ones. The flow's worst path at each level, timed both ways in sessions of the flow's report script (components of the slack, flow minus sign-off, in ns):

.. list-table::
   :header-rows: 1

   * - Component
     - Engine, ``u_decoder/acs_valid[2]_reg`` to the path-metric clock gate
     - Top, ``u_validator/remainder_steps[1]_reg`` to ``alternate_terms[0][82]_reg``
   * - Launch clock later
     - 0.015
     - 0.028
   * - Cells slower (every load 0.1 to 3 fF heavier)
     - 0.073
     - 0.154
   * - Wires slower
     - 0.001
     - 0.001
   * - Capture clock earlier
     - 0.006
     - 0.037
   * - Setup time longer
     - 0.002
     - 0.001
   * - Clock reconvergence pessimism, more credit in the flow
     - 0.000
     - -0.017
   * - Slack, flow / sign-off
     - +0.160 / +0.257
     - +0.009 / +0.213

Removing only the capacitance ranges from the kit's slow view gave sign-off's figures in the flow's session (engine +0.2568, top +0.1895 ns), and the kit's view in a session loaded as sign-off's gave the flow's (+0.1600, +0.0090 ns). Sign-off's worst path at the top is another one (``remainder_result[7]_reg`` to ``remainder_above_reg``, +0.190 ns), which loses less to the ranges. The integration notes now tell the integrator to budget against the flow's and flat timing's figures.

Runs of sign-off's timing checks with the kit's views named under ``[[corner]]`` (``--only timing``, in folders of their own, configurations not committed) gave the flow's figures at all four configurations. The frozen engine (setup +0.160, hold +0.087 ns), the engine late change (+0.160, +0.087 ns) and the frozen top (+0.056, +0.050 ns) passed every timing check. The top late change (+0.009, +0.028 ns) passed ``slack`` and failed ``electrical`` on one pin at the slow corner:

.. code-block:: text

    _17808_/Y                             300.000000  300.048340   -0.048328 (VIOLATED) The released configurations keep sign-off's default views, because the late change's layout would need another change to pass on the kit's, which this release does not make. README, known weaknesses, keeps this open.

The record (record-2)
---------------------

``runs/signoff.csv`` held ``top-eco-31``'s figures for the top's late change, and release 1.0's ``record`` check had compared ``top-eco-33`` with them. Each of the four configurations was run in full with ``--record`` (without the release bars, which sign-off does not combine with it) on a clone of ``a6c7fde`` whose build was a copy of release 1.0's, the engines first and the two tops side by side:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - DRC with the kit's extra rules
   * - ``hutt_engine``
     - SIGNOFF PASS, 29 checks
     - 691 s
   * - ``hutt_engine_eco``
     - SIGNOFF PASS, 30 checks
     - 688 s
   * - ``hutt_bd``
     - SIGNOFF PASS, 30 checks
     - 4,382 s
   * - ``hutt_bd_eco``
     - SIGNOFF PASS, 32 checks
     - 4,277 s

Every row of the written file equals its run's figures. The rows of both engines and of the frozen top came out as committed. The top late change's rows moved to ``top-eco-33``: setup 0.240545 to 0.189525 ns, hold 0.04208 to 0.042051 ns, cell area 651,201 to 650,526 um2, wire 4,537,130 to 4,537,370 um and power 230.055 to 230.048 mW.

Resets
------

Sessions of the flow's report script on the four released layouts walked each reset net from its source to its reset pins and timed recovery and removal at the slow and fast corners in ``func``. No reset has a tree of its own. The repair steps of the flow buffered every reset net, so each is an unbalanced fanout tree of mostly ``sg13g2_buf_1``. Every recovery and removal check passes. The specification's section Clocks, resets and modes now gives each net's pins, depth, worst slew and margins, and what a later base should build. Its figure of about 2,000 registers on the engine's logic reset was wrong: that tree reaches 430 registers (431 in the late change). Synthesis merged the four engine release registers of the top into one, which drives all four engine pins over 0.61 pF with up to 1.05 ns of slew. The late change's placement script puts a buffer on every net that enters its new scan chain from outside, tie-off nets included, so 109 ``RESET_B`` pins of new validator registers are tied high through a ``sg13g2_buf_4`` each. That costs area and no function, and was left alone.

Records that name the machine
-----------------------------

``runs/make_signoff.rst`` named release 1.0's build folder by its absolute path. It now says ``build/`` of the clone. A new test, ``scripts/check_paths.py`` in ``make test``, fails on any committed line that names a folder under ``/var``, ``/tmp``, ``/work``, ``/home``, ``/root``, ``/mnt`` or ``/scratch``. It failed on the old record (``runs/make_signoff.rst:135``), and its self-test checks a bad and a good line.
