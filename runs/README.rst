Flow runs
=========

Each run that decided something has a record of its own, failed ones too.
Runs up to signoff-freeze use the 3,130 x 2,236 um outline and later ones the outline of their record, all with the plan's regions, and the slack figures are at the slow corner (setup) and the fast corner (hold).
Placement figures are with ideal clocks and estimated wires, routed figures with wires extracted by the platform's rules.
Overflow is the verdict of global routing, and area is the utilization as the plan defines it.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - router violations
     - area
     - record
   * - first synthesis
     - 2026-12-23
     - synthesis
     - 0.24 (estimate)
     -
     -
     -
     -
     -
     - `first-synthesis <first-synthesis.rst>`_
   * - placement-congestion
     - 2026-12-23
     - placement
     - -0.078
     -
     -
     - 8% of the die, peak 237%
     -
     - 55.6%
     - `placement-congestion <placement-congestion.rst>`_
   * - placement-channels
     - 2026-12-23
     - placement
     - -0.067
     - -0.326
     - 0.022
     - none (all edges with free tracks)
     -
     - 56.5%
     - `placement-channels <placement-channels.rst>`_
   * - clock-tree-depth
     - 2026-12-23
     - clock tree
     - -0.119
     - -1.5
     - 0.041
     -
     -
     -
     - `clock-tree-depth <clock-tree-depth.rst>`_
   * - first-route
     - 2026-12-23
     - filler cells
     - -0.189
     - -1.73
     - 0.060
     - none (13,197 edges over the adjusted capacity)
     - 16
     - 58.1%
     - `first-route <first-route.rst>`_
   * - setup-margin
     - 2026-12-23
     - global routing (stopped)
     - 0.064 (after the tree)
     -
     -
     - 2% of the die, peak 143%
     -
     -
     - `setup-margin <setup-margin.rst>`_
   * - tracker-height
     - 2026-12-23
     - GDS
     - -1.005
     - -12.9
     - 0.041
     - 2.5% of the die over 100%, peak 133%
     - 0
     -
     - `tracker-height <tracker-height.rst>`_
   * - wall-detours (sign-off run)
     - 2026-12-23
     - GDS
     - -2.264
     - -218
     - 0.037
     - 2.4% of the die over 100%, peak 140%
     - 0
     - 58.6%
     - `wall-detours <wall-detours.rst>`_
   * - stepped-row
     - 2026-12-23
     - filler cells
     - -1.233
     - -6.7
     - 0.053
     - 1.6% of the die over 100%, peak 138%
     - 0
     - 58.3%
     - `stepped-row <stepped-row.rst>`_
   * - stepped-row, rows 4 um from macros
     - 2026-12-23
     - GDS
     - 0.030
     - 0
     - 0.062
     - 0.5% of the die over 100%, peak 138%
     - 0
     - 58.3%
     - `stepped-row <stepped-row.rst>`_
   * - eco-on-routed (ECO on the stepped-row layout)
     - 2026-12-23
     - GDS
     - +0.102 (sign-off)
     - 0
     - +0.020 (sign-off)
     - none left
     - 0
     - 58.3%
     - `eco-on-routed <eco-on-routed.rst>`_
   * - f5, first step of the supply grid
     - 2026-12-23
     - GDS
     - -0.063 (sign-off)
     - -0.119
     - +0.035 (sign-off)
     - none left
     - 0
     - 58.3%
     - `supply-grid <supply-grid.rst>`_
   * - f6, outline 3,068 x 2,191 um
     - 2026-12-23
     - GDS
     - -0.518 (sign-off); -0.168 with the ECO of f6d
     - -6.2; -2.4
     - +0.037 (sign-off)
     - none left
     - 0
     - 62.5%
     - `outline-62 <outline-62.rst>`_
   * - grid2 and the 62% outline
     - 2026-12-23
     - global routing (failed)
     -
     -
     -
     - 26,307 tracks on 13,831 gcell edges
     -
     -
     - `outline-62 <outline-62.rst>`_
   * - signoff-freeze (whole sign-off)
     - 2026-12-23
     - GDS
     - met (sign-off)
     - 0
     - met (sign-off)
     - none left
     - 0
     - 60.6%
     - `signoff-freeze <signoff-freeze.rst>`_
   * - o1, outline 3,080 x 2,200 um, ECO without clock moves
     - 2026-12-23
     - GDS
     - +0.108 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 28,564 tracks at the end of global routing
     - 0
     - 63.1%
     - `outline-lean <outline-lean.rst>`_
   * - o2, outline 3,090 x 2,207 um, margins 0.15 / 0.15 ns
     - 2026-12-23
     - GDS
     - -0.074 (sign-off)
     - -0.133
     - met (sign-off)
     -
     - 0
     - 61.5%
     - `outline-lean <outline-lean.rst>`_
   * - f1, SRAM clock step on routed wires, margins 0.3 / 0.15 ns
     - 2026-12-23
     - GDS
     - -0.183 (sign-off)
     - -0.823
     - met (sign-off)
     -
     - 0
     - 61.5%
     - `outline-lean <outline-lean.rst>`_
   * - f2, widened Metal5 edge straps and 6 um straps on the edge SRAMs
     - 2026-12-24
     - ECO
     - -0.069 (repair's extraction)
     -
     -
     - 18,088 tracks at the end of global routing
     -
     -
     - `outline-lean <outline-lean.rst>`_
   * - f3, 6 um straps on the edge SRAMs
     - 2026-12-24
     - routing
     - -2.955 before the ECO
     -
     -
     -
     -
     -
     - `outline-lean <outline-lean.rst>`_
   * - f4, margins 0.4 / 0.15 ns, slew 0.7 ns, SRAM outputs buffered
     - 2026-12-24
     - GDS
     - -0.092 (sign-off)
     - -0.467
     - met (sign-off)
     - 18,088 tracks at the end of global routing
     - 0
     - 62.0%
     - `outline-lean <outline-lean.rst>`_
   * - signoff-lean (whole sign-off, f5)
     - 2026-12-24
     - GDS
     - -0.014 (sign-off, one endpoint)
     - -0.014
     - met (sign-off)
     - 18,088 tracks at the end of global routing
     - 0
     - 62.0%
     - `signoff-lean <signoff-lean.rst>`_
   * - g1, ECO with scaled extraction on signoff-lean's routed layout
     - 2026-12-24
     - ECO
     - +0.052 (ECO's extraction)
     -
     - +0.150 (ECO's extraction)
     -
     -
     -
     - `release-1.0 <release-1.0.rst>`_
   * - release-1.0 (whole sign-off, read registers at their SRAMs)
     - 2026-12-24
     - GDS
     - +0.085 (sign-off)
     - 0
     - +0.073 (sign-off)
     - not read
     - 0
     - 62.5%
     - `release-1.0 <release-1.0.rst>`_
   * - h1, tree balance and SRAM advances on sign-off's extraction
     - 2026-12-24
     - ECO
     - +0.053 (ECO's extraction)
     -
     - +0.150 (ECO's extraction)
     -
     -
     -
     - `clock-balance <clock-balance.rst>`_
   * - release-1.1 (sign-off run stopped with the session during DRC)
     - 2026-12-24
     - GDS
     - +0.018 (sign-off)
     - 0
     - +0.079 (sign-off)
     - not read
     - 0
     - 62.6%
     - `release-1.1 <release-1.1.rst>`_
   * - supply grid trial: Metal5 band on its own rails, outermost rails, 6 um edge SRAM straps
     - 2026-12-25
     - detailed routing
     - not read
     -
     - not read
     - warnings as release-1.2's
     - 1,440 cut shorts of added supply vias
     - not read
     - `supply-taps <supply-taps.rst>`_
   * - release-1.2 (advance stage after the ECO)
     - 2026-12-25
     - GDS
     - +0.018 (sign-off)
     - 0
     - +0.079 (sign-off)
     - not read
     - 0
     - 62.6%
     - `release-1.2 <release-1.2.rst>`_
   * - supply grid in the flow: longer taps, 600 um Metal5 band, outer straps (trial, no ECO)
     - 2026-12-25
     - detailed routing
     - not read
     -
     - not read
     - 10,085 gcell edges over by 23,629 tracks
     - 4 off-grid strap ends (then fixed)
     - not read
     - `supply-taps <supply-taps.rst>`_
   * - release-1.3 attempt (same grid, clean ``make signoff``; disk filled during DRC)
     - 2026-12-25
     - GDS
     - -0.096 (sign-off)
     - -0.187 (sign-off)
     - met (sign-off)
     - 10,085 gcell edges over by 23,629 tracks
     - 0
     - not read
     - `release-1.3 <release-1.3.rst>`_
   * - layout C: VSS TopMetal1 buses, 150 um band at both edges, 6 um north SRAM straps
     - 2026-12-25
     - GDS
     - -0.226 (sign-off)
     - -0.229 (sign-off)
     - +0.114 (sign-off)
     - 6,315 gcell edges over by 15,527 tracks
     - 0
     - not read
     - `supply-taps <supply-taps.rst>`_
   * - layout D: VSS TopMetal1 buses, Metal5 changes at the south edge only (the flow's grid)
     - 2026-12-25
     - GDS
     - +0.084 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 7,305 gcell edges over by 16,803 tracks
     - 0
     - not read
     - `supply-taps <supply-taps.rst>`_
   * - release-1.4 first attempt (layout D, clean ``make signoff`` of ``f36919b``; stopped during DRC)
     - 2026-12-25
     - GDS
     - met (sign-off)
     - 0
     - met (sign-off)
     - 7,305 gcell edges over by 16,803 tracks
     - 0
     - not read
     - `release-1.4 <release-1.4.rst>`_
   * - layout F: pairs of taps side by side across the edge (trial, IR only)
     - 2026-12-25
     - detailed routing
     - not read
     -
     - not read
     - 6,669 gcell edges over by 18,684 tracks
     - 0
     - not read
     - `supply-taps <supply-taps.rst>`_
   * - release-1.4 second attempt (layout F, clean ``make signoff`` of ``464e764``)
     - 2026-12-25
     - GDS
     - -0.020 (sign-off)
     - -0.020 (sign-off)
     - met (sign-off)
     - 6,669 gcell edges over by 18,684 tracks
     - 0
     - not read
     - `release-1.4 <release-1.4.rst>`_
   * - release-1.4 (layout F with the setup touch-up, clean ``make signoff`` of ``14036f6``)
     - 2026-12-25
     - GDS
     - +0.027 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 6,669 gcell edges over by 18,684 tracks
     - 0
     - 62.0%
     - `release-1.4 <release-1.4.rst>`_
   * - release-1.5 second attempt (old outline, clean ``make signoff`` of ``9c654f8``)
     - 2026-12-26
     - GDS
     - met (sign-off)
     -
     - met (sign-off)
     - 9,833 gcell edges over by 19,983 tracks
     - 0
     - 63.5%
     - `release-1.5 <release-1.5.rst>`_
   * - release-1.5 third attempt (3,108 x 2,220 um, clean ``make signoff`` of ``b713f0c``)
     - 2026-12-26
     - ECO
     - -0.884 (routed)
     -
     - +0.086 (routed)
     -
     - 384 off-grid
     - 61.0% (routed)
     - `release-1.5 <release-1.5.rst>`_
   * - release-1.5 (3,108 x 2,220 um, keep-out on a 10 nm grid, clean ``make signoff`` of ``4ed1599``)
     - 2026-12-26
     - GDS
     - +0.073 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 12,084 gcell edges over by 23,703 tracks
     - 0
     - 61.9%
     - `release-1.5 <release-1.5.rst>`_
   * - fit layout (clean ``make signoff`` of ``546813b``, advance again at ``1d705f2``)
     - 2026-12-26
     - GDS
     - -0.205 (sign-off)
     -
     - +0.082 (sign-off)
     - 12,938 gcell edges over by 36,640 tracks
     - 0
     - 62.4%
     - `fit-layout <fit-layout.rst>`_
   * - two records a read, seven routing trials
     - 2026-12-26
     - routing
     - -1.284 (routed) at best
     -
     -
     - up to 1,231%, or global routing failed
     -
     -
     - `fit-layout <fit-layout.rst>`_
   * - paired store column trials (repair prices, a region for the deposit walk, the paired column on both RTLs, read registers, ECO settings)
     - 2026-12-26
     - GDS
     - -0.104 to +0.027 (sign-off); -0.999 to -0.307 (routed)
     -
     - +0.082 (sign-off)
     - up to 1,484%, or global routing failed (region); 1.5% to 2.6% of the die over 100% (paired column)
     - 0
     - 63.1% to 63.8%
     - `release-1.6 <release-1.6.rst>`_
   * - release-1.6 (paired store column, clean ``make signoff`` of ``f84cada``)
     - 2026-12-26
     - GDS
     - +0.027 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 12,098 gcell edges over by 30,014 tracks, all with free tracks
     - 0
     - 63.3%
     - `release-1.6 <release-1.6.rst>`_
   * - outline under 7 mm2, routed tree ceiling and detours, deposit walk summary registers (trials o1, x1 to x3, o2)
     - 2026-12-27
     - GDS
     - -0.542 to +0.041 (ECO); +0.109 (sign-off timing of o2)
     -
     - +0.092 (sign-off timing of o2)
     - 12,505 gcell edges over, at most 13 tracks (o2)
     - 0
     - 62.1% to 62.8%
     - `outline-7 <outline-7.rst>`_
   * - release 1.7 candidate (clean ``make signoff`` of ``b9ba48a``)
     - 2026-12-27
     - GDS
     - +0.096 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 11,007 gcell edges over the adjusted capacity by 26,247 tracks, all with free tracks
     - 0
     - 62.0%
     - `candidate-1.7 <candidate-1.7.rst>`_
   * - release 1.7 (clean ``make signoff`` of ``0ccae2d``)
     - 2026-12-27
     - GDS
     - +0.096 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 11,007 gcell edges over the adjusted capacity by 26,247 tracks, all with free tracks
     - 0
     - 62.0%
     - `release-1.7 <release-1.7.rst>`_
   * - release 1.8 (square-mean tracker rows, detour pass after the data repair; clean ``make signoff`` of ``1ab0554``)
     - 2026-12-28
     - GDS
     - +0.039 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 8,720 gcell edges over the adjusted capacity by 22,067 tracks, all with free tracks
     - 0
     - 62.6%
     - `release-1.8 <release-1.8.rst>`_
