First route
===========

The first run through detailed routing used the floorplan of placement-channels (tracker 1,060 um high), the tree of clock-tree-depth with the single-pass SRAM schedule, and no setup margin in repair.
It took 3 min 26 s from synthesis to filler cells on eight threads, 1 min 42 s of it in detailed routing.

.. image:: first-route.png
   :width: 600

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after routing (fillers aside)
     - 132,803, of them 22 macros and 91 antenna diodes (112,416 after synthesis)
   * - utilization as the plan defines it
     - 58.1%
   * - global route
     - 13,197 gcell edges over the adjusted capacity, all with free tracks
   * - wire length
     - 9.28 m (Metal2 1.67, Metal3 3.15, Metal4 2.00, Metal5 2.45)
   * - router violations
     - 16, all ``Off Grid`` on TopMetal2
   * - antenna violations
     - 428 after global routing, 0 after repair
   * - setup, slow corner, extracted (ns)
     - WNS -0.189, TNS -1.73, 13 endpoints
   * - hold, fast corner, extracted (ns)
     - 0.060
   * - equivalence of the routed netlist
     - proved (72 s)

Router violations
-----------------

.. code-block:: text

   violation type: Off Grid
       srcs: net:VDD
       bbox = (449.6670, 25.3400) - (449.6670, 25.3400) on Layer TopMetal2

All sixteen sit at the edges of the supply taps at 1/6 and 5/6 of the width, where 3,130/6 um falls between points of the 5 nm manufacturing grid.
``flow/supply_taps.tcl`` now rounds the tap edges to the manufacturing grid.

Setup
-----

Eleven of the 13 failing endpoints are ``u_tracker.u_array.group[1].lane[10].u_lane.magnitude[*]``, all behind one net.

.. code-block:: text

   net u_tracker.u_array.group\[1\].lane\[10\].select_a
     ...select_a$_DFF_P_ Q     (2385.1, 850.5) um
     ...segment_a[91]    SCD   (2402.4, 850.5) um
     _115007_            A     (2302.6, 1092.4) um
   wire length 2339.15 um
   2    0.36    2.24    1.85    4.19 ^ ...select_a$_DFF_P_/Q (sg13g2_sdfrbpq_1)

The register sits in the lane array under the tracker's north row and its inverter just north of it, so the 330 um connection crossed the row through a crowded gap and took 2.3 mm of wire.
A larger setup margin in repair was tried next and made global routing worse (more buffers in the same gaps, 13 trunk nets lost their double-width rule), so it was taken back to 0.05 ns.
The tracker region was raised from 1,060 to 1,100 um instead, which cut the tracker registers north of the row from 2,700 to 2,155 at the same routability.
