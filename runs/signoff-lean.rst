Sign-off on the outline from 62% utilization
============================================

This is the layout of run f5 of the record ``outline-lean``, built by ``make final`` from the committed scripts at 3,090 x 2,207 um, and judged by the whole sign-off run with ``--record`` in every mode (``func``, ``shift``, ``mbist``) at the slow, typical and fast corners, followed by the own checks.
Against f4 its ECO spends up to 60% of area for 1% of the period (``ECO_AREA_PER_PERIOD``) and aims 0.5 ns above zero.

.. image:: signoff-lean.png
   :width: 600

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 3,090 x 2,207 um, 6.820 mm2, 1.4001:1
   * - global route overflow at the end
     - 18,088 tracks (Metal2 and Metal3, tightest at the lane array); detailed routing ended with no violation
   * - setup, slow, repair's extraction before and after the ECO
     - -0.644 ns, +0.009 ns
   * - hold, fast, repair's extraction after the ECO
     - +0.150 ns
   * - SRAM clock edits on routed wires, SRAM outputs buffered
     - 14 macros, 5 outputs
   * - standard cells
     - 137,874, 2.362 mm2 (113,139 synthesized)

Cells by kind (``scripts/cell_growth.py``): 112,715 synthesized and resized, 19,612 repair buffers, 3,164 clock tree cells, 2,166 hold buffers, 163 port buffers, 38 ties and 16 scan output gates.

Sign-off
--------

Every check of the run passed except ``slack`` (58 of 60 items): lock (with the goals on outline, aspect ratio and the band-1 search), design, bench (12 runs), coverage, mutants (28 of 30, 16 of 20 in control), gatesim (24 items), equivalence, RTL against netlist, structure, crossings, placement, macros, grid, antenna, routing, LVS, electrical, clocks, sdc, exceptions, constrained, parasitics, corners, power (281 mW in the window) and IR (VDD 0.69%, 8.27 mV; VSS 0.68%, 8.10 mV).
DRC: the front-end, back-end and well decks and five of the six extra-rule decks reported no marker, but the extra-rule deck ``extra0`` had not finished after 180 minutes (13,114 s for the check), on one core of a machine that was also running the flow, so drc ends in an error and is not a pass.
The run's last line reads ``SIGNOFF FAIL image_verifier (not signed off): 27 passed; failed: drc, slack``, and ``runs/signoff.csv`` comes from it.

Timing misses at one endpoint, on an SRAM read path:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.013913 ns (at least 0), u_tracker.u_scan1.u_macro/A_DOUT[7] to
        u_tracker.u_scan1.u_control.read_data[7]$_DFFE_PP_/D; 1 of 42119 endpoints miss, by 0.01391 ns in all

   0.1130    0.0009    1.9047 ^ u_tracker.u_scan1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   22.2755   0.0899    6.8340    8.7388 ^ u_tracker.u_scan1.u_macro/A_DOUT[7]
   225.1481  0.0772    0.1448    8.8836 ^ rebuffer58749/X (sg13g2_buf_16)
   88.0458   0.0606    0.3307    9.2144 ^ load_slew60660/X (sg13g2_buf_16)
   ...                                    9.3865   data arrival time

The macro's pins are on its south edge at y = 1,070 um, but the placer put this read register at (2,397, 1,285) um, beyond the macro's north edge, because the register feeds the scan broadcast to every SAD lane.
Its read data then crosses the macro in two 16-drive buffers and 313 fF of wire, where the plan asks for a register at the macro's pins.
The 64 read registers of this macro lie between x = 2,204 and 2,820 um and y = 1,040 and 1,297 um.
The fix is to hold each SRAM's read registers at its pins during placement and let the broadcast be buffered from there; this was not tried in this run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan
     - 16 chains shift (1,273 flops in chains 0 to 14, 548 on ``ring_clk``); the run then failed on the clock gate check of the gate model, which scan shift holds open (see below)
   * - reset, RTL and final netlist
     - pass
   * - self-test, clean and with a stuck bit
     - pass
   * - utilization
     - 62.02% (2.3620 mm2 of cells over 3.8091 mm2 of free core)
   * - clock tree, ``clk``, slow / typical / fast
     - insertion 2.374 / 1.637 / 1.213 ns, skew 0.581 / 0.451 / 0.369 ns; pass
   * - clock tree, ``ring_clk``, slow / typical / fast
     - insertion 1.134 / 0.799 / 0.604 ns, skew 0.020 / 0.019 / 0.017 ns; pass
   * - SRAM advance, slow
     - 0.210 to 0.327 ns over the 22 macros; pass
   * - clock trunks
     - 619 of 619 trunk nets under the rule; pass
   * - supply current density at 1.25 times the sign-off IR currents
     - fail: Metal1 up to 3.10 (VDD, 1,198 items) and 4.19 (VSS, 681 items), Metal4 1.40 (VDD, 3 items), Metal5 1.34 (VDD, 12 items) and 1.11 (VSS, 2 items); every via and the top metals pass
   * - taps
     - pass

The worst Metal1 items are cell supply-pin fingers of 0.16 to 0.27 um that stand apart from any rail, which the check now judges at their own width and a finger under a rail with the rail (cases ``em_finger_under_rail`` and ``em_narrow_finger``).
The worst Metal5 items are the 1 um straps between the strap under the south tap at 1/6 and its neighbours (419 to 469 um, y = 247 um), as on o1.

The scan check's failure comes from the clock gate check that the bench added to ``tb/models/sg13g2_slgcp_1.v``: with ``scan_en`` high every gate is open by design, so in a scan shift run no gate stops its clock.
The model now leaves a run alone once its scan enable has risen, and ``check-scan`` passes on this layout with it; the sign-off benches never raise ``scan_en``.

What failed or went unchecked
-----------------------------

- Setup at the slow corner, func and mbist, by 0.014 ns at one endpoint (above).
- Supply current density (above).
- The ECO with register clock moves allowed on leaf nets (only trunk nets and tree cells kept) read the same +0.009 ns on the repair's extraction, so it was not taken further.
