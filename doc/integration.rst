Hutt-BD integration notes
=========================

Hutt-BD is delivered as a hardened block ``hutt_bd`` of 4,312 by 2,536 um that contains four copies of the hardened engine ``hutt_engine``. For release 1.2, chip integration takes the subsystem with the low-power engine revision (``hutt_bd_lp``), which is the late change's top with its layout unchanged and the revision in all four places. It was signed off in ``lp-top-signoff-1``, with its engine in ``lp-signoff-2``, and the release run ``make-signoff-6`` rebuilt both levels byte for byte on a clean checkout of commit ``4b454c3`` and signed them off again. Take its views from ``build/handoff/lp``, where ``make handoff`` in that checkout collects them. From commit ``7dce5c7`` on, ``make handoff`` collects every design with the register block mend, which is signed off but not yet released (section The register block mend). The block and its engine keep the names ``hutt_bd`` and ``hutt_engine``, so the files are the abstract ``hutt_bd.lef``, the timing views ``hutt_bd_slow.lib``, ``hutt_bd_typ.lib`` and ``hutt_bd_fast.lib``, the layout ``hutt_bd.gds`` with the engine's layout merged in, the netlists ``hutt_bd.v`` and ``hutt_engine.v``, the parasitics ``hutt_bd_slow.spef``, ``hutt_bd_typ.spef`` and ``hutt_bd_fast.spef`` with the engine's own beside them, and the constraints ``hutt_bd_func.sdc`` and ``hutt_bd_shift.sdc``.

