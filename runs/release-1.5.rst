Release 1.5: six function mends at the 6.9 mm2 outline
=======================================================

Release 1.5 carries six mends of the function and two stricter checks into a new layout, built by a clean ``make signoff`` of ``4ed1599``.
Its sign-off run reads ``SIGNOFF PASS`` and its own checks all pass.
The layout inputs of later commits are the same; they change documents, records, the pending list and the routed check's reading of that list.

.. image:: release-1.5.png
   :width: 600

What changed since release 1.4
------------------------------

- Carry walk (``rtl/edge_stepper.sv``): admission runs beside the carry walk. Each table side counts its entries by how far ``y_end`` lies past its line, so the number of carried entries is known from cycle 3 of the period and admitted records take the indices after it. The store is read every cycle, and a record waits in the admission stage and one held place for the side's port. A full table that turns records over keeps 512-cycle periods (the release 1.4 bench read 649 and 650 cycles in the new workload).
- Deposit walk (``rtl/deposit_walk.sv``): the walk stops reading where its entries in flight fill the free slots, the entries of a walk whose last slot is taken leave every stage at once, and an entry is late once its own window has closed or a later one opened. A period whose entries take more than 256 slots is a deposit overrun. Overrun lines no longer stretch their period, drop the next line's in-budget deposits or hang the walk.
- The label's end is no band boundary, so band ``BAND_COUNT - 2``'s fit is never applied and the offset registers keep the last band's values (RTL and model).
- A self-test command is refused while a defect record is queued (``rtl/line_sequencer.sv``, ``rtl/defect_fifo.sv``).
- Fit (``rtl/tracker_fit.sv``, ``rtl/tracker_reduction.sv``): a fine fit within one search step, from five sums of the SADs around (0, 0) over the textured blocks of block rows 1 and 2, so that a constant print offset settles on the print's values in both band chains. Its design review and the constant-offset figures are in the design review (Fit rule).
- Routed check: a setup miss counts under ``routed-slack`` only down to that row's figure less 0.1 ns, and a hold miss fails. Utilization check: 61% to 63% again.
- Outline 3,108 x 2,220 um (6.900 mm2, 1.4000:1), from 3,090 x 2,207 um, and the keep-out's corner on a 10 nm grid (below).
- Synthesis: 116,066 cells, 19,853 registers, 4,251,521 um2 with the macros (release 1.4: 113,161 cells, 4,217,590 um2).

Runs
----

