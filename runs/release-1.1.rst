Release 1.1
===========

Release 1.1 is the layout that a clean clone builds with the ECO of commit ``f20326c``, judged by a whole sign-off run with ``--record``, which had not ended when this record was written, and by the own checks.
Against release 1.0 it changes the ECO's clock edits, which now read the clock arrivals as sign-off's extraction gives them, balance the register tree and remove trims left without a load, and it gives the sign-off decks twice their time-out.

.. image:: release-1.1.png
   :width: 600

What changed
------------

The router's own extraction reads wire and via resistance at a quarter or less of what the kit's extraction in OpenROAD gives, which sign-off runs (run record clock-balance).
The tree, balanced on the router's extraction, read 0.698 ns of skew at slow on sign-off's parasitics of release 1.0, with a tail of late registers under three long trunk wires.
The ECO now writes the DEF, extracts it in OpenROAD with sign-off's slow capacitance unit, and on that reading adds buffers at the roots of early branches (23 edits, 30 buffers), then sets the SRAM advances in two rounds of trims and gate moves.

The hand-off SPEF files are now the same extraction with sign-off's unit for each corner, in place of the router's extraction.
The own clock check reads each corner with sign-off's capacitance unit (1.12, 1.00, 0.88), where it read 1.00 at every corner before.

Build and run
-------------

- ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean clone of ``9967982`` built synthesis to routing between 17:23 and 17:43.
- Its ECO was stopped twice for changed SRAM advance settings (run record clock-balance). The clone was brought to ``f20326c``, whose layout inputs up to routing are those of ``9967982``, and ``make final`` ran the ECO and the last stage from 18:48 to 19:32 (43 minutes for the ECO).
- ``signoff run signoff/image_verifier.toml --record -j 8`` started at 19:33 on that build. During the run the clone was brought to ``a1f6ea6``, which changes only the pending list (the DRC row removed); ``make own-checks`` followed.

When this record was last written (23:37), the run had not ended.
27 checks had passed, among them slack (60 of 60 items), clocks, electrical, LVS, routing, antenna, IR, power, gatesim, mutants and equivalence.
The worst slack in sign-off's timing reports is setup +0.018 ns at slow in func and mbist, against +0.085 ns in release 1.0, and hold +0.079 ns at fast.
The balanced tree moved the launch and capture clocks of the paths that the ECO then repaired with less room to spare.
IR drop read VDD 0.70% (8.38 mV) and VSS 0.68% (8.16 mV).

DRC was still running under the 360 minute time-out that patience 2 gives.
Every deck but ``extra0`` had ended with no marker in its report: the front-end, back-end and well decks and the extra-rule decks 1 to 5 (``extra4`` after about 175 minutes, ``extra3`` after about 80).
``extra0``, started at 20:19, was still running at 23:37, after 198 minutes.
Beside the run, CI, the views, the layout picture and the own checks used the machine for part of the time.
The run stops with the session, so release 1.1 has no sign-off verdict and ``runs/signoff.csv`` still holds release 1.0's run.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1716 s
   PASS  clocks       24 of 24 items passed, 2088 s
   PASS  routing      6 of 6 items passed, 2764 s
   PASS  lvs          13 of 13 items passed, 3832 s
   PASS  ir           2 of 2 items passed, 5043 s
   PASS  mutants      2 of 2 items passed, 5463 s

Own checks
----------

``make own-checks`` on the same build, 21:16 to 21:28, during the sign-off run's DRC:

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
     - 62.56% (138,924 cells, 2.3830 mm2); pass
   * - clock tree, ``clk``, slow / typical / fast
     - insertion 2.894 / 1.943 / 1.390 ns, skew 0.517 / 0.406 / 0.336 ns; pass
   * - clock tree, ``ring_clk``, slow / typical / fast
     - insertion 1.246 / 0.849 / 0.614 ns, skew 0.023 / 0.024 / 0.024 ns; pass
   * - SRAM advance, slow
     - 0.195 to 0.278 ns over the 22 macros; **fail** on the defect FIFO's SRAM (0.195 ns)
   * - clock trunks
     - 691 of 691 trunk nets under the rule (675 on ``clk``, 16 on ``ring_clk``); pass
   * - supply current density at 1.25 times the sign-off IR currents
     - **fail**: Metal1 up to 2.78 (VDD, 1,232 items) and 2.83 (VSS, 731 items), Metal4 1.40 (VDD, 3 items), Metal5 1.34 (VDD, 12 items) and 1.11 (VSS, 2 items); every via and the top metals pass
   * - taps
     - five TopMetal2 taps per net at their places; pass

.. code-block:: text

   slow   clk        19118    2.377    2.894    0.517    2.655
   FAIL u_image.u_defect_fifo.u_queue.u_macro/A_CLK at slow: advance 0.195 ns is outside 0.20 to 0.35 ns
   typ    clk        19118    1.537    1.943    0.406    1.740
   fast   clk        19118    1.054    1.390    0.336    1.218
   OWN CHECKS FAIL: check-clock-tree check-supply-em

The ECO read the defect FIFO's advance at 0.208 ns after its clock rounds, and every other advance within 0.003 ns of what the own check reads.
The 0.013 ns moved during the data repair that follows, and its cause was not found.

Hand-off views
--------------

``make views-only`` on the same build, then its read-back (``build/views/readback.txt``): ``VIEWS PASS``.

.. code-block:: text

   match image_verifier.gds equals .../rel11/build/layout/final.gds (sha256 84809e25c97ac464f82e3684f3d5a1019578a7c7c164eaa0449409c659b52e52)
   match size 3090.000 x 2207.000 um, as the die of .../rel11/build/layout/final.def
   match 175 ports of build/views/image_verifier.v against 175 signal pins, 175 of them on a die edge on a layer across it
   match 10 of 10 supply taps on TopMetal2 at their places, VDD as POWER and VSS as GROUND
   match keep-out 738.627 um square blocked on 12 of 12 routing and cut layers through TopMetal1
   match 175 of 175 netlist ports in name and direction, 175 in the model
   match 0 of 140159 nets without parasitics, 0 partly annotated, 0 drivers without a load
   PASS SPEF build/views/image_verifier_slow.spef    (and typical, fast; nine Liberty models pass likewise)

The trims that release 1.0 left without a load are gone ("0 drivers without a load").

CI
--

``.ci/run`` on a clean clone of ``f20326c``, with an empty home folder, at nice 19 beside the ECO and this sign-off run: exit 0 in 66 minutes.
Its routed-layout check read setup -0.817 ns at slow before the ECO (listed as ``routed-slack``), hold +0.048 ns at fast, no router violation, and the equivalence checker proved the routed netlist equal to the RTL in about 40 minutes.

What failed or went unchecked
-----------------------------

- Own checks: one SRAM clock advance 5 ps short at the slow corner, and supply current density (above), both in the pending list.
- Deposit capacity: a line of 256 active edges with one shallow edge still overruns (pending list, design review).
- The ECO was not made to correct the advances after its data repair, where the defect FIFO's SRAM moved by 0.013 ns.
- The views' timing models were not compared with sign-off's timing, and the LEF was not tried in a chip-level router.
- ``make release-checks`` (the routed-layout check and the proof of the ECO's netlist) was not run on this build.
