Supply taps and sideways current
================================

The own current-density check fails on release 1.2 as on release 1.1: Metal1 up to 2.78 times the limit on VDD and 2.83 on VSS, Metal4 1.40 and Metal5 1.34.
We read where the current flows in the release 1.2 sign-off IR run (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``) before changing the grid.

Where the current flows
-----------------------

Each tap lands on the TopMetal1 straps of its net under it, about eight of them, and the straps that no tap covers draw their current sideways from their neighbours.
The tap-fed straps stand at their lowest drop at the tap edge, so the sideways current is largest there.
It flows through the 1 um Metal5 straps, one a net every 13 rows (49 um), and the Metal1 rails, six and a half a net in the same height.
The rails have about twice the conductance of the Metal5 strap (6.5 rails of 0.44 um at 0.135 ohm a square against 1 um at 0.103 ohm a square), so they carry about two thirds of it.

On the rail centre lines alone, away from the cells' supply-pin fingers, 1,589 Metal1 segments of VDD and 1,165 of VSS carry more than the limit of a 0.44 um rail (0.123 mA before the factor of 1.25).
The worst carry 0.308 mA (VDD, at the west end of the north tap at 1/4, x = 352 um) and 0.291 mA (VSS, x = 555 um, 227 um below the north edge), 2.5 and 2.4 times the limit.
Nearly all of them lie within 500 um of the south or north edge.
Judging the merged metal of rail and finger, as the check does, therefore does not clear Metal1: the rails themselves are over the limit.

Tap lengths
-----------

Longer taps feed more straps directly and shorten the sideways path.
We rebuilt the grid and taps of the release 1.2 placed database with three tap settings and read them with ``make grid-estimate`` at 281 mW, with the instance powers of the release 1.2 sign-off run.
The estimate meshes the rails but not the cells' own pins, so its Metal1 figures are lower than the own check's, and only its differences count here.

.. list-table::
   :header-rows: 1

   * - taps
     - VDD drop
     - VSS drop
     - VDD Metal1 / Metal5
     - VSS Metal1 / Metal5
   * - 470 um, VSS west at 1/6 south (release 1.2)
     - 1.13%
     - 0.80%
     - 1.49 / 1.73
     - 0.96 / 1.05
   * - 510 um south and 760 um north, VSS west at 1/6
     - 1.12%
     - 0.79%
     - 1.13 / 1.47
     - 0.93 / 1.02
   * - 1,000 um south and 760 um north, VDD west at every position
     - 1.08%
     - 2.16%
     - 1.08 / 1.40
     - 3.16 / 3.54

The taps of one net at one edge must not meet, and each pair stays side by side at its place, so the south taps can grow to about 510 um and the north ones to about 760 um.
That takes a quarter off the worst VDD figures and leaves VSS as it was.
Putting VDD west at the south tap at 1/6 lets the south taps grow to 1,000 um, but leaves the west SRAM column without a VSS tap, and VSS then drops 2.16%.
Longer taps alone cannot clear a limit that is missed by a factor of 2.5.

Wider Metal5 along the tap edges
--------------------------------

In a fourth estimate on the same placed database, the 1 um Metal5 straps within 500 um of the south and north edges (62 of them) were moved onto a rail of their own net and widened to 5.6 um after the grid was built, with the release 1.2 taps.
Centred on a rail of its own net, such a strap keeps 0.7 um from the other net's rail stacks, where a strap midway between two rails can grow only to about 2.4 um.
Drop fell to 1.00% (VDD) and 0.76% (VSS), and the worst figures to 1.11 / 1.36 on VDD and 0.80 / 0.78 on VSS (Metal1 / Metal5).
The worst VDD Metal5 item is then a 3 um strap of an SRAM's grid beside the south tap at 5/6, and the worst Metal1 item the lowest rail under the south tap at 1/6, which no Metal5 strap covers.
The worst figure falls by only a quarter, but the count of rail segments over the limit in the estimate falls from 44 to 4 on VDD, and the four left are on the two rails below the first Metal5 strap under the south taps (y = 15.12 and 22.68 um), which the band's straps do not reach.
A pair of 3.2 um Metal5 straps on those outermost rails, added to the grid definition, stops the grid generator with PDN-0179: it reports the whole band from the core edge to the first inner strap (y = 11.1 to 26.7 um at the south, 2,177.1 to 2,196.4 um at the north) as a Metal1 channel that it cannot repair for either net.

What follows
------------

Wide Metal5 straps on their own net's rails along the tap edges clear most of the rails in the estimate.

