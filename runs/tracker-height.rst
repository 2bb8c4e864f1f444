Tracker region at 1,100 um
==========================

At placement a tracker region of 1,100 um (instead of 1,060) cut the tracker registers north of its north row from 2,700 to 2,155, with the same verdict of global routing at placement (all gcell edges with free tracks).
We ran it through routing twice, the second time with the trunk rules checked after global routing; both runs are the same up to global routing.

.. image:: tracker-height.png
   :width: 600

What the runs reported
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first-route (1,060 um)
     - 1,100 um
   * - gcell edges over the adjusted capacity after the tree
     - 13,197
     - 16,233, 2.5% of the die above 100%, tightest 133% near (2275, 1094) um
   * - trunk nets routed globally without the room of their rule
     - 0
     - 178, the root net among them
   * - hold buffers inserted at global routing
     - 542
     - 1,119
   * - router violations
     - 16
     - 0
   * - setup, slow, extracted (ns)
     - WNS -0.189
     - WNS -1.005, TNS -12.9
   * - hold, fast, extracted (ns)
     - 0.060
     - 0.041

Diagnosis
---------

The worst path ends at ``u_tracker.u_array.group[0].lane[7].u_lane.magnitude[52]`` and carries five ``sg13g2_dlygate4sd3_1`` hold cells, 3.25 ns at the slow corner.

.. code-block:: text

   5    0.25    1.54    1.40    4.11 ^ ...group_scan[50]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...
   1    0.00    0.06    0.69    8.46 v hold52018/X (sg13g2_dlygate4sd3_1)
   ...
   1    0.00    0.07    0.65   11.04 v hold52022/X (sg13g2_dlygate4sd3_1)
                                -1.01   slack (VIOLATED)

After detailed routing the same endpoint holds with 1.70 ns to spare at the fast corner, so the cells were not needed.
They were put in at global routing, where the crowded gap at the east end of the north row made the estimated clock branches there long: a leaf buffer of that branch still takes 0.38 ns at the fast corner after routing, and the fast corner, where wire delay weighs most, saw over 0.5 ns of skew between neighbouring lanes.

Decision
--------

The tracker went back to 1,060 um.
The lower spill did not pay for the crowding that the shorter band between tracker and rendering brings once the clock tree and its rules are in.
The detailed router kept the double width on every trunk net in both runs (``NONDEFAULTRULE clock_double`` with 0.4 um wires on Metal2 to Metal5 in the DEF), and the flow now checks after global routing that every trunk net still carries its rule.
