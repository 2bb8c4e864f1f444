ECO on the routed layout
========================

The routed layout of stepped-row read +0.030 ns of setup by the flow's extraction, but the sign-off timing (``--only timing,drc,placement``) read -0.186 ns, with 4 endpoints in ``u_coverage_sweep`` and 3 slew and 2 load misses on lane and broadcast nets.
The worst path was not deep logic alone: one ``sg13g2_buf_1`` placed by repair drove 198 fF at a slew of 1.25 ns and took 1.04 ns.
Sign-off reads the slow corner with 1.12 times the extracted capacitance, so weak drivers on long nets lose most there.

We added an ECO stage between routing and the final database (``make eco``).
It removes the fillers, repairs limits and setup on extracted wires with a margin, routes the changed nets again, undoes rounds that lose, and puts the fillers back.
It fails if its last routing leaves a violation.

The sign-off timing on the ECO's result:

.. list-table::
   :header-rows: 1

   * - figure
     - routed (stepped-row)
     - after the ECO
   * - setup, slow, sign-off
     - -0.186 ns, 4 endpoints
     - +0.102 ns
   * - hold, sign-off
     - passed
     - +0.020 ns
   * - slew and load misses, sign-off
     - 3 and 2 pins
     - none
   * - setup, slow, flow's extraction
     - +0.030 ns
     - +0.219 ns
   * - router violations
     - 0
     - 0

Before this we tried the router's own sign-off forecast (``set_signoff_aim``) on the same layout: it read setup at -4.54 ns, far from the sign-off command's figure, so the ECO aims at a fixed margin on the flow's extraction instead.

The same sign-off run found no marker in the main DRC decks (front end, back end, wells) of the stepped-row GDS, so the NW.b1 markers of wall-detours are gone with the rows moved 4 um from the macros.
The deck's extra rules had not finished when this record was written.

Later runs added two things to the ECO, each for a miss that it left.
Where an SRAM read path cannot be mended, repair stopped with other endpoints still short, so the ECO also closes every endpoint that can be closed, and moves the clocks of late registers where a miss is narrow.
On the 62% outline, nets with slews over 1 ns lost 0.7 ns between the flow and sign-off, so the ECO holds every net to 1 ns.