Hutt-BD exists in four designs. The frozen design is the RTL of the freeze, and the late change is the same layout with format 0 and transmit antenna selection added by an ECO on the routed databases (the specification, Late change). The subsystem with the revision is the late change's top with a low-power revision of the engine (the specification, Low-power engine revision), and the second base is that subsystem built afresh with the same engine layout (the specification, Second base of the subsystem). ``make handoff`` builds the views of each at both levels and collects them in ``build/handoff/frozen``, ``build/handoff/eco``, ``build/handoff/lp`` and ``build/handoff/bd2``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hutt_bd.odb``, ``hutt_engine.odb``
     - Final OpenROAD databases
   * - ``hutt_bd.gds``, ``hutt_engine.gds``
     - Layout, the top with the engine's layout merged in
   * - ``hutt_bd.lef``, ``hutt_engine.lef``
     - Abstracts with pins and obstructions
   * - ``hutt_bd_slow.lib``, ``_typ.lib``, ``_fast.lib`` (and the engine's)
     - Timing views, each written from the routed database at one corner, from constraints without a driving cell
   * - ``hutt_bd.v``, ``hutt_engine.v``
     - Final netlists, scan included
   * - ``*_slow.spef``, ``*_typ.spef``, ``*_fast.spef``
     - Extracted parasitics at each corner
   * - ``*_func.sdc``, ``*_shift.sdc``
     - Constraints of the functional and scan-shift modes, written whole by ``scripts/handoff_sdc.py`` from the flow's constraint files. They source only the port-budget helper of the sign-off installation, ``/opt/signoff/sdc.tcl``, and name every object by a glob of the flat netlist's names. ``make handoff`` reads each of them from a copy of its folder, in OpenSTA with the block's netlist and in OpenROAD with its database, and requires both tools to resolve every constraint to the same objects: in the top's files, each of the two settings-bus exceptions reaches the 393 settings-bus registers and their 393 capture registers.
   * - ``engine_budgets_top.txt``, ``engine_budgets_engine.txt``
     - The engine's port budgets, timed in all four placements at the top and inside the engine
   * - ``flat_timing/``
     - Flat timing of the top with its four engines, each engine with its own parasitics, in both modes at the slow and fast corners
   * - ``before_after.rst`` (late change only)
     - The ECO's figures against the frozen design's, at both levels
   * - ``view_compare_slow.txt``, ``_fast.txt``, ``_typ.txt`` (second base only)
     - Its timing views against ``hutt_bd_lp``'s, arc by arc

Which views to take
-------------------

Take the ``lp`` views, as above. The ``eco`` views give the same function with the released engine, which keeps more timing margin at a higher power (section The low-power engine revision), and the ``frozen`` views leave out format 0 with transmit antenna selection. Never mix the levels of two designs: the top of each design contains the engine of that design. The frozen design and the late change have the same outline, pins, pin order, supply straps and constraints, so a chip floorplan serves both. They differ in these points:

- Function. The engine sets result bit 47 for a decoded format 0, and the report words of a format 0 can carry ``port1`` or ``both`` (Hutt-BD interface, Report word). Bits 43 and 44 of ``rpt_tdata`` are constant 0 in the frozen design only.
- Cells and wires. The late change adds its registers and logic near the engine's control and the top's validator, reroutes the nets that it touches, and appends its new registers to one scan chain of each level, so the chain lengths differ (Hutt-BD interface, Scan).
- Timing views. The Liberty views are written from each design's own layout, so their arcs differ slightly.

The low-power engine revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/handoff/lp`` holds a third design: the late change's top, layout unchanged, with the low-power engine revision in all four places (the specification, Low-power engine revision). It is the design that chip integration takes. Its pins, outline, obstructions, supply straps and top-level constraints are those of the late change, and its engine's function at the pins is the late change's, cycle for cycle wherever a valid qualifies the data. It differs in these points:

- Power. On the workload runs at the typical corner, each engine draws 26.81 mW against 42.28 mW, and the subsystem 170.36 mW (``diodes-lp-top-signoff-3``) against 232.40 mW, with the top's own 63.12 mW (``runs/lp_engine.rst``). The data pins of an engine may carry other values than the late change's while their valid is low.
- Clock insertion delay. Inside the engine the mean clock arrival at the registers and at the memory clock pins stays within 0.05 ns of the late change's engine at the slow and fast corners, a bound that the flow's last stage enforces. The registers arrive at 1.843 ns at slow and 0.823 ns at fast (+0.032 and +0.024 ns) and the memory clock pins at 0.809 and 0.380 ns (-0.034 and +0.014 ns), so the top's tree and any chip tree balanced against the late change serve the revision too. Most of the engine's registers sit behind 20 clock gates, each at the root of its own subtree.
- Reset. The engine's reset reaches only its 245 control-state registers, through a tree of depth 4 from the release register beside the pin, with recovery +5.24 ns at slow and removal +0.39 ns at fast. The datapath registers start unknown and are never observed before a valid qualifies them.
- Scan. The engine has 2,187 scan registers in chains of 362 to 365 (Hutt-BD interface, Scan chains). Every clock gate is open while ``test_se`` is 1.
- Timing margins. The engine keeps setup +0.063 ns and hold +0.050 ns in sign-off (``diodes-lp-signoff-2``), less than the late change's engine (+0.160 and +0.087 ns). Its worst port takes 2.592 ns of the 2.75 ns inside the engine.

The second base
~~~~~~~~~~~~~~~

The second base ``hutt_bd2`` is the subsystem built afresh as the base of the next tape-out (the specification, Second base of the subsystem), and from release 2.0 it is the design for new integrations. ``make handoff`` collects its views in ``build/handoff/bd2``. Its engines are the revision's present layout, with its antenna diode stage, the same as ``hutt_bd_lp``'s, so ``hutt_engine``'s files equal those of ``build/handoff/lp``. An integration of ``hutt_bd_lp`` takes it without a floorplan change:

- The abstract equals ``hutt_bd_lp``'s in outline, pin names, positions and layers, and obstructions, and the supply straps and the constraints are the same. The function at the pins is the late change's, cycle for cycle: every report leaves in the same cycle with the same content.
- The mean clock insertion delay at the top's port registers stays within 0.05 ns of ``hutt_bd_lp``'s for both clocks at slow and fast, so a chip tree balanced to release 1.2 serves. The top's registers now arrive within 0.270 ns of each other at slow, against 1.120 ns, so the views' clock-tree arcs differ: the latest register arrives 0.753 ns sooner and the earliest 0.167 ns later.
- The port arcs of the timing views, both designs' written without the driving cell, differ from ``hutt_bd_lp``'s by more than 0.05 ns on 783 of 2,142 arcs at slow, 579 at fast and 880 at typical (``diodes-bd2-2``). Every port still meets its budget in sign-off, but a chip that timed its neighbours against release 1.2's views must time them again against these (``runs/bd2.rst``, Timing views against release 1.2's subsystem).
- The input capacitance of ``clk_core`` is 0.056 pF against 0.179 pF, of ``clk_fabric`` 0.113 pF against 0.172 pF, and of ``ahb_hresetn`` 0.011 pF against 0.024 pF, because each pin now drives one trunk buffer.
- The top's ``clk_core`` scan chains hold 3 more registers and are balanced differently (Hutt-BD interface, Scan chains).
- Power on the workload run is 157.36 mW (``diodes-bd2-signoff-2``) against 170.36 mW (``diodes-lp-top-signoff-3``). The difference lies in the top's own power, nearly all in its clock network, the group of the clock tree's cells and wires: by the power breakdown of ``bd2-record-1`` (``make bd2-power``), on the layout before the register block mend and the diode stage, the top's own drew 50.10 mW against 63.12 mW, its clock network 17.38 against 30.19 mW.

The register block mend
~~~~~~~~~~~~~~~~~~~~~~~

