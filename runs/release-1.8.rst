Release 1.8: square-mean tracker rows and the detour pass after the data repair
==============================================================================

Release 1.8 is one layout of the RTL after release 1.7, built by a clean ``make signoff SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` of ``1ab0554`` on 2026-12-28:

- each decimated tracker row is the mean of a square of 4 x 4 pixels, camera lines 4m to 4m + 3, written back line by line into its macro, so that the fine fit reads a residual of one or two lines as that many lines wherever the artwork's edges fall among the lines of a row, and ``dY = div(2(B' - A'), E)`` without the factor 35/32 (specification, Decimation and Fit; design review, Fit rule);
- the small register arrays of the edge stepper, the deposit walk and the accumulation buffer are packed arrays;
- the advance stage makes the ECO's tree detour step again after the data repair, before it reads the SRAM advances.

.. image:: release-1.8.png
   :width: 600

Build
-----

``make signoff`` started at 00:14 in a clean clone; the GDS was written at 00:33.

- Synthesis: 122,965 cells, 20,276 registers, 4,333,175 um2 with the macros (release 1.7: 121,421 cells, 20,220 registers, 4,314,856 um2), proved equal to the RTL.
- Global routing used 40.1% of its resources, with 8,720 gcell edges over the adjusted capacity by 22,067 tracks, every one with free tracks (release 1.7: 11,007 edges by 26,247 tracks), and detailed routing ended with 0 violations.
- ``check-routed`` on a copy of the routed database: setup -0.664 ns at slow, hold +0.032 ns at fast, no router violation (pending row ``routed-slack``).
- ECO: setup -0.840 ns before and +0.033 ns after on its own extraction, hold +0.037 and +0.150 ns at the fast corner. The tree detour step found no load to move, and the balance made 15 edits with its goal at 2.836 ns, after which the ``clk`` tree read a latest register of 2.810 ns and 0.478 ns of skew.
- The data repair's routing took ``clknet_9_280__f_clk`` round an SRAM row, from 747 to 1,630 um of wire, so that the seven registers of ``clkbuf_leaf_1960_clk`` came at 3.062 ns and the skew read 0.723 ns. The advance stage's detour pass moved that leaf 91 um to ``clknet_9_336__f_clk``, which brought the latest register to 2.832 ns and the skew to 0.493 ns.
- The advance stage then made 4 SRAM advance edits. It left two: the defect FIFO at 0.202 ns, inside the range but within its guard, and ``u_tracker.u_scan0`` at 0.165 ns, where taking the clock from ahead of its trim buffer would give 0.377 ns. Its antenna repair added 1 cell and left no violation.

A first build of ``16000b8``, before the detour pass, ended at the 3.062 ns tree above; its sign-off run was stopped after 22 minutes, and this build was started from a clean clone. Two earlier builds were stopped in the flow, one of ``da31952`` when the tracker's RTL moved on and one of ``14ef2ab``, whose bench had 13 runs where sign-off takes at most 12.

Sign-off
--------

The sign-off run that ``make signoff`` started at 00:33 passed every check that had ended by 01:10, the RTL comparison among them:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 79 s
   PASS  placement    3 of 3 items passed, 171 s
   PASS  antenna      1 of 1 items passed, 185 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  grid         7 of 7 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 1164 s
   PASS  crossings    11 of 11 items passed, 1182 s
   PASS  rtl          7 of 7 items passed, 1341 s
           note: not a full proof: 688 of 66097 compare points rest on 20000 random cycles (...)
           note: nothing fails under the pending row image_verifier:rtl:registers in signoff 1.6d: remove the row if its fault is mended
           note: nothing fails under the pending row image_verifier:rtl:macros in signoff 1.6d: remove the row if its fault is mended
   PASS  parasitics   3 of 3 items passed, 1425 s
   PASS  electrical   28 of 28 items passed, 1426 s
   PASS  slack        60 of 60 items passed, 1431 s
   PASS  corners      15 of 15 items passed, 1431 s
   PASS  lvs          13 of 13 items passed, 1970 s

The RTL comparison read the RTL once (``read_slang-written``) and made no second reading, so the two ``tool:`` rows of release 1.7 go.

The rest followed, and the run ended at 03:13 with ``SIGNOFF PASS``:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3366 s
   PASS  constrained  26 of 26 items passed, 3366 s
   PASS  clocks       24 of 24 items passed, 3366 s
   PASS  sdc          30 of 30 items passed, 3367 s
   PASS  routing      6 of 6 items passed, 3591 s
   PASS  macros       19 of 19 items passed, 3974 s
   PASS  power        4 of 4 items passed, 4645 s
   PASS  gatesim      24 of 24 items passed, 4901 s
   PASS  ir           2 of 2 items passed, 4914 s
   PASS  mutants      2 of 2 items passed, 5756 s
   PASS  drc          3 of 3 items passed, 9636 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS image_verifier: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in this clone, which has no lock beside it; CI's clone of the same commits passes it.
The worst slack in sign-off's timing sessions is setup +0.039 ns at slow in func and mbist (``m1_slope_high[1]`` to ``m2_slope[19]`` in the deposit walk), +2.046 ns in shift, and hold +0.070 ns at fast.
Coverage reads 99.01% of lines and 97.69% of branches, and the size check counts 122,943 synthesized cells (117,327 logic cells, buffers and ties aside).
The DRC's notes say that the kit's four SRAM cells are black boxes, not checked inside, and that density was not checked.
The bench noted 73 s of runs in all, over the 40 s that keeps gatesim and mutants quick.
The mutation check caught 28 of 30 and 15 of 20 in control, one more equivalent (survivors 5 and 18, and 98, 100, 103, 108 and 109 in control; testbench notes, Surviving mutants).
The IR analysis's logs read a worst drop of 3.91 mV (0.33%) on VDD and 3.86 mV (0.32%) on VSS, and the power run's instance table sums to 263.6 mW.
The record's 20 figures were written to ``runs/signoff.csv``.

Own checks
----------

``make own-checks`` ran after the sign-off run on the same build and read ``OWN CHECKS FAIL: check-clock-tree``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan
     - 16 chains shift: 15 of 1,315 or 1,316 flops on ``clk`` (chains 4, 9 and 14 have 1,316) and one of 548 on ``ring_clk``
   * - reset state
     - no control output unknown, on the RTL and on the final netlist
   * - self-test
     - ``MBIST_PASS`` after 16,140 core cycles, and the stuck bit in macro 15 shows as ``MBIST_FAIL`` bit 15
   * - utilization
     - 62.60% (147,235 cells with 13 antenna cells, 2.4828 mm2, in a free core of 3.9663 mm2)
   * - clock tree
     - **fails at slow** on one item: ``clk`` insertion 2.832 / 1.850 / 1.278 ns at slow, typical and fast, skew 0.493 / 0.375 / 0.306 ns; ``ring_clk`` 1.314 / 0.840 / 0.570 ns, skew 0.024 / 0.019 / 0.017 ns; SRAM advances 0.203 to 0.311 ns at slow but ``u_tracker.u_scan0`` at 0.165 ns, outside 0.2 to 0.35 ns
   * - clock trunks
     - 612 trunk nets under the doubled rule
   * - supply current density
     - Metal1 0.689 (VDD) and 0.591 (VSS) of the limit at worst, Metal4 0.176, Metal5 0.175, vias 0.138 at most, the top metals 0.058 at most
   * - taps
     - five TopMetal2 taps per net, side by side in pairs over their positions

The scan0 macro's advance comes from the ECO. Its first SRAM round read 0.208 ns and made the trim buffer at the macro's clock gate a ``sg13g2_buf_2``, and its second round read 0.202 ns and made it a ``sg13g2_buf_4``, after which the routed advance read 0.176 ns, lower, where the round had expected more. The data repair left 0.165 ns. The advance stage's one step for a small advance, taking the gate's clock from ahead of that trim, would give 0.377 ns, so it left the macro as it was.
On a copy of the ECO database, a trim moved to the driver of its input net left the scan0 macro at 0.043 ns and the defect FIFO's at -0.231 ns, and a second trim at the gate (with the step ahead) left 0.195 ns; neither is kept. The two commands together exited 1, from the own checks.

Views
-----

``make views-only FLOW_THREADS=4`` on a copy of this build (00:45 to 00:50): ``VIEWS PASS``, with the GDS, LEF, nine Liberty views, three SPEF and the read-back of each.

CI
--

A clean clone of ``cb2de42`` (the release's layout inputs, with the pending list and documents of the run) ran ``.ci/run`` with an empty home folder: exit 0 in 1,086 s, with the bench at 16 of 16 items (81 s of runs), coverage 99.01% and 97.69%, mutants 28 of 30 and 15 of 20, and the routed check at -0.664 ns of setup under ``routed-slack``.

Open
----

- The SRAM clock advance of ``u_tracker.u_scan0`` (own check): the ECO's trim resize moved it the wrong way, and the advance stage has no step between 0.165 and 0.377 ns for it. A next layout needs the ECO to keep a resize only where the routed advance moved the way it expected, or another step at the advance stage.
- No ECO script or metal patch is kept: this layout uses none beyond the flow's stages.
