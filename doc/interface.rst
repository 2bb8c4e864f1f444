Image verifier interface
========================

The block has three streaming ports on the core clock, a serial register ring on its own clock, and the test ports.
Every streaming port uses valid/ready: a word moves in a cycle in which both are high at the rising edge of ``clk``.
Every port is registered at the pin, except ``defect_ready``, which drives the load enable of the east port's output buffer directly.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 128 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - core reset, active low
   * - ``display_valid``
     - in
     - 1
     - west
     - ``clk``
     - a display record is offered
   * - ``display_ready``
     - out
     - 1
     - west
     - ``clk``
     - the block takes a record
   * - ``display_data``
     - in
     - 64
     - west
     - ``clk``
     - edge record or band terminator
   * - ``camera_valid``
     - in
     - 1
     - south
     - ``clk``
     - a camera word is offered
   * - ``camera_ready``
     - out
     - 1
     - south
     - ``clk``
     - the block takes a camera word
   * - ``camera_data``
     - in
     - 32
     - south
     - ``clk``
     - four pixels, pixel *4k + i* in bits *8i + 7 : 8i*
   * - ``defect_valid``
     - out
     - 1
     - east
     - ``clk``
     - a defect record is offered
   * - ``defect_ready``
     - in
     - 1
     - east
     - ``clk``
     - the consumer takes a record
   * - ``defect_data``
     - out
     - 32
     - east
     - ``clk``
     - defect record
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - ring reset, active low
   * - ``ring_frame``
     - in
     - 1
     - north
     - ``ring_clk``
     - high for the 41 bits of a frame
   * - ``ring_in``
     - in
     - 1
     - north
     - ``ring_clk``
     - frame bits, most significant first
   * - ``ring_out``
     - out
     - 1
     - north
     - ``ring_clk``
     - ``ring_in`` one cycle later, with read data inserted
   * - ``test_mode``
     - in
     - 1
     - north
     - static
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - north
     - static
     - scan shift, opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - north
     - ``clk``, bit 15 ``ring_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - ``clk``, bit 15 ``ring_clk``
     - scan chain outputs, each the chain's last register gated by ``scan_en``, so low whenever ``scan_en`` is low (tied low in the RTL)

Port timing at the slow corner, against the mean clock arrival at the port registers: display 3.5 ns in and out, camera 3.1 ns, defect 3.9 ns, ring 16 ns on ``ring_clk``.
In ``shift`` the core ports and the scan ports have 8 ns, and the ring ports keep their 16 ns.
Drivers and loads are at least as hard as ``sg13g2_buf_4`` and 20 fF.

Streams
-------

Display list
   Records of band 0, its terminator, records of band 1, and so on, ``BAND_COUNT`` bands in all, after each start command.
   The edge record and terminator are given in the specification.
   ``display_ready`` is high while the side of the next band is free, and for one more word after each terminator but the last, which the port holds until that side is free.
   It is also low, in the middle of a band as well, while the renderer reads the edge store, for at most about 460 cycles at a time, up to about 1,500 cycles before a negative y step, and under 3,000 cycles a band (specification, Display list and edge store).
   In the last band of a label it is high on every other cycle only.
   It is low before the start command, after the last terminator, in either reset and during the self-test.

Camera
   512 words a line, ``64 x BAND_COUNT`` lines a label, with no gap needed between lines.
   ``camera_ready`` is high from the start command while the line in hand may be written; at full rate it falls only during the first three periods of a label.
   It is low after the label's last word, in either reset and during the self-test.

Defect records
   One 32-bit record a word, format in the specification.
   ``defect_valid`` stays high, with the same data, until the record is taken.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain.
Cycles after a release are counted in rising edges of the domain's clock.
``clk`` edge *k* is the *k*-th rising edge of ``clk`` after ``rst_n`` rises, and ring edge *k* the *k*-th rising edge of ``ring_clk`` after ``ring_rst_n`` rises.
A release that falls inside the synchronizer's setup and hold window may count from either neighbouring edge, so a host that needs an exact cycle releases the reset away from the clock edges.

