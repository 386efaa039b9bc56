Hutt-BD runs
============

Each row is one flow run that decided something. Timing is setup at the slow corner and hold at the slow corner, in ``func``, from the run's own reports. Before the clock tree the clocks are ideal, so hold at the SRAM inputs is not yet meaningful. Area is the placed utilization of the core (cells and macros). The records below the table give cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - ``synth-1``
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - engine 22,024 cells, top 19,727 cells
   * - ``engine-place-1``
     - engine
     - placement
     - -0.028
     - -0.105
     - -0.642
     - not routed
     - not run
     - 51% of 992 x 1,289.6 um
   * - ``top-place-1``
     - top
     - placement
     - -1.168
     - -8.621
     - -0.414
     - not routed
     - not run
     - 22% of the strip
   * - ``top-place-2``
     - top
     - placement
     - -0.098
     - -0.191
     - -0.232
     - not routed
     - not run
     - 22% of the strip

   * - ``engine-route-1``
     - engine
     - GDS, sign-off
     - -2.545
     - -33.93
     - +0.103
     - 0
     - 0
     - 53% of 992 x 1,289.6 um
   * - ``engine-signoff-1``
     - engine
     - GDS, SIGNOFF PASS
     - +0.303
     - 0
     - +0.087
     - 0
     - 0
     - 356,012 um2 of cells, 53%
   * - ``top-route-1``
     - top
     - GDS, sign-off
     - -0.228
     - -0.475
     - +0.006
     - 0
     - not finished
     - 4,160 x 2,450 um
   * - ``engine-route-2``
     - engine
     - GDS, sign-off
     - +0.249
     - 0
     - +0.108
     - 0
     - 0
     - 1,030 x 1,339 um, 48.0% placed
   * - ``engine-route-3``
     - engine
     - GDS, sign-off (every check but ``record``)
     - +0.257
     - 0
     - +0.107
     - 0
     - 0 (574 s)
     - 366,250 um2 of cells, 1,030 x 1,339 um, 48.0% placed
   * - ``engine-signoff-2``
     - engine
     - GDS, SIGNOFF PASS
     - +0.257
     - 0
     - +0.107
     - 0
     - 0
     - 366,250 um2 of cells, 1,030 x 1,339 um
   * - ``top-route-2``
     - top
     - GDS (flow reports only)
     - -1.216
     - -6.795
     - -0.018 (fast)
     - 0
     - not run
     - 4,312 x 2,536 um, engine views of ``engine-route-2``
   * - ``top-route-3``
     - top
     - global routing, stopped
     - -0.67 (tree)
     - 
     - 
     - 14,521 after two rounds
     - not run
     - validator band; see ``top_rebuild.rst``
   * - ``top-route-4``
     - top
     - GDS, sign-off (``top-signoff-1``)
     - +0.166
     - 0
     - +0.064
     - 0
     - 0 (4,341 s)
     - 619,070 um2 of cells, 4,312 x 2,536 um
   * - ``top-route-5``
     - top
     - GDS, sign-off (``top-signoff-2``)
     - +0.054 (flow)
     - 0
     - +0.050 (flow)
     - 0
     - not finished (run stopped)
     - port skew 0.513 ns on one scan-chain head
   * - ``top-route-6``
     - top
     - GDS, sign-off (``top-signoff-3``)
     - +0.193
     - 0
     - +0.068
     - 0
     - 0 (4,647 s)
     - 619,382 um2 of cells, 4,312 x 2,536 um
   * - ``make-signoff-1``
     - both
     - clean checkout to GDS, sign-off, own checks
     - +0.193
     - 0
     - +0.068
     - 0
     - 0 (5,148 s)
     - as ``top-route-6``, 10,619 s in all
   * - ``goals-1``
     - both
     - placement and goals on the signed-off layouts (``engine-route-3``, ``top-route-6``), top bench for its throughput goals
     - 
     - 
     - 
     - 
     - 
     - engine die 1,379,170 um2, height to width 1.300; subsystem die 10,935,232 um2, width to height 1.700; all goals pass
   * - ``engine-eco-1``
     - engine
     - late change on ``engine-route-3`` to GDS, SIGNOFF PASS
     - +0.070
     - 0
     - +0.107
     - 0
     - 0 (580 s)
     - 367,001 um2 of cells, 1,030 x 1,339 um; 36 cells added, 1 removed, 0 moved
   * - ``eco-bench-1``
     - both
     - patched benches on the patched RTL (``--only bench``)
     - 
     - 
     - 
     - 
     - 
     - engine 12 runs and top 12 runs pass, top ``+test=format0`` included; 76,659 cycles, 1,320 decodes
   * - ``top-eco-1`` to ``top-eco-7``
     - top
     - late change on ``top-route-6``, placement and global route (not closed)
     - -22.4 to -5.3
     - 
     - 
     - 
     - 0 router violations where routed
     - 875 to 1,570 cells added; see ``eco_top.rst``
   * - ``top-eco-8``
     - top
     - late change on ``top-route-6``, global placement of the new cells, repair, detailed route
     - -4.094
     - -47.561
     - -0.341 (fast)
     - 0
     - 0 router violations
     - 1,774 cells added, 138 removed, 46 resized, 0 moved
   * - ``top-eco-9``
     - top
     - late change, scratch folder: chains removed, sizing-only second repair, hold before routing, leaves within 0.1 ns of the median arrival; then a sizing ECO on the extraction
     - -0.620, after sizing -0.395
     - -21.5, after sizing -1.9
     - +0.043 (fast)
     - 
     - 0 router violations; scan enable nets slew 4.9 ns in shift
     - see ``eco_top.rst``
   * - ``top-eco-10`` to ``top-eco-15``
     - top
     - late change: repair on a fresh global route (stopped with EST-0104, then RSZ-0074), timing-driven global placement at 0.92 (placement -0.024)
     - 
     - 
     - 
     - 
     - stopped before detailed routing
     - see ``eco_top.rst``
   * - ``top-eco-16``, ``top-eco-17``
     - top
     - late change, the committed flow: scan enable repaired, timing-driven placement, up to six antenna rounds
     - placement -0.031 and -0.148
     - 
     - placement +0.050
     - 
     - each stopped with one antenna violation after its last antenna round
     - 2,228 cells added, 137 removed, 7 resized, 0 moved (``top-eco-17``, placement)
   * - ``top-eco-18``
     - top
     - ``top-eco-17``'s flow in a scratch folder, the antenna stop turned into a message, then extraction and the top's sizing ECO
     - -0.939
     - -21.4
     - +0.028 (fast)
     - 
     - one antenna net left; the sizing ECO stopped with RSZ-0074
     - 2,228 cells added, 137 removed, 7 resized, 0 moved (placement)
   * - ``top-eco-19``
     - top
     - late change, scratch: the copied chain in a region of its own beside the frozen chain; the global placer could not hold it there, replaced by the stage's own relaxation and spreading
     - placement -5.56
     - 
     - 
     - 
     - stopped at placement
     - see ``eco_top.rst``
   * - ``top-eco-20``
     - top
     - late change, scratch: the chain in its region, the other new cells legalized from their relaxed places
     - -0.505
     - -11.1
     - +0.046 (fast)
     - 
     - 0 router violations, antennas mended in one round
     - see ``eco_top.rst``
   * - ``top-eco-21``
     - top
     - late change, scratch: the chain's registers under a clock subtree of their own; then the top's sizing ECO
     - -0.551, after sizing -0.526
     - -10.4, after sizing -1.8
     - +0.016 (fast)
     - 
     - 0 router violations
     - see ``eco_top.rst``
   * - ``top-eco-22``
     - top
     - late change, scratch: nets entering the chain buffered at their loads; an RTL variant of the report count, dropped
     - -0.600
     - -14.8
     - +0.016 (fast)
     - 
     - 0 router violations
     - 1,552 cells added by the patch variant, 149 removed
   * - ``top-eco-23``
     - top
     - late change, scratch: groups of new registers under one clock buffer kept within 100 um; then the top's sizing ECO
     - -0.457, after sizing -0.310
     - -7.2, after sizing -0.99
     - +0.046 (fast)
     - 
     - 0 router violations
     - see ``eco_top.rst``
   * - ``top-eco-24``
     - top
     - ``make eco-top``: the chain held at 0.8 ns of setup uncertainty during the stage's repairs; then the sizing ECO
     - -0.706, after sizing -0.661
     - -5.3, after sizing -3.6
     - +0.044 (fast)
     - 
     - 0 router violations
     - 1,973 cells added, 137 removed, 61 resized, 0 moved
   * - ``top-eco-25``
     - top
     - ``make eco-top``: region at 70%, the fold's registers three clock stages later; stopped in its sizing stage
     - -0.806
     - -19.5
     - +0.018 (fast)
     - 
     - 0 router violations
     - see ``eco_top.rst``
   * - ``top-eco-26``
     - top
     - ``make eco-top``: region at 55%, fold stages, sizing ECO with pin swaps; to ``6_final`` and views
     - -0.608, after the sizing ECO -0.563 (final -0.562)
     - -7.9, final -3.31
     - +0.043 (fast, ``6_final``)
     - 
     - 0 router violations, 0 antenna nets; ``fanout1025`` drives 29 loads against 8
     - 1,943 cells added, 137 removed, 40 + 37 resized, 0 moved
   * - ``top-eco-27``
     - top
     - late change, scratch at 4 threads: the stage's repairs on wire values 1.25 times the plain ones
     - -0.151
     - -0.415
     - -0.016 (fast)
     - 
     - 0 router violations; 4 nets over the fanout limit
     - 313 frozen cells resized, 0 moved
   * - ``top-eco-28``
     - top
     - ``make eco-top``: raised wire values for setup and design-rule repair, ``repair_design`` after the last chain removal, hold on plain values; to ``6_final`` and views
     - -0.122 (``6_final``)
     - -0.328
     - +0.017 (fast, ``6_final``)
     - 
     - 0 router violations, 0 antenna nets, no fanout or load violation in the stage's reports
     - 2,088 cells added, 141 removed, 313 + 1 resized, 0 moved
   * - ``engine-eco-2``
     - engine
     - ``engine-eco-1``'s databases streamed without timestamps, sign-off again, SIGNOFF PASS
     - +0.070
     - 0
     - +0.107 (fast)
     - 0
     - 0
     - as ``engine-eco-1``; GDS ``b38d30a9…``
   * - ``top-eco-29``
     - top
     - ``make eco-top``: the routed timing stage with useful skew (two more fold stages, later clocks for short registers, the decision's clock buffers one level up), sizing without pin swaps, hold repair; to ``6_final`` and views
     - +0.056 (``6_final``)
     - 0
     - +0.011 (fast, ``6_final``)
     - 
     - 0 router violations, 0 antenna nets
     - 22 cells added in ``5_2_eco`` (``5_1_change`` as ``top-eco-28``), 1 resized
   * - ``engine-eco-3``
     - engine
     - late change with the engine's own timing stage (antenna diodes left out of ``repair_design``'s fanout count), SIGNOFF PASS
     - +0.257
     - 0
     - +0.107 (fast)
     - 0
     - 0
     - 366,968 um2 of cells; 32 cells added, 1 removed, 0 resized, 0 moved, 97 nets rerouted
   * - ``engine-signoff-3``
     - engine
     - frozen engine signed off again with ``--record``, for the aspect figure that ``runs/signoff.csv`` lacked
     - +0.257
     - 0
     - +0.107 (fast)
     - 0
     - 0
     - as ``engine-signoff-2``; SIGNOFF PASS
   * - ``top-signoff-4``
     - top
     - frozen top signed off again with ``--record`` beside ``engine-signoff-3`` and the top's ECO runs (not a verdict on the layout)
     - +0.193
     - 0
     - +0.068 (fast)
     - 0
     - error
     - SIGNOFF FAIL: LVS and ``levels`` found no proof of the engine macro (its run had emptied the folder), and DRC's KLayout was killed for memory
   * - ``top-eco-30``
     - top
     - ``make eco-top`` on ``engine-eco-3``'s views; sign-off with ``--record``
     - +0.271 (sign-off), +0.056 (flow)
     - 0
     - +0.037 (fast, sign-off)
     - 
     - 0 (DRC and LVS clean)
     - SIGNOFF OPEN: 31 checks pass; goals open (182 frozen cells moved against 0, 3,830 nets rerouted against 3,000); 2,110 added, 141 removed, 313 resized
   * - ``top-signoff-5``
     - top
     - frozen top signed off again with ``--record``, alone, its configuration naming the engine's report
     - +0.193
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - SIGNOFF PASS, as ``top-signoff-3``; workload power 227.62 mW with the four engines
   * - ``top-eco-31``
     - top
     - ``make eco-top`` with every frozen cell kept in place (scratch twin ``c1``, equal byte for byte); sign-off with ``--record``
     - +0.241 (sign-off), +0.023 (flow)
     - 0
     - +0.042 (fast, sign-off)
     - 
     - 0 (DRC and LVS clean)
     - SIGNOFF OPEN: 31 checks pass, ``record`` written; goal open: 3,610 nets rerouted against 3,000; 2,122 added, 144 removed, 170 resized in place, 0 moved
   * - ``top-eco-32``
     - top
     - ``make eco-top`` with the restore stage ``5_3_restore`` on ``top-eco-31``'s ``5_2_eco``; sign-off with ``--release``
     - +0.158 (sign-off), +0.019 (flow)
     - 0
     - +0.042 (fast, sign-off)
     - 
     - 0 (DRC and LVS clean)
     - SIGNOFF PASS under the release bars, 33 checks; 2,122 added, 144 removed, 27 resized in place, 0 moved, 2,962 nets rerouted against the goal of 3,000
   * - ``top-eco-33``
     - top
     - ``make eco-top`` with the restored nets on tight paths timed and given back; sign-off with ``--release``
     - +0.190 (sign-off), +0.009 (flow and flat)
     - 0
     - +0.042 (fast, sign-off)
     - 
     - 0 (DRC and LVS clean)
     - SIGNOFF PASS under the release bars, 33 checks; 2,122 added, 144 removed, 27 resized in place, 0 moved, 2,980 nets rerouted against 3,000; flat timing passes (``top-eco-32`` had failed it by 0.004 ns on a port path)
   * - ``make-signoff-2``
     - both
     - clean checkout to GDS of both designs, sign-off with the release bars at four configurations, own checks
     - +0.193 (frozen top), +0.241 (top late change)
     - 0
     - +0.068, +0.042 (fast)
     - 0
     - 0
     - 22 of 23 steps in 6,954 s; SIGNOFF PASS under the release bars for the frozen engine, frozen top and engine late change; the top late change fails only its goal on rerouted nets
   * - ``make-signoff-3``
     - both
     - release 1.0: clean checkout to GDS of both designs, sign-off with the release bars at four configurations, own checks
     - +0.193 (frozen top), +0.190 (top late change)
     - 0
     - +0.068, +0.042 (fast)
     - 0
     - 0
     - 23 of 23 steps in 7,816 s; SIGNOFF PASS under the release bars at all four configurations, nothing pending; ``top-eco-33`` rebuilt byte for byte
   * - ``flat-ref-1``
     - both
     - flat timing on release 1.0's layouts with each port budget referred to the top level's reference pin
     - +0.056 (frozen), +0.009 (late change)
     - 0
     - +0.035, +0.022 (fast)
     - 
     - 
     - every mode and corner passes; outputs +0.272 and +0.330 ns setup at slow (0.155 ns more than with the old reference), inputs 0.154 to 0.158 ns less
   * - ``record-2``
     - both
     - sign-off with ``--record`` at all four configurations on release 1.0's layouts
     - +0.257 (engines), +0.193 (frozen top), +0.190 (top late change)
     - 0
     - +0.107, +0.068, +0.042 (fast)
     - 0
     - 0
     - SIGNOFF PASS at all four, DRC with the kit's extra rules included; ``runs/signoff.csv`` renewed, only the top late change's rows moved
   * - ``make-signoff-4``
     - both
     - release 1.0.1: clean checkout of ``f6f1946`` to GDS of both designs, sign-off with the release bars at four configurations, own checks
     - +0.193 (frozen top), +0.190 (top late change)
     - 0
     - +0.068, +0.042 (fast)
     - 0
     - 0
     - 23 of 23 steps in 7,646 s; SIGNOFF PASS under the release bars at all four configurations, nothing pending, ``record`` passed against ``record-2``; layouts equal to release 1.0's byte for byte
   * - ``top-eco-34``
     - top
     - ``make eco-top`` with the tie cells at their registers and the last stage ``5_4_headroom``; sign-off with ``--record`` on the kit's views
     - +0.061 (sign-off, flow and flat)
     - 0
     - +0.008 (fast)
     - 
     - 0 (DRC with the kit's extra rules, and LVS clean)
     - SIGNOFF PASS, 32 checks; 2,017 added, 144 removed, 23 resized in place, 0 moved, 2,849 nets rerouted; every pin at or under 95.6% of its load limit and 92.4% of its slew limit
   * - ``record-3``
     - both
     - sign-off with ``--record`` and the kit's views at all four configurations: release 1.0.1's layouts for the engines and the frozen top, ``top-eco-34`` for the top late change
     - +0.160 (engines), +0.056 (frozen top), +0.061 (top late change)
     - 0
     - +0.087, +0.050, +0.008 (fast)
     - 0
     - 0
     - SIGNOFF PASS at all four, DRC with the kit's extra rules included; ``runs/signoff.csv`` renewed, 14 figures moved (``runs/release_1_1.rst``)
   * - ``make-signoff-5``
     - both
     - release 1.1: clean checkout of ``3f18d4a`` to GDS of both designs, sign-off with the release bars and the kit's cell views at four configurations, own checks
     - +0.056 (frozen top), +0.061 (top late change), +0.160 (engines)
     - 0
     - +0.050, +0.008, +0.088 (fast)
     - 0
     - 0
     - 25 of 25 steps in 7,685 s; SIGNOFF PASS under the release bars at all four configurations, nothing pending, ``record`` passed against ``record-3``, ``cell_views`` passed; release 1.0's layouts and ``top-eco-34`` rebuilt byte for byte
   * - ``mutants-1``
     - both
     - lock, design, bench and mutants on the frozen RTL with the settled interface
     - 
     - 
     - 
     - 
     - 
     - engine 30 of 30 and 20 of 20 in control; top 27 of 30 and 19 of 20 (survivors 3, 19, 25, 98)
   * - ``lp-breakdown-1``
     - engine
     - power breakdown of release 1.1's engine late change by group, unit, bank duty and memory port
     - 
     - 
     - 
     - 
     - 
     - 42.28 mW, own target 34.0 mW
   * - ``lp-engine-1``
     - engine revision
     - routed, headroom stage, views (``make lp-engine`` at 8 threads)
     - +0.070
     - 0.000
     - +0.187 (fast +0.050)
     - none
     - 0
     - 23,356 cells, 357,943 um2 of cells, 1,379,170 um2 die
   * - ``lp-signoff-1``, ``lp-signoff-2``
     - engine revision
     - sign-off with ``--record`` (kit's extra DRC rules), then under the release bars
     - +0.070
     - 
     - +0.050
     - 
     - 0
     - SIGNOFF PASS, 26.81 mW
   * - ``lp-top-record-1``
     - subsystem with the revision
     - sign-off with ``--record``, every check but DRC
     - +0.061
     - 
     - +0.008
     - 
     - not run
     - 30 checks pass, 170.35 mW
   * - ``lp-top-signoff-1``
     - subsystem with the revision
     - sign-off under the release bars
     - +0.061
     - 
     - +0.008
     - 
     - pass
     - SIGNOFF PASS, 32 checks, 170.35 mW
   * - ``lp-top-drc-2``
     - subsystem with the revision
     - ``--only drc`` without the release bars on the merged GDS, so the kit's extra rules ran (``lp-top-drc-1`` was stopped with the session before it ended)
     - 
     - 
     - 
     - 
     - 0
     - 862 rules, no marker, 4,887 s (``runs/lp_engine.rst``)
   * - ``make-signoff-6``
     - both, with the revision
     - release 1.2: clean checkout of ``4b454c3`` to GDS of all six configurations, sign-off with the release bars at each, own checks of the three designs
     - +0.056 (frozen top), +0.061 (top late change, with or without the revision), +0.160 (engines), +0.070 (revision)
     - 0
     - +0.050, +0.008, +0.088, +0.050 (fast)
     - 0
     - 0
     - 43 of 43 steps in 15,240 s; SIGNOFF PASS under the release bars at all six configurations, nothing pending, ``record`` passed at all six; every layout rebuilt byte for byte (``runs/make_signoff.rst``)
   * - ``bd2-ref-1``
     - top, release 1.2's subsystem
     - the project's clock and reset reports on ``hutt_bd_lp``'s layout, the second base's reference
     - 
     - 
     - 
     - 
     - 
     - ``clk_core`` 3.257 / 1.429 ns (slow / fast), spread 1.120 ns; fabric reset recovery +0.506 ns; engine reset slew 1.051 ns (``runs/bd2.rst``)
   * - ``bd2-verify-1``
     - top, second base
     - RTL and placed netlist: report stream, resets, scan shift, four-state reset check, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 2,115 report beats equal the late change's in content, order and cycle; reset tests, scan shift and reset check pass (``runs/bd2_verification.rst``)
   * - ``bd2-cts-1`` to ``bd2-cts-10``
     - top, second base
     - clock tree trials on one placement; ``bd2-cts-10`` routed and extracted
     - 
     - 
     - 
     - 0
     - 0
     - ``clk_core`` spread 2.48 ns at first, 0.29 ns at last on the placement's estimates, 0.46 ns on ``bd2-cts-10``'s extraction (``runs/bd2.rst``)
   * - ``bd2-route-1``
     - top, second base
     - routed, clock trim on the extraction, one timing round (``make bd2-eco`` at 8 threads)
     - +0.056
     - 0
     - +0.045 (fast)
     - 0
     - 0
     - insertion delays within 0.05 ns of release 1.2's at slow and fast, register spread 0.275 ns, 0.376 ns with the memory pins; an engine reset pin at 0.564 ns of slew (``runs/bd2.rst``)
   * - ``bd2-route-2``
     - top, second base
     - GDS, reports, views and the routed netlist's checks, after one timing and one headroom round (``make bd2-final bd2-views`` at 8 threads)
     - +0.161
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - insertion delays within 0.05 ns at slow and fast, spread 0.365 ns with the memory pins; reset report passes; every pin at or under 92.7% of its limits; LEF equal, timing views 950 arcs over 0.05 ns; reset tests pass on the routed netlist once the bench's flops have a clock-to-output delay (``runs/bd2.rst``)
   * - ``bd2-trial-1``
     - top, second base
     - sign-off of ``bd2-route-2`` without the release bars (6 cores)
     - +0.161
     - 0
     - +0.064 (fast)
     - 
     - 0
     - SIGNOFF FAIL: ``electrical`` (``ahb_hresetn`` meets logic unbuffered) and ``crossings`` (two names that cross nothing); the kit's extra DRC rules pass (``runs/bd2.rst``)
   * - ``bd2-route-3``
     - top, second base
     - GDS, reports and views, rebuilt from the reset stage with the port fix and the memories 0.05 ns ahead
     - +0.095
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - spread 0.270 ns with the memory pins, clock and reset reports pass; setup short of +0.10 ns behind a gate slewing 1.28 ns (``runs/bd2.rst``)
   * - ``bd2-ports-1``
     - top, second base
     - first headroom round on a copy of ``bd2-route-2``'s, port budgets tightened to release 1.2's slacks, both sides at once, and views
     - -0.584
     - 
     - -0.032
     - 
     - 
     - hold cells at the ports broke setup; 705 and 644 view arcs over 0.05 ns; not adopted (``runs/bd2.rst``)
   * - ``bd2-ports-2``
     - top, second base
     - as ``bd2-ports-1``, setup and hold sides in turn
     - 
     - 
     - 
     - 
     - 
     - DPL-0036: 3 of 100 hold cells without a legal site; not adopted (``runs/bd2.rst``)
   * - ``bd2-ports-3``
     - top, second base
     - ``bd2-route-4`` rebuilt from its clock tree with the port targets on the global routes' repairs, to views (``make bd2-port-grt-trial``)
     - +0.141
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - clock and reset reports pass; 635, 859 and 959 view arcs over 0.05 ns at slow, fast and typical; not adopted (``runs/bd2.rst``)
   * - ``bd2-route-4``
     - top, second base
     - GDS, reports, views and the routed netlist's checks, headroom rounds rerun with the slow drivers buffered (``make bd2-final`` at 8 threads)
     - +0.182
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - insertion delays within 0.025 ns at slow and fast, spread 0.270 ns with the memory pins; clock and reset reports pass; every pin at or under 91.0% of its limits; LEF equal, timing views 636 arcs over 0.05 ns at slow (``runs/bd2.rst``)
   * - ``bd2-record-1``
     - top, second base
     - sign-off of ``bd2-route-4`` with ``--record``, without the release bars (10 cores)
     - +0.182
     - 0
     - +0.051 (fast)
     - 
     - 0
     - SIGNOFF PASS, 30 checks, the kit's extra DRC rules included; 157.33 mW; flat timing and own checks pass (``runs/bd2.rst``)
   * - ``bd2-signoff-1``
     - top, second base
     - sign-off of ``bd2-route-4`` under the release bars (8 cores)
     - +0.182
     - 0
     - +0.051 (fast)
     - 
     - 0
     - SIGNOFF PASS, 31 checks, ``record`` 18 of 18 (``runs/bd2.rst``)
   * - ``bd2-repro-1``
     - top, second base
     - ``make bd2-final`` from synthesis on a clean clone of ``c670663`` (8 threads)
     - +0.182
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - GDS, database, netlist, DEF, LEF and views equal ``bd2-route-4``'s byte for byte (``runs/bd2.rst``)
   * - ``mend-base-1``
     - both tops
     - release 1.2's frozen top and late change rebuilt from release 1.2's sources (``make final-top eco-top`` at 8 threads)
     - +0.056, +0.061
     - 0
     - +0.050, +0.008 (fast)
     - 0
     - 0
     - flow timing equal to release 1.2's; the late change's generated [frozen] exceptions equal the committed ones (``runs/mend.rst``)
   * - ``mend-top-1``
     - top, frozen
     - register block mend on the routed release 1.2 top, without the reset stage (``make mend-top``)
     - +0.055
     - 0
     - +0.050 (fast)
     - 
     - 0
     - 6 cells added, 4 removed; sign-off trial failed electrical (fanout 9 at ``fanout3487/X``) and frozen (an exception that matched no change) (``runs/mend.rst``)
   * - ``mend-top-2``
     - top, frozen
     - as ``mend-top-1`` with ``5_2_resets``
     - +0.055
     - 0
     - +0.050 (fast)
     - 
     - 0
     - reset and scan enable of the new register moved to nets with room; shift +0.513 / +0.050 ns (``runs/mend.rst``)
   * - ``mend-eco-1``
     - top, late change
     - register block mend on the routed release 1.2 late change (``make mend-eco-top``), and the subsystem with the revision assembled from it (``make lp-top lp-top-views``)
     - +0.061
     - 0
     - +0.008 (fast)
     - 
     - 0
     - 6 cells added, 4 removed, the same moves as ``mend-top-2``; the subsystem's DEF equals the mended late change's (``runs/mend.rst``)
   * - ``views-1``
     - top, frozen
     - views of release 1.2's frozen top with release 1.2's constraints and with the present ones, one corner a session
     - 
     - 
     - 
     - 
     - 
     - all 1,078 timed arcs move, up to 0.30 ns at slow and 0.09 ns at fast, because the driving cell sat on the clock ports too (``runs/mend.rst``)
   * - ``mend-engines-1``
     - engine, all three
     - sign-off of the frozen engine, the late change's and the revision, unchanged, under the release bars (4 cores each)
     - +0.160, +0.160, +0.070
     - 0
     - +0.087, +0.087, +0.050
     - 
     - 0
     - SIGNOFF PASS at each, ``record`` passed (``runs/mend.rst``)
   * - ``mend-signoff-1``
     - top, frozen
     - sign-off of ``mend-top-2`` under the release bars (4 cores)
     - +0.055
     - 0
     - +0.050 (fast)
     - 
     - 0
     - SIGNOFF PASS, 33 checks, frozen against release 1.2's top, cells 6 added, 4 removed, 0 moved, 33 nets rerouted, ``record`` 18 of 18 (``runs/mend.rst``)
   * - ``mend-signoff-2``
     - top, late change
     - sign-off of ``mend-eco-1`` under the release bars (4 cores)
     - +0.061
     - 0
     - +0.008 (fast)
     - 
     - 0
     - SIGNOFF PASS, 33 checks, frozen against release 1.2's late change, cells 6 added, 4 removed, 0 moved, 38 nets rerouted, both rebuilt exception files equal (``runs/mend.rst``)
   * - ``mend-signoff-3``
     - top, subsystem with the revision
     - sign-off of the subsystem assembled from ``mend-eco-1`` under the release bars (3 cores)
     - +0.061
     - 0
     - +0.008 (fast)
     - 
     - 0
     - SIGNOFF PASS, 32 checks, 170.35 mW (``runs/mend.rst``)
   * - ``bd2-route-5``
     - top, second base
     - ``make bd2-final`` from synthesis on the mended RTL (8 threads)
     - +0.119
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - clock report failed: ``clk_core`` spread 0.536 ns at slow, over 0.35 ns; not adopted (``runs/mend.rst``)
   * - ``bd2-route-6``
     - top, second base
     - ``bd2-route-4`` rebuilt on release 1.2's register block, the mend as an ECO after ``5_7_headroom`` (``make bd2-final``)
     - +0.066
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 8 cells added, 6 removed; reset, scan enable and clock pins moved to same-depth leaves; clock and reset reports pass with ``bd2-route-4``'s figures; views 780, 578 and 886 arcs over 0.05 ns (``runs/mend.rst``)
   * - ``mend-bd2-1``
     - top, second base
     - sign-off of ``bd2-route-6`` under the release bars (7 cores)
     - +0.066
     - 0
     - +0.051 (fast)
     - 
     - 0
     - SIGNOFF FAIL on ``record`` only: 21,920 cells after synthesis against 21,488 recorded (``runs/mend.rst``)
   * - ``bd2-record-2``
     - top, second base
     - ``--record --only size,slack`` on ``bd2-route-6``
     - +0.066
     - 
     - +0.051
     - 
     - 
     - renews the second base's synthesis cells and slacks in ``runs/signoff.csv``
   * - ``mend-signoff-4``
     - top, second base
     - sign-off of ``bd2-route-6`` under the release bars (6 cores)
     - +0.066
     - 0
     - +0.051 (fast)
     - 
     - 0
     - SIGNOFF PASS, 31 checks, ``record`` 18 of 18 against ``bd2-record-2``'s rows; 157.33 mW (``runs/mend.rst``)
   * - ``mend-handoff-1``
     - all designs
     - ``make handoff`` in the working build on the mended layouts
     - 
     - 
     - 
     - 
     - 
     - four designs collected; every engine constraint file reads from a copy of its folder; the top's files a listed miss in OpenSTA; flat timing passes; the second base's view comparison pending (``runs/mend.rst``)
   * - ``mend-checks-1``
     - all designs
     - the own checks of ``make signoff`` on the mended layouts and their sign-off runs, step by step
     - 
     - 
     - 
     - 
     - 
     - every step passed; flat timing as in the README's targets (``runs/mend.rst``)
   * - ``glob-rebuild-1``
     - top, every design
     - every top stage that reads the constraints, run again with the settings-bus capture registers named by a glob (8 threads)
     - 
     - 
     - 
     - 
     - 
     - 165 layout, view and exception files equal byte for byte to the ``mend-*`` builds' (dates aside) (``runs/handoff_constraints.rst``)
   * - ``glob-signoff-1``
     - top, frozen
     - sign-off of ``glob-rebuild-1``'s mended frozen top under the release bars (4 cores)
     - +0.055
     - 0
     - +0.050 (fast)
     - 
     - 0
     - SIGNOFF PASS, 33 checks, ``record`` 18 of 18; applied constraints and figures equal ``mend-signoff-1``'s (``runs/handoff_constraints.rst``)
   * - ``glob-signoff-2``
     - top, late change
     - sign-off of ``glob-rebuild-1``'s mended late change under the release bars (4 cores)
     - +0.061
     - 0
     - +0.008 (fast)
     - 
     - 0
     - SIGNOFF PASS, 33 checks, ``record`` 18 of 18; applied constraints and figures equal ``mend-signoff-2``'s (``runs/handoff_constraints.rst``)
   * - ``glob-signoff-3``
     - top, subsystem with the revision
     - sign-off of ``glob-rebuild-1``'s subsystem under the release bars (4 cores)
     - +0.061
     - 0
     - +0.008 (fast)
     - 
     - 0
     - SIGNOFF PASS, 32 checks, ``record`` 18 of 18; applied constraints and figures equal ``mend-signoff-3``'s (``runs/handoff_constraints.rst``)
   * - ``glob-signoff-4``
     - top, second base
     - sign-off of ``glob-rebuild-1``'s second base under the release bars (3 cores)
     - +0.066
     - 0
     - +0.051 (fast)
     - 
     - 0
     - SIGNOFF PASS, 31 checks, ``record`` 18 of 18; applied constraints and figures equal ``mend-signoff-4``'s (``runs/handoff_constraints.rst``)
   * - ``glob-checks-1``
     - all designs
     - flat timing of the four designs on the ``glob-signoff-*`` runs
     - 
     - 
     - 
     - 
     - 
     - figures equal ``mend-checks-1``'s; the second base's +0.066 ns against the plan's +0.10 ns stays a listed miss (``runs/handoff_constraints.rst``)
   * - ``glob-handoff-1``
     - all designs
     - ``make handoff`` in the working build on ``glob-rebuild-1``'s layouts
     - 
     - 
     - 
     - 
     - 
     - passed; in every folder both levels' four constraint files read cleanly in OpenSTA and OpenROAD and resolve the same, each settings-bus exception 393 registers at both ends; flat timing passes; the second base's view comparison pending (``runs/handoff_constraints.rst``)
   * - ``diodes-before-1``
     - revision engine, second base
     - the strict antenna count on the rebuilt release layouts: the revision from ``5_4_headroom``, the second base from ``5_2_resets``
     - 
     - 
     - 
     - 
     - 
     - FAIL: 234.3 inside a memory of the revision; 2,216.6, 989.1 and 222.7 in the second base (``runs/antenna.rst``)
   * - ``diodes-lp-1``
     - engine, revision
     - ``5_5_diodes`` on ``5_4_headroom`` (8 threads)
     - +0.063
     - 0
     - +0.050 (fast)
     - 
     - 0
     - 179 diodes on 149 nets, 0 antennas by ``check_antennas``; a read-data net at 98.8% of its load limit (``runs/antenna.rst``)
   * - ``diodes-lp-signoff-1``
     - engine, revision
     - sign-off of ``diodes-lp-1`` under the release bars (3 cores)
     - +0.063
     - 0
     - +0.050 (fast)
     - 
     - 0
     - SIGNOFF PASS, 30 checks, 26.809 mW
   * - ``diodes-lp-2``
     - engine, revision
     - ``5_6_headroom`` after ``5_5_diodes`` (8 threads)
     - +0.063
     - 0
     - +0.050 (fast)
     - 
     - 0
     - 1 buffer, worst load 92.0%; strict count PASS at 202.6 (``runs/antenna.rst``)
   * - ``diodes-lp-signoff-2``
     - engine, revision
     - sign-off of ``diodes-lp-2`` under the release bars (3 cores)
     - +0.063
     - 0
     - +0.050 (fast)
     - 
     - 0
     - SIGNOFF PASS, 30 checks, ``record`` 16 of 16, 26.81 mW
   * - ``diodes-lp-top-signoff-3``
     - top, subsystem with the revision
     - sign-off of the subsystem assembled with ``diodes-lp-2`` under the release bars (4 cores); -1 on ``diodes-lp-1`` passed, -2 stopped in error beside the revision's sign-off
     - +0.061
     - 0
     - +0.008 (fast)
     - 
     - 0
     - SIGNOFF PASS, 32 checks, 170.36 mW
   * - ``diodes-bd2-1``
     - top, second base
     - ``bd2-route-6`` rebuilt, then ``5_3_diodes`` (8 threads)
     - +0.061
     - 0
     - +0.065 (fast)
     - 
     - 0
     - 691 diodes and 34 more in six antenna rounds on 685 nets; sign-off (``diodes-bd2-signoff-1``) failed slew on 18 memory data pins (``runs/antenna.rst``)
   * - ``diodes-bd2-2``
     - top, second base
     - ``5_4_headroom`` and ``5_5_headroom`` after ``5_3_diodes`` (8 threads)
     - +0.169
     - 0
     - +0.067 (fast)
     - 
     - 0
     - worst slew 90.7% of a limit; strict count PASS at 202.7; trees pass against ``hutt_bd_lp``; views 783, 579 and 880 arcs over 0.05 ns (pending)
   * - ``diodes-bd2-signoff-2``
     - top, second base
     - sign-off of ``diodes-bd2-2`` under the release bars (4 cores)
     - +0.169
     - 0
     - +0.067 (fast)
     - 
     - 0
     - SIGNOFF PASS, 31 checks, ``record`` 18 of 18, 157.36 mW
   * - ``diodes-strict-1``
     - every engine, the subsystem with the revision, the second base
     - the strict antenna count on the final GDS files
     - 
     - 
     - 
     - 
     - 
     - PASS: frozen and late-change engines 212.9, revision 202.6, subsystem 206.1, second base 202.7; the frozen and late-change tops not counted (``runs/antenna.rst``)
   * - ``diodes-checks-1``
     - revision engine, subsystem with the revision, second base
     - the own checks of ``make signoff`` for the revision and the second base, step by step, on ``diodes-lp-2``, ``diodes-bd2-2`` and their sign-off runs
     - 
     - 
     - 
     - 
     - 
     - every step passed but two: the second base's view comparison (pending, 783 / 579 / 880 arcs), and the revision's power table, not run, since it reads the late change's engine sign-off, which this job did not run; flat timing: subsystem +0.061 / +0.008 ns, second base +0.169 / +0.067 ns with an end in the top, +0.063 / +0.050 ns inside the engines

Records
-------

- ``first_synthesis.rst``: cell counts at the first synthesis and the choice of ``ACS_UNITS``.
- ``engine_place.rst``: the first placed engine.
- ``top_place.rst``: the top's placed timing, from -1.17 ns to -0.10 ns by splitting the validator's search-space arithmetic and the fetch queues.
- ``engine_signoff.rst``: the engine from placement to GDS, the first routed run's misses, and the run that signs off.
- ``top_signoff.rst``: the top to GDS and its first whole sign-off run.
- ``rtl_freeze.rst``: the RTL freeze, the last RTL changes with their reasons, and the outlines at the freeze.
- ``freeze_rebuild.rst``: both levels rebuilt on the frozen RTL and outlines.
- ``top_rebuild.rst``: the top rebuilt on the frozen RTL, the validator band given up, the timing ECO of the routed top and its sign-off runs.
- ``make_signoff.rst``: ``make signoff`` from a clean checkout, its time, and the two checks added after it.
- ``goals.rst``: the outline goals of the locked limits on the signed-off layouts.
- ``eco_engine.rst``: the late change on the routed engine, its patch, before and after, and what failed on the way.
- ``eco_top.rst``: the late change on the routed top, its runs and what each showed, the routed timing stage's useful skew and the sign-off runs.
- ``mutants.rst``: what each surviving mutant changes at the ports, the test that kills it or the reason it survives.
- ``top_clock_spread.rst``: what spreads the top's register clock arrivals over 1.02 ns at slow.
- ``release_1_0_1.rst``: the hand-off questions after release 1.0, namely flat timing's clock reference, sign-off's setup against the flow's, the record, the resets and records that named the machine.
- ``lp_breakdown.rst``: the power of release 1.1's engine late change by group, unit and register bank, the bank duties and memory accesses of the workload, what each planned change can recover, and the project's own target.
- ``lp_engine.rst``: the low-power engine revision from RTL to sign-off, its power before and after by group and unit, its clock insertion delay and reset tree against release 1.1's, its abstract against the released one, and the subsystem with it.
- ``release_1_1.rst``: release 1.1, with sign-off on the kit's own cell views, the overloaded pin and the last headroom stage, the tie cells, the documents' check, the record and the release run.
- ``bd2_verification.rst``: the second base's RTL and placed netlist against the late change's top, its reset tests, scan shift, reset check, coverage and mutants.
- ``bd2.rst``: the second base of the subsystem, release 1.2's clock and reset figures, its clock tree from the first trials to the routed layout, the timing views against release 1.2's, and its sign-off and own checks.
- ``mend.rst``: the register block mend, its bench, the ECO on each released top and the second base, the top views without the driving cell and the hand-off constraints, with their sign-off runs.
- ``handoff_constraints.rst``: the top's settings-bus exceptions that OpenSTA did not resolve, their mend, the hand-off check before and after, the rebuild of every top compared file by file and its sign-off runs.
- ``antenna.rst``: the antenna count on the GDS with the macros' metal and gates, the layouts that failed it, the diode stage and headroom rounds of the revision and the second base, and their sign-off runs.
- ``release_history.rst``: the status of releases 1.0 to 1.2 as the README gave it, the fuller targets table of release 1.2, the detail of the late change and the low-power engine revision, and the known weaknesses in full.

Pictures of the placed and routed levels are in ``pictures/``. They are shrunk copies of the flow's own pictures (``build/BLOCK/reports/3_place.png`` and ``6_final.png``), made with ImageMagick (``convert -resize 360x -colors 64``, 900 pixels wide for the routed top). The flow's pictures of the placed top show the macros and regions but not the standard cells.
