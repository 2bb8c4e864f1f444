Release 1.7: the straddle walk, the trimmed fine fit and the 7 mm2 outline
==========================================================================

Release 1.7 carries every RTL mend after release 1.6 and the flow of run records ``outline-7`` and ``candidate-1.7`` into one layout, built by a clean ``make signoff SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` of ``0ccae2d`` on 2026-12-27:

- admission walks ahead of a negative y step in periods *n0 - 3* and *n0 - 2*, so that period *n0 - 1* keeps 512 cycles when the skipped lines cross a band boundary (specification, Carry walk; design review, Carry and deposit walks);
- the fine fit takes ``dY`` from the SADs at (-1, 0) and (+1, 0) over three scan rows that pair the same reference rows, against the centre of the same rows, scaled by 35/32 (specification, Fit; design review, Fit rule);
- the deposit walk takes its slot count from registers, the outline is 3,130 x 2,236 um, the routed clock balance stays under 2.85 ns and moves tree loads routed round an SRAM row, and the advance stage ends with an antenna repair.

Its whole sign-off run ends ``SIGNOFF FAIL image_verifier (not signed off): 28 passed; failed: rtl``, and every own check passes.
In both whole sign-off runs of this build the RTL comparison failed after a second reading of the RTL, and ``signoff run --only rtl`` on the same build passes it; it stands in two ``tool:`` rows of ``signoff/pending`` (``image_verifier:rtl:registers`` and ``image_verifier:rtl:macros``), added while the second run was going, with the synthesis proof and sign-off ``equiv`` in its place (below).
This layout is therefore not signed off; release 1.6 stays the last layout that reads ``SIGNOFF PASS``.

.. image:: release-1.7.png
   :width: 600

Build
-----

``make signoff`` started at 05:10 in a clean clone; the GDS was written at 05:29.

- Synthesis: 121,421 cells, 20,220 registers, 4,314,856 um2 with the macros (release 1.6: 119,161 cells, 4,284,975 um2). The synthesized netlist is the same file as that of ``b9ba48a`` (run record ``candidate-1.7``): writing the deposit walk's sub-rows element by element changed no gate.
- Up to the ECO the layout is therefore the candidate's: global routing used 40.0% of its resources, with 11,007 gcell edges over the adjusted capacity by 26,247 tracks, every one with free tracks, and detailed routing ended with 0 violations; ECO setup -0.512 ns before and +0.031 ns after on its own extraction, hold +0.062 and +0.150 ns at the fast corner; the tree detour step found no load to move, and the balance made 16 edits with its goal at 2.567 ns.
- ``make check-routed`` on the routed database: setup -0.373 ns at slow, hold +0.071 ns at fast, no router violation (pending row ``routed-slack``).
- The advance stage made 7 SRAM advance edits and removed no hold buffer; the ``clk`` tree then read a mean of 2.410 ns, its latest register 2.598 ns and a skew of 0.521 ns. Its antenna repair, to 70% of the limits as the router reads them, found 385 nets, added 401 jumpers and 2 diodes, and left no violation on the router's check.

First sign-off run
------------------

The sign-off run that ``make signoff`` started at 05:30 passed every check that ended before 07:25 and failed the RTL comparison:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 6776 s
   FAIL  rtl          4 of 6 items passed, 6849 s
           fail registers: 698 of 19904 registers' next states differ from the RTL: u_rendering.u_accumulation_buffer.forward[0], ...
           fail macros: 462 of 5210 macro inputs differ from the RTL: u_rendering.u_edge_store.u_side1.u_macro/A_ADDR[0], ...
           note: 338 registers of the RTL have no partner: u_rendering.u_edge_stepper.carried_written[12], u_rendering.u_edge_stepper.carried[3], ...
           note: 338 registers of the final netlist have no partner: u_rendering.u_accumulation_buffer.d1_address[0][0], ...
   PASS  mutants      2 of 2 items passed, 7021 s

Its folder held a second reading of the RTL (``read_slang-optimised``), made at 07:08, about an hour and a half after the first (05:31 to 05:35), and the unpaired registers are the small 2-D arrays, which the final netlist names ``carried[0][0]`` and that reading ``carried[3]``.
``signoff run --only rtl -j 2`` on the same build, beside that run's DRC, then passed 7 of 7 items in 744 s from its first reading alone, with 1,050 of 65,921 compare points resting on 20,000 random cycles.
The candidate's run (``candidate-1.7``) had made the same second reading, at 02:36 after a first at 00:58 to 01:00.
Inside whole runs, the comparison had passed in 3,398 to 5,394 s for releases 1.2 to 1.6.
The sign-off configuration then set ``patience = 4`` (``926f459``), twice the time-outs of before, and that run was stopped during its DRC.

Sign-off
--------

``signoff run --record -j 8`` with ``patience = 4`` started at 07:52 on the same build (its configuration and pending list are those of ``926f459``; the build's layout inputs are unchanged from ``0ccae2d``), followed by ``make own-checks``.
Every check passed but the RTL comparison, which failed exactly as in the first run, after its second reading at 09:26:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    3 of 3 items passed, 127 s
   PASS  structure    6 of 6 items passed, 153 s
   PASS  antenna      1 of 1 items passed, 272 s
   PASS  bench        16 of 16 items passed, 299 s
   PASS  grid         7 of 7 items passed, 382 s
   PASS  crossings    11 of 11 items passed, 431 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  parasitics   3 of 3 items passed, 1410 s
   PASS  electrical   28 of 28 items passed, 1419 s
   PASS  slack        60 of 60 items passed, 1561 s
   PASS  corners      15 of 15 items passed, 1578 s
   PASS  lvs          13 of 13 items passed, 2914 s
   PASS  exceptions   3 of 3 items passed, 3312 s
   PASS  constrained  26 of 26 items passed, 3314 s
   PASS  clocks       24 of 24 items passed, 3314 s
   PASS  sdc          30 of 30 items passed, 3315 s
   PASS  coverage     3 of 3 items passed, 3341 s
   PASS  macros       19 of 19 items passed, 5798 s
   PASS  routing      6 of 6 items passed, 5944 s
   PASS  power        4 of 4 items passed, 6227 s
   PASS  gatesim      24 of 24 items passed, 6388 s
   PASS  ir           2 of 2 items passed, 6561 s
   FAIL  rtl          4 of 6 items passed, 6676 s
   PASS  mutants      2 of 2 items passed, 7255 s
   PASS  drc          3 of 3 items passed, 12204 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL image_verifier (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The run ended at 11:16. Its pending list was read at its start, before the ``tool:`` rows.
The worst slack in sign-off's timing sessions is setup +0.096 ns at slow in func and mbist, +1.934 ns in shift, and hold +0.076 ns at fast.
Coverage reads 99.00% of lines and 97.58% of branches, and the size check counts 121,399 synthesized cells (116,346 logic cells, buffers and ties aside).
The DRC's notes say that the kit's four SRAM cells are black boxes, not checked inside, and that density was not checked.
The bench noted 78 s of runs in all, over the 40 s that keeps gatesim and mutants quick.
The mutation check caught 27 of 30 and 16 of 20 in control (survivors 5, 17 and 25, and 98, 100, 107 and 108 in control; testbench notes, Surviving mutants).
The IR analysis's logs read a worst drop of 4.46 mV (0.37%) on VDD and 4.27 mV (0.36%) on VSS, and the power run's instance table sums to 280.5 mW.
While its DRC ran, ``signoff run --only rtl -j 8`` on the same build passed 7 of 7 items in 1,107 s, with 695 of 65,928 compare points resting on 20,000 random cycles, and ``signoff run --only rtl,equiv -j 8`` passed both (rtl 7 of 7 in 1,188 s), noting that nothing fails under the two ``tool:`` rows.
The record's 20 figures were written to ``runs/signoff.csv``.
After the run, on the same build, ``--only rtl,bench -j 8`` passed both (rtl 7 of 7 in 1,281 s) and ``--only rtl,mutants,gatesim -j 6`` passed rtl 7 of 7 in 3,490 s, from the first reading alone; which part of a whole run sends the comparison to its second reading is not found.

The RTL comparison stands in two ``tool:`` rows, since the same command on the same build gives both verdicts.
In its place, ``make equivalence-synth`` proves the synthesized netlist equal to the RTL (in CI on every commit; this build's synthesis inputs are those of ``0ccae2d``, where CI passed), and sign-off ``equiv`` proved the final netlist equal to the synthesized one in both runs (6 of 6 items).

Own checks
----------

``make own-checks`` ran after the second sign-off run on the same build (11:16 to 11:28) and read ``OWN CHECKS PASS``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan
     - 16 chains shift: 15 of 1,311 or 1,312 flops on ``clk`` (chains 2, 4, 6, 8, 10, 12 and 14 have 1,312) and one of 548 on ``ring_clk``
   * - reset state
     - no control output unknown, on the RTL and on the final netlist
   * - self-test
     - ``MBIST_PASS`` after 16,140 core cycles, and the stuck bit in macro 15 shows as ``MBIST_FAIL`` bit 15
   * - utilization
     - 62.03% (145,262 cells with 19 antenna cells, 2.4604 mm2, in a free core of 3.9663 mm2)
   * - clock tree
     - ``clk`` insertion 2.597 / 1.699 / 1.204 ns at slow, typical and fast, skew 0.521 / 0.365 / 0.302 ns; ``ring_clk`` 1.315 / 0.863 / 0.611 ns, skew 0.015 / 0.034 / 0.045 ns; SRAM advances 0.206 to 0.333 ns at slow
   * - clock trunks
     - 701 trunk nets under the doubled rule
   * - supply current density
     - Metal1 0.572 (VDD) and 0.699 (VSS) of the limit at worst, Metal4 0.197, Metal5 0.195, vias 0.135 at most, the top metals 0.065 at most
   * - taps
     - five TopMetal2 taps per net, side by side in pairs over their positions

The two commands together exited 1, from the sign-off run's verdict.

Views
-----

``make views-only FLOW_THREADS=4`` on this build (10:21 to 10:47): ``VIEWS PASS``, with the GDS, LEF, nine Liberty views, three SPEF and the read-back of each.

Open
----

- The RTL comparison of whole sign-off runs (pending ``tool:`` rows): a whole run that passes it is needed before this layout is signed off.
- No ECO script or metal patch is kept: this layout uses none beyond the flow's stages.
