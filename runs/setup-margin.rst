Setup margin of 0.2 ns in repair
================================

After first-route lost 0.19 ns between global and detailed routing on one detoured net, we gave repair a setup margin of 0.2 ns (``SETUP_SLACK_MARGIN``) at the clock tree and global route stages, on the floorplan of placement-channels.

The run was stopped in global routing, so its only picture is the placement it started from, which is that of placement-channels.

.. image:: placement-channels.png
   :width: 600

What happened
-------------

Repair after the tree could not reach the margin, since the SRAM read paths stood at 0.06 ns, and it upsized and buffered across the lane array instead.
Global routing then came out more crowded than in first-route, and its incremental passes fell back to routing all nets again.

.. code-block:: text

   [WARNING GRT-9016] 9074 gcell edges exceed the adjusted capacity by 22357 tracks, and 7 have more wires
   than free tracks; the tightest area is near (2275.2, 878.4) um.
   [INFO GRT-9011] Tightest area (2275.2, 878.4) (2304.0, 907.2) um: 143% of what detailed routing can fill
   [WARNING GRT-9017] Incremental routing left the die too crowded, so all nets are routed anew.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_6_0_clk

Global routing had run for more than 3 minutes, against 8 s in first-route, when we stopped the run.
The margin went back to 0.05 ns, and the detour was treated at the floorplan (tracker-height).
