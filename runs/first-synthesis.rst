First synthesis and the lane count
==================================

The plan sets ``LANES`` at the first synthesis of the whole design, to bring the synthesized cell count nearest 105,000.
We synthesized the full RTL at the slow corner (flat, registers kept, technology LEF for wire estimates) at the planned 48 lanes, and the tracker alone at 32, 48 and 56 lanes to find the cost of a lane.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - buffers and ties
     - logic cells
     - registers
   * - whole block, 48 lanes
     - 118,885
     - 6,393
     - 112,492
     - 20,196
   * - tracker alone, 32 lanes
     - 52,690
     -
     - 49,926
     - 10,566
   * - tracker alone, 48 lanes
     - 79,504
     -
     - 74,691
     - 13,213
   * - tracker alone, 56 lanes
     - 88,810
     -
     - 83,409
     - 14,271

Between 48 and 56 lanes a lane costs about 1,090 logic cells (132 registers).
The whole block at 48 lanes is 7,500 logic cells over the target, so we set ``LANES`` to 41, which is within the accepted range of 16 to 56 and gives an expected 104,900 logic cells.
At 41 lanes a block takes ``ceil(561 / 41) = 14`` passes, so a band's search takes 14,336 cycles, and every band is still searched in time (the model's schedule gives the margin per block row).

The synthesis estimate met the 7.8125 ns clock with 0.24 ns to spare at 48 lanes.
The cell count at 41 lanes is recorded with the placement runs.
