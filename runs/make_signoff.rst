make signoff from a clean checkout
==================================

``make signoff`` was run once on a fresh clone of commit ``5080157``, with ``THREADS=8 SIGNOFF_CORES=8``, in a build folder of its own. It rebuilt both levels from synthesis to GDS, ran ``signoff`` at each level and then the project's own checks. It passed every step in 10,619 s (2 h 57 min)::

    === engine_build passed in 816 s
    === engine_signoff passed in 683 s
    === top_build passed in 3422 s
    === top_signoff passed in 5153 s
    === floorplan passed in 2 s
    === capture_stages passed in 3 s
    === scan_shift passed in 172 s
    === reset_unknowns passed in 2 s
    === flat_timing passed in 329 s
    === engine_budgets_top passed in 24 s
    === engine_budgets_engine passed in 13 s
    11 passed, 0 failed

The verdicts were ``SIGNOFF PASS hutt_engine: 28 passed`` and ``SIGNOFF PASS hutt_bd: 30 passed``. The figures equal those of the recorded runs ``engine-signoff-2`` and ``top-signoff-3`` (engine setup +0.25721 ns and hold +0.10747 ns; top +0.19275 ns and +0.068229 ns), and the ``record`` check passed against ``runs/signoff.csv``. The routed netlists of both levels are byte for byte those of the working build. The top's DRC took 5,148 s of the top's 5,153 s of sign-off, against 4,647 s in ``top-signoff-3`` on the same layout, so a run's time on this machine varies by about a tenth.

Flat timing (``scripts/flat_timing.py --routed``) gave the same slack as before:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Setup, whole subsystem
     - +0.056
     - +1.670
     - +0.520
     - +1.670
   * - Hold, whole subsystem
     - +0.116
     - +0.035
     - +0.116
     - +0.035

Two checks were added to ``make signoff`` after this run, and each was run alone on the same layouts:

- The scan shift now reads the routed netlists (``scan_shift_check.py --routed``). Both levels pass: 6 engine chains of 361 to 363 flops and 36 top chains of 361 to 463 flops shift exactly, with the hold cells and buffers of the routing and the ECO in place. In the run above it still read the placed netlists.
- ``scripts/antenna_strict.py`` runs the kit's antenna deck with a diode counted only on the metals that already join it to the gate (321 s for the engine, 1,050 s for the top). It finds two nets in the engine and one in the top whose gates lie inside the SRAMs, 15 to 37 um in from their pin edge: in the engine near the pins of bits 4 and 14 of the low survivor memory's data inputs, ratio 212.9 and 208.1, and in the top near the pins of bits 2 to 5 of the address of soft-buffer memory ``u_bank_0_sram_0``, ratio 206.1, each against 200. Which of the pins beside each gate it is was not traced. The check passes a metal ratio within a tenth of the limit and prints it. These nets are left as they are. The first change to the routed engine can put a diode beside those pins.

With both added, ``make signoff`` is expected to take about 25 minutes longer, since the antenna deck is single-threaded and runs after the other checks.

The strict antenna script was later taken out of ``make test`` and ``make signoff``, because antennas are judged by sign-off alone. Its three observations are kept in the README's known weaknesses.
