Top constraints in OpenSTA
==========================

The top's constraints named the capture registers of the settings bus's two crossing exceptions by a regular expression that OpenSTA's Verilog reader matches to no cell. This record gives the fault, the mend, the check that fails before it and passes after it, the rebuild of every layout with the mended files and their sign-off runs. Every run below was made in the working build at 8 threads, on commits of this job, the builds with the flow of commit ``4da8012``.

The fault
---------

The specification (Crossings) bounds each crossing of the settings bus by a maximum delay of one core period, 7.5 ns, with the bus qualified by the synchronized request. ``flow/hutt_bd/func.sdc`` and ``shift.sdc``, which the second base sources too and which ``make handoff`` writes whole into every design's folder, gave the bound and the hold exception as::

    set_max_delay 7.5 -ignore_clock_latency -from [get_cells u_regs/settings_bus*] -to [get_cells -regexp {u_regs/settings\[[0-9]+\]_reg}]
    set_false_path -hold -from [get_cells u_regs/settings_bus*] -to [get_cells -regexp {u_regs/settings\[[0-9]+\]_reg}]

A flat netlist names each capture register as one escaped identifier, ``\u_regs/settings[5]_reg``. OpenROAD, which the flow and sign-off use, matches the expression to all 393 registers on its database. OpenSTA, reading the frozen design's hand-off netlist with the kit's slow views and the engine's view, matches it to none, warns ``Warning 349: instance 'u_regs/settings\[[0-9]+\]_reg' not found`` and ``Warning 473: no valid objects specified for -to`` on each line, and drops both exceptions. The top has no clock group between ``clk_fabric`` and ``clk_core``, so a chip that timed the hand-off in OpenSTA checked the 393 bus paths for setup over the nearest edges and for hold, and never checked the 7.5 ns bound. The layouts were built and signed off with the intended exceptions.

Counts of each pattern, from ``get_cells`` on the frozen design's hand-off netlist in OpenSTA and on the mended frozen top's routed database (``build/mend/hutt_bd/6_final.odb``) in OpenROAD:

