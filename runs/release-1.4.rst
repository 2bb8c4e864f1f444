Release 1.4: taps side by side across the edge
==============================================

Release 1.4 is the first whole build of the supply grid that feeds every TopMetal1 strap from a tap (run record supply-taps, layout F), from a clean ``make signoff``.
Its sign-off run reads ``SIGNOFF PASS`` and its own checks all pass, current density included.

.. image:: release-1.4.png
   :width: 600

What changed since release 1.2
------------------------------

- Supply taps (``flow/supply_taps.tcl``, commit ``2a43fd6``): the two taps of each position lie side by side across the edge over one stretch, and the pairs cover each edge from the core edge to the core edge, or to 10 um short of the keep-out on the north edge. Every strap is fed at the south edge, and every strap west of the keep-out at the north edge too.
- The grid of run record supply-taps, layout D, stays around the taps: VSS TopMetal1 buses in the die margin at both edges, the Metal5 band and outer-rail straps at the south edge.
- The current density check judges the merged metal where the IR analysis passes a rail's current through the centre node of a cell's supply-pin finger (commit ``fc46038``): that current at the rail's width, and the cell's own current from the sign-off power run at the finger's width.
- The advance stage ends with a setup touch-up (``flow/setup_touchup.tcl``, commit ``14036f6``), described below.
- The netlist is release 1.2's: synthesis gave the same file (sha256 832ef383...).

Runs
----

