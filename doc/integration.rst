Integration notes
=================

The image verifier is one flat hard block for the inspection chip.
It needs two clocks, two resets, three streaming sources or sinks on the core clock and the register ring.

Clocks and resets
-----------------

- ``clk`` is 128 MHz in function and self-test, 25 MHz in scan shift. ``ring_clk`` is 25 MHz in every mode and has no phase relation to ``clk``.
- ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and synchronized inside the block. Each must be held low for at least 8 ``ring_clk`` periods (320 ns).
- A reset of either domain alone is safe at any time. The block then keeps its ports not ready until the next start command, so the chip's sources must be restarted at a label start as described below.

Scan test
---------

With ``test_mode`` high the reset synchronizers are bypassed, and ``rst_n`` and ``ring_rst_n`` reach the registers' reset pins directly.
The tester must therefore hold both resets high while it shifts, and may pulse them only while ``clk`` and ``ring_clk`` are stopped.
The shift constraints time no removal from the reset ports for this reason.
``scan_out`` is low whenever ``scan_en`` is low.

Starting a label
----------------

The camera stream has no line marker, and the block counts words from the start command.
The chip must therefore start the camera and the display list source at a label start, after the start command, and must flush any word that a source held through a reset.
The sequence is:

1. write the configuration registers over the ring (``BAND_COUNT``, thresholds, initial offset and scale);
2. write ``CONTROL.START``;
3. let the display list source send band 0 and the following bands as ``display_ready`` allows;
4. let the camera source send the label's lines from its first line.

The block accepts the first two camera lines at once and then holds ``camera_ready`` low until its reference has caught up, about three line times after the start.
From then on it takes one camera word every cycle.
Defect records can be read at any rate; when the 256-entry FIFO is full, new records are dropped and counted.

Physical interface
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 1.4:1, long side east-west, under 7 mm2 with the keep-out
   * - keep-out
     - square of 8% of the outline at the north-east corner, free of the block's metal through TopMetal1
   * - signal pins
     - display west, camera south, defects east below the keep-out, ring, clock, reset and test north, west of the keep-out
   * - signal layers
     - Metal1 to Metal5
   * - supply pins
     - five TopMetal2 taps each for VDD and VSS, 470 x 20 um, side by side 4 um apart with each pair centred on its position: south edge at 1/6, 1/2 and 5/6 of the width, north edge at 1/4 and 1/2; at the south 1/6 position VSS is west, elsewhere VDD is west
   * - port timing
     - display 3.5 ns, camera 3.1 ns, defects 3.9 ns in and out at 128 MHz; ring 16 ns at 25 MHz; 8 ns in scan shift; drivers and loads at least ``sg13g2_buf_4`` and 20 fF

The chip's grid feeds the block only through the ten TopMetal2 taps.
The block's sign-off treats the whole of each tap as the supply, so the chip's TopMetal2 must cover each tap along its full length.
The block's own IR drop budget is 2% at 1.25 times its peak power; the chip's grid drop adds to it.

Hand-off views
--------------

``make views`` builds the GDS, LEF, Liberty for each corner, the netlist, SPEF and SDC of each mode into ``build/views/``, and ``make power-reports`` adds the IR drop logs of the last sign-off run and the current density report of the own check in ``build/views/power/``.