Every design carries the register block mend, which keeps the settings crossing bus stable through a fabric reset (Hutt-BD interface, Settings crossing). In each released top it is an ECO on the routed release 1.2 database, with every released cell in place, and in the second base an ECO on its last routed stage. What you see differ from release 1.2:

- Function. The copy that follows a fabric reset starts at the second ``clk_fabric`` edge after the release, one edge later, and the core copy is still valid within 8 ``clk_fabric`` plus 8 ``clk_core`` cycles.
- Cells and scan. One ``clk_fabric`` register with the fabric reset, four gates and a tie cell are added and four gates removed. The register is appended to chain 34 (Hutt-BD interface, Scan chains).
- Timing views. The top's views of every design are written without a driving cell at the inputs, as the engine's always were, so that your own driver is counted once. The clock ports carried it too, so every arc moves: at slow, clock-to-output falls by up to 0.30 ns and the input constraints move by up to 0.28 ns, at fast by up to 0.09 ns (``runs/mend.rst``). Time the neighbours again with the new views.
- Constraints. The hand-off's constraint files are whole and read from their own folder. The top's two settings-bus exceptions name their capture registers by a glob, which OpenSTA's Verilog reader matches as OpenROAD does. Release 1.2's files named them by a regular expression that OpenSTA's Verilog reader matches to no cell, so a reading of those files in OpenSTA drops the bus's maximum delay and hold exception with a warning: take the present files.

Placement and pins
------------------

The LLR stream and the capture-bus inputs are on the west edge, the capture-bus outputs on the east edge, the reports on the north edge above the middle channel, and the AHB-Lite port, clocks, resets and scan pins on the south edge. The engines claim Metal5 and TopMetal1 over their area, so nothing of the chip may be routed across the top's north part above TopMetal1 except its supply on TopMetal2. The top's supply pins are its TopMetal2 straps.

Clocks and resets
-----------------

``clk_core`` (133 MHz) and ``clk_fabric`` (100 MHz) are asynchronous. The port budgets are counted from the mean clock arrival at the top's own registers, with the engines' and the memories' registers left out (Hutt-BD specification, Clocks, resets and modes), so the chip's tree must balance the insertion delay that the timing views give for ``clk_core`` and ``clk_fabric``. Sign-off and the flat timing in ``flat_timing/`` refer every budget to the same register, and the timing views to the register nearest the same mean. ``rst_core_n`` may be asserted and released at any time, because it is synchronized inside, and must stay low for 4 ``clk_core`` cycles. ``ahb_hresetn`` must be released synchronously to ``clk_fabric`` and stay low for 3 ``clk_fabric`` cycles. In scan shift, hold ``test_se`` and ``test_mode`` at 1 and run both clocks at 25 MHz.

Timing margins
--------------

Budget against sign-off's figures, and take the paths across the levels from flat timing. Since release 1.1 every step reads the kit's standard-cell views (revision 0.1.4): synthesis, the flow, the timing views, flat timing and sign-off (``flow/README.rst``, Cell views). The kit's input pins carry a capacitance range of about 9% either side of nominal, and the timer takes the high end on late paths and the low end on early ones. Up to release 1.0.1 sign-off read an earlier revision (0.1.3) without ranges and read setup 0.10 to 0.18 ns better than the flow. Its figures now equal the flow's. Setup at the slow corner and hold at the fast corner in ``func`` of release 1.1, in ns (flat timing inside the engines for the engine rows):

.. list-table::
   :header-rows: 1

   * - Design
     - Setup, flow
     - Setup, flat
     - Setup, sign-off
     - Hold, flow
     - Hold, flat
     - Hold, sign-off
   * - Engine, frozen
     - +0.160
     - +0.162
     - +0.160
     - +0.088
     - +0.080
     - +0.087
   * - Engine, late change
     - +0.160
     - +0.163
     - +0.160
     - +0.087
     - +0.079
     - +0.087
   * - Top, frozen
     - +0.056
     - +0.056
     - +0.056
     - +0.050
     - +0.035
     - +0.050
   * - Top, late change
     - +0.061
     - +0.061
     - +0.061
     - +0.008
     - +0.008
     - +0.008

The late change's hold of +0.008 ns is the thinnest figure of the subsystem: ``u_report/queue_memory[7][15]`` to ``u_scheduler/reports[15]`` at the fast corner. On the kit's views every pin of the late change's top stays at or under 98% of its capacitance and slew limits (95.6% and 92.4% at worst). The layouts kept from release 1.0 come closer: a memory input's slew in the engines at 99.8% and in the frozen top at 99.9%, and one output's load in the frozen top at 99.8% (``runs/release_1_1.rst``).

Software
--------

The registers and words are specified in the interface document (Hutt-BD interface). A consumer of the reports must merge the lower-level copies of one DCI by RNTI, size, level and start CCE, and must discard the reports that an aborted summary word closes.