Three clean ``make signoff SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` runs were started, each in a fresh clone with an empty build folder.

1. ``f36919b`` (layout D, the grid before the tap change), started at 15:53. Its sign-off passed slack, electrical, parasitics and the checks before them; it was stopped at 17:07, in its DRC, once the tap change was committed, to leave the memory to the next run.
2. ``464e764`` (the tap change), started at 16:26, GDS at 17:03. Its routed database was the same as that of the scratch build of layout F, net for net. Sign-off failed setup by 0.020 ns on one SRAM read path (below); the run was stopped at 18:25 by a memory guard, with its DRC unfinished, when the third run's sign-off needed the memory.
3. ``14036f6`` (the setup touch-up), started at 17:41: this release.

Every stage of the third run from synthesis to the GDS took 36 minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis
     - 17:42
     - netlist identical to release 1.2's
   * - floorplan, placement, tree
     - 17:45
     - taps south 10.1 to 1,024.1, 1,034.1 to 2,044.1 and 2,054.1 to 3,079.7 um; north 10.1 to 1,144.1 and 1,154.1 to 2,341.4 um
   * - routing
     - 17:55
     - no router violation; global routing 6,669 gcell edges over their adjusted capacity by 18,684 tracks, all with free tracks
   * - ECO
     - 18:11
     - slow setup -2.183 ns before, -0.030 ns after on the ECO's extraction (one endpoint); fast hold -0.151 ns before, +0.150 ns after
   * - advance and touch-up
     - 18:16
     - one advance edit (edge store side 1, 0.171 to 0.292 ns expected); one hold buffer removed
   * - GDS
     - 18:17
     -

Setup touch-up
--------------

The second run's sign-off read:

.. code-block:: text

   FAIL  slack        58 of 60 items passed, 1628 s
           fail setup/func/slow_1p08V_125C: -0.019964 ns (at least 0), u_tracker.u_scan1.u_macro/A_DOUT[11] to
             u_tracker.u_scan1.u_control.read_data[11]$_DFFE_PP_/D; 1 of 42119 endpoints miss, by 0.01996 ns in all

The path runs from the SRAM's ``A_DOUT[11]`` through an ``a22oi`` and an inverter and then three hold buffers (0.30 ns at the slow corner) to the read register, whose worst hold at the fast corner was 0.434 ns, on its own recirculation path.
The ECO had left it at -0.030 ns on its own extraction, since its setup repair does not take out what its hold repair put in.
The advance stage now ends by reading, on sign-off's extraction, every endpoint that misses setup at the slow corner, and removes hold buffers of its worst path, nearest the endpoint first, until the path is expected to meet setup with 0.03 ns to spare, while each removed buffer drives that path alone and the worst hold through it, less its delay at the fast corner, keeps the ECO's hold margin of 0.15 ns.
On the same ECO database the stage read:

.. code-block:: text

   Setup touch-up: 1 endpoints miss setup at the slow corner
     u_tracker.u_scan1.u_control.read_data[11]$_DFFE_PP_/D: setup -0.020 ns, 3 hold buffers on the path, 1 to remove, expected 0.081 ns
   Setup touch-up: 1 hold buffers removed

Sign-off
--------

``signoff run --record -j 8`` of the third run started at 18:17 and ended at 22:10; from the clean checkout to the sign-off verdict the run took 4.5 hours.
Every check passed; these are the last to end:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1509 s
   PASS  electrical   28 of 28 items passed, 1238 s
   PASS  parasitics   3 of 3 items passed, 1237 s
   PASS  corners      15 of 15 items passed, 1513 s
   PASS  clocks       24 of 24 items passed, 2122 s
   PASS  power        4 of 4 items passed, 2412 s
   PASS  ir           2 of 2 items passed, 2897 s
   PASS  rtl          7 of 7 items passed, 3398 s
   PASS  lvs          13 of 13 items passed, 3542 s
   PASS  routing      6 of 6 items passed, 3637 s
   PASS  macros       19 of 19 items passed, 3838 s
   PASS  gatesim      24 of 24 items passed, 4291 s
   PASS  mutants      2 of 2 items passed, 4814 s
   PASS  drc          3 of 3 items passed, 13944 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS image_verifier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with lock, design, size, structure, placement, antenna, crossings, equiv, grid, bench, coverage, sdc, constrained and exceptions passed as well.
The worst slack in sign-off's timing sessions is setup +0.027 ns at slow in func and mbist (``u_tracker.u_scan1`` read path, ``A_DOUT[2]``), +2.943 ns in shift, and hold +0.073 ns at fast in every mode.
The IR analysis's logs read a worst drop of 4.14 mV (0.34%) on VDD and 4.33 mV (0.36%) on VSS; the power run's instance table sums to 279.1 mW.
The mutation check kept the survivors that tb/README.rst lists, among them ``read_kept`` never reset, bit 7 of the reference write buffer's tail entry and ``bands_left`` stuck at 1.
The DRC check passed its items last, its deck ``extra0`` having run from 18:55.
Its notes say that the kit's four SRAM cells are black boxes, not checked inside, and that density was not checked.
Frozen, rebuilt, levels, faults and the record had nothing to judge; the record's 20 figures were written, not compared.
``make signoff`` then ran the own checks again on the same build, which ended with ``OWN CHECKS PASS`` at 22:19, and the make printed no error.
The record's figures went to ``runs/signoff.csv``, peak power among them (279.1 mW by sign-off's own figure).

Own checks
----------

``make own-checks`` on the same build, once the sign-off run's IR analysis had ended (19:10 to 19:27):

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
     - 62.03% (137,855 cells, 2.3629 mm2); pass
   * - clock tree, ``clk``, slow / typical / fast
     - insertion 2.586 / 1.719 / 1.232 ns, skew 0.434 / 0.342 / 0.309 ns; pass
   * - clock tree, ``ring_clk``, slow / typical / fast
     - insertion 1.158 / 0.785 / 0.568 ns, skew 0.016 / 0.017 / 0.017 ns; pass
   * - SRAM advance, slow
     - 0.207 to 0.283 ns over the 22 macros; pass
   * - clock trunks
     - 681 of 681 trunk nets under the rule (664 on ``clk``, 17 on ``ring_clk``); pass
   * - supply current density at 1.25 times the sign-off IR currents
     - Metal1 0.587 (VDD) and 0.669 (VSS), Metal4 0.183 / 0.130, Metal5 0.271 / 0.235, Via1 to Via4 0.125 / 0.133, TopVia1 0.057 / 0.051, TopMetal1 0.061 / 0.062, TopVia2 0.022 / 0.019 of the limit; pass
   * - taps
     - five TopMetal2 taps per net, side by side in pairs over their positions; pass

.. code-block:: text

   SCAN PASS 16 chains shift
   RESET PASS no control output was unknown
   MBIST status 0000000c after 16140 core cycles: busy 0 done 1 pass 1, MBIST_FAIL 00000000 (expected 00000000)
   MBIST PASS
   slow   clk        19118    2.152    2.586    0.434    2.436
   CLOCK PASS fast
   PASS every supply wire and via is within its limit
   PASS 5 TopMetal2 taps per supply net, side by side in pairs over their positions
   OWN CHECKS PASS

Release checks
--------------

``make release-checks`` on the advance stage's database and netlist (20:48 to 20:50):

.. code-block:: text

   setup_slack_slow           0.003
   hold_slack_fast            0.125
   PASS: 0 unlisted problems, 0 listed as pending
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
   Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free

The slacks are on the router's extraction; the two proofs take the routed netlist to the synthesized netlist and that to the RTL.

Views
-----

``make views-only`` on the same build (18:45 to 18:52): ``VIEWS PASS``, with the GDS equal to the final GDS (sha256 f05b23cc2502...), 175 of 175 ports, 10 of 10 supply taps as the layout has them, the keep-out blocked on 12 of 12 layers, and every Liberty and SPEF view read back.
Each Liberty view is written in a session with its corner's libraries alone; the clock-to-output of ``defect_valid`` in the func views reads 3.546 ns (slow), 2.265 ns (typical) and 1.527 ns (fast) at the smallest load.

CI
--

``.ci/run`` on a clean clone of ``14036f6``, with an empty home folder, at nice 19 beside this run's sign-off: exit 0 in 1,145 s (19 minutes).
Its routed-layout check read setup -1.355 ns at slow before the ECO (listed as ``routed-slack``) and hold +0.001 ns at fast, with no router violation, and every failing case of the floorplan and own checks, the new tap and current density cases among them, reported its finding.

Supply reports
--------------

``make power-reports`` on the same build, after the sign-off run:

.. code-block:: text

   sign-off run: image_verifier, verdict PASS
   peak power: 279.1 mW in the workload window 553,685 to 561,497 ns (1,000 clk cycles)
     internal 219.4 mW, switching 59.7 mW, leakage 0.035 mW; clock 37.3 mW, SRAMs 80.0 mW
   IR drop VDD: pass: 0.34458 % (at most 1.6), 4.13 mV at _132137_ (2618.16, 1035.39)
   IR drop VSS: pass: 0.36075 % (at most 1.6), 4.33 mV at _152270_ (2615.89, 1039.25)
   current density: pass
   clock trunk rule: pass

What is open
------------

- Deposit capacity: a line of 256 active edges with one shallow edge still overruns (pending list, design review).
