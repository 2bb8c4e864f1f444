Outline from 62% utilization with a lean ECO
============================================

The lock now holds the outline under 6.9 mm2, so the layout moves to the outline that 62% utilization of its own final cell area gives.
At the freeze the ECO had grown the design from 113,139 synthesized cells to 144,282 with margins of 0.4 ns (setup) and 0.2 ns (hold), and it moved the clocks of late registers, which pushed clock skew and four SRAM advances out of range.
We took six layouts from the same synthesized netlist (o1, o2, f1, f2, f3 and the final one), each judged by sign-off's timing and by the own checks.

What changed
------------

- Outline 3,080 x 2,200 um (o1), then 3,090 x 2,207 um (o2 and the final layout), 1.4:1. Every position of the floorplan follows the outline.
- SRAM straps on Metal5 narrowed from 6 um to 3 um at the same 20 um pitch. Metal5 is the only signal layer over the macros, and the wider straps had overflowed global routing at the smaller outline.
- The TopMetal2 straps that the taps are cut from now reach the core edge. At 3,080 um the VSS tap at 5/6 of the width ran past the last TopMetal1 strap, was not cut and went missing (o1, taps check: ``VSS has 4 taps, not 5``).
- The clock rule goes on every net that feeds a buffer, inverter or clock gate, so leaf nets that also reach clock gates are trunk nets too (719 nets on o1, 619 on o2).
- The ECO keeps the clock network untouched (``set_dont_touch`` on every clock net and tree cell) and mends data paths only.
- The ECO's extraction takes the kit's via resistance (20 ohm a cut on Via1 to Via4) in place of the platform's RC settings, which give a tenth of it. Sign-off takes the kit's values.
- Before the data-path repair, the ECO corrects SRAM advances that routing moved out of range, on extracted wires: trims at the gate, a trim taken out, or the gate moved one tree level up (``flow/sram_clock_routed.tcl``), and routes only the changed nets again.
- ECO margins cut from 0.4 / 0.2 ns to 0.15 / 0.15 ns (o2), then 0.3 / 0.15 ns (f1), and back to 0.4 / 0.15 ns with a 0.7 ns slew limit for the final layout, once the capacitance offset below was found.
- SRAM outputs whose net lies within 15% of the macro's 64 fF limit get a buffer at the pin in the ECO (final layout).
- The six SRAMs along the south and north edges keep 6 um straps (f2 and f3 only).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-freeze
     - o1
     - o2
   * - outline
     - 3,130 x 2,236 um
     - 3,080 x 2,200 um
     - 3,090 x 2,207 um
   * - ECO margins setup / hold (ns)
     - 0.4 / 0.2, clock moves
     - 0.4 / 0.2
     - 0.15 / 0.15
   * - global route overflow at the end
     -
     - 28,564 tracks
     -
   * - router violations
     - 0
     - 0
     - 0
   * - setup, slow, repair's extraction after the ECO
     -
     - +0.157 ns
     - +0.057 ns
   * - setup, slow, sign-off
     - +0.256 ns
     - +0.108 ns
     - -0.074 ns, 5 endpoints
   * - hold, fast, sign-off
     - +0.095 ns
     - +0.070 ns
     - met
   * - standard cells, area
     - 144,282, 2.404 mm2
     - 138,897, 2.376 mm2
     - 136,006, 2.343 mm2
   * - hold buffers
     -
     - 5,084
     - 2,034
   * - utilization (own check)
     - 60.62%
     - 63.05%
     - 61.50%
   * - clock skew, slow (own check)
     - 0.609 ns
     - 0.704 ns
     - 0.523 ns
   * - SRAM advances, slow (own check)
     - 0.159 to 0.381 ns
     - 0.109 to 0.357 ns
     - 0.197 ns lowest, one macro under 0.2
   * - clock trunk nets with the rule
     - 494 of 549
     - 719 of 719
     - 619 of 619

Cell growth by kind, from ``scripts/cell_growth.py`` against the synthesized netlist (113,139 cells):

.. list-table::
   :header-rows: 1

   * - kind
     - o1 placed
     - o1 routed
     - o1 final
     - o2 final
   * - synthesized cells, resized
     - 111,880
     - 112,183
     - 112,183
     - 112,710
   * - repair buffers (placement and ECO)
     - 16,899
     - 17,060
     - 17,847
     - 17,820
   * - hold buffers
     - 368
     - 987
     - 5,084
     - 2,034
   * - clock tree
     -
     - 3,516
     - 3,516
     - 3,164
   * - port buffers, ties, scan outputs
     - 221
     - 221
     - 221
     - 217

Most of the repair buffers come from placement, where the slew limits of the SDC already bind; the ECO added about 800 on o1.
The hold margin of 0.2 ns cost 4,097 hold buffers (42,000 um2) on o1, and sign-off read hold 0.1 ns worse than the repair, which left +0.070 ns.

Correlation
-----------

The repair's extraction and sign-off's read the same rules file, but the platform's RC settings had given every via a tenth of the kit's resistance.
With that corrected and no clock moves, sign-off read setup 0.05 ns (o1) and 0.13 ns (o2) below the repair.
On o2 the worst path runs from the edge stepper's ``target_line`` through a ``sg13g2_buf_2`` that drives 251 fF and 30 logic stages into ``a1_high``:

.. code-block:: text

   2   49.6105    0.3235    0.5582    2.9226 ^ u_rendering.u_edge_stepper.target_line[1]$_DFFE_PP0P_/Q
   6  251.2324    0.8004    0.7244    3.6470 ^ rebuffer40773/X (sg13g2_buf_2)
   ...
   1   35.8770    0.5729    0.5140    9.2801 ^ _185898_/Y (sg13g2_o21ai_1)
                                       -0.073632 slack (VIOLATED)

