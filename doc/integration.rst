Integration notes
=================

The image verifier is one flat hard block for the inspection chip, 3,130 x 2,236 um in the layout of release 1.8.
The chip provides two clocks and two resets, three streaming ports on the core clock, the register ring on its own clock, the scan and test pins, and VDD and VSS through ten TopMetal2 taps.
The floorplan, the clock plan and the supply grid are given in the specification (Physical plan), and the ports, streams and registers in the interface specification.

Outline and keep-out
--------------------

Every position below is derived from the outline, which is set in the flow configuration.
Figures are given at the 3,130 x 2,236 um outline, and the core is inset by 10.08 um on every side.

The fuse keep-out is a square of 8% of the outline in the north-east corner.
At this outline it is 748.26 um on a side (0.560 mm2) and spans x = 2,381.74 to 3,130 um and y = 1,487.74 to 2,236 um, its south-west corner moved out onto a 10 nm grid.
It carries a placement blockage and obstructions on Metal1 to Metal5 and TopMetal1, so the block has no cells and no metal there below TopMetal2.

Outside the keep-out the block uses every layer up to TopMetal1:

- signal routing on Metal2 to Metal5, with Metal5 alone over the SRAMs
- Metal1 supply rails, Metal5 supply straps east-west and TopMetal1 straps north-south over the whole core, and a TopMetal1 bus of VSS, about 12 um wide, 1 um inside the south and north die edges
- TopMetal2 only for the ten supply taps

The chip can therefore cross the block only on TopMetal2, clear of the taps.

Pins
----

Signal pins are placed by edge within the spans below, and the exact positions are in the block's LEF.
The pin layers are the kit platform's defaults for the pin placer (Metal2 on the north and south edges, Metal3 on the west and east edges), which the flow does not change.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span
     - span at 3,130 x 2,236 um
   * - west
     - ``display_valid``, ``display_ready``, ``display_data[63:0]`` (66)
     - y from 0.55 of the height to 40 um below the north edge
     - y = 1,229.80 to 2,196.00 um
   * - south
     - ``camera_valid``, ``camera_ready``, ``camera_data[31:0]`` (34)
     - x from 40 um to 0.22 of the width
     - x = 40.00 to 688.60 um
   * - east
     - ``defect_valid``, ``defect_ready``, ``defect_data[31:0]`` (34)
     - y from 0.40 of the height to 40 um below the keep-out
     - y = 894.40 to 1,447.74 um
   * - north
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_frame``, ``ring_in``, ``ring_out``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (41)
     - x from 40 um to 40 um west of the keep-out
     - x = 40.00 to 2,341.74 um

The budgets are the delays outside the block that the constraints allow, as a maximum, against the mean clock arrival at the block's port registers.
The minimum is 0 ns for every port, so an input must not change before that arrival.
Every input is driven by at least an ``sg13g2_buf_4`` and every output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - clock
     - budget in ``func`` and ``mbist`` (ns)
     - budget in ``shift`` (ns)
   * - ``clk``
     - in
     -
     - period 7.8125
     - period 40
   * - ``ring_clk``
     - in
     -
     - period 40
     - period 40
   * - ``rst_n``, ``ring_rst_n``
     - in
     - async
     - none (see Resets)
     - none (see Scan test)
   * - ``display_valid``, ``display_data``, ``display_ready``
     - in, out
     - ``clk``
     - 3.5
     - 8
   * - ``camera_valid``, ``camera_data``, ``camera_ready``
     - in, out
     - ``clk``
     - 3.1
     - 8
   * - ``defect_ready``, ``defect_valid``, ``defect_data``
     - in, out
     - ``clk``
     - 3.9
     - 8
   * - ``ring_frame``, ``ring_in``, ``ring_out``
     - in, out
     - ``ring_clk``
     - 16
     - 16
   * - ``test_mode``, ``scan_en``
     - in
     - ``clk``
     - 2 (held at 0)
     - 8 (held at 1)
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - ``clk``
     - 1, nominal
     - 8
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``ring_clk``
     - 1, nominal
     - 8

Every port is registered at the pin except ``defect_ready``, which drives the load enable of the defect port's output buffer directly.
Its path inside the block is timed against the 3.9 ns budget, so the chip's consumer must meet that budget with its ready.
The scan ports carry nothing in function and self-test, and their 1 ns budget only keeps them timed in those modes.

Supply taps
-----------