.. list-table:: After ``rst_n`` rises
   :header-rows: 1

   * - item
     - first cycle
   * - core registers
     - held in reset through ``clk`` edge 2, running from edge 3
   * - ``display_ready``, ``camera_ready``
     - low until a start command is taken
   * - ``defect_valid``
     - low until a record of the next label
   * - ``START`` and ``MBIST`` commands
     - counting ring edges from the first rising edge of ``ring_clk`` after ``clk`` edge 3 as ring edge 1, a command whose frame ends at ring edge 2 or earlier is lost, and one that ends at ring edge 3 or later is taken
   * - configuration writes
     - held in the ring at any time, and sent to the core again after the release
   * - status registers
     - read 0 until the next start or self-test, because the core's copy after the reset holds its reset values, which are all 0

A frame ends at the rising edge of ``ring_clk`` at which ``ring_frame`` is first sampled low.

.. list-table:: After ``ring_rst_n`` rises, alone or with ``rst_n``
   :header-rows: 1

   * - item
     - first cycle
   * - ring registers
     - held in reset through ring edge 2, running from ring edge 3
   * - ``ring_out``
     - low through ring edge 2, repeats ``ring_in`` from ring edge 3
   * - frames
     - received when the first bit is sampled at ring edge 3 or later, while a 41-bit frame that is already high at ring edge 2 loses its first bit and is ignored
   * - commands and configuration writes
     - taken from the first frame received
   * - status registers
     - the first copy arrives at ring edge 6, so every frame received reads the status that the core kept after a ring reset alone, or 0 after both resets
   * - ``display_ready``, ``camera_ready``
     - low until a start command is taken

Register ring
-------------

A frame is 41 bits on ``ring_in``, sampled at rising edges of ``ring_clk`` while ``ring_frame`` is high, most significant bit first:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 40
     - 1 to write, 0 to read
   * - 39:32
     - register address
   * - 31:0
     - write data; ignored in a read

``ring_out`` repeats ``ring_in`` one ``ring_clk`` cycle later.
In a read frame the block replaces the data bits with the register's value, so the host finds the read data in the same frame.
A write takes effect when ``ring_frame`` falls after exactly 41 bits; a frame of any other length is ignored.
``ring_frame`` must be low for at least one cycle between frames.
``ring_out`` is low in every cycle that does not follow a frame bit, and while ``ring_rst_n`` is low.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Writes reach the core in order, a few ``ring_clk`` cycles after the frame.
Reads return the value held in the ring domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``CONTROL``
     - 1:0
     - 0
     - bit 0 ``START`` starts a label, bit 1 ``MBIST`` starts the self-test; both self-clearing, read as 0
   * - 0x01
     - ``BAND_COUNT``
     - 6:0
     - 8
     - bands per label, 1 to 64; 0 reads back as 0 and acts as 64, and 65 to 127 are not allowed
   * - 0x02
     - ``PIXEL_THRESHOLD``
     - 7:0
     - 40
     - a pixel is flagged above this difference
   * - 0x03
     - ``TILE_THRESHOLD``
     - 8:0
     - 8
     - a tile is reported at this many flags or more
   * - 0x04
     - ``TEXTURE_THRESHOLD``
     - 15:0
     - 2000
     - least texture of a valid block
   * - 0x05
     - ``SAD_MARGIN``
     - 15:0
     - 256
     - least margin of the mean SAD over the best
   * - 0x06
     - ``MIN_BLOCKS``
     - 5:0
     - 4
     - least valid blocks for an offset update
   * - 0x07
     - ``MAX_X_STEP``
     - 9:0
     - 64
     - largest x offset change per band, 1/4 pixel
   * - 0x08
     - ``MAX_SCALE_STEP``
     - 11:0
     - 328
     - largest scale change per band, 1/32,768
   * - 0x09
     - ``INITIAL_X_OFFSET``
     - 13:0
     - 0
     - x offset at a label start, signed, 1/4 pixel
   * - 0x0A
     - ``INITIAL_SCALE``
     - 16:0
     - 32768
     - horizontal scale at a label start, 1.0 = 32,768
   * - 0x0B
     - ``TRACKER_CONTROL``
     - 0
     - 1
     - bit 0 ``APPLY``: the fit moves the rendering

