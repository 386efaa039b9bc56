Engine placement
================

``make place-engine`` placed the engine on the designed floorplan (992 by 1,289.6 um, upright, the survivor memories above and below the add-compare-select array, the candidate buffer facing the branch-metric and dematch logic, all pins on the south edge) with scan stitched after global placement into six chains of 361 to 363 flops.

Results at the slow corner, ideal clocks, 0.25 ns uncertainty and 5% derates::

    setup_wns    -0.028 ns
    setup_tns    -0.105 ns
    hold_wns     -0.642 ns
    hold_tns    -30.814 ns

The worst setup path runs from the candidate buffer's read register to a branch-metric register (11 logic levels, -0.028 ns), and the next from a branch-metric register into a path metric through the add-compare-select loop (17 levels, -0.023 ns). Both are within the 5% target (-0.375 ns). The branch metrics each drive about 16 adders, so the loop's margin depends on the buffering, and the RTL can duplicate the branch-metric registers for each quarter of the array if routing takes it away.

Hold misses are all at SRAM inputs, up to 0.9 ns against ideal clocks, as the plan expects. They are for the clock tree, which clocks the SRAMs ahead of their registers, and for delay cells on the inputs.

The utilization is 51% against the plan's 48%, so the outline is resized at RTL freeze.