Each supply net enters through exactly five TopMetal2 taps, each 20 um tall.
Each net has a TopMetal2 row of its own along each edge, 4 um from the other net's row.
At each position, three on the south edge at 1/6, 1/2 and 5/6 of the width and two on the north edge at 1/4 and 1/2, the VDD and VSS taps lie side by side, one in each row, over the same stretch of the edge, which holds the position.
The pairs run from their positions to the core edge, to 10 um short of the keep-out, or to a 10 um space before the next pair.
That space lies between the two TopMetal1 straps nearest the midpoint of the two positions, so that every strap of either net lands on one tap at the south edge, and every strap west of the keep-out at the north edge as well.

.. list-table::
   :header-rows: 1

   * - edge
     - position
     - position x (um)
     - VDD and VSS taps x (um)
   * - south
     - 1/6
     - 521.7
     - 10.08 to 1,024.08
   * - south
     - 1/2
     - 1,565.0
     - 1,034.08 to 2,074.08
   * - south
     - 5/6
     - 2,608.3
     - 2,084.08 to 3,119.52
   * - north
     - 1/4
     - 782.5
     - 10.08 to 1,174.08
   * - north
     - 1/2
     - 1,565.0
     - 1,184.08 to 2,371.74

The rows lie on the south edge at y = 6.34 to 26.34 um (VSS) and 30.34 to 50.34 um (VDD), and on the north edge at y = 2,163.64 to 2,183.64 um (VSS) and 2,187.64 to 2,207.64 um (VDD), as the floorplan of the flow draws them; which row a net takes is left to the grid generator, and the LEF gives each tap's rectangle.

The chip's grid must cover each tap with its own TopMetal2 of the same net along its full length, because the block's sign-off feeds each net over the whole area of its taps.
No other connection to the block's supply exists, and the chip's TopMetal2 of one net must stay clear of the other net's taps.

Clocks and resets
-----------------

- ``clk`` runs at 128 MHz in function and self-test and at 25 MHz in scan shift.
- ``ring_clk`` runs at 25 MHz in every mode and has no phase relation to ``clk``.
- ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through two-stage synchronizers inside the block.

Each reset must be held low for at least 8 ``ring_clk`` periods (320 ns, 41 ``clk`` periods), with both clocks running.
Both clocks are needed because each domain sees the other's reset through a synchronizer on its own clock and clears its side of every crossing from there.
The constraints bound the reset ports to one core period inside the block and give them no removal check, because the synchronizers release the reset on their own clock.

At power-up we assert both resets and release them in either order.
If ``rst_n`` is released no later than ``ring_rst_n``, every frame that the ring receives after its release reaches the core, commands included.
A start command that arrives while the core still clears its accumulation banks (256 cycles after ``rst_n`` is released) waits for the clear.

The interface specification (Resets) gives the first cycle after each release at which a port, a command and a status read respond.
Cycles are counted in rising edges of the domain's clock after the release, and a release inside a synchronizer's setup and hold window can count from either neighbouring edge.

.. list-table::
   :header-rows: 1

   * - after
     - item
     - first cycle
   * - ``rst_n`` rises
     - core registers
     - running from ``clk`` edge 3
   * - ``rst_n`` rises
     - ``START`` and ``MBIST`` commands
     - taken when the frame ends at ring edge 3 or later, ring edge 1 being the first ``ring_clk`` edge after ``clk`` edge 3
   * - ``rst_n`` rises
     - status registers
     - read 0 until the next start or self-test
   * - ``ring_rst_n`` rises
     - ring registers and ``ring_out``
     - running from ring edge 3, ``ring_out`` low through ring edge 2
   * - ``ring_rst_n`` rises
     - frames
     - received when the first bit is sampled at ring edge 3 or later
   * - ``ring_rst_n`` rises
     - status registers
     - first copy from the core at ring edge 6
   * - either reset
     - ``display_ready``, ``camera_ready``
     - low until a start command is taken

A reset of either domain alone is safe at any time.
A core reset keeps the configuration in the ring and sends it to the core again, while a ring reset returns every configuration register to its reset value and abandons the label in progress.
In both cases the block keeps its input ports not ready until the next start command, so the chip's sources must be restarted at a label start as described below.

Starting a label
----------------

The camera stream has no line marker, and the block counts words from the start command.
The chip must therefore start the camera and the display list source at a label start, after the start command, and must flush any word that a source held through a reset.
The sequence is:

1. Write the configuration registers over the ring (``BAND_COUNT``, thresholds, initial offset and scale).
2. Write ``CONTROL.START``.
3. Let the display list source send band 0 and the following bands as ``display_ready`` allows. ``display_ready`` also falls within a band while the renderer reads the edge store, for up to about 460 cycles, and for up to about 1,500 cycles before a negative y step, so the source must be able to hold a word that long.
4. Let the camera source send the label's lines from its first line.

