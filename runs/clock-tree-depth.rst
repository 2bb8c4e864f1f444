Clock tree depth and the SRAM clock schedule
============================================

The first clock tree was built on the placement of placement-channels with the settings that the flow had carried since the floorplan work: a distance between buffers of 100 um, clusters of eight sinks and a skew bound of 0.25 ns.

.. image:: clock-tree-depth.png
   :width: 600

The picture is the placement after the kept tree, in the run of wall-detours.

What the tree builder reported
------------------------------

.. code-block:: text

   [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.
   [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart, or the tree would be too large.
   [INFO CTS-0017]     Max level of the clock tree: 35.
   [INFO CTS-0901]  Latency 3161.1 - 3229.4 ps, skew 68.2 ps, largest slew at a register 100.7 ps

At the slow corner with derates the registers of ``clk`` saw 2.89 to 3.36 ns, over the 3.0 ns that the specification allows.
The worst path after repair ran from ``u_tracker.u_reference1.u_macro/A_CLK`` into its pin register with -0.119 ns, because the macros were clocked no earlier than the registers.

Diagnosis
---------

A fixed distance between buffers turns every long branch of a 3 mm die into a chain of repeaters.
We built the tree three more times on the same placement, in sessions of their own, and kept the settings that gave the shortest tree.

.. list-table::
   :header-rows: 1

   * - settings
     - levels
     - latency of clk, slow, derated (ns)
     - WNS before repair (ns)
   * - 100 um between buffers (first tree)
     - 25 to 35
     - 2.89 to 3.36
     - -0.119
   * - 300 um between buffers
     - 26 to 31
     - 2.65 to 2.85 (builder's figure)
     - -0.153
   * - no distance, buffers and inverters
     - 11 to 15
     - 1.61 to 2.06
     - 0.033
   * - no distance, ``sg13g2_buf_2`` to ``sg13g2_buf_16`` only (kept)
     - 9 to 12
     - 1.88 to 2.36
     - 0.027

The tree of buffers alone is a little longer than the one with inverters, but it lets the macro gates move up the tree without a change of polarity.

SRAM clock schedule
-------------------

``flow/sram_clock.tcl`` reconnects each wrapper's clock gate one buffer level higher until the macro's ``A_CLK`` is 0.2 to 0.35 ns ahead of the mean register arrival, passes over a net that already has eight loads, and takes an overshoot back with a ``sg13g2_buf_1`` ahead of the gate.
Three passes are needed, because each move loads the nets above other gates.

.. list-table::
   :header-rows: 1

   * - figure
     - before the schedule
     - after it
   * - macros ahead of the register mean (slow, late)
     - 0.00 to 0.21 ns
     - 0.21 to 0.35 ns, all 22 (0.09 to 0.32 with a single pass)
   * - WNS before repair (ns)
     - 0.027
     - 0.052 (with the first, single-pass script)
   * - hold before repair (ns)
     -
     - -0.019, repaired to 0.07

The trunk nets (532 of them, from the ports down to the last buffer level) then get a rule of twice the minimum width and spacing.
