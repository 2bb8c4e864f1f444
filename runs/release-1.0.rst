Release 1.0
===========

Release 1.0 is the layout that a clean clone of commit ``ea6f413`` builds, judged by the whole sign-off run with ``--record`` and by the own checks.
It changes two things against signoff-lean: the SRAM read registers that the placer had put behind their macro go to the macro's pins, and the ECO's repair extracts with the capacitance that sign-off reads.

.. image:: release-1.0.png
   :width: 600

What changed
------------

Sign-off extracts the routed layout with the kit's rules and reads the SPEF with a capacitance unit of 1.12 pF at the slow corner (1.00 typical, 0.88 fast).
Over all nets of the signoff-lean layout that came to 1,796 pF, where the repair's own extraction read 1,652.6 pF, so the repair saw 8% less load than sign-off and stopped at +0.009 ns where sign-off read -0.014 ns.
The ECO now extracts with a copy of the rules whose capacitances are scaled by 1.087 (``scripts/scale_rules.py``, ``ECO_CAP_SCALE`` in ``flow/eco.mk``).
On the signoff-lean layout its worst slow setup then read -0.013 ns against sign-off's -0.014 ns.

The failing path of signoff-lean ran from the scan1 SRAM's ``A_DOUT[7]`` on its south edge to a read register 215 um beyond its north edge.
After global placement, ``flow/sram_read_registers.tcl`` now moves every read register (``u_control.read_data``) that lies behind its macro, within the macro's width and past the line of its pins, to just outside the pin edge at its pin's x, with the enable's mux cells between pin and D.
It moved 143 of the 1,152 read registers, the farthest 352 um past its pin line; the rest keep the placer's choice.

Two trials decided this:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, slow, ECO's extraction before and after
   * - g1
     - signoff-lean's routed layout, ECO with scaled extraction only
     - -1.009 ns, +0.052 ns
   * - release-1.0
     - read registers moved, then the whole flow with scaled extraction
     - -1.604 ns, +0.063 ns

Before the ECO the worst path of release-1.0 was a scan1 write-data net that a ``buf_1`` drove with 622 fF beside the crowded pin edge (3.9 ns slew), which the ECO's slew repair mended.

Build and run
-------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean clone of ``ea6f413`` built every stage from synthesis to GDS between 06:15 and 07:00 (44 minutes, synthesis on 2 threads and the layout on 8).
Its sign-off step was stopped twice and run again by hand on the same build, with the same command and then ``make own-checks``:

- The first start found no lock beside the clone (``lock`` not applicable), so the clone was given its lock folder and the run restarted.
- The second start failed ``slack`` only on the pending list: setup now passed in every mode and corner, and sign-off fails a pending row that nothing fails under. The setup and DRC rows were removed (commit ``d39fccc``, which changes no input of the layout), the clone was brought to that commit, and the run restarted at 07:44.

The run ended ``SIGNOFF FAIL``: every check passed (slack 60 of 60, worst setup +0.085 ns at slow in func and mbist, worst hold +0.073 ns at fast in shift; IR VDD 0.69%, VSS 0.68%; LVS, routing, antenna, mutants, gatesim, goals) except ``drc``, where the extra-rule deck ``extra0`` had not finished after 180 minutes (13,170 s for the check) and every other deck reported no marker.
``runs/signoff.csv`` comes from this run.

Own checks
----------

