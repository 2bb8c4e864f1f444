Routed run for sign-off, and the detours round the tracker's north row
=======================================================================

This is the run that the whole sign-off was run on.
It uses the floorplan of placement-channels (tracker 1,060 um), the buffer-only clock tree with the three-pass SRAM schedule, a setup margin of 0.05 ns and a hold margin of 0.1 ns in repair, and the grid-aligned supply taps.
It took 12 min 28 s on eight threads from synthesis to GDS.

.. image:: wall-detours.png
   :width: 600

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 112,533 cells, 19,514 registers
   * - placement
     - 56.5% utilization, WNS -0.021 ns, hold 0.024 ns
   * - clock tree
     - 564 trunk nets with the double rule, all 22 macros 0.21 to 0.35 ns ahead of the registers, WNS 0.161 ns, hold 0.062 ns after repair
   * - global routing
     - 11,539 gcell edges over the adjusted capacity, 2.4% of the die over 100%, tightest 140% near (2275, 878) um; 398 hold buffers
   * - detailed routing
     - 0 violations, 10.23 m of wire, 1,121,549 vias, 71 antenna diodes, 0 antenna violations
   * - final
     - 133,536 cells (22 macros), 58.6% utilization
   * - setup, slow, extracted
     - WNS -2.264 ns, TNS -218 ns, 286 endpoints
   * - hold, fast, extracted
     - 0.037 ns

Runtimes per stage on eight threads: floorplan 4 s, placement 25 s, clock tree 42 s, global routing 3 min 22 s, detailed routing with antenna repair 6 min 49 s, filler, report and GDS 30 s.

.. list-table:: Clock trees after routing (extracted)
   :header-rows: 1

   * - clock, corner
     - insertion delay (ns)
     - skew, tree alone (ns)
     - skew with 5% derates (ns)
   * - ``clk``, slow
     - 1.84 to 2.42
     - 0.580
     - 0.792
   * - ``clk``, fast
     - 0.79 to 1.07
     - 0.282
     - 0.376
   * - ``ring_clk``, slow
     - 1.16 to 1.22
     - 0.061
     - 0.181
   * - ``ring_clk``, fast
     - 0.51 to 0.53
     - 0.021
     - 0.073

Diagnosis
---------

Of the 286 failing endpoints, 254 are registers of the SAD lanes, all in lanes that the placer split across the tracker's north row (``group[1].lane[6]`` to ``lane[14]`` and ``group[0].lane[15]``).

.. code-block:: text

   net u_tracker.u_array.group\[1\].lane\[6\].select_a
     ...select_a$_DFF_P_ Q   (2198.9, 759.8) um
     _109029_            A   (2214.2, 1168.0) um
   wire length 4609.675 um
   1    0.65    4.08    2.90    5.28 ^ ...lane[6].select_a$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                 -2.26   slack (VIOLATED)

The north row and its two 60 um gaps form a wall that only Metal5, running east-west, may cross.
Global routing passed the lane nets through the gap between ``u_scan0`` and ``u_scan1`` at 140% of its capacity, and the detailed router then took them round the row.
The placement estimate of this net is 420 um, so neither placement nor repair saw the cost.
The crossing width of the wall is fixed by the geometry (about 320 um beside 2,353 um of macros), so the cure is to keep the lane array on one side of it (see stepped-row).

Sign-off
--------

The whole sign-off ran once on this layout, from a copy of the configuration whose ``[files]`` name ``build/layout/final.def`` and which sets ``[decks] extra_rules = false``.
It took 33 min 46 s and ended ``SIGNOFF FAIL``: 21 checks passed, among them equiv, rtl, lvs, routing, grid, antenna, placement, macros, clocks, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup -3.175 ns in func and mbist at the slow corner, 520 of 41,859 endpoints, 518 ns in all; hold 0.0006 ns at the fast corner
     - the detours above; the sign-off's maximum RC is 1.12 times the flow's
   * - electrical
     - slew 324 pins over at the slow corner (worst 6.52 ns against 2.507), capacitance 108 pins over (worst 868 fF against 300)
     - the same detoured nets
   * - drc
     - 395 markers of NW.b1 (PWell under 1.8 um between NWell regions)
     - cell rows 2 um from the top and bottom edges of some macros; the rows now keep 4 um
   * - crossings
     - 920 crossings with no ``[[crossing]]`` entry, in func and mbist
     - the configuration lists none yet
   * - gatesim
     - 3 of 24; the final netlist fails every test at cycle 1 with ``scan_out is 2e41 before scan insertion``, and the synthesized netlist fails with seed 3 at cycle 0 with ``ring_out high while ring_rst_n is low``
     - the bench expects the RTL's tied-low scan outputs, and a random start state in the netlist
   * - power, ir
     - error, since the workload fails on the final netlist
     - as gatesim
   * - mutants
     - 70% caught, at least 85% needed
     - the bench
   * - record
     - error, ``runs/signoff.csv`` has no row for ``image_verifier``
     - a run with ``--record`` is still to be made

Clock figures of the sign-off: insertion delay 2.375 ns (``clk``, slow) and 1.297 ns (``ring_clk``, slow), skew 0.674 ns, clock slew 58 ps, port skew 0.457 ns.
