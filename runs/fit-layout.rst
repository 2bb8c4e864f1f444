Fit layout: the fine fit's mend laid out, 0.205 ns short of setup
==================================================================

The fine fit's mend (a dead zone at the match and gates that depend on how much y moves the SAD) changes only ``rtl/tracker_fit.sv``, yet its layout moved enough that the deposit walk now misses setup after the ECO.
No release was made from it, and release 1.5 stays the signed-off layout.
Beside it, the layout of the other mend of this round, admission at two records a read over an interleaved edge store, did not route.

.. image:: fit-layout.png
   :width: 600

Fine fit
--------

A clean ``make signoff SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` of ``546813b`` routed in 6 minutes and stopped 22 minutes in, in the advance stage after the ECO: the setup touch-up removed two hold buffers of one path and then looked up the net between them, which the first removal had merged away (``invalid command name "NULL"``).
With that fixed (``1d705f2``), ``make final`` ran the advance stage again on the same ECO database, and ``signoff run --only parasitics,timing -j 8`` read the final layout:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 444 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer42813/Y 353 fF (at most 300)
         fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_rendering.u_edge_stepper.u_table1.u_macro/A_DIN[5] 0.4049 ns (at most 0.38)
   FAIL  slack        58 of 60 items passed, 448 s
         fail setup/func/slow_1p08V_125C: -0.20467 ns (at least 0), u_rendering.u_edge_stepper.u_deposit_walk.m2_slope[1]$_DFFE_PP_/Q to u_rendering.u_edge_stepper.u_deposit_walk.m3_pixel[3][8]$_DFFE_PP_/D; 83 of 42541 en...
   figures: period_ns=7.8125 setup_slack_ns=-0.20467 hold_slack_ns=0.08171

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (``4ed1599``)
     - fit layout (``546813b``, advance at ``1d705f2``)
   * - routed check, setup at slow (flow extraction)
     - 0.000 ns
     - -0.209 ns
   * - ECO, slow setup before and after (ECO extraction, flow constraints)
     - -0.492 / +0.044 ns
     - -0.579 / -0.217 ns
   * - sign-off setup, slow, func and mbist
     - +0.073 ns
     - -0.205 ns
   * - sign-off hold, fast
     - +0.073 ns
     - +0.082 ns
   * - global routing
     - 12,084 gcell edges over their adjusted capacity by 23,703 tracks, all with free tracks; tightest 142% near (2,289.6, 1,080.0) um
     - 12,938 over by 36,640 tracks, all with free tracks; tightest 143% near (1,267.2, 1,656.0) um
   * - utilization (own check)
     - 61.87%
     - 62.36% (141,668 cells, 2.4188 mm2)

A trial of the same RTL with the store column's four channels at 110 um, in place of 100, failed global routing (162% of what detailed routing can fill near (504.0, 1,555.2) um), so the channels stay at 100 um.

The worst path runs from ``m2_slope`` through about 35 gates of the deposit walk's placement arithmetic to ``m3_pixel``, 7.2 ns of data, and its capture clock arrives 0.36 ns before its launch clock.
The ECO keeps off the clock network and could not make up the skew.
Its three rounds read -0.681, -0.342 and -0.691 ns on its own margin, and the first left 424 router violations that it took back, since the wires near the deposit walk are crowded.
The flow's own constraints also show recovery misses of up to 0.151 ns from ``test_mode``, which the flow leaves free; sign-off holds it by case analysis, and its recovery paths pass.

Admission at two records a read
--------------------------------

These routing trials of the interleaved edge store (admission reads records *p* and *p + 1* in one cycle) were run with ``make check-routed`` on trial branches, with the fit mend included from the second on:

.. list-table::
   :header-rows: 1

   * - trial
     - threads
     - result
   * - RTL as reviewed
     - 8
     - routed; setup -1.330 ns at slow, -1.303 ns after the ECO; 80 gcell edges without free tracks near (504.0, 1,756.8) um; 182 clock nets lost their wide rule
   * - display ready taken from admission's state alone
     - 8
     - routed; setup -1.284 ns; 22 gcell edges without free tracks near (475.2, 1,742.4) um
   * - and a soft blockage over the store column's west gap
     - 7
     - routed; 244 gcell edges without free tracks near (2,203.2, 1,569.6) um
   * - and the two store macros facing one channel
     - 7
     - global routing failed: 5% of the die over 100%, up to 162%
   * - the port's store hold registered in the port
     - 7
     - global routing failed: 1,409 nets must cross y = 1,713.6 um, where the router counts 946 tracks
   * - and an inclusive region for the edge stepper over the store column
     - 7
     - global routing failed: 1,231% near (590.4, 1,353.6) um
   * - and an inclusive region for admission alone, north of the first table
     - 6
     - global routing failed

Left free, the placer put admission, its queue and the display port in the north-west corner, and their table writes crossed the north band through the west gap alone.
Held in the store column, they crowded its channels instead.
Either way the two records a read need more wires across the north band than its gaps carry: over the macros only Metal5 is free, and it runs east and west.
The mend therefore needs a floorplan that puts the store and the table in one band, or more crossings of the north band. Fewer wires from the store do not serve: reading only the second record's ``y_start`` and ``y_end`` means reading each record to be written again, with a stall of two cycles, and 120 of them among 392 skipped records then take about 120 + 196 + 240 = 556 cycles.
The trial branches are not part of the repository.

What was not run
----------------

No DRC, LVS, bench on netlists, power, IR or own check was run on the fit layout, since its timing failed first.
