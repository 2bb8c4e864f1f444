Wider wire gaps in the rendering band and a taller tracker
==========================================================

The congestion of placement-congestion came from too few north-south tracks beside the rendering columns and from the lane array spilling across the tracker's north row.
We changed only the positions that the macro script derives from the outline, and kept the regions, orientations, taps and keep-out of the plan.

Changes
-------

- The accumulation column moved west, so it has a 110 um gap to the keep-out, and the gap between the two rendering columns grew from 60 to 130 um. The store column keeps 126 um to the blur column.
- Pin channels between the stacked rendering macros grew from 60 to 100 um, because at 70 um the horizontal overflow moved into the channels themselves (Metal3 and Metal5 along the channel of banks 1 and 2).
- The tracker region grew from 980 to 1,060 um, which leaves 196 um between it and the lowest rendering macro.
- Soft placement blockages cover the gaps beside the rendering columns and the 60 um gaps between the tracker macros, so they carry wires instead of cells.

Figures
-------

The netlist is the 41-lane one (112,416 cells); all runs are at the same outline.

.. list-table::
   :header-rows: 1

   * - run
     - overflow verdict of global routing
     - WNS, placement (ns)
     - TNS (ns)
     - utilization
   * - before (placement-congestion)
     - 8% of the die, peak 237%
     - -0.078
     -
     - 55.6%
   * - gaps widened, 70 um channels
     - 2% of the die, peak 165% near (1512, 1613) um
     - -0.017
     - -0.052
     -
   * - gaps widened, 100 um channels (kept)
     - no congestion: 12,489 gcell edges over the adjusted capacity, all with free tracks
     - -0.067
     - -0.326
     - 56.5%
   * - 90 um channels, tracker 1,100 um, 80 um tracker gaps
     - congestion reported (GRT-0115)
     - -0.269
     - -1.866
     - 56.4%
   * - 100 um channels, 100 um tracker gaps
     - congestion reported, new hot spot at the west column (x 400 to 600 um)
     - -0.064
     - -0.213
     - 56.5%

.. image:: placement-channels.png
   :width: 600

The last two rows were rejected.
Wider tracker gaps push the tracker 80 um west and leave only 100 um between the blur and alignment column and the tracker, which the comparator and blur logic then crowd.

What stays open
---------------

About 3,000 of the tracker's 15,300 registers still sit north of the north row.
Their wires reach the lane array through the two 60 um gaps, and one of them took a 2.3 mm detour in the first route (see first-route).
