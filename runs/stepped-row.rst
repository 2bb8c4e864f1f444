North row of the tracker stepped up under the accumulation column
=================================================================

The detours of wall-detours come from lanes that the placer splits across the tracker's north row.
The north row can only rise where nothing stands above it: the store column reaches down to 1,286 um, but the accumulation column ends at 1,431 um and the FIFO at 1,359 um.
So the two macros of the north row east of the store column (``u_scan0`` and ``u_scan1``) now stand 140 um under the accumulation column, with their tops at 1,290.9 um, and ``u_reference3`` stays at 1,090 um.
The FIFO keeps a 68 um pin channel above ``u_scan1``.
The macros keep R0 and their pins face the lane array, and all spacing rules hold.

The first run of this placed the two macros 200 um higher by hand; the macro script now derives the step from the positions of the accumulation column and the FIFO.

.. image:: stepped-row.png
   :width: 600

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - wall-detours (level row)
     - stepped row
   * - tracker registers north of the north row
     - 2,700
     - about 1,000
   * - gcell edges over the adjusted capacity after the tree
     - 11,539, 2.4% of the die over 100%
     - 10,246, 1.6% of the die over 100%
   * - trunk nets routed globally without the room of their rule
     - 228
     - 4
   * - hold buffers at global routing
     - 398
     - 573
   * - router violations
     - 0
     - 0
   * - wire length
     - 10.23 m
     - 9.39 m
   * - cells after routing, utilization
     - 133,536, 58.6%
     - 133,761, 58.3%
   * - setup, slow, extracted
     - WNS -2.264 ns, TNS -218 ns, 286 endpoints
     - WNS -1.233 ns, TNS -6.7 ns, 15 endpoints
   * - hold, fast, extracted
     - 0.037 ns
     - 0.053 ns

What stays open
---------------

Twelve of the 15 failing endpoints are ``u_rendering.u_coverage_sweep.partial[*]``.
The worst of them runs through about 30 levels of logic from ``handover_match[0]``, and one net on it (``sg13g2_nand2b_1`` driving 0.19 pF) takes 1.54 ns.
The other three are lane registers of ``group[0]`` at -0.68 ns and less.

Current layout
--------------

The same floorplan with the step derived by the macro script, and with rows 4 um from macro tops and bottoms (for NW.b1, see wall-detours), routed in 6 min 1 s on eight threads.
Global routing left 4,631 gcell edges over the adjusted capacity and 0.5% of the die over 100% (tightest 138% near (1426, 1066) um).
Detailed routing ended with 0 violations and 0 antenna violations, at 58.3% utilization.
With the flow's own extraction, setup is 0.030 ns at the slow corner and hold 0.062 ns at the fast corner, and the routed netlist was proved equal to the RTL.
The whole sign-off has not been run on this layout. The run before it (derived step, 2 um rows) ended at -0.749 ns, so run-to-run spread is still several tenths of a nanosecond.
