First synthesis
===============

The first synthesis of each level ran on the full-size RTL, with Yosys and the slow Liberty, through ``make synth-engine`` and ``make synth-top``. Logic cells exclude buffers, inverters used as buffers, and tie cells. The top counts its own logic only, with the engines as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Logic cells
     - All cells
     - Flops
     - Plan
   * - engine
     - first engine RTL
     - 18,572
     - 22,024
     - 
     - 16,000
   * - engine
     - engine RTL of commit 9a91175
     - 16,380
     - 19,663
     - 2,176
     - 16,000
   * - top
     - top RTL of commit 9a91175
     - 13,281
     - 19,727
     - about 5,350
     - 14,000

The engine's own synthesis of the decode path alone gave 11,963 cells with ``ACS_UNITS`` = 64 and 9,135 with 32. With 64 units the whole engine comes to 16,380 logic cells, 2% over the plan. With 32 it would come to about 13,500, 16% under, and the decode of the largest workload size would take 425 cycles a candidate, which needs 140,250 cycles for a subframe, more than the 133,000 available. ``ACS_UNITS`` therefore stays at 64.

The difference between logic cells and all cells is mostly tie cells. Every IHP flop has a reset pin, so a data register without a reset takes a tie cell on it, about 1,900 in the engine.