Sign-off also found one SRAM output over its Liberty capacitance limit on o2 (``u_tracker.u_scan1.u_macro/A_DOUT[53]``, 68.34 fF against 64, an antenna diode included).
So the final layout takes a setup margin of 0.3 ns, twice the larger offset, and the ECO's capacitance margin goes from 15% to 25%.

SRAM advance on routed wires
----------------------------

The schedule after the tree aims at 0.27 to 0.33 ns on estimated wires, and routing moved single advances by -0.13 to +0.05 ns (o1: bank 0 of the accumulation buffer 0.172, tracker scan 0 0.180, alignment lines 0.372).
The step on routed wires brought all 22 into 0.21 to 0.35 ns by the ECO's extraction on o2, and the own check's extraction then read the lowest at 0.197 ns, so the step aims at 0.22 to 0.335 ns for the final layout.
A trim taken out and put back at the gate's pin cost the same 0.23 ns on o1, and upsizing a trim to ``sg13g2_buf_4`` made the macro later still, so a macro whose trim removal overshoots is left as it is.

Sign-off on f1
--------------

f1 took the SRAM step and margins of 0.3 / 0.15 ns. Its clock tree passed the own check at every corner (slow: skew 0.521 ns, insertion 2.309 ns, every advance in range), utilization was 61.50%, and sign-off failed setup and one capacitance limit:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.1828 ns, u_rendering.u_edge_stepper.target_line[1]$_DFFE_PP0P_/Q to
        u_rendering.u_edge_stepper.a1_high[11]$_DFFE_PP_/D; 11 of 42119 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_image.u_alignment_buffer.u_line0.u_macro/A_DOUT[15]
        66.08 fF (at most 64)

On the same database the repair's extraction read that SRAM net at 59.95 fF and the path's heavily loaded net at 229 fF with +0.085 ns of slack, where sign-off read 251 fF and -0.183 ns.
Its slow corner thus takes about 10% more wire capacitance than the nominal rules that the repair reads, and the repair, which calls its limit repair only once a limit is broken, never saw the SRAM net.
The extraction's quick estimate with 10% on late capacitance read 255 fF but -0.401 ns, too far the other way, so it was not used.
The final layout therefore goes back to a 0.4 ns setup margin, which had given +0.108 ns at sign-off on o1, limits slews to 0.7 ns, and buffers SRAM outputs at the pin.

Supply current density
----------------------

On o1 the own check read the sign-off currents (282 mW) at up to 2.62 times the limit on Metal1 and 1.38 on Metal5 (VDD), in the rails at the very top and bottom rows and in the 1 um Metal5 straps between taps.
The own estimate (``make grid-estimate`` with the o1 power per instance) reads the same places, and we tried three changes on the placed f1 database:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VDD Metal5
     - VDD Metal1
   * - f1 grid
     - 14.14 mV
     - 1.741
     - 1.515
   * - Metal5 straps within 320 um of the tap edges widened to 2.6 um
     - 13.87 mV
     - 1.523 (the 3 um SRAM strap under the 5/6 tap)
     - 1.347
   * - and 6 um straps on the six SRAMs along the tap edges
     - 11.34 mV
     - 1.461 (a 0.29 um stub at a via)
     - 1.370

Widening the straps in the grid definition stopped the generator with PDN-0179: its channel repair cannot lay the wider straps in the 15 um gaps between stacked macros (for example 456 to 576 um, 166 to 231 um).
Widening them after the grid is built avoided that, and f2 took both changes, but its detailed routing left nets of 405 to 420 fF in the lane array, which lies inside the south band (-3.757 ns before the ECO, -0.069 ns after it by the repair's own reading).
f3 took only the 6 um straps on the edge macros, and its routed layout missed by -2.955 ns before the ECO, again in lane 11 of group 0 of the lane array, whose nets detoured to 410 and 754 fF:

.. code-block:: text

   Startpoint: u_tracker.u_array.group[0].lane[11].u_lane.negative[2]$_DFF_P_
   Endpoint: u_tracker.u_array.group[0].lane[11].u_lane.total[9]$_DFF_P_
        2    0.754    2.247    1.008    7.299 ^ rebuffer55838/Y (sg13g2_inv_2)
        1    0.410    2.583    1.777   11.790 ^ rebuffer56149/X (sg13g2_buf_1)
                                       -2.955   slack (VIOLATED)

Metal5 over the south macros is the only way across them, and the lane array's nets need it at this outline.
The final layout therefore keeps the grid of f1, and current density stays open.
The rails at the top and bottom rows carry the sideways current between a strap under a tap and its neighbours outside it, which no strap width in this grid removes.

f4 and f5
---------

f4 took the f1 grid back, the 0.4 ns setup margin, the 0.7 ns slew limit and the SRAM output buffers (five outputs).
Sign-off read its setup at -0.092 ns over ten endpoints (table read data into the deposit walk's multiplier, the edge stepper), with every capacitance limit met.
f5 lets the ECO spend up to 60% of area for 1% of the period in place of 20% and aims at 0.5 ns: the repair still ended at +0.009 ns, but sign-off then read -0.014 ns at a single SRAM read register, and utilization rose from 61.98% to 62.02%.
f5 is the layout of the whole sign-off run (record ``signoff-lean``).

What failed or went unchecked
-----------------------------

- o1's supply current density was read on a layout with one VSS tap missing, so its VSS figures are not used.
- o2, f1 and f2 had no sign-off IR run; their grids were judged by the own estimate only.
- Global routing of o1 ended with 28,564 tracks of overflow (Metal2 and Metal3, tightest at the lane array), and detailed routing still finished with no violation.