The block accepts the first two camera lines at once and then holds ``camera_ready`` low until its reference has caught up, about three line times after the start.
From then on it takes one camera word every cycle.
Defect records can be read at any rate. When the FIFO is full, new records are dropped and counted.

Register ring
-------------

A frame is 41 bits on ``ring_in``, most significant bit first, sampled at rising edges of ``ring_clk`` while ``ring_frame`` is high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 40
     - 1 to write, 0 to read
   * - 39:32
     - register address
   * - 31:0
     - write data, ignored in a read

``ring_out`` repeats each frame bit one ``ring_clk`` cycle later and is low in all other cycles.
In a read frame the block puts the register's value in place of the data bits, so the host finds the read data in the same frame.
A write takes effect when ``ring_frame`` falls after exactly 41 bits, and a frame of any other length is ignored.
``ring_frame`` must be low for at least one cycle between frames, so a frame takes 42 ``ring_clk`` cycles (1.68 us).
Configuration writes reach the core in order, a few ``ring_clk`` cycles after the frame, and commands follow the writes made ahead of them.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``START`` starts a label, bit 1 ``MBIST`` starts the self-test, both self-clearing and read as 0 (with both set only the start is taken)
   * - 0x01
     - ``BAND_COUNT``
     - R/W
     - 8
     - bits 6:0, bands per label, 1 to 64, with 0 acting as 64 and 65 to 127 not allowed
   * - 0x02
     - ``PIXEL_THRESHOLD``
     - R/W
     - 40
     - bits 7:0, a pixel is flagged above this difference
   * - 0x03
     - ``TILE_THRESHOLD``
     - R/W
     - 8
     - bits 8:0, a tile is reported at this many flags or more
   * - 0x04
     - ``TEXTURE_THRESHOLD``
     - R/W
     - 2000
     - bits 15:0, least texture of a valid block
   * - 0x05
     - ``SAD_MARGIN``
     - R/W
     - 256
     - bits 15:0, least margin of the mean SAD over the best
   * - 0x06
     - ``MIN_BLOCKS``
     - R/W
     - 4
     - bits 5:0, least valid blocks for an offset update
   * - 0x07
     - ``MAX_X_STEP``
     - R/W
     - 64
     - bits 9:0, largest x offset change per band in 1/4 pixel
   * - 0x08
     - ``MAX_SCALE_STEP``
     - R/W
     - 328
     - bits 11:0, largest scale change per band in 1/32,768
   * - 0x09
     - ``INITIAL_X_OFFSET``
     - R/W
     - 0
     - bits 13:0, signed x offset at a label start in 1/4 pixel
   * - 0x0A
     - ``INITIAL_SCALE``
     - R/W
     - 32768
     - bits 16:0, horizontal scale at a label start, 1.0 = 32,768
   * - 0x0B
     - ``TRACKER_CONTROL``
     - R/W
     - 1
     - bit 0 ``APPLY``, the fit moves the rendering
   * - 0x10
     - ``STATUS``
     - R
     - 0
     - bit 0 ``BUSY`` (label running), bit 1 ``MBIST_BUSY``, bit 2 ``MBIST_DONE``, bit 3 ``MBIST_PASS``, bit 4 ``START_IGNORED`` (sticky until the next accepted start)
   * - 0x11
     - ``X_OFFSET``
     - R
     - 0
     - x offset in force, 14-bit signed in 1/4 pixel, sign-extended
   * - 0x12
     - ``Y_OFFSET``
     - R
     - 0
     - *n - a(n)* of the period being deposited, 8-bit signed in lines, sign-extended
   * - 0x13
     - ``SCALE``
     - R
     - 0
     - bits 16:0, scale in force
   * - 0x14
     - ``FIT``
     - R
     - 0
     - bits 5:0 valid blocks of the last fit, bits 13:8 its band, bit 16 set once a fit has been made in this label
   * - 0x15
     - ``OVERRUN``
     - R
     - 0
     - bits 15:0 overrun events in this label, bits 21:16 last invalid band, bit 31 set once a band was invalid
   * - 0x16
     - ``FIFO_OVERFLOW``
     - R
     - 0
     - bits 15:0, records dropped at a full FIFO since the last start
   * - 0x17
     - ``MBIST_FAIL``
     - R
     - 0
     - bits 21:0, one bit a macro by the macro index of the specification (Macros)
   * - 0x18
     - ``LINE_CYCLES``
     - R
     - 0
     - bits 15:0, length of the last complete period in cycles, saturating at 65,535
   * - 0x19
     - ``SEARCH_CYCLES``
     - R
     - 0
     - bits 15:0, cycles of the last band's search

Configuration reads return the value held in the ring.
Status words are copied from the core continuously and a read returns the last whole copy, so it is at most a few microseconds old.
Every other address reads as 0 and ignores writes.

