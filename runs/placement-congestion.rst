Placement congestion at the rendering band and the tracker
===========================================================

The placement of the 48-lane netlist (110,797 cells) at the 3,130 x 2,236 um outline reached 55.6% utilization and a slow-corner WNS of -0.078 ns with ideal clocks, but global routing overflowed.
This record is the starting point for the routability work.

.. image:: placement-congestion.png
   :width: 600

What the router reported
------------------------

.. code-block:: text

   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 237% near
   (2304.0, 1814.4) um. With 23704 tracks over 115% and 17175 gcell edges short of free tracks ...
   [WARNING GRT-0115] Global routing finished with congestion.

We binned the congestion report by 200 um squares and read which nets cross each hot square.
Two areas carried almost all of it.

.. list-table::
   :header-rows: 1

   * - area
     - overflow (sum over gcells)
     - nets behind it
   * - rendering band, x 1,400 to 2,400 um, y 1,400 to 2,100 um
     - about 19,000
     - accumulation banks 1 and 2, deposit walk, edge stepper
   * - tracker north row, x 1,400 to 3,130 um, y 800 to 1,000 um
     - about 17,000, almost all vertical
     - the lane array (``u_array.group[0]`` and ``group[1]``) and its window chains

Diagnosis
---------

The rendering macros stand in two columns of four with their pins south, so the wires of every macro but the lowest run along a 60 um pin channel to the ends of the column and then south.
The accumulation column had 10 um to the keep-out on its east side and shared a 60 um gap with the store column on its west side.
That gives about 150 vertical tracks (Metal2 and Metal4 after the layer adjustments) for about 400 long wires of the three upper banks, plus the store column's.

The tracker region was 980 um high, which left about 1.5 mm2 between its macro rows for the lane array.
About 12% of the tracker's registers were placed north of the north row, so the lane array's wires crossed a wall of macros that only Metal5 (east-west) may cross.

Fix
---

The fix is recorded in placement-channels.
