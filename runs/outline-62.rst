Outline from 62% utilization
============================

The routed layout at the first outline (3,130 x 2,236 um) held 2.31 mm2 of standard cells, 58.3% of the core less the macros and the keep-out.
For 62% the free core must be 2.31 / 0.62 = 3.73 mm2.
The keep-out shrinks with the outline (a square of 8% of it), so we solved for the 1.4:1 outline numerically: 3,068 x 2,191 um (6.722 mm2).
Every position of the floorplan follows the outline, so the run (f6) changed only ``DIE_WIDTH`` and ``DIE_HEIGHT``.

.. list-table::
   :header-rows: 1

   * - figure
     - first outline (f5)
     - 62% outline (f6)
   * - die
     - 3,130 x 2,236 um, 6.999 mm2
     - 3,068 x 2,191 um, 6.722 mm2
   * - standard cells after the ECO
     - 133,106, 2.312 mm2
     - 134,239, 2.322 mm2
   * - utilization
     - 58.29%
     - 62.53%
   * - global route overflow before repair
     - none left
     - 31,438 tracks on 10,501 gcell edges at first, none left at the end
   * - router violations
     - 0
     - 0
   * - setup, slow, flow's extraction before the ECO
     - -0.007 ns
     - -1.262 ns
   * - setup, slow, sign-off after the ECO
     - -0.063 ns, 2 endpoints
     - -0.518 ns, 59 endpoints
   * - hold, sign-off
     - +0.035 ns
     - +0.037 ns

The smaller outline costs timing: the worst paths run from SRAM read registers into the deposit walk's multiplier and the self-test compare, over wires that sign-off reads 0.5 to 0.7 ns slower than the flow.
On the same routed layout, the ECO with a 1 ns slew limit, closing every endpoint it can, and margins of 0.4 ns (setup) and 0.2 ns (hold) gave -0.168 ns over 32 endpoints at sign-off, with hold met (f6d).
With a hold margin of 0.05 ns, sign-off read hold -0.089 ns on scan paths in the lane array (f6b), so the margin was raised.

This run used the first step of the new supply grid.
With the second step (6 um Metal5 straps over the SRAMs) the same outline failed global routing with 26,307 tracks of overflow on 13,831 gcell edges, so the sign-off layout keeps the first outline, and utilization stays open at 58%.
