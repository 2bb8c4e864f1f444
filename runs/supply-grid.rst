Supply grid at the measured peak power
======================================

The first sign-off power run with the bench's window inside a block-row search (layout f3, old grid) measured 275.5 mW: 218 mW internal, 58 mW switching, 80 mW in the SRAMs, 121 mW sequential and 36 mW in the clock network.
At that power the old grid dropped 3.90% on VDD and 4.17% on VSS against 1.6%, worst at the alignment buffer's SRAMs in the west column.

Each tap landed on one 6 um TopMetal1 strap, which carried about 62 mA, and the current then spread east-west through 1 um Metal5 straps and the Metal1 rails.
The SRAM straps (2 um Metal5) fed the west column's macros from too few TopMetal1 crossings.

We changed the grid in two steps, each judged by the sign-off IR run on a full route:

- TopMetal1 straps of 12 um at a 60 um pitch a net, taps of 240 um over four straps each, rail stacks of four cuts (layout f5).
- Metal5 straps of 6 um over the SRAMs, and taps of 470 um over about eight straps each, the VSS tap of the south 1/6 pair on the west side over the SRAM column (layout grid2).

.. list-table::
   :header-rows: 1

   * - figure
     - old grid (f3)
     - first step (f5)
     - second step (grid2)
   * - peak power in the window
     - 275.5 mW
     - 276.0 mW
     - 274.2 mW
   * - IR drop VDD, sign-off
     - 3.90% (46.9 mV)
     - 0.77% (9.3 mV)
     - 0.66% (8.0 mV)
   * - IR drop VSS, sign-off
     - 4.17% (50.0 mV)
     - 1.48% (17.8 mV)
     - 0.65% (7.9 mV)
   * - worst current density, Metal1 (VDD / VSS)
     -
     - 3.12 / 5.92
     - 3.67 / 3.81
   * - worst current density, Metal5 (VDD / VSS)
     -
     - 1.28 / 2.42
     - 1.34 / 1.13
   * - worst current density, TopMetal1 and the top vias
     -
     - under 0.64
     - under 0.28
   * - Metal5 taken by the grid
     - 8.8% of the die
     -
     - 22.3% of the die, 3.4% outside the macros
   * - router violations
     - 0
     - 0
     - 0

Current density is the own check's ratio against 0.35 of the LEF's DC limit at 1.25 times the current of the sign-off IR run; 1.0 is the limit.

What stays open
---------------

The drop now has wide margin, but current density does not pass.
The Metal1 rails next to the taps read up to 2.55 times the limit, and about half of the worst Metal1 items are short pieces of the cells' own supply pins, which the check judges at their own width.
The 1 um Metal5 straps beside the SRAM column and near the taps read 1.13 to 1.34.
Wider Metal5 straps stop the grid generator with PDN-0179 (channels it cannot repair between accumulation bank 0 and the keep-out), and its cause has not been found.

The own estimate (``make grid-estimate``) reads the drop of f3 within 3 mV of sign-off, but is pessimistic on the new grid (16.8 mV against 9.3 mV on VDD of f5), because sign-off's solver gives every cell pin its own node.