.. list-table::
   :header-rows: 1

   * - Pattern
     - OpenSTA
     - OpenROAD
   * - ``u_regs/settings_bus*`` (launch)
     - 393
     - 393
   * - ``-regexp {u_regs/settings\[[0-9]+\]_reg}`` (release 1.2's capture)
     - 0, Warning 349
     - 393
   * - ``{u_regs/settings[*]_reg}`` (the mend's capture)
     - 393
     - 393

The 393 names that the glob gives in OpenSTA are the same as those that the glob and the expression give in OpenROAD. The other patterns of the top's files (the core reset synchronizer, the fabric reset synchronizer, the request synchronizer, the acknowledge and copy registers, the subframe and report counters) count the same in both tools.

The mend
--------

Both lines of both files now name the capture registers by the glob ``{u_regs/settings[*]_reg}``, with a comment that the top's constraints name flat netlist objects by globs and never by regular expressions. No other pattern of either level's constraints uses a regular expression.

``scripts/check_handoff_sdc.py`` now reads each hand-off constraint file twice, from a folder that holds only copies of the hand-off files: in OpenSTA onto the block's netlist and in OpenROAD onto the block's database, each with the kit's views. It fails when either reading stops, sources a file that the folder does not carry, reports an error, finds no object for a name or leaves a list of objects empty, when no clock is defined, and unless both tools write back the same constraints (``write_sdc``, order aside). Other warnings are printed as notes. It prints the clocks, the ports with a delay and the objects that each exception reaches in both tools. ``make handoff`` runs it on both levels of every design as a step that must pass; before, the top's result was a listed miss. Its selftest, in ``make test``, builds stand-in databases with OpenROAD and adds a stand-in top with three bus and capture registers: the top's whole files pass with each settings-bus exception reaching 3 cells at both ends, the same files with release 1.2's expression fail on ``not found``, and a database that names one capture register apart from the netlist fails because the two tools resolve the files differently.

The check on a copy of the frozen design's hand-off folder of ``mend-handoff-1``, with release 1.2's top files and then with the mended ones:

.. list-table::
   :header-rows: 1

   * - Top files
     - Verdict
     - Settings-bus exceptions
   * - Release 1.2's
     - FAIL, 2 of 2 files
     - OpenSTA: Warning 349 and 473 on both lines of each file (``func`` lines 99 and 100, ``shift`` 84 and 85); only OpenROAD has the ``-hold`` false path and the maximum delay
   * - Mended
     - PASS, 4 of 4 files
     - both tools: ``set_max_delay -ignore_clock_latency -from 393 cells -to 393 cells 7.5000`` and ``set_false_path -hold -from 393 cells -to 393 cells``, in ``func`` and ``shift``

The same flow and sign-off
--------------------------

OpenROAD reading the old and the new files onto the frozen top's ``5_5_eco`` database and the second base's ``5_7_headroom`` database writes back byte-equal constraints in both modes, with 393 registers at each end of both exceptions and no warning.

The change restarts every top stage whose inputs hold the constraints (``glob-rebuild-1``, ``make final-top mend-top eco-top mend-eco-top lp-top lp-top-views bd2-final``). Stages whose inputs came out with the same content were not run again. ``scripts/compare_layouts.py`` compared every rebuilt database, DEF, netlist, SPEF, GDS, abstract, view and generated exception file with a copy kept from before (a SPEF without its ``*DATE`` line, a GDS without the dates of its headers):

.. list-table::
   :header-rows: 1

   * - Design
     - Stages run again
     - Files equal
   * - Frozen top (``build/hutt_bd``)
     - ``2_floorplan`` to ``4_cts``, ``5_1_grt``, ``5_3_eco`` to ``5_5_eco``, stream and reports; ``5_2_route`` kept, its input unchanged
     - 30 of 30
   * - Its register block mend (``build/mend/hutt_bd``)
     - stream, reports and views; ``5_1_change`` kept
     - 16 of 16
   * - Late change (``build/eco/hutt_bd``)
     - ``5_1_change`` to ``5_4_headroom``, ``6_final``, stream, reports and views
     - 42 of 42
   * - Its register block mend (``build/mend/eco/hutt_bd``)
     - ``5_1_change``, ``5_2_resets``, ``6_final``, stream, reports and views
     - 16 of 16
   * - Subsystem with the revision (``build/hutt_bd_lp``)
     - stream and views
     - 12 of 12
   * - Second base (``build/bd2/hutt_bd2``)
     - every stage from ``2_floorplan`` to the views
     - 49 of 49

The stage files that hold the hashes of their inputs differ, as they must. The comparison fails on a frozen DEF, GDS or SPEF against the mended one and passes on a GDS whose 242 header dates alone were changed.

The first attempt stopped at the frozen top's ``5_4_eco``: ``5_3_eco`` wrote the same database again, so the extraction's input hash stayed as it was and the SPEF kept its older date, and the timing stage's date check refused it ("missing or older than the database"). The routed extraction of a block now follows its database's date as well as its hash, as the other extraction rules already did (commit ``4da8012``).

Sign-off (glob-signoff-1 to -4)
-------------------------------

Each top was signed off again under the release bars with the mended files:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup / hold (ns)
     - Power (mW)
   * - ``glob-signoff-1``
     - ``hutt_bd`` (4 cores)
     - SIGNOFF PASS, 33 passed, ``record`` 18 of 18
     - +0.055199 / +0.04987
     - 230.02
   * - ``glob-signoff-2``
     - ``hutt_bd_eco`` (4 cores)
     - SIGNOFF PASS, 33 passed, ``record`` 18 of 18
     - +0.061122 / +0.007985
     - 232.40
   * - ``glob-signoff-3``
     - ``hutt_bd_lp`` (4 cores)
     - SIGNOFF PASS, 32 passed, ``record`` 18 of 18
     - +0.061122 / +0.007985
     - 170.35
   * - ``glob-signoff-4``
     - ``hutt_bd2`` (3 cores)
     - SIGNOFF PASS, 31 passed, ``record`` 18 of 18
     - +0.06568 / +0.051064
     - 157.33

In each, the constraints that sign-off applied (``timing/MODE/CORNER/effective.sdc``, two modes at three corners) are byte-equal to those of the run before the mend (``mend-signoff-1`` to ``-4``), with 393 registers at each end of both settings-bus exceptions, and every figure of the report equals that run's except the time of the RTL simulation. The engines were not signed off again: their layouts and constraints are unchanged.

Flat timing (glob-checks-1)
---------------------------

The flat timing of ``make signoff`` reads each top's effective constraints from its sign-off run and the engines' from theirs. Whole and inside the engines, setup at slow / hold at fast, worst of both modes:

.. list-table::
   :header-rows: 1

   * - Design
     - Whole (ns)
     - Inside the engines (ns)
     - Verdict
   * - Frozen
     - +0.055 / +0.035
     - +0.162 / +0.080
     - PASS
   * - Late change
     - +0.061 / +0.008
     - +0.163 / +0.079
     - PASS
   * - Subsystem with the revision
     - +0.061 / +0.008
     - +0.069 / +0.049
     - PASS
   * - Second base
     - +0.066 / +0.049 (+0.051 with an end in the top)
     - +0.070 / +0.049
     - FAIL on the plan's +0.10 ns of setup with an end in the top only, as before (a listed miss)

Each figure equals the one that ``mend-checks-1`` gave.

Hand-off (glob-handoff-1)
-------------------------

``make handoff`` ran in the working build on ``glob-rebuild-1``'s layouts and their sign-off runs and passed. In each of the four designs' folders the check read all four constraint files cleanly in both tools, with no note, and gave each settings-bus exception 393 registers at both ends in both modes. The frozen design's top ``func`` file, from ``build/handoff/frozen/check_handoff_sdc.txt``::

    check_handoff_sdc: hutt_bd_func.sdc: clocks clk_core 7.500 ns, clk_fabric 10.000 ns, 548 of 552 ports with an input or output delay
    check_handoff_sdc:   both tools: set_max_delay -ignore_clock_latency -from 393 cells -to 393 cells 7.5000
    check_handoff_sdc:   both tools: set_max_delay -ignore_clock_latency -from 1 clock -to 2 pins 7.5000
    check_handoff_sdc:   both tools: set_max_delay -ignore_clock_latency -from 1 clock -to 32 pins 7.5000
    check_handoff_sdc:   both tools: set_max_delay -ignore_clock_latency -from 1 clock -to 1 pin 7.5000
    check_handoff_sdc:   both tools: set_max_delay -ignore_clock_latency -from 1 port -to 1 pin 7.5000
    check_handoff_sdc:   both tools: set_max_delay -ignore_clock_latency -from 1 port -to 1 pin 7.5000
    check_handoff_sdc:   both tools: set_false_path -hold -from 393 cells -to 393 cells
    check_handoff_sdc:   both tools: set_false_path -hold -from 1 clock -to 34 pins
    check_handoff_sdc:   both tools: set_false_path -hold -from 1 clock -to 1 pin
    check_handoff_sdc:   both tools: set_false_path -hold -from 1 port -to 1 pin
    check_handoff_sdc:   both tools: set_false_path -hold -from 1 port
    check_handoff_sdc: hutt_bd_func.sdc PASS

The flat timing of each folder passed with the figures above; the plan's +0.10 ns of setup for the second base is judged by ``make bd2-flat`` only, which misses it as above. The second base's view comparison with ``hutt_bd_lp``'s stays a pending target, as before.
