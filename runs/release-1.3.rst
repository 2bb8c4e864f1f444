Release 1.3 attempt: the edge distribution grid from a clean clone
===================================================================

This run built the supply grid of run record supply-taps (longer taps, a 600 um Metal5 band along the tap edges, outer-rail straps and 6 um straps on the edge SRAMs) with ``make signoff`` from a clean clone, to be release 1.3.
It is not released: the ECO left long detours, and sign-off fails electrical and slack.
The last ``SIGNOFF PASS`` stays release 1.2's (``56c5983``), where current density was open.

.. image:: release-1.3.png
   :width: 600

Build
-----

``make signoff SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` in a clean clone of ``fe65fde``, started at 08:52.
During the route the clone was fast-forwarded to ``c5ed963``: the commits between change the tap check, its case, the LEF read-back and the documents, none of them an input of a stage, and no stage ran again.
Every stage from synthesis to the GDS ran in 52 minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis
     - 08:53
     - netlist identical to release 1.2's (sha256 832ef383...)
   * - floorplan, placement, tree
     - 08:56
     - 93 Metal5 straps widened, 608 vias moved inside them, 4 outer-rail straps, 10 taps
   * - routing
     - 09:10
     - no router violation; global routing 10,085 gcell edges over their adjusted capacity by 23,629 tracks (release 1.2: 5,953 by 15,370)
   * - ECO
     - 09:35
     - slow setup -1.875 ns before, -0.108 ns after (3 ends missing); 9,094 slew reports after, up to 4.99 ns
   * - SRAM advance
     - 09:43
     - 3 edits; ``clk`` tree latest 3.039 ns, skew 0.578 ns
   * - GDS
     - 09:44
     -

The ECO's repair rerouted its nets through the congestion, and 446 nets ended longer than three times their half-perimeter plus 200 um (620 mm of extra wire, the worst 6.2 mm for 411 um), most of them below the tracker's scan SRAMs (y = 1,000 to 1,070 um).
Release 1.2's ECO database had 120 such nets (115 mm).
The Metal5 band (23% of Metal5 within 600 um of each edge) and the 6 um straps over the tracker's south SRAMs took the tracks that the lane array's nets use.

Sign-off
--------

``signoff run --record -j 8`` started at 09:44.

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 1922 s
   PASS  parasitics   3 of 3 items passed, 2214 s
   FAIL  electrical   10 of 28 items passed, 2307 s
           fail slew/func/slow_1p08V_125C: 96 pins over; worst load_slew44152/A 4.933 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 59 pins over; worst load_slew52058/X 711.4 fF (at most 300)
   FAIL  slack        58 of 60 items passed, 2430 s
           fail setup/func/slow_1p08V_125C: -0.095512 ns (at least 0), u_tracker.u_scan1.u_macro/A_DOUT[1] to
             u_tracker.u_scan1.u_control.read_data[1]$_DFFE_PP_/D; 4 of 42119 endpoints miss, by 0.1874 ns in all

The failing pins are the detoured nets' drivers and loads.

The other checks that ended passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 3058 s
   PASS  clocks       24 of 24 items passed, 3554 s
   PASS  lvs          13 of 13 items passed, 4370 s
   PASS  ir           2 of 2 items passed, 4721 s
   PASS  routing      6 of 6 items passed, 4877 s
   PASS  gatesim      24 of 24 items passed, 5625 s
   PASS  mutants      2 of 2 items passed, 5943 s

Peak power read 278 mW, and IR drop 0.44% (VDD) and 0.53% (VSS).
The DRC check had not ended when the machine's disk filled at about 12:10, with scratch layouts and the trials of run record supply-taps beside this run; every job on the machine stopped, this run with no verdict and no ``report.json``, so the DRC of this grid is unknown.

The own current-density check on this run's IR currents and final layout:

.. code-block:: text

   Metal1  678725   1.140    0.1037  width 0.26 um, (585.18, 280.46) to (585.31, 279.72)    VDD
   Metal5   47576   0.874    3.6700  width 6.00 um, (1499.12, 2171.12) to (1506.32, 2170.58)  VDD
   Metal1  646284   2.438    0.2219  width 0.26 um, (547.92, 1962.37) to (547.97, 1961.82)  VSS
   FAIL VDD: 17 items on Metal1 are over the limit, the worst at 1.14 times it
   FAIL VSS: 146 items on Metal1 are over the limit, the worst at 2.44 times it

These match the routed trial of the same grid within 0.01.
The own checks of ``make signoff`` never ran, since the sign-off command did not return.

What follows
------------

The grid of this run is replaced in the flow by run record supply-taps' layout D: VSS TopMetal1 buses at both edges, and the Metal5 band and outer straps at the south edge only.
The next release is a clean ``make signoff`` of that flow; with the layout reaching its GDS in under an hour and the sign-off taking about five and a half hours, it fits a working day if it starts first.
