Sign-off at RTL freeze
======================

This is the layout of the frozen RTL, built by ``make final`` from the committed scripts and judged by the whole sign-off run with ``--record`` in every mode (``func``, ``shift``, ``mbist``) at the slow, typical and fast corners, followed by the own checks.
Against the stepped-row layout it has scan outputs gated by ``scan_en``, the new supply grid (runs ``supply-grid``), an SRAM clock schedule aimed at 0.27 to 0.33 ns, and the ECO stage (run ``eco-on-routed``) with a 1 ns slew limit and margins of 0.4 ns (setup) and 0.2 ns (hold).
The outline stays at 3,130 x 2,236 um (run ``outline-62``).

.. image:: signoff-freeze.png
   :width: 600

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow before repair, at the end
     - 5,706 tracks on 2,699 gcell edges at first, none left
   * - router violations, routing and ECO
     - 0 and 0
   * - setup, slow, flow's extraction, before and after the ECO
     - +0.082 ns, +0.263 ns
   * - hold, fast, flow's extraction, before and after the ECO
     - +0.081 ns, +0.199 ns
   * - standard cells after the ECO
     - 144,282, 2.404 mm2
   * - utilization
     - 60.62%

Sign-off
--------

The run took 148 minutes, most of it in the kit's DRC extra rules. It was started with the pending list of the previous layout, so each check that now passes failed on its stale row ("nothing fails under the pending row"); those rows are removed.
The last line read SIGNOFF FAIL for that reason alone: 22 checks passed, mutants stayed open.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, bench, antenna, coverage, crossings, equiv, grid, parasitics, corners, exceptions, constrained, clocks, sdc, routing, macros, lvs, rtl
     - passed
   * - slack, every mode at the slow, typical and fast corners
     - passed (60 of 61 items: the pending row for slack matched nothing and is removed)
   * - electrical
     - passed (28 of 29: the same for its pending row)
   * - gatesim
     - passed: 12 runs on the synthesized and the final netlist, from three random starts and all ones
   * - power
     - passed: 277 mW in the window inside a block-row search (IR analysis log)
   * - ir
     - passed: VDD 0.67% (8.0 mV), VSS 0.66% (7.9 mV) at 277 mW, against 1.6%
   * - mutants
     - open: 25 of 30 over all modules (26 needed), 15 of 20 in control
   * - drc
     - not finished 2 h 20 min into the run: the front-end, back-end and well decks and five of the six extra-rule decks reported no marker, and one extra-rule deck was still running; on the stepped-row GDS the whole deck found nothing
   * - record
     - runs/signoff.csv written by this run (``--record``)

Excerpts of the run (lines cut at 160 characters)::

    FAIL  electrical   28 of 29 items passed, 797 s
            fail pending/*: nothing fails under the pending row image_verifier:electrical: remove the row
    FAIL  slack        60 of 61 items passed, 922 s
            fail pending/*: nothing fails under the pending row image_verifier:slack: remove the row
    FAIL  power        4 of 5 items passed, 1642 s
            fail pending/*: nothing fails under the pending row image_verifier:power: remove the row
    FAIL  gatesim      24 of 25 items passed, 2042 s
            fail pending/*: nothing fails under the pending row image_verifier:gatesim: remove the row
    FAIL  ir           2 of 3 items passed, 2145 s
            fail pending/*: nothing fails under the pending row image_verifier:ir: remove the row
    PASS  lvs          13 of 13 items passed, 2181 s
    OPEN  mutants      1 of 2 items passed, 2757 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/image_verifier/build/signoff/image_verifier/mutants/mutan

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan
     - passed: 16 chains, 1,273 or 1,274 flops on ``clk`` and 548 on ``ring_clk``, 256 bits each, none wrong or unknown
   * - reset
     - passed on the RTL and on the final netlist: no control output unknown over 700 core and 137 ring cycles
   * - self-test
     - passed: ``MBIST_PASS`` on clean macros, ``MBIST_FAIL`` 0x8000 with a stuck bit in macro 15
   * - utilization
     - passed: 60.62% within 62% +/- 2 points
   * - taps
     - passed: every pair within 5 um of its place
   * - clock tree
     - failed at the slow corner: ``clk`` skew 0.609 ns, four SRAM clocks 0.159 to 0.381 ns ahead; typical and fast pass
   * - clock trunks
     - failed: 55 of 549 trunk nets have no rule
   * - supply current density
     - failed: Metal1 up to 3.69 (VDD) and 3.36 (VSS) times the limit, Metal5 up to 1.34 and 1.13; vias and top metals pass

The ECO's last step moves the clocks of registers on late paths, which it needs for the last 0.1 ns of setup.
That move comes after the SRAM clock schedule and the tree's own balance, so skew and two of the advances drift past their limits at the slow corner.
The 55 trunk nets without a rule are leaf nets that also feed clock gates, which the flow's list of trunk nets leaves out.
