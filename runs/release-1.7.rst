Release 1.7: the straddle walk, the trimmed fine fit and the 7 mm2 outline
==========================================================================

Release 1.7 carries every RTL mend after release 1.6 and the flow of run records ``outline-7`` and ``candidate-1.7`` into one layout, built by a clean ``make signoff SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` of ``0ccae2d`` on 2026-12-27:

- admission walks ahead of a negative y step in periods *n0 - 3* and *n0 - 2*, so that period *n0 - 1* keeps 512 cycles when the skipped lines cross a band boundary (specification, Carry walk; design review, Carry and deposit walks);
- the fine fit takes ``dY`` from the SADs at (-1, 0) and (+1, 0) over three scan rows that pair the same reference rows, against the centre of the same rows, scaled by 35/32 (specification, Fit; design review, Fit rule);
- the deposit walk takes its slot count from registers, the outline is 3,130 x 2,236 um, the routed clock balance stays under 2.85 ns and moves tree loads routed round an SRAM row, and the advance stage ends with an antenna repair.

In both whole sign-off runs of this build the RTL comparison failed after a second reading of the RTL, and ``signoff run --only rtl`` on the same build passes it; it stands in two ``tool:`` rows of ``signoff/pending`` (``image_verifier:rtl:registers`` and ``image_verifier:rtl:macros``), with the synthesis proof and sign-off ``equiv`` in its place (below).

.. image:: release-1.7.png
   :width: 600

Build
-----

``make signoff`` started at 05:10 in a clean clone; the GDS was written at 05:29.

- Synthesis: 121,421 cells, 20,220 registers, 4,314,856 um2 with the macros (release 1.6: 119,161 cells, 4,284,975 um2). The synthesized netlist is the same file as that of ``b9ba48a`` (run record ``candidate-1.7``): writing the deposit walk's sub-rows element by element changed no gate.
- Up to the ECO the layout is therefore the candidate's: ECO setup -0.512 ns before and +0.031 ns after on its own extraction, hold +0.062 and +0.150 ns at the fast corner; the tree detour step found no load to move, and the balance made 16 edits with its goal at 2.567 ns.
- ``make check-routed`` on the routed database: setup -0.373 ns at slow, hold +0.071 ns at fast, no router violation (pending row ``routed-slack``).
- The advance stage made 7 SRAM advance edits and removed no hold buffer; the ``clk`` tree then read a mean of 2.410 ns, its latest register 2.598 ns and a skew of 0.521 ns. Its antenna repair, to 70% of the limits as the router reads them, found 385 nets, added 401 jumpers and 2 diodes, and left no violation on the router's check.

First sign-off run
------------------

The sign-off run that ``make signoff`` started at 05:30 passed every check that ended before 07:25 and failed the RTL comparison:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 6776 s
   FAIL  rtl          4 of 6 items passed, 6849 s
           fail registers: 698 of 19904 registers' next states differ from the RTL: u_rendering.u_accumulation_buffer.forward[0], ...
           fail macros: 462 of 5210 macro inputs differ from the RTL: u_rendering.u_edge_store.u_side1.u_macro/A_ADDR[0], ...
           note: 338 registers of the RTL have no partner: u_rendering.u_edge_stepper.carried_written[12], u_rendering.u_edge_stepper.carried[3], ...
           note: 338 registers of the final netlist have no partner: u_rendering.u_accumulation_buffer.d1_address[0][0], ...
   PASS  mutants      2 of 2 items passed, 7021 s

Its folder held a second reading of the RTL (``read_slang-optimised``), made at 07:08, about an hour and a half after the first (05:31 to 05:35), and the unpaired registers are the small 2-D arrays, which the final netlist names ``carried[0][0]`` and that reading ``carried[3]``.
``signoff run --only rtl -j 2`` on the same build, beside that run's DRC, then passed 7 of 7 items in 744 s from its first reading alone, with 1,050 of 65,921 compare points resting on 20,000 random cycles.
The candidate's run (``candidate-1.7``) had made the same second reading, at 02:36 after a first at 00:58 to 01:00.
Inside whole runs, the comparison had passed in 3,398 to 5,394 s for releases 1.2 to 1.6.
The sign-off configuration then set ``patience = 4`` (``926f459``), twice the time-outs of before, and that run was stopped during its DRC.

Sign-off
--------

``signoff run --record -j 8`` with ``patience = 4`` started at 07:52 on the same build (its configuration and pending list are those of ``926f459``; the build's layout inputs are unchanged from ``0ccae2d``), followed by ``make own-checks``.
Every check that had ended by 10:20 passed but the RTL comparison, which failed exactly as in the first run, after its second reading at 09:26:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    3 of 3 items passed, 127 s
   PASS  structure    6 of 6 items passed, 153 s
   PASS  antenna      1 of 1 items passed, 272 s
   PASS  bench        16 of 16 items passed, 299 s
   PASS  grid         7 of 7 items passed, 382 s
   PASS  crossings    11 of 11 items passed, 431 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  parasitics   3 of 3 items passed, 1410 s
   PASS  electrical   28 of 28 items passed, 1419 s
   PASS  slack        60 of 60 items passed, 1561 s
   PASS  corners      15 of 15 items passed, 1578 s
   PASS  lvs          13 of 13 items passed, 2914 s
   PASS  exceptions   3 of 3 items passed, 3312 s
   PASS  constrained  26 of 26 items passed, 3314 s
   PASS  clocks       24 of 24 items passed, 3314 s
   PASS  sdc          30 of 30 items passed, 3315 s
   PASS  coverage     3 of 3 items passed, 3341 s
   PASS  macros       19 of 19 items passed, 5798 s
   PASS  routing      6 of 6 items passed, 5944 s
   PASS  power        4 of 4 items passed, 6227 s
   PASS  gatesim      24 of 24 items passed, 6388 s
   PASS  ir           2 of 2 items passed, 6561 s
   FAIL  rtl          4 of 6 items passed, 6676 s
   PASS  mutants      2 of 2 items passed, 7255 s

The bench noted 78 s of runs in all, over the 40 s that keeps gatesim and mutants quick.
The mutation check caught 27 of 30 and 16 of 20 in control (survivors 5, 17 and 25, and 98, 100, 107 and 108 in control; testbench notes, Surviving mutants).
The IR analysis's logs read a worst drop of 4.46 mV (0.37%) on VDD and 4.27 mV (0.36%) on VSS, and the power run's instance table sums to 280.5 mW.
While its DRC ran, ``signoff run --only rtl -j 8`` on the same build passed 7 of 7 items in 1,107 s, with 695 of 65,928 compare points resting on 20,000 random cycles.

The RTL comparison stands in two ``tool:`` rows, since the same command on the same build gives both verdicts.
In its place, ``make equivalence-synth`` proves the synthesized netlist equal to the RTL (in CI on every commit; this build's synthesis inputs are those of ``0ccae2d``, where CI passed), and sign-off ``equiv`` proved the final netlist equal to the synthesized one in both runs (6 of 6 items).

Own checks
----------

Not yet run on this build at 10:45.

Views
-----

Not yet built from this build at 10:45.

Open
----

- The DRC and the own checks of the second run, and the hand-off views of this build.
- The RTL comparison of whole sign-off runs (pending ``tool:`` rows).
- No ECO script or metal patch is kept: this layout uses none beyond the flow's stages.
