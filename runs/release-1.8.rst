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

``make signoff`` started at 00:14 in a clean clone; the GDS was written at 00:35.

- Synthesis: 122,965 cells, 20,276 registers, 4,333,175 um2 with the macros (release 1.7: 121,421 cells, 20,220 registers, 4,314,856 um2), proved equal to the RTL.
- Global routing used 40.1% of its resources, with 8,720 gcell edges over the adjusted capacity by 22,067 tracks, every one with free tracks (release 1.7: 11,007 edges by 26,247 tracks), and detailed routing ended with 0 violations.
- ``check-routed`` on a copy of the routed database: setup -0.664 ns at slow, hold +0.032 ns at fast, no router violation (pending row ``routed-slack``).
- ECO: setup -0.840 ns before and +0.033 ns after on its own extraction, hold +0.037 and +0.150 ns at the fast corner. The tree detour step found no load to move, and the balance made 15 edits with its goal at 2.836 ns, after which the ``clk`` tree read a latest register of 2.810 ns and 0.478 ns of skew.
- The data repair's routing took ``clknet_9_280__f_clk`` round an SRAM row, from 747 to 1,630 um of wire, so that the seven registers of ``clkbuf_leaf_1960_clk`` came at 3.062 ns and the skew read 0.723 ns. The advance stage's detour pass moved that leaf 91 um to ``clknet_9_336__f_clk``, which brought the latest register to 2.832 ns and the skew to 0.493 ns.
- The advance stage then made 4 SRAM advance edits. It left two: the defect FIFO at 0.202 ns, inside the range but within its guard, and ``u_tracker.u_scan0`` at 0.165 ns, where taking the clock from ahead of its trim buffer would give 0.377 ns. Its antenna repair added 1 cell and left no violation.

A first build of ``16000b8``, before the detour pass, ended at the 3.062 ns tree above; its sign-off run was stopped after 22 minutes, and this build was started from a clean clone. Two earlier builds were stopped in the flow, one of ``da31952`` when the tracker's RTL moved on and one of ``14ef2ab``, whose bench had 13 runs where sign-off takes at most 12.

Sign-off
--------

The sign-off run that ``make signoff`` started at 00:36 passed every check that had ended by 01:10, the RTL comparison among them:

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

Views
-----

``make views-only FLOW_THREADS=4`` on a copy of this build (00:45 to 00:50): ``VIEWS PASS``, with the GDS, LEF, nine Liberty views, three SPEF and the read-back of each.
