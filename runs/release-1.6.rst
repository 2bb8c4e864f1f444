Release 1.6: the fine fit and the interleaved edge store, with a paired store column
===================================================================================

Release 1.6 carries the two mends that release 1.5 left open into one new layout, built by a clean ``make signoff SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` of ``f84cada``:

- the fine fit's dead zone at the match and its gates that depend on how much y moves the SAD (design review, Fit rule);
- admission at two records a read from an edge store interleaved over both store macros, so that a y step over lines that start many records keeps 512-cycle periods (design review, Carry and deposit walks).

The second did not route in the floorplan of release 1.5 (run record ``fit-layout``).
The store column now pairs its macros: the two store macros face one channel and the two table macros another, with their backs together between the pairs.
Its sign-off run reads ``SIGNOFF PASS``; two own checks miss (below).

.. image:: release-1.6.png
   :width: 600

What changed since release 1.5
------------------------------

- Fit (``rtl/tracker_fit.sv``): a centre SAD of at most a sixth of the lower y rise reads no fine ``dY``; ``dY`` waits for the fine ``dX``, and a mean ``dv`` a row off keeps the fine ``dX`` out, only where y moves the SAD less than half as much as x. On the model's grid of constant print offsets 19 of 162 prints are off the print in bands 4 to 7 at 41 lanes and 6 at 16, against 40 and 25 on release 1.5.
- Edge store and admission (``rtl/edge_store.sv``, ``rtl/edge_stepper.sv``, ``rtl/display_port.sv``): record *i* of a side sits in macro *i* mod 2, a read returns two records, skipped records and records dropped into a full table side pass two a read, records to be written wait in a queue of three, and ``display_ready`` is low while admission holds the store. The bench's ``step_skip`` cases read 512 cycles a period (release 1.5: 523 to 549).
- Floorplan (``flow/macros.tcl``): the store column's pairs (below).
- Read registers (``flow/sram_read_registers.tcl``): a read register more than 20 um beyond its macro's west or east side is moved to its pin, as one behind the macro already was.
- Synthesis: 119,161 cells, 20,065 registers, 4,284,975 um2 with the macros (release 1.5: 116,066 cells, 4,251,521 um2).

Diagnosis
---------

The layout of the fine fit alone (run record ``fit-layout``) missed sign-off setup by 0.205 ns in the deposit walk.
``report_failing_paths`` on its routed database put the time of the failing paths in their wires: 1.1 to 1.75 ns each, where the best wires for the same distance take 0.1 to 0.15 ns, over 630 to 1,000 um between the walk's stages.
The walk's cells were split between the north-west corner (about 26,000 um2 of its 84,000 um2, with its first two stages) and the channels under the tables, because each macro of the store column had a channel of 100 um under it and the channels were full.
The congestion report showed the sub-row position buses (``m3_pixel``) running along those channels, and the tightest area of global routing sat at the column's east end.

Trials
------

Each trial ran the flow from synthesis in a clone of its own; those at 7 and 8 threads that were compared read the same figures stage by stage.

.. list-table::
   :header-rows: 1

   * - trial
     - RTL
     - result
   * - repair prices: 10% of area for 1% of period and closing the reachable ends, before the ECO (with and without wide rules for long late nets)
     - fine fit
     - routed setup -0.999 ns, against -0.209 ns: the repairs after global routing met -0.144 ns there, and detailed routing detoured the deposit walk's wires by up to 15 times their distance
   * - an inclusive region for the deposit walk over the table channels, the middle gap and half the bank column
     - fine fit
     - setup -6.07 ns after placement, and global routing failed: 5,095 nets across the band from y = 1,080 to 1,713.6 um, where the router counts 2,710 tracks
   * - stage 3 of the deposit walk written as one sum per sub-row, the clamp beside it
     - fine fit
     - synthesis slack of the stage 2.03 ns against 1.97 ns, so the logic was not the cause; not kept
   * - paired store column
     - fine fit
     - routed -0.322 ns; ECO -0.539 ns before, -0.083 ns after; 1.5% of the die over 100% in global routing (3.8% before)
   * - paired store column
     - both mends
     - routed -0.691 ns; ECO -1.081 ns before, -0.105 ns after; sign-off setup -0.104 ns (store side 1, ``A_DOUT[36]`` to its read register through 297 fF), electrical 28 of 28; utilization 63.75%
   * - and read registers beside their macro moved to their pins (``f84cada``)
     - both mends
     - routed -0.307 ns; ECO -0.654 ns before, -0.039 ns after; sign-off setup +0.027 ns, hold +0.082 ns; utilization 63.31%
   * - and the ECO at 5 rounds
     - both mends
     - the same figures as at 3 rounds
   * - and the ECO's slew limit at 0.8 ns
     - both mends
     - ECO -0.063 ns after; utilization 63.11%
   * - and the ECO's price of area at 20% for 1% of period
     - both mends
     - ECO -0.041 ns after; utilization 63.30%

With the paired column, admission, its queue and the store read registers sit in the store channel, and the table channel holds the walks.
In the trial before the read-register change the placer still pulled the store macros' read registers 170 to 435 um west of the macros towards admission, and a store read took 0.14 ns in a buffer and 0.40 ns in the gate after it; 391 read registers are now moved from beside their macros, 163 from behind them.
The ECO variants did not bring utilization under 63% and lost setup, so the ECO keeps its settings.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - layout
     - final standard cells
     - utilization
   * - release 1.5 (``4ed1599``)
     - 140,272, 2.3997 mm2
     - 61.87%
   * - fine fit alone (``546813b``, run record ``fit-layout``)
     - 141,668, 2.4188 mm2
     - 62.36%
   * - release 1.6 (``f84cada``)
     - 144,844, 2.4555 mm2
     - 63.31%

The own check allows 61% to 63%, so release 1.6 misses it by 0.31 points (pending row ``utilization``).
Its cells are 118,326 synthesized and resized (2.1997 mm2), 19,880 repair buffers (0.1620 mm2), 3,257 hold buffers (0.0380 mm2), 3,154 clock tree cells (0.0523 mm2), and 216 port buffers, ties and scan outputs (``scripts/cell_growth.py``).
Synthesis gives 33,500 um2 more than for release 1.5, the fine fit's and admission's new logic, and the ECO added 42,000 um2 on this layout (27,400 um2 of it buffers for slew).
62% would take 6.863 mm2 of core, but the die-area goal of the sign-off limits holds the outline at 6.9 mm2, where the core is 6.793 mm2.
Neither ECO variant of the trials brought the figure under 63%.

Sign-off
--------

``make signoff`` started at 17:12; synthesis ended at 17:13, routing at 17:17, the ECO at 17:27, the advance stage at 17:30 and the GDS at 17:30, and ``signoff run --record -j 8`` then started.
It ended at 20:41, 3.5 hours after the clean checkout. Every check passed; these are the last to end:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 320 s
   PASS  electrical   28 of 28 items passed, 988 s
   PASS  slack        60 of 60 items passed, 1127 s
   PASS  power        4 of 4 items passed, 2568 s
   PASS  lvs          13 of 13 items passed, 2677 s
   PASS  macros       19 of 19 items passed, 3774 s
   PASS  gatesim      24 of 24 items passed, 4114 s
   PASS  routing      6 of 6 items passed, 4185 s
   PASS  ir           2 of 2 items passed, 4354 s
   PASS  rtl          7 of 7 items passed, 4796 s
   PASS  mutants      2 of 2 items passed, 4944 s
   PASS  drc          3 of 3 items passed, 11435 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS image_verifier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with lock, design, size, placement, structure, equiv, grid, antenna, crossings, coverage, parasitics, corners, exceptions, constrained, clocks and sdc passed as well.
The DRC's extra rules ran on one core for most of the run; its notes say that the kit's four SRAM cells are black boxes, not checked inside, and that density was not checked.
Coverage reads 98.99% of lines and 97.44% of branches, and the size check counts 119,139 synthesized cells (114,159 logic cells, buffers and ties aside).
Frozen, rebuilt, levels, faults and the record had nothing to judge; the record's figures were written to ``runs/signoff.csv``, not compared.
The worst slack in sign-off's timing sessions is setup +0.027 ns at slow in func and mbist, +4.428 ns in shift, and hold +0.082 ns at fast in every mode.
The IR analysis's logs read a worst drop of 4.54 mV (0.38%) on VDD and 4.30 mV (0.36%) on VSS; the power run's instance table sums to 278.6 mW.
The mutation check caught 26 of 30 and 16 of 20 in control; its new survivor, bit 62 of the first record read from the edge store stuck at 0, is caught by the ``far_stray`` case added after this run (tb/README.rst), and CI's run of the mutation check on ``fe28bba`` caught 27 of 30.
Its bench check noted that the runs took 49 s in all, over the 40 s that keeps gatesim and mutants quick; it passed.
The RTL against netlist check passed with the note that 1,023 of 65,463 compare points rest on 20,000 random cycles rather than a proof.
``make check-routed`` on the routed database of the trial with the same inputs read setup -0.307 ns at the slow corner and hold +0.093 ns at the fast corner on the flow's extraction, with no router violation, which is the figure of the pending row ``routed-slack``; CI's run on ``fe28bba`` read the same.
No ECO script or metal patch was used by release 1.5 or by this layout, so none is kept.
``make signoff`` then ran the own checks again on the same build, which ended with ``OWN CHECKS FAIL: check-utilization check-clock-tree`` and the same figures as below, so the make exited with an error.

Own checks
----------

``make own-checks`` on the same build, once the sign-off run's IR analysis had ended (19:23 to 19:40), read ``OWN CHECKS FAIL: check-utilization check-clock-tree``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan
     - 16 chains shift: 15 of 1,301 or 1,302 flops on ``clk`` and one of 548 on ``ring_clk``
   * - reset state
     - no control output unknown, on the RTL and on the final netlist
   * - self-test
     - ``MBIST_PASS``, and a stuck bit in the FIFO SRAM shows as ``MBIST_FAIL`` 0x00008000
   * - utilization
     - **fail**: 63.31% (144,844 cells, 2.4555 mm2), over 63%
   * - clock tree
     - **fail**: ``clk`` 3.022 / 2.039 / 1.474 ns insertion at slow, typical and fast, over 3.0 ns at slow, and 0.460 / 0.379 / 0.317 ns skew; ``ring_clk`` 1.449 / 0.976 / 0.701 ns, 0.043 / 0.041 / 0.038 ns; SRAM advances 0.210 to 0.338 ns at the slow corner
   * - clock trunks
     - 647 of 647 trunk nets under the rule
   * - supply current density
     - Metal1 0.723 (VDD) and 0.878 (VSS) of the limit, Metal4 0.205, Metal5 0.214, vias 0.153 at most, TopVia1 0.073, TopMetal1 0.070
   * - taps
     - five per net, side by side in pairs

The ``clk`` tree of release 1.5 read 2.749 ns at slow; here its sinks arrive 2.561 to 3.022 ns after the pin, 2.900 ns on average, and the latest sink is 22 ps over the target.
The tree was not mended in this layout (pending row ``clock-insertion``).

Views
-----

``make views-only`` on the same build (19:45 to 19:55) read ``VIEWS PASS``: every view read back by the tool that consumes it.
``make power-reports`` then added the supply figures of this sign-off run to ``build/views/power/`` (IR drop VDD 0.378% at ``fanout44121``, VSS 0.358%; current density and clock trunk rule: pass).