Scan test
---------

The block has 16 scan chains, stitched by location after a first placement.
Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``ring_clk`` registers.
In the layout of release 1.8 chains 0 to 14 have 1,315 or 1,316 flops each (chains 4, 9 and 14 have 1,316) and chain 15 has 548.
The lengths follow each layout, and ``scripts/scan_chains.py`` prints every chain's length and polarity from the final netlist.

Shift runs with ``test_mode`` and ``scan_en`` high and both clocks at 25 MHz.
With ``scan_en`` high every clock gate is open.
A bit driven on ``scan_in[n]`` before rising edge *j* of its chain's clock leaves on ``scan_out[n]`` after edge *j + L - 1*, where *L* is the chain's length, and chain 15 shifts on ``ring_clk``.
``scan_out`` is gated by ``scan_en``, so it is low whenever ``scan_en`` is low.

With ``test_mode`` high the reset synchronizers are bypassed, and ``rst_n`` and ``ring_rst_n`` reach the registers' reset pins directly.
The tester must therefore hold both resets high while it shifts, and may pulse them only while ``clk`` and ``ring_clk`` are stopped.
The shift constraints time no removal from the reset ports for this reason.

The constraints cover shift only.
Capture, with ``test_mode`` high and ``scan_en`` low, is not timed in any mode.

Memory self-test
----------------

The self-test runs March C- on all 22 SRAMs at 128 MHz and is started from the ring:

1. Check that ``STATUS.BUSY`` is clear, so that no further defect record is written, and then take the defect records until ``defect_valid`` stays low. A self-test command during a label or while the defect FIFO holds a record is ignored.
2. Write 0x2 to ``CONTROL`` (``MBIST`` alone), because a write with ``START`` also set takes only the start.
3. Read ``STATUS`` until ``MBIST_DONE`` is set, which takes about 16,000 ``clk`` cycles (125 us). ``MBIST_BUSY`` is set while the test runs.
4. Read ``MBIST_PASS``, which is set when no macro failed, and ``MBIST_FAIL``, which holds one bit for each failing macro.

A refused command sets ``STATUS.START_IGNORED`` and leaves ``MBIST_BUSY`` clear, while ``MBIST_DONE`` and ``MBIST_PASS`` keep the result of the last test.
Because a status read can be a few microseconds old, we judge the command from a read that starts a few microseconds after the write, and after a refusal we take the remaining records and write ``MBIST`` again.

``display_ready`` and ``camera_ready`` stay low during the test, and a start command during it is ignored.
The SRAM contents are undefined afterwards, and the next label starts as usual with ``CONTROL.START``.
A core reset clears the result.

Power
-----

Every figure below comes from the sign-off run and the own checks on the layout of release 1.8 (see the README).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - peak power, ``func``, in a window of 1,000 cycles inside a block-row search
     - 263.6 mW
     -
   * - typical power
     - not measured
     -
   * - static IR drop at peak power, VDD
     - 0.33% (3.91 mV)
     - 1.6% (2% at 1.25 times peak)
   * - static IR drop at peak power, VSS
     - 0.32% (3.86 mV)
     - 1.6% (2% at 1.25 times peak)
   * - supply current density at 1.25 times the IR currents
     - passes: Metal1 0.689 (VDD) and 0.591 (VSS) of the limit, Metal4 0.176, Metal5 0.175, every via 0.138 at most, the top metals 0.058 at most
     - 0.35 of the LEF's DC limit

The current density check is the project's own check.
Every TopMetal1 strap is fed from a tap at the south edge, and those west of the keep-out at the north edge as well; straps that no tap reached drew their current sideways through the rails and kept earlier layouts over the limit (run record supply-taps).
The worst items are Metal1 pieces 0.26 um wide, on VDD at x = 1,008 um, y = 1,966 um, and on VSS at x = 2,109 um, y = 1,621 um.

At 1.2 V the peak power is a current of about 220 mA in each rail.
The block's drop was analysed with each tap as an ideal source, so the chip's own drop up to the taps adds to it, and the chip's budget must leave room for the block's 2%.

Hand-off views
--------------

``make views`` builds the GDS, LEF, netlists, SPEF of each corner, a Liberty model of each mode and corner and the SDC of each mode into ``build/views/``, with the README that ``doc/hand_off.rst`` holds.
Each view is then read back by the tool that consumes it, and ``build/views/readback.txt`` records what was read and what matched.
``make views-only LAYOUT_DIR=...`` does the same from a layout that is already built.
``make power-reports`` adds the IR drop logs of the last sign-off run and the current density report of the own check in ``build/views/power/``.
The Liberty views are written without the input driver, because their models would count it into every arc.