Trial layout read by sign-off's IR analysis
-------------------------------------------

We then built a trial layout from synthesis to detailed routing (no ECO) in a scratch clone, with three grid changes drawn after the grid generator:

- the 1 um Metal5 straps within 600 um of the south and north edges (93 of them) moved onto a rail of their own net and widened to 5.6 um;
- 3.2 um Metal5 straps on the second and third rail from each edge, cut around the macros and their halo, with a via to every TopMetal1 strap of their net;
- 6 um SRAM grid straps on the macros along the two edges, 3 um on the others.

Global routing ended with overflow warnings like release 1.2's, and detailed routing reached no violation before its last pass, which then reported 1,440 cut shorts on TopVia1: the added vias stand on the rail stacks that already join those rails to TopMetal1, and are not needed.
``signoff run --only power,ir`` on the routed DEF, then the own check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - trial
   * - power
     - 281 mW
     - 277.7 mW
   * - IR drop, VDD / VSS
     - 0.70% / 0.68%
     - 0.50% / 0.57%
   * - Metal1, VDD
     - 2.78 (1,232 items)
     - 2.29 (214 items)
   * - Metal1, VSS
     - 2.83 (731 items)
     - 2.22 (149 items)
   * - Metal4, worst
     - 1.40
     - 0.88
   * - Metal5, worst
     - 1.34
     - 0.94
   * - TopVia1, worst
     - under 1
     - 1.00, on an added via

Metal4 and Metal5 now pass, and the Metal1 items fall to a sixth, but the worst Metal1 figures stay above two.
The worst VDD items lie 64 um below the north edge around the west end of the north VDD tap at 1/4 (x = 240 to 340 um), and the worst VSS items 250 um below the north edge near x = 560 um, between the VSS taps of the south edge (45 to 511 um) and the north edge (774 to 1,244 um), where no tap feeds the VSS straps.
The next steps are to drop the added vias, reach the straps that no tap feeds from either edge, and judge the grid again with a sign-off IR run.
Each step changes the floorplan stage and needs a full rebuild, an ECO and a whole sign-off run, none of which were made for the trial.
The trial's grid scripts and the estimate variants were scratch files and are not in the repository, so ``make`` does not rebuild the figures of this record.

Grid in the flow: longer taps, Metal5 band and outer straps (2026-12-25)
------------------------------------------------------------------------

The flow then drew the trial's grid (``flow/supply_edges.tcl``, sourced by the tap script), without the added vias, and with longer taps:

- taps grow from each pair's centre to 510 um on the south edge and 760 um on the north edge, or until 10 um from the next tap of their net;
- the net west of each centre is chosen so that the fewest TopMetal1 straps of either net lack a tap at both edges: VSS west at 1/6 and 1/2 on the south edge, VDD west at 5/6 and at both north positions;
- the widened straps' own vias to TopMetal1 move just far enough to lie inside the widened strap (608 vias), and the outer straps end on the manufacturing grid beside the keep-out.

A scratch clone routed this grid from the release 1.2 netlist (no ECO), and ``signoff run --only power,ir`` read it; the own check then read its currents:

.. list-table::
   :header-rows: 1

   * - figure
     - trial (previous section)
     - longer taps
   * - power
     - 277.7 mW
     - 276.9 mW
   * - IR drop, VDD
     - 0.50%
     - 0.53%
   * - Metal1, VDD
     - 2.29 (214 items)
     - 1.15 (15 items)
   * - Metal1, VSS
     - 2.22 (149 items)
     - 2.45 (149 items)
   * - Metal4 / Metal5, worst
     - 0.88 / 0.94
     - 0.83 / 0.87
   * - TopVia1, worst
     - 1.00
     - 0.46

The north VDD tap at 1/4, which now reaches the core's west edge, cleared the VDD items at the north-west.
The VSS items stay where they were: the straps of the north-west (west of 774 um) have no VSS tap at the north edge, so the cells there draw VSS sideways through the rails of the channel between the two edge store SRAMs (x = 446 to 600 um, y = 1,938 to 1,977 um), at up to 0.227 mA on a 0.44 um rail.
With VSS taps on the south edge at 1/6 and on the north edge at 1/4 and 1/2, a pair cannot give VSS both the west column (west of 513 um) and the north-west (west of 774 um at the north) without leaving VDD the same gap.

