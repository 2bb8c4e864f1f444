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