Each run was a clean ``make signoff SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` in a fresh clone with an empty build folder.

1. ``317dc8d`` at the old outline, stopped in its ECO when the review's bench cases were committed.
2. ``9c654f8`` at the old outline. The final cells took 2.4187 mm2, 63.50% of the core less macros and keep-out, past the utilization check's 63%. Its sign-off also failed one capacitance item: ``u_tracker.u_array.group[0].lane[1].u_lane.total[7]`` at 302 fF (at most 300) in every mode, a three-sink net that the router had drawn 1.9 mm long and that the ECO left 4% over its limit. Every other check that ended before the run was stopped passed, slack among them.
3. ``b713f0c`` at 3,108 x 2,220 um. Detailed routing left 384 off-grid markers on Metal1: the supply rails that stop 0.22 um short of the keep-out ended at x = 2,364.826 um, because the keep-out's edge at 2,365.046 um was off the 5 nm grid. It was stopped after the ECO.
4. ``4ed1599``, with the keep-out's corner moved out onto a 10 nm grid: this release.

The stages of the fourth run took 15 minutes from synthesis to the GDS:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis
     - 08:09
     - 116,066 cells
   * - floorplan, placement, tree
     - 08:11
     - keep-out 742.96 um square at (2,365.04, 1,477.04); taps south 10.1 to 1,024.1, 1,034.1 to 2,074.1 and 2,084.1 to 3,097.9 um, north 10.1 to 1,174.1 and 1,184.1 to 2,355.0 um
   * - routing
     - 08:13
     - no router violation; global routing 12,084 gcell edges over their adjusted capacity by 23,703 tracks, 1,380 short of tracks
   * - ECO
     - 08:20
     - slow setup -0.492 ns before, +0.044 ns after on the ECO's extraction; fast hold +0.046 ns before, +0.150 ns after; two slews over the ECO's 0.70 ns
   * - advance and touch-up
     - 08:23
     - two advance edits; no endpoint missed setup, so no hold buffer was removed
   * - GDS
     - 08:24
     -

``make check-routed`` on the routed database read setup 0.000 ns at the slow corner and hold +0.067 ns at the fast corner on the flow's extraction, with no router violation, which is the figure of the pending row ``routed-slack``.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - layout
     - outline
     - final standard cells
     - utilization
   * - release 1.4
     - 3,090 x 2,207 um
     - 137,855, 2.3629 mm2
     - 62.03%
   * - run 2 (``9c654f8``)
     - 3,090 x 2,207 um
     - 142,733, 2.4187 mm2
     - 63.50%
   * - run 4 (``4ed1599``)
     - 3,108 x 2,220 um
     - 140,272, 2.3997 mm2
     - 61.87%

At the old outline, run 2's cells were 114,660 synthesized and resized (2.158 mm2), 20,493 repair buffers (0.173 mm2), 4,959 clock tree cells, 2,330 hold buffers and 218 port buffers, ties and scan outputs (``scripts/cell_growth.py``).
The outline of 6.9 mm2 is the largest that the requirements allow at 1.4:1, and macros, keep-out, pins and taps scale with it.

Sign-off
--------

``signoff run --record -j 8`` of the fourth run started at 08:24 and ended at 10:46, so the run took 2.6 hours from the clean checkout.
Every check passed; these are the last to end:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 947 s
   PASS  electrical   28 of 28 items passed, 830 s
   PASS  macros       19 of 19 items passed, 1515 s
   PASS  power        4 of 4 items passed, 1904 s
   PASS  routing      6 of 6 items passed, 1994 s
   PASS  lvs          13 of 13 items passed, 2318 s
   PASS  ir           2 of 2 items passed, 2483 s
   PASS  gatesim      24 of 24 items passed, 3183 s
   PASS  rtl          7 of 7 items passed, 3534 s
   PASS  mutants      2 of 2 items passed, 3631 s
   PASS  drc          3 of 3 items passed, 8509 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS image_verifier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with lock, design, size, structure, antenna, bench, placement, grid, equiv, coverage, parasitics, corners, exceptions, clocks, constrained, sdc and crossings passed as well.
The worst slack in sign-off's timing sessions is setup +0.073 ns at slow in func and mbist, +1.537 ns in shift, and hold +0.073 ns at fast in every mode.
The IR analysis's logs read a worst drop of 4.12 mV (0.34%) on VDD and 4.18 mV (0.35%) on VSS; the power run's instance table sums to 278.8 mW.
Coverage reads 99.05% of lines and 97.35% of branches, and the mutation check caught 27 of 30 and 16 of 20 in control, keeping the survivors that tb/README.rst lists with their reasons.
Its bench check noted that the runs took 41 s in all, over the 40 s that keeps gatesim and mutants quick; it passed.
The RTL against netlist check passed with the note that 659 of 64,827 compare points rest on 20,000 random cycles rather than a proof.
The DRC check's notes say that the kit's four SRAM cells are black boxes, not checked inside, and that density was not checked.
Frozen, rebuilt, levels, faults and the record had nothing to judge; the record's 20 figures were written to ``runs/signoff.csv``, not compared.
``make signoff`` then ran the own checks again on the same build, which ended with ``OWN CHECKS PASS``, and the make printed no error.

Function checks
---------------

Before the fourth run, ``signoff run --only lock,design,bench,coverage,mutants -j 4`` on ``9c654f8`` (the same RTL, without the ``constant_scale`` case) caught 27 of 30 and 15 of 20 in control.
Survivor 107 there, the fit's column set with ``block_valid`` inverted, survived because no case stepped the scale in bands whose blocks are all valid once ``dS`` waits for ``dY``; the ``constant_scale`` case, added for it, fails on a copy with the mutant and passes on the RTL.
Survivor 4, ``m3_past`` stuck at 0 in ``walk_slots``, changes no read, because ``m3_next`` is then 257 or more, which ``walk_slots[9:8]`` already marks.

CI
--

``.ci/run`` on a clean clone of ``87b6185`` with an empty home folder exited 0 in 694 s, at nice 19 beside the sign-off run's DRC.
A clean clone of ``f4bbe3c``, the commit that records the sign-off, exited 0 in 709 s on a machine with nothing else running.
The clone of ``0fd5325`` before them failed the routed check and its reference case on "signoff/pending has no setup figure in a row routed-slack", because the routed check read the row's figure only when negative, and ``87b6185`` reads 0.000 ns too.

Own checks
----------

``make own-checks`` on the same build, once the sign-off run's IR analysis had ended (09:09 to 09:17), read ``OWN CHECKS PASS``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan
     - 16 chains shift: 15 of 1,287 flops on ``clk`` and one of 548 on ``ring_clk``
   * - reset state
     - no control output unknown, on the RTL and on the final netlist
   * - self-test
     - ``MBIST_PASS``, and a stuck bit in the FIFO SRAM shows as ``MBIST_FAIL`` 0x00008000
   * - utilization
     - 61.87% (140,272 cells, 2.3997 mm2, of 6.7815 mm2 of core less 2.3674 mm2 of macros and 0.5354 mm2 of keep-out)
   * - clock tree
     - ``clk`` 2.749 / 1.838 / 1.299 ns insertion, 0.543 / 0.430 / 0.359 ns skew; ``ring_clk`` 1.626 / 1.091 / 0.779 ns, 0.036 / 0.033 / 0.031 ns; SRAM advances 0.206 to 0.297 ns at the slow corner
   * - clock trunks
     - 604 of 604 trunk nets under the rule
   * - supply current density
     - Metal1 0.658 (VDD) and 0.641 (VSS) of the limit, Metal4 0.194, Metal5 0.198, vias 0.196 at most, TopVia1 0.072, TopMetal1 0.067
   * - taps
     - five per net, side by side in pairs: south 10.08 to 1,024.08, 1,034.08 to 2,074.08 and 2,084.08 to 3,097.92 um, north 10.08 to 1,174.08 and 1,184.08 to 2,355.05 um

The slow-corner ``clk`` skew of 0.543 ns is the closest figure to its limit (0.6 ns); release 1.4 read 0.434 ns.

Views
-----

``make views-only`` on the same build (09:19 to 09:26) read ``VIEWS PASS``: every view read back by the tool that consumes it.
``make power-reports`` then added the supply figures of this sign-off run to ``build/views/power/`` (current density and clock trunk rule: pass).