Each figure above is the own check on the IR currents of a ``--only power,ir`` run on a routed layout (28 minutes of power and 41 of IR analysis).
The grid estimate (``make grid-estimate``) meshed 477,741 supply pins on the routed database, fillers included, against 129,258 on the placed one, took 12 minutes there and read Metal1 three to four times higher than on the placed database.
Run on the two routed databases (converted for OpenROAD) and judged by the own check, the estimate read Metal1 at 3.65 and 2.66 (VDD) and 4.62 and 3.77 (VSS) for the trial and the longer taps: VDD fell as at sign-off, but VSS fell where sign-off's figure rose, so only sign-off's currents decide a grid here.

TopMetal1 buses and a narrower band (2026-12-25)
------------------------------------------------

TopMetal1 carries no signals, so it can carry the tap edges' sideways current without taking tracks.
Below the first row at the south edge and above the last row at the north edge, inside the die margin, a horizontal TopMetal1 bus can join every strap of one net; the other net's straps must end 1.64 um short of it.
VSS's straps reach lower than VDD's at the south edge (its TopMetal2 track is the outer one there), and the straps of both nets end below the die margin at the north edge, so VSS takes a bus at both edges: 11.85 um tall at the south (1.00 to 12.85 um) and 11.33 um at the north (2,194.67 to 2,206.00 um, up to the keep-out), joined to 51 and 39 straps.
VDD cannot have one: a VDD bus at the south edge would cut the VSS straps that reach VSS's taps and the bottom VSS rail.

Three layouts were routed in scratch clones from the release 1.2 netlist, each with both VSS buses:

.. list-table::
   :header-rows: 1

   * - layout
     - TopMetal1 straps
     - Metal5 band
     - 6 um SRAM straps
     - global routing, edges over capacity (tracks)
     - detailed routing
   * - A
     - 18 um
     - 600 um, both edges
     - both edges
     - 9,906 (22,899)
     - 196 violations left
   * - B
     - 18 um
     - 150 um, both edges
     - north edge
     - 8,100 (18,616)
     - 191 violations left, 189 of them TopVia1 cuts
   * - C
     - 12 um
     - 150 um, both edges
     - north edge
     - 6,315 (15,527)
     - no violation

With 18 um TopMetal1 straps the grid generator's vias from an SRAM grid's Metal5 strap and from a rail stack overlap where a row ends beside a macro (122 cut spacing, 50 cut short and 17 minimum cut markers on TopVia1 in B), so wider straps would need their vias placed by hand; A and B were not analysed further, and their power and IR runs were stopped before they ended.

