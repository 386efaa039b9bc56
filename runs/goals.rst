Outline goals on the signed-off layouts
=======================================

The locked limits gained the outlines of the RTL freeze as goals: a die area and an aspect ratio at each level. ``goals-1`` ran ``signoff`` with only its placement and goals checks on the final databases that sign off (``engine-route-3`` and ``top-route-6``). The top's goals also hold the workload's throughput, so its run included the bench::

    signoff run signoff/hutt_engine.toml --only placement,goals -j 2 --out build/signoff/goals_engine
    signoff run signoff/hutt_bd.toml --only placement,bench,goals -j 4 --out build/signoff/goals_top

Both ended ``SIGNOFF PARTIAL`` with every check that ran passed::

    hutt_engine  PASS  placement    3 of 3 items passed
                 PASS  goals        3 of 3 items passed
    figures: die_area_um2=1.3792e+06 core_area_um2=1.2932e+06 cell_area_um2=3.6625e+05 die_aspect_height_to_width=1.3
    hutt_bd      PASS  bench        15 of 15 items passed
                 PASS  placement
                 PASS  goals        5 of 5 items passed
    figures: bench_subframe_cycles=76659 bench_decodes=1320 die_area_um2=1.0935e+07 core_area_um2=1.0685e+07
             cell_area_um2=6.1938e+05 die_aspect_width_to_height=1.7003

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured
   * - Engine die area
     - at most 1,379,171 um2
     - 1,379,170 um2 (1,030 x 1,339 um)
   * - Engine height to width
     - 1.29 to 1.31
     - 1.300
   * - Subsystem die area
     - at most 10,935,233 um2
     - 10,935,232 um2 (4,312 x 2,536 um)
   * - Subsystem width to height
     - 1.65 to 1.75
     - 1.700
   * - Workload subframe time and decodes
     - at most 133,000 cycles, at least 1,320
     - 76,659 cycles, 1,320
