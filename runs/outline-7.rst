Outline under 7 mm2, the routed tree and the deposit walk's slot count
=====================================================================

Runs on 2026-12-26 and 2026-12-27, each ``make final FLOW_THREADS=4`` or ``8`` in a checkout of its own, or the ECO and advance stages alone (``make eco-run advance-run``) on the routed database of trial o1.

Release 1.6 missed two own checks: utilization at 63.31% and ``clk`` insertion at 3.022 ns at the slow corner (run record ``release-1.6``).
The die-area goal of the limits now follows the requirements, under 7 mm2, so the outline goes to 3,130 x 2,236 um (6.999 mm2, 1.3998:1).

.. image:: outline-7.png
   :width: 600

Cause
-----

- Utilization: the outline of 6.9 mm2 was the limit's, and the cells of release 1.6 needed 6.99 mm2 for 62%.
- Insertion: on release 1.6's routed database the tree's latest registers (the deposit walk's leaves) read 3.273 ns, because three SRAM clock gates hung on one trunk net (``clknet_9_3_0_clk``, 0.757 pF). The routed balance set its goal 0.03 ns under that and delayed nearly every other branch to it. The ECO's SRAM edits then took the gates off the net, the leaves came down to 2.762 ns, and the rest of the tree stayed at 2.9 to 3.02 ns.
- Trial o1 showed a second kind of late branch: one leaf buffer of the tracker lay on the far side of an SRAM row from its parent, and its net of doubled wires ran round the macro (1.9 mm of wire for pins 250 um apart, 0.233 ns into the leaf, 3.088 ns at its registers).
- On the outline of o1 the ECO left the deposit walk 0.4 to 0.8 ns short. ``report_failing_paths`` put every failing path on one start, ``m3_pixel[0]``, through 40 to 50 gates into the stage enables of the walk (``buffer_count``, ``m3_valid``, ``m1_*``, ``m2_*``): the slot count of the entry in stage 3 came from the sub-row positions through a compare, the word range and a subtraction, and then steered every stage in the same cycle.

Fixes
-----

- ``flow/config.mk``: the outline.
- ``flow/clock_balance_routed.tcl``: the balance's goal never exceeds 2.85 ns.
- ``flow/clock_detours_routed.tcl``, run by the ECO before the balance: a tree buffer whose input wire takes over 0.1 ns moves to a tree net within 150 um, clear of the macros between them, whose driver switches from 0.15 ns before to 0.1 ns after its own. Every net of the register tree carries the same edge through buffers, so the logic is kept.
- ``rtl/deposit_walk.sv``: the entry summary (first word and deposit count) is taken from the sub-rows as they enter stage 3 and held in registers beside them. The walk's behaviour is unchanged, and every bench run passes as before.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - ECO setup, before / after (ns)
     - clk tree after the advance (ns): mean, latest, skew
     - utilization
   * - o1
     - release 1.6 RTL, the outline, ceiling 2.85
     - -0.922 / -0.542
     - 2.728, 3.089, 0.636
     - 62.13% (146,731 cells, 2.4641 mm2)
   * - x1
     - o1's routed database, no ceiling
     - -0.922 / -0.435
     - 2.855, 3.092, 0.549
     -
   * - x3
     - o1's routed database, ceiling 2.90
     - -0.922 / -0.392
     - 2.757, 3.091, 0.617
     -
   * - x2a
     - ceiling 2.85, detours to any net no later than the driver plus 0.05 ns
     - -0.922 / -0.830
     - 2.732, 2.927, 0.504
     -
   * - x2
     - ceiling 2.90, detours in the final window
     - -0.922 / -0.442
     - 2.729, 2.928, 0.510
     -
   * - o2
     - RTL with the straddle walk, the first trimmed fine fit and the deposit walk's summary registers; ceiling 2.85 and detours
     - -0.211 / +0.041
     - 2.456, 2.619, 0.489
     - 62.76% (148,447 cells, 2.4893 mm2)

In x2a one leaf went to a net 0.7 ns earlier than its own, and the walk's stage registers under it lost 0.81 ns of setup to the early capture clock, so the window was narrowed to both sides.
o2's global routing used 38.5% of its resources with 12,505 gcell edges over (11 / 13 tracks at most), and detailed routing ended with 0 violations. Its synthesized area is 4,313,272 um2 with the macros (release 1.6: 4,284,975).

Checks on o2
------------

- ``signoff run signoff/image_verifier.toml --only parasitics,timing -j 4``: parasitics, electrical (28 of 28), corners and slack (60 of 60) pass; setup +0.109 ns at the slow corner (func and mbist), shift +3.228 ns, hold +0.092 ns at the fast corner.
- ``make own-checks``: scan, reset, self-test, utilization, clock tree, clock trunks and taps pass. ``clk`` reads 2.618 / 1.663 / 1.159 ns insertion and 0.489 / 0.294 / 0.260 ns skew at slow, typical and fast, ``ring_clk`` 1.350 / 0.875 / 0.600 ns. Supply current density did not run, because it reads the IR analysis of a full sign-off run.

o2 is not the release: its fine fit was changed after it (design review, Fit rule), and the release's layout is built from a clean checkout.
