Release 1.2
===========

Release 1.2 is release 1.1's layout with one more stage after the ECO, which reads the SRAM clock advances again once the data repair is done and mends any that left their range.
It is judged by a whole sign-off run with ``--record``, which reads ``SIGNOFF PASS``, and by the own checks, which pass but for supply current density.

.. image:: release-1.2.png
   :width: 600

What changed
------------

In release 1.1 the ECO read the defect FIFO SRAM's clock advance at 0.208 ns after its clock rounds, and the data repair that follows moved it to 0.195 ns, 5 ps short of the 0.2 to 0.35 ns range at the slow corner.
The new stage (``flow/sram_advance.tcl``, ``make advance``) reads every advance on OpenROAD's extraction of the written DEF with sign-off's slow capacitance unit, as the ECO's clock rounds do.
Each advance outside the range, with 5 ps kept for the routing of the edit, is mended by one step: the clock gate takes its clock from ahead of its driver, or gets one trim buffer.
The step's size is measured on the same parasitics (the arrival across the driver) or taken as 0.1 ns for a trim, and the edit is made only if the expected advance lands inside the range and the skew stays within 0.58 ns.
Every decision is made before the first edit, so no decision reads parasitics that an edit has cut.

On release 1.1's ECO database the stage made one edit:

.. code-block:: text

   Register tree of clk before: mean late arrival 2.655 ns, latest 2.895 ns
   u_image.u_defect_fifo.u_queue.u_macro/A_CLK: advance 0.195 ns; clock taken from ahead of sram_clock_trim58249 (0.113 ns), expected 0.309 ns
   SRAM advance edits: 1
   u_image.u_defect_fifo.u_queue.u_macro/A_CLK                advance 0.298 ns
   Tree of clk: mean 2.655 ns, latest 2.895 ns, earliest SRAM 2.357 ns, skew 0.538 ns

The trim left without a load was removed, and the one net was routed again with no violation.
The route check and the proofs now read this stage's database and netlist.

Build and run
-------------

- The release 1.1 clone (synthesis to routing from ``9967982``, ECO from ``f20326c``) was brought to ``1d8a4a2``, and ``make final`` ran the advance stage and the last stage on the unchanged ECO database (8 and 1 minutes).
- ``make check-clock-tree`` passed at every corner, and the clone was brought to ``56c5983``, which changes only the pending list (the clock tree and DRC rows removed).
- ``signoff run signoff/image_verifier.toml --record -j 8`` started at 02:25. During its DRC, CI at nice 19, the own checks, the views, grid estimates and a trial layout with its power and IR analysis (run record supply-taps) at nice 10 shared the machine, with at most about ten cores busy beside the decks.

The run ended at 07:43 with ``SIGNOFF PASS``: 29 checks passed and five had nothing to judge (frozen, rebuilt, levels, faults, and the record, whose 20 figures went to ``runs/signoff.csv``).
The worst slack in sign-off's timing reports is setup +0.018 ns at slow in func and mbist, on an edge store SRAM's read path as in release 1.1, and hold +0.079 ns at fast.
Peak power read 282.7 mW in the workload window (553,685 to 561,497 ns), with IR drop VDD 0.70% (8.38 mV) and VSS 0.68% (8.16 mV).

Every DRC deck ended with no marker in its report.
``extra0``, the last, ran from 03:12 to about 07:40, four and a half hours, under the 360 minute time-out of patience 2; the DRC check took 18,812 s of the run.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1945 s
   PASS  clocks       24 of 24 items passed, 2672 s
   PASS  routing      6 of 6 items passed, 2824 s
   PASS  lvs          13 of 13 items passed, 4284 s
   PASS  ir           2 of 2 items passed, 4482 s
   PASS  mutants      2 of 2 items passed, 5373 s
   PASS  rtl          7 of 7 items passed, 5394 s
   PASS  drc          3 of 3 items passed, 18812 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS image_verifier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

``make own-checks`` on the same build, once the sign-off run's IR analysis had ended:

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
     - 62.56% (138,923 cells, 2.3830 mm2); pass
   * - clock tree, ``clk``, slow / typical / fast
     - insertion 2.894 / 1.943 / 1.390 ns, skew 0.538 / 0.406 / 0.336 ns; pass
   * - clock tree, ``ring_clk``, slow / typical / fast
     - insertion 1.246 / 0.849 / 0.614 ns, skew 0.023 / 0.024 / 0.024 ns; pass
   * - SRAM advance, slow
     - 0.209 to 0.298 ns over the 22 macros; pass
   * - clock trunks
     - 690 of 690 trunk nets under the rule (674 on ``clk``, 16 on ``ring_clk``); pass
   * - supply current density at 1.25 times the sign-off IR currents
     - **fail**: Metal1 up to 2.78 (VDD, 1,232 items) and 2.83 (VSS, 731 items), Metal4 1.40 (VDD, 3 items), Metal5 1.34 (VDD, 12 items) and 1.11 (VSS, 2 items); every via and the top metals pass
   * - taps
     - five TopMetal2 taps per net at their places; pass

.. code-block:: text

   slow   clk        19118    2.356    2.894    0.538    2.655
          u_image.u_defect_fifo.u_queue.u_macro/A_CLK                arrival  2.356  advance  0.298
   CLOCK PASS slow
   OWN CHECKS FAIL: check-supply-em

Current density is unchanged, since the grid is release 1.1's; run record supply-taps reads where the current flows.

Release checks and views
------------------------

``make equivalence`` and ``make check-route`` on the advance stage's database and netlist:

.. code-block:: text

   layout EQUIVALENT 0      mode strict, register by register, against the synthesized netlist
   synthesis EQUIVALENT 0   mode replace, the synthesized netlist against the RTL
   setup_slack_slow           0.056
   hold_slack_fast            0.118
   PASS: 0 unlisted problems, 0 listed as pending

The two proofs took 51 s together; the slacks are on the router's extraction.

``make views-only`` on the same build, then its read-back (``build/views/readback.txt``): ``VIEWS PASS``, with the GDS equal to the final GDS (sha256 473998481bc4...), 175 of 175 ports, 10 of 10 supply taps and the keep-out blocked on 12 of 12 layers.

CI
--

``.ci/run`` on a clean clone of ``a22c22e``, with an empty home folder, at nice 19 beside this run's DRC: exit 0 in 1,328 s (22 minutes).
The routed netlist is now proved through the synthesized netlist, in under a minute, where the direct proof took about 40 of release 1.1's 66 minutes.
Its routed-layout check read setup -0.817 ns at slow before the ECO (listed as ``routed-slack``) and hold +0.048 ns at fast, with no router violation.

What failed or went unchecked
-----------------------------

- Supply current density fails as in release 1.1 (pending list, run record supply-taps), so the block is not signed off.
- ``make power-reports`` on this build: peak power 282.7 mW, IR drop pass on both nets, clock trunk rule pass, current density FAIL.
- Deposit capacity: a line of 256 active edges with one shallow edge still overruns (pending list, design review).
- The views' timing models were not compared with sign-off's timing, and the LEF was not tried in a chip-level router.