C was taken through the ECO, the SRAM advance stage and the last stage (``make final``), and sign-off read its routed database (``--only power,ir``) and its final layout (``--only parasitics,slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - figure
     - longer taps (previous section)
     - C
   * - global routing, edges over capacity (tracks)
     - 10,085 (23,629)
     - 6,315 (15,527); release 1.2: 5,953 (15,370)
   * - power, IR drop VDD
     - 276.9 mW, 0.53%
     - 279.2 mW, 0.46%
   * - Metal1, VDD
     - 1.15 (15 items)
     - 1.53 (31 items)
   * - Metal1, VSS
     - 2.45 (149 items)
     - 1.74 (42 items)
   * - Metal4 / Metal5, worst
     - 0.83 / 0.87
     - 0.88 / 0.93
   * - TopVia1, worst
     - 0.46
     - 0.69
   * - ECO, slow setup before and after (ECO's extraction)
     - -1.875 / -0.108 ns (release 1.3 attempt)
     - -0.852 / -0.203 ns
   * - nets detoured after the ECO
     - 446 (620 mm)
     - 164 (148 mm)
   * - sign-off electrical
     - fail, 96 slew and 59 capacitance pins (release 1.3 attempt)
     - pass, 28 of 28
   * - sign-off setup, slow
     - -0.096 ns (release 1.3 attempt)
     - -0.226 ns, ``u_tracker.u_scan1`` read path
   * - ``clk`` tree after the advance stage: latest, skew
     - 3.039 ns, 0.578 ns
     - 3.136 ns, 0.677 ns

The buses took VSS from 2.45 to 1.74, and the narrower band gave back most of Metal5's tracks, but it also gave VDD back some of the rails' share near the south-west (1.53).
The worst Metal1 items of both nets are now single links from a rail into a cell's 0.26 um pin finger, each carrying 0.14 to 0.16 mA with the factor (0.11 to 0.13 mA in the IR run) where the cells beside it draw under 2 uW; the worst rail segment reads 1.05 (VDD, 0.156 mA on the 0.44 um rail at y = 22.68 um, west of the south VDD tap at 1/6, where no VDD tap feeds the straps at the south edge).
The tree's latest arrival (3.136 ns) is past the plan's 3.0 ns, and the scan SRAM's clock came 0.134 ns ahead of its registers' where the range is 0.2 to 0.35 ns; the advance stage left it, since its mend would have taken skew to 0.634 ns.
Release 1.2's tree, on the same netlist, ended at 2.894 ns and 0.538 ns; the Metal5 that C adds at the north edge (band, outer straps, 6 um straps over two SRAMs) lies across the clock's way in from its pin on that edge, which layout D tests.

Layout D: Metal5 changes at the south edge only
-----------------------------------------------

Layout D keeps C's VSS buses and south band (150 um) but adds no Metal5 at the north edge: no band, no outer straps there, and 3 um straps on every SRAM.
It is the grid that the flow now draws.

.. image:: supply-taps-d.png
   :width: 600

A scratch clone built it from the release 1.2 netlist through ``make final`` (routing with no violation, global routing 7,305 gcell edges over their adjusted capacity by 16,803 tracks), and sign-off read the final layout (``--only parasitics,slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - figure
     - C
     - D
     - release 1.2
   * - ECO, slow setup before and after (ECO's extraction)
     - -0.852 / -0.203 ns
     - -0.428 / -0.055 ns
     - -1.604 / +0.053 ns
   * - nets detoured after the ECO
     - 164 (148 mm)
     - 157 (150 mm)
     - 120 (115 mm)
   * - sign-off setup, slow
     - -0.226 ns
     - +0.084 ns (``u_tracker.u_scan0`` read path)
     - +0.018 ns
   * - sign-off hold, fast
     - +0.114 ns
     - +0.082 ns
     - +0.079 ns
   * - sign-off electrical
     - pass
     - pass
     - pass
   * - own clock check, ``clk`` at slow: insertion, skew
     - not run
     - 2.573 ns, 0.516 ns (pass at every corner)
     - 2.894 ns, 0.538 ns
   * - SRAM advance at slow
     - 0.134 ns at the least (the advance stage's reading)
     - 0.206 to 0.323 ns
     - 0.209 to 0.298 ns

With the north edge's Metal5 as it was, the clock tree's latest arrival fell from 3.136 to 2.573 ns, and setup went from -0.226 to +0.084 ns.
``signoff run --only drc -j 4`` on D's final layout started its decks at 14:35; by 15:38 the two latch-up decks had ended with no marker (LU.a, LU.d), and the extra-rule deck 0 and the front-end, back-end and well decks, which judge the new metal, had not ended or not started, so the DRC of D's grid is not known.
``make views-only`` on D's final layout ended with ``VIEWS PASS``: the LEF's supply pins are the layout's 10 taps shape for shape, and the six layers through TopMetal1, TopMetal1 buses included, are blocked over the die.

Its routed database read by ``signoff run --only power,ir`` (277.7 mW), then the own check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - longer taps (release 1.3 attempt)
     - D
   * - IR drop, VDD / VSS
     - 0.70% / 0.68%
     - 0.44% / 0.53%
     - 0.47% / 0.46%
   * - Metal1, VDD
     - 2.78 (1,232 items)
     - 1.14 (17 items)
     - 1.44 (34 items)
   * - Metal1, VSS
     - 2.83 (731 items)
     - 2.44 (146 items)
     - 1.74 (56 items)
   * - Metal4, VDD
     - 1.40 (3 items)
     - 0.83
     - 1.28 (3 items)
   * - Metal5, VDD / VSS
     - 1.34 / 1.11
     - 0.87 / 0.60
     - 1.22 (5 items) / 0.51
   * - TopVia1, worst
     - under 1
     - 0.93
     - 0.68

Every figure of D is below release 1.2's, but current density still fails on four counts:

- VSS Metal1 at 1.74, in the channel between the two edge store SRAMs at their west end (x = 548 to 562 um, y = 1,954 to 1,962 um), as in every grid so far; the buses took it from 2.44, not below the limit.
- VDD Metal1 at 1.44, west of the south VDD tap at 1/6 (x = 514 um, y = 257 um), where no VDD tap reaches the straps at the south edge.
- VDD Metal4 at 1.28 and Metal5 at 1.22, on the accumulation SRAM beside the north VDD tap at 1/2 (x = 1,485 to 1,496 um), where the SRAM's own grid carries the current to the VDD straps east of 1,543 um that no north tap reaches: the 6 um straps of C kept this under the limit (0.93), and cost the clock tree.

The worst Metal1 items of both nets are single links from a rail into a cell's pin finger, where the sign-off IR run sinks 0.11 to 0.13 mA at one node beside cells that draw under 2 uW; the worst rail segments read about 1.05.
We have not found which instances' currents the analysis places on those nodes.

Since the VSS buses feed every VSS strap at both edges, VSS no longer needs its taps to cover straps, and the pairs can favour VDD instead: VDD east at 1/6 and 5/6 and west at 1/2 on the south edge, west at 1/4 and east at 1/2 on the north edge leaves VDD without a tap only between 2,307 and 2,577 um.
That arrangement was tried as layout E, routed from the release 1.2 netlist and read by ``signoff run --only power,ir`` (277.3 mW):

.. list-table::
   :header-rows: 1

   * - figure
     - D
     - E
   * - IR drop, VDD / VSS
     - 0.47% / 0.46%
     - 0.46% / 0.48%
   * - Metal1, VDD
     - 1.44 (34 items)
     - 1.60 (56 items)
   * - Metal1, VSS
     - 1.74 (56 items)
     - 1.83 (73 items)
   * - Metal4, worst
     - 1.28 (VDD)
     - 1.51 (VSS, 3 items)
   * - Metal5, worst
     - 1.22 (VDD)
     - 0.87
   * - ECO, slow setup before and after (ECO's extraction)
     - -0.428 / -0.055 ns
     - -3.339 / -0.076 ns

E cleared VDD's Metal4 and Metal5 beside the north tap at 1/2, but the accumulation SRAM there then carried VSS's sideways current instead (Metal4 1.51), and both nets' worst Metal1 links rose, the VDD one to a point above the tracker's first reference SRAM (x = 1,256 um, y = 242 um) that a VDD tap covers at the south edge.
D stays the flow's grid.

Taps side by side across the edge (layout F)
--------------------------------------------

Every failing item of D and E lies where a strap of the net has no tap at the near edge: the taps of a pair ran one each side of its position in one line, so along each edge a stretch belonged to VDD or to VSS, and each net was left with straps that no tap reached from either edge.
Each net already has a TopMetal2 row of its own along each edge, 4 um from the other's, so the two taps of a position can lie side by side across the edge over the same stretch.
In layout F the pairs run from their positions to the core edge, to 10 um short of the keep-out, or to a 10 um space before the next pair, placed between the two TopMetal1 straps nearest the midpoint of the positions (south 10.08 to 1,024.08, 1,034.08 to 2,044.08 and 2,054.08 to 3,079.68 um; north 10.08 to 1,144.08 and 1,154.08 to 2,341.38 um).
Every strap of either net is then fed at the south edge, and every strap west of the keep-out at the north edge as well.
Nothing else changes: the VSS buses, the Metal5 band and the outer straps stay as in D.

F was built with the flow of commit ``2a43fd6`` in a scratch clone (release 1.2's netlist, eight threads) to detailed routing, and its routed database read by ``signoff run --only power,ir``.
Placement is identical to D's; the clock tree differs (22 more nets), and so does the routing.
The release 1.4 clean build of the same commit routed to the same database, net for net.

.. list-table::
   :header-rows: 1

   * - figure
     - D
     - F
   * - peak power
     - 277.7 mW
     - 277.7 mW
   * - IR drop, VDD / VSS
     - 0.47% / 0.46%
     - 0.35% / 0.36%
   * - Metal1, VDD
     - 1.44 (34 items)
     - 0.824
   * - Metal1, VSS
     - 1.74 (56 items)
     - 0.781
   * - Metal4, worst
     - 1.28 (VDD)
     - 0.182 (VDD)
   * - Metal5, worst
     - 1.22 (VDD)
     - 0.269 (VDD)
   * - vias and top metals, worst
     - 0.68 (TopVia1)
     - 0.144 (Via1 to Via4, VSS)

The figures of F above are from the check as it stood at D, which judges each segment at the width of the metal under its midpoint.
With the merged-metal reading of commit ``fc46038`` (a rail's current that the analysis passes through a finger's centre node at the rail's width, the cell's own current at the finger's width) the worst Metal1 items read 0.654 (VDD) and 0.647 (VSS); on D the same reading gives 1.14 and 1.37, on rail segments that carry the sideways current.
The worst Metal1 items of F are links into cell fingers carrying 0.04 to 0.08 mA, and the worst rail segment 0.098 mA (VDD, 0.633 of the limit) beside the rail stack at x = 2,034 um in the tracker.
With no strap left without a tap at the south edge, current density passes on every layer of F, and F is the flow's grid.