``make own-checks`` on the same build, 10:29 to 10:42:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan
     - 16 chains shift 256 bits each with none wrong or unknown (1,273 or 1,274 flops on ``clk`` chains, 548 on ``ring_clk``); pass
   * - reset, RTL and final netlist
     - 700 core and 137 ring cycles from release, no control output unknown; pass
   * - self-test, clean and with a stuck bit in macro 15
     - status 0x0000000c after 16,140 core cycles, and MBIST_FAIL 0x00008000 with the stuck bit; pass
   * - utilization
     - 62.52% (138,817 cells, 2.3815 mm2 over 3.8091 mm2 of free core); pass
   * - clock tree, ``clk``, slow / typical / fast
     - insertion 2.714 / 1.924 / 1.479 ns, skew 0.648 / 0.529 / 0.469 ns; **fail** at slow
   * - clock tree, ``ring_clk``, slow / typical / fast
     - insertion 1.197 / 0.850 / 0.645 ns, skew 0.022 / 0.024 / 0.025 ns; pass
   * - SRAM advance, slow
     - 0.179 to 0.304 ns over the 22 macros; **fail** on accumulation banks 1 and 2, edge store side 0 and reference 2 (0.179 to 0.199 ns)
   * - clock trunks
     - 649 of 649 trunk nets under the rule; pass
   * - supply current density at 1.25 times the sign-off IR currents
     - **fail**: Metal1 up to 2.78 (VDD, 1,243 items) and 2.84 (VSS, 718 items), Metal4 1.40 (VDD, 3 items), Metal5 1.34 (VDD, 12 items) and 1.10 (VSS, 2 items); every via and the top metals pass
   * - taps
     - five TopMetal2 taps per net at their places; pass

The clock tree lost its margin at the tree step, before any ECO: laypnr's tree alone read 0.542 ns of skew at slow on this placement, against 0.493 ns on signoff-lean, and the final layout 0.648 ns against 0.581 ns.
The moved read registers crowd the macros' pin edges, where the SRAMs' own clock branches run, and four advances fell just under 0.2 ns after the ECO's advance correction, which aims at 0.275 ns on its own (scaled) extraction.
The ECO's advance correction also leaves the trim buffers that it moved a clock gate ahead of without a load: 13 ``sram_clock_trim`` buffers drive nothing (the views' read-back lists them).
Neither was mended in this release.

Hand-off views
--------------

``make views-only`` on the same build, then its read-back (``build/views/readback.txt``): ``VIEWS PASS``.

.. code-block:: text

   match image_verifier.gds equals .../release/build/layout/final.gds (sha256 c71af191d16a5284b025bab066571e157cd83cfdf2080c891b28d5d9bb55d84f)
   match size 3090.000 x 2207.000 um, as the die of .../release/build/layout/final.def
   match 175 ports of build/views/image_verifier.v against 175 signal pins, 175 of them on a die edge on a layer across it
   match 10 of 10 supply taps on TopMetal2 at their places, VDD as POWER and VSS as GROUND
   match 6 of 6 layers from Metal1 to TopMetal1 blocked over the die, each pin clear
   match keep-out 738.627 um square blocked on 12 of 12 routing and cut layers through TopMetal1
   match 175 of 175 netlist ports in name and direction, 175 in the model
   match 153 of 153 timed ports with their arcs, clock ports clk, ring_clk, 18 ports held constant
   PASS SPEF build/views/image_verifier_slow.spef    (and typical, fast; nine Liberty models pass likewise)

CI pieces on this build: ``check-route`` passes (setup +0.066 ns slow and hold +0.056 ns fast on the flow's extraction, no router violation), and the equivalence checker proves the ECO netlist equal to the RTL in about 1,500 s on 8 threads (at 4 threads beside the sign-off run it left 12,264 points open after its 1,800 s budget, which is now 3,600 s).

What failed or went unchecked
-----------------------------

- Own checks: clock tree at the slow corner and supply current density (above), both in the pending list.
- Deposit capacity: a line of 256 active edges with one shallow edge still overruns (pending list, design review).
- The views' timing models were not compared with sign-off's timing, and the LEF was not tried in a chip-level router.
- DRC: ``extra0`` timed out in this run and in signoff-lean; it finished within 147 minutes at the freeze. Listed in the pending list.
- ``make ci`` now runs the function checks beside the layout stages; a clean-clone run of ``.ci/run`` was started on commit ``d71d248`` and had reached the equivalence proof when this record was written.
