Release 1.7 candidate: the straddle walk, the trimmed fine fit and the 7 mm2 outline
===================================================================================

A clean ``make signoff SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` of ``b9ba48a``, started on 2026-12-27.
It carries every RTL mend after release 1.6 and the flow of run record ``outline-7``:

- admission walks ahead of a negative y step in periods *n0 - 3* and *n0 - 2*, so that period *n0 - 1* keeps 512 cycles when the skipped lines cross a band boundary (specification, Carry walk; design review, Carry and deposit walks);
- the fine fit takes ``dY`` from the SADs at (-1, 0) and (+1, 0) over three scan rows that pair the same reference rows, against the centre of the same rows, scaled by 35/32 (specification, Fit; design review, Fit rule);
- the deposit walk takes its slot count from registers, the outline is 3,130 x 2,236 um, and the routed clock balance stays under 2.85 ns and moves tree loads routed round an SRAM row.

Sign-off failed two items, antenna and the RTL comparison, so this layout is not a release.

.. image:: candidate-1.7.png
   :width: 600

Build
-----

- Synthesis: 121,421 cells, 20,220 registers, 4,314,856 um2 with the macros (release 1.6: 119,161 cells, 4,284,975 um2).
- Global routing used 40.0% of its resources, with 11,007 gcell edges over the adjusted capacity by 26,247 tracks in all (12 / 13 at most on an edge), every one with free tracks and 12,221,226 um of wire, and detailed routing ended with 0 violations.
- ECO: setup -0.512 ns before and +0.031 ns after on its own extraction, hold +0.062 and +0.150 ns at the fast corner. The tree detour step found no load to move, and the balance made 16 edits with its goal at 2.567 ns.
- After the advance stage the ``clk`` tree read a mean of 2.409 ns, its latest register 2.598 ns and a skew of 0.521 ns.
- ``make check-routed`` on the routed database: setup -0.373 ns at slow, hold +0.071 ns at fast (pending row ``routed-slack``).
- Utilization 62.03% (145,260 cells, 2.4604 mm2; ``scripts/check_utilization.py``). By ``scripts/cell_growth.py`` the cells are 120,427 synthesized and resized (2.2284 mm2), 19,517 repair buffers (0.1566 mm2), 3,283 clock tree cells (0.0530 mm2), 1,804 hold buffers (0.0189 mm2) and 212 port buffers, ties and scan outputs.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - lock, design, size, structure, placement, coverage, crossings, bench, equiv, grid
     - pass
   * - antenna
     - **fail**: ``net32274`` on Metal3 into ``u_image.u_alignment_buffer.u_line0.u_macro/A_ADDR[8]``, cumulative ratio 216.37 against 200
   * - parasitics, electrical (28 of 28), corners, slack (60 of 60)
     - pass: setup +0.096 ns at slow (func and mbist), shift +1.933 ns, hold +0.075 ns at fast
   * - exceptions, constrained, clocks, sdc
     - pass
   * - power, ir
     - pass: 281 mW peak in the window inside a block-row search; static drop VDD 0.37% (4.46 mV), VSS 0.36% (4.27 mV)
   * - lvs (13 of 13), macros (19 of 19), gatesim (24 of 24), routing (6 of 6)
     - pass
   * - mutants
     - pass: 26 of 30 and 14 of 20 in control
   * - drc
     - pass: 3 of 3 items after 13,142 s; the kit's SRAM cells are black boxes to it, and density was not checked
   * - rtl
     - **fail**: 954 of 19,648 registers' next states and 461 of 5,210 macro inputs differ from the RTL, and 594 registers on each side have no partner (``m3_pixel``, ``m3_fraction``, ``d3_data``, ``longer``, ``carried`` and others)

The router's own antenna check read the same net at 166.57 on Metal3: sign-off counts 59.55 of Metal2 below it where the router counts 1.83.
The ECO and the advance stage had no antenna repair after their routes.
The advance stage now repairs every net to 70% of the limits as the router reads them (``flow/sram_advance.tcl``).
Run on this build's ECO database (advance and final stages again), it added one diode, and ``signoff run --only antenna,routing`` then passed both (antenna 1 of 1, routing 6 of 6).
That layout is not the release either: the release is the next clean ``make signoff`` of a commit with the repair.

The RTL comparison reads the RTL with its own synthesis and pairs registers by name.
Its unpaired registers are 2-D arrays, which the final netlist names ``carried[0][0]`` and that reading ``carried[3]``, the same on both sides as in release 1.6, which passed.
What changed is the deposit walk's stage 3: its sub-rows were written as a whole array in ``b9ba48a``, and that reading then took ``m3_pixel`` and ``m3_fraction`` as registers instead of arrays of words (a ``memory -nomap`` listing of release 1.6 and of ``b9ba48a`` differs in those two alone).
The final netlist's equality with the synthesized netlist (sign-off ``equiv``) and the synthesized netlist's with the RTL (``make equivalence-synth`` in CI) were proved on the same RTL.
The sub-rows are now written element by element as before (``aeedc11``), and that reading again lists the same arrays of words as for release 1.6.
Later finding: the synthesized netlist of ``aeedc11`` is the same file as that of ``b9ba48a``, and a whole sign-off run of a clean build of ``0ccae2d`` (the same layout inputs as ``aeedc11``) failed the comparison the same way, with 338 registers unpaired, from a second reading of the RTL made about an hour and a half after the first; this run's folder holds such a reading too (run record ``release-1.7``).
The diagnosis above explains the two unpaired arrays of the deposit walk, not why the comparison went on to that reading.
On a ``make final FLOW_THREADS=8`` of ``aeedc11`` (its ECO reads the same -0.512 and +0.031 ns, and the advance stage's antenna repair adds one diode), ``signoff run --only rtl`` passes 7 of 7 items, with 1,050 of 65,921 compare points resting on 20,000 random cycles, and ``signoff run --only antenna`` passes 1 of 1.

The run ended ``SIGNOFF FAIL image_verifier (not signed off): 27 passed; failed: rtl, antenna``.

Own checks
----------

``make signoff`` ran the own checks after the sign-off run, and all passed (``OWN CHECKS PASS``):

- scan: 15 chains of 1,311 or 1,312 flops on ``clk`` and one of 548 on ``ring_clk`` shift; reset state on the RTL and the final netlist; self-test, with the stuck FIFO bit found;
- utilization 62.03%;
- clock tree: ``clk`` 2.597 / 1.699 / 1.204 ns insertion at slow, typical and fast, skew 0.521 / 0.365 / 0.302 ns; ``ring_clk`` 1.315 / 0.863 / 0.611 ns; SRAM advances 0.206 to 0.333 ns at slow;
- clock trunks: 701 nets under the doubled rule;
- supply current density: Metal1 0.572 (VDD) and 0.699 (VSS) of the limit at worst, Metal4 0.197, Metal5 0.195, vias 0.135, the top metals 0.065 at most;
- taps.

Views
-----

``make views-only`` on this build: ``VIEWS PASS``.

Open
----

- A clean ``make signoff`` of a commit with the antenna repair and the element-wise write, and its own checks (utilization, clock tree and supply current density).
- The bench gained three cases after ``b9ba48a`` for survivors of the mutation draw on it (testbench notes, Surviving mutants).