Status registers
~~~~~~~~~~~~~~~~

Status words are copied from the core continuously; a read returns the last copy.
All read as 0 after a core reset until the first copy arrives.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - meaning
   * - 0x10
     - ``STATUS``
     - bit 0 ``BUSY`` (label running), bit 1 ``MBIST_BUSY``, bit 2 ``MBIST_DONE``, bit 3 ``MBIST_PASS``, bit 4 ``START_IGNORED`` (sticky until the next accepted start)
   * - 0x11
     - ``X_OFFSET``
     - x offset in force, 14-bit signed, 1/4 pixel
   * - 0x12
     - ``Y_OFFSET``
     - *n - a(n)* of the period being deposited, 8-bit signed, lines
   * - 0x13
     - ``SCALE``
     - scale in force, 17 bits
   * - 0x14
     - ``FIT``
     - bits 5:0 valid blocks of the last fit, bits 13:8 its band, bit 16 set once a fit has been made in this label
   * - 0x15
     - ``OVERRUN``
     - bits 15:0 overrun events in this label, bits 21:16 last invalid band, bit 31 set once a band was invalid
   * - 0x16
     - ``FIFO_OVERFLOW``
     - records dropped at a full FIFO since the last start, 16 bits
   * - 0x17
     - ``MBIST_FAIL``
     - one bit a macro, by the macro index of the specification
   * - 0x18
     - ``LINE_CYCLES``
     - length of the last complete period, cycles, saturating at 65,535
   * - 0x19
     - ``SEARCH_CYCLES``
     - cycles of the last band's search

Other addresses read as 0 and ignore writes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to a configuration register during a label
     - the core uses the new value from the cycle it arrives; a tile row in progress may see both values, so hosts change thresholds between labels, and ``BAND_COUNT`` is written only while no label runs
   * - ring write while the core is in reset
     - held in the ring register file and sent with the configuration that follows the reset
   * - start or self-test command while the core is in reset
     - lost up to the ring edge given under Resets, and the host writes it again once the core is out of reset
   * - two writes to one register
     - reach the core in frame order; the last one holds
   * - status read while the core updates that status
     - returns either the old or the new copy, never a mixture, because a copy is taken whole
   * - start command during a label or the self-test
     - ignored, ``STATUS.START_IGNORED`` set
   * - self-test start during a label
     - ignored, ``STATUS.START_IGNORED`` set
   * - self-test start while the defect FIFO holds a record, in its SRAM queue or past it
     - ignored, ``STATUS.START_IGNORED`` set
   * - self-test start during the self-test
     - ignored, ``STATUS.START_IGNORED`` set
   * - start and self-test in the same write
     - the start is taken, the self-test ignored, ``START_IGNORED`` stays clear
   * - record written to a full FIFO
     - dropped and counted in ``FIFO_OVERFLOW``; the records already queued are kept
   * - display record past the 512th of a band
     - taken and dropped, an edge overrun
   * - edge admitted into a full active edge table
     - dropped, a table overrun
   * - deposits past the 256th slot of a period
     - dropped, a deposit overrun
   * - deposits in consecutive slots to the same word
     - the later one adds to the earlier one's result through forwarding; their order does not matter to the sum
   * - core reset during a transfer on any port
     - the transfer in flight is lost; the ports stay not ready until the next start
   * - ring reset during a label
     - the label is abandoned; queued records are still delivered
