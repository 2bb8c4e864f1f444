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
The next steps are to cover the outermost rails as well, placed after the grid generator as the band's straps are, with their own vias to TopMetal1, and to read the rail currents of that grid in a sign-off IR run, whose mesh is finer than the estimate's.
Each step changes the floorplan stage and needs a full rebuild and sign-off run, which were not made here.
