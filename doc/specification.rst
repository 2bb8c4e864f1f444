Image verifier specification
============================

The image verifier renders the reference image of a printed label from its vector artwork, band by band, blurs it to the camera's optics and compares it with the camera's scan line, four pixels per clock cycle.
A block-match tracker measures how the print drifts against the artwork, and the renderer follows that drift from band to band.
The block is one flat level, ``image_verifier``, in IHP SG13G2 at 128 MHz, with 22 single-port SRAMs.

This document is the specification from which the RTL, the reference model and the testbench are written.
The ports, the register ring and the rules where requests meet are in the interface specification.

The RTL is frozen at 41 SAD lanes.
A later change to the RTL or to this document needs a reason from a sign-off report, a review finding or a failing test.

Terms and sizes
---------------

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - line
     - 2,048 pixels of 8 bits, carried as 512 words of four pixels
   * - band
     - 64 lines; a label is ``BAND_COUNT`` bands (1 to 64)
   * - period
     - the time in which the renderer deposits one line; at least 512 cycles
   * - artwork line
     - a line of the vector artwork, numbered from 0 at the top of the label
   * - camera line
     - a line of the camera stream, numbered from 0 at the label start
   * - reference line
     - the blurred rendering compared with the camera line of the same number
   * - tile
     - 16 x 16 pixels; a line holds 128 tiles, a band four tile rows
   * - decimated pixel
     - the mean of a square of 4 x 4 pixels, four adjacent pixels on each of four adjacent lines

Coverage is carried with 256 as full cover.
All arithmetic below is two's complement, ``>>>`` is an arithmetic shift right (a floor division by a power of two), and ``floor`` rounds towards minus infinity.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 7.8125 ns (128 MHz) in ``func`` and ``mbist``, 40 ns in ``shift``
     - every unit but the ring
   * - ``ring_clk``
     - 40 ns in every mode, asynchronous to ``clk``
     - register ring

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift through 16 chains, both clocks at 25 MHz
   * - ``mbist``
     - 0
     - 0
     - March C- on every SRAM through its BIST port at 128 MHz, started from the ring

Each reset is asserted asynchronously and released through a two-stage reset synchronizer in its own domain.
In ``test_mode`` the synchronizers are bypassed, so that the tester owns both resets, and ``scan_en`` forces every clock gate open.

Every SRAM wrapper gates its macro's clock, and the gate is enabled only in a cycle in which the macro is accessed through its functional or its self-test port.
The comparator's tile counts sit on a gated clock that is enabled only in the cycle in which a tile is finished.
Every gated clock is therefore stopped while its unit idles, for example between a reset and the first start command once the accumulation banks are clear.

Each reset must be held low for at least 8 ``ring_clk`` periods (320 ns, 41 ``clk`` periods).
That covers the other domain's two-stage synchronizer of the reset, the synchronous clear that it applies to its side of every crossing, and one period of margin at each end.

Core reset (``rst_n``) alone
   Clears the core domain.
   The ring domain sees the reset through a synchronizer and clears its own side of every crossing synchronously, while its register file keeps its contents.
   After release the core clears the four accumulation banks (256 cycles), asks the ring for every configuration register again, and keeps ``display_ready`` and ``camera_ready`` low and ``defect_valid`` low until the next start command.
   Records still in the defect FIFO are lost.

Ring reset (``ring_rst_n``) alone
   Clears the ring domain and returns every configuration register to its reset value.
   The core sees the reset through a synchronizer, clears its side of every crossing synchronously, and abandons the label in progress: the input ports go not ready, no further record is written, and the pipeline returns to idle.
   Records already in the defect FIFO are still delivered.
   A running self-test goes on to its end and keeps its result.
   After release the ring sends every configuration register (now the reset values) to the core, which waits for a start command.

Both together
   Both domains clear; the core then behaves as after a core reset, with the reset values of the configuration.

The interface specification gives, under Resets, the first cycle after each release at which a port, a command and a status read respond.

No crossing register is cleared asynchronously by the other domain's reset.
Data held for a crossing sits in registers without reset, stable from the request until the acknowledge.

A label starts with the ring's start command (``CONTROL.START``).
The integration notes tie that command to both sources restarting at a label start, because the camera stream has no line marker.
A start command while a label or a self-test is running is ignored and sets ``STATUS.START_IGNORED``.

Line timing
-----------

The renderer leads the camera by three periods.
Period *n* deposits artwork line *a(n)*, sweeps the line deposited in period *n - 1*, blurs, and compares reference line *n - 3* with camera line *n - 3*.
A label starts with period -2 and ends with period ``64 x BAND_COUNT + 2``.

Period *n* starts when all of these hold:

- at least 512 cycles have passed since period *n - 1* started;
- the carry walk of period *n - 1* has read every entry and admitted every record it needs (which waits for a band's edges where it needs them); its last writes and the deposit walk's last two reads may fall in the first cycles of period *n*, ahead of the first write to that side in cycle 4, because the next walks read an entry only once it has been written;
- for *n* >= 3, camera line *n - 3* has been received completely.

With a camera that sends one word every cycle, periods are exactly 512 cycles and ``camera_ready`` never falls once camera line 2 has been accepted.

Camera lines are received into the alignment buffers (see below).
Camera line *c* word *k* is accepted once the comparison of line *c - 2* has read word *k*.
Lines 0 and 1 are accepted from the start command.

Artwork line of a period
~~~~~~~~~~~~~~~~~~~~~~~~

The y offset ``Y`` relates the two numberings: camera line = artwork line + ``Y``.
Normally *a(n) = n - Y*; a label starts with ``Y = 0``, so *a(-2) = -2*.
Artwork lines below 0 or at and beyond ``64 x BAND_COUNT`` render blank and use no edge store.

``Y`` changes only at a camera band boundary, at period *n0 = 64k* for *k* = 1 to ``BAND_COUNT - 1``, by a step *d* with ``|d| <= 2``.
The label's end, period ``64 x BAND_COUNT``, is no band boundary, so the periods past the last band keep its ``X``, ``S`` and ``Y``.
The step multiplier *m(n) = a(n + 1) - a(n)* is 1, except:

- for *d* <= 0, *m(n0 - 1) = 1 - d*, so the renderer skips ``-d`` artwork lines;
- for *d* > 0, *m(n0) ... m(n0 + d - 1)* are 0, so artwork line *a(n0)* is rendered *d + 1* times.

From period *n0 + max(d, 0)* on, *a(n) = n - Y* holds again with the new ``Y``.

Display list and edge store
---------------------------

Each band's edges arrive on the display port as 64-bit records, sorted by start line.

.. list-table:: Edge record
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63
     - winding
     - 1 for +1 (the edge starts cover to its right), 0 for -1
   * - 62:51
     - ``y_start``
     - first artwork line of the edge, 0 to 4,095
   * - 50:39
     - ``y_end``
     - first artwork line after the edge
   * - 38:18
     - ``x_start``
     - x on line ``y_start``, 21-bit signed, in 1/256 pixel
   * - 17:0
     - ``slope``
     - x step per line, 18-bit signed, in 1/1,024 pixel

A record with ``y_end <= y_start`` ends the band.
The records of band *b* have ``y_start`` in 64b to 64b + 63.
A record that starts after its band is a host error. The carry walk still admits it in store order at its own start line, and the records behind it, band *b + 1*'s included, wait until then, so those of them that started earlier are admitted late at their stepped x.
Pixel *p* spans x from *p* to *p + 1*.

The edge store has two sides of 512 records.
Band *b* is loaded into side *b* mod 2.
Both sides are interleaved over the two 512x64 macros: record *i* of side *s* is held in macro *i* mod 2 at word 256s + i / 2, so that admission reads records *p* and *p + 1* in one cycle.
Admission holds both macros from the cycle in which it starts reading a band until its last read of that run has returned, and a walk ahead of a negative y step holds them from the cycle before its first read to its marker. The display port does not write in those cycles, and ``display_ready`` is low in them. Because ready is registered at the pins, it follows admission's state a cycle ahead: it is also low in the cycle in which admission checks a band that it will read and in the cycle after a run's last read.
Without a negative y step a hold covers the reads of one band in one period, so by the admission time given under Carry walk it lasts at most about 460 cycles (452 measured with 128 entries carried and 512 records on one line, 262 in the bench's cases).
Before a negative y step the walks fill the rest of periods *n0 - 3* and *n0 - 2*, so with admission of period *n0 - 1* the store can be held for up to about 1,500 cycles at a time. At full rate both sides are loaded then, and ``display_ready`` is low in any case.
Over a band's 64 periods the holds add up to under 3,000 cycles: 256 cycles of reads, two cycles for each of at most 512 written records, a few cycles a period and up to two periods of walks.
At full rate a band is therefore loaded within about 3,600 cycles of its side's release, and it is needed at least 61 periods after that release.
The display port takes band *b* once its side has been released by band *b - 2*; a side is released when the carry walk has admitted, skipped or dropped its last record.
A side is therefore never released before the period in which *a(n + 1)* reaches both 64(b - 2) and the start line of band *b - 2*'s last record in store order, and a band that was loaded in time releases its side in that period, a few cycles after admission reaches that record.
Records past the 512th of a band are accepted and dropped; that is an edge overrun (see Overruns). The terminator is not a record and does not count.
After ``BAND_COUNT`` terminators the port takes nothing more until the next start.

Edge stepper
------------

The active edge table has two sides of 256 entries.
In period *n* the table side holding the edges of line *a(n)* is read twice, by two independent walks.

.. list-table:: Table entry
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63
     - winding
     - as in the record
   * - 62:51
     - ``y_end``
     - as in the record
   * - 50:27
     - ``x``
     - x on the entry's line, 24-bit signed, in 1/1,024 pixel
   * - 26:9
     - ``slope``
     - as in the record
   * - 8:0
     - zero
     -

Carry walk
   Reads every entry in index order.
   An entry with ``y_end > a(n + 1)`` is written to the other side with ``x + m(n) x slope`` (24-bit, wrapping).
   Beside it, admission takes, in store order, every record of the store with ``y_start <= a(n + 1)`` that has not been admitted before: a record with ``y_end > a(n + 1)`` is written with ``x = x_start x 4 + (a(n + 1) - y_start) x slope``; a record that has already ended is skipped.
   A record that would make the new side hold more than 256 entries is dropped, a table overrun.
   The new side's entries are the carried entries in their old order, then the admitted ones in store order.
   Each side counts, as it is written, its entries with ``y_end`` more than one, two and three lines past its own line, so the number of carried entries is known once the side read in period *n* has its last entry, from cycle 3 of the period, and admitted records take the indices after it while the carry walk still runs.
   The carry walk reads on every other cycle and leaves the others to the deposit walk, so it takes two cycles an entry.
   Admission reads two records of the store on every cycle, records *p* and *p + 1* of the band.
   A skipped record needs no further work, and once the new side holds 256 entries a record to be written is dropped at the read in the same way.
   Any other record to be written goes to the admission stage, which takes one record a cycle, and waits in at most five places (a queue of three ahead of the admission stage, the stage and one held place) until the number of carried entries is known and the side's port has no carried write, which comes at most every other cycle. Records already waiting when the side fills are dropped as they reach the head.
   A read is issued only while the two reads in flight cannot overfill those places, so skipped and dropped records pass at two a cycle and written ones at the rate of the table port.
   With *S* records skipped or dropped, *W* written and *C* carried, admission therefore takes about *S* / 2 + *W* + min(*W*, *C*) cycles, because a written record takes one port cycle and at most one carried write goes ahead of it, plus about 12 cycles of pipeline and band changes.
   The records due in a period are those of line *a(n + 1)* and of the lines that a negative y step skips, and those that have already ended are skipped there.
   From one band they are at most 512 records. With *W* + *C* <= 256 admission then takes at most about 460 cycles (*W* = *C* = 128), with a table overrun as well, so a table of 256 entries is still carried and turned over within the 512 cycles.
   The skipped lines cross a band boundary when ``Y`` mod 64 is 1 before a step of -1, or 1 or 2 before a step of -2, and the records of both bands are then due in period *n0 - 1*, up to 1,024. The walk ahead below reads them in advance.
   Admission stops at the first record in store order with ``y_start > a(n + 1)`` and goes on from it in a later period.
   It moves from band *b*'s store side to band *b + 1*'s once every record of band *b* has been admitted or skipped and *a(n + 1)* has reached 64(b + 1); it waits there until band *b + 1* is loaded.
   At the start of a label both table sides are empty.

Walk ahead of a negative y step
   For a step *d* < 0 at the boundary *n0* (not the label's end), the store time that admission leaves in periods *n0 - 3* and *n0 - 2* is used to read, in advance, the records that period *n0 - 1* will read.
   A walk takes the records of one store side in store order with ``y_start <= a(n0)``, where a(n0) = a(n0 - 1) + 1 - d. A record with ``y_end <= a(n0)`` is taken out, since period *n0 - 1* would skip it. Every other record is kept, unchanged, and moved up over those taken out, so that the kept records stay in store order from where the walk began.
   A record is moved only once one has been taken out before it, and a move takes one cycle in which no read is issued, so a walk over *R* records that moves *M* of them takes at most *R* / 2 + *M* cycles.
   Behind the last kept record the walk writes a gap marker, a store word with ``y_start`` 4,095, ``y_end`` 0 and, in bits 9:0, the position where the walk stopped. No band can hold such a record, because it is a terminator.
   Two walks are made, at most one at a time:

   - The head of the next band, band *c* with a(n0 - 1) < 64c <= a(n0), from its first record, once it is loaded. Admission enters it only in period *n0 - 1*, so this walk starts in period *n0 - 3* and, if ``period_start`` stops it, goes on in period *n0 - 2*.
   - The rest of the current band, from where admission of period *n0 - 2* stopped, in period *n0 - 2* after the first walk.

   A walk stops at ``period_start``, at the first record with ``y_start > a(n0)`` (a host error that stops admission stops it too), or at the band's end. It starts only once admission is done and every admitted record is in the table, and it never delays ``period_start``; admission of the next period waits for its last moves, at most four cycles.
   In period *n0 - 1*, admission reads the kept records, meets the marker, and goes on from the position that it holds. Every record is therefore decided there as before: it is written with ``x`` from its own ``y_start``, dropped at a full side or skipped, and the side's release, ``invalid_until`` and every overrun are unchanged. A later period with a larger *a(n + 1)* would decide the kept records in the same way.
   The walk relies on ``next_y_step`` being steady from period *n0 - 3* to the boundary. The fit that sets it is ready before period *n0 - 3* (see Tracker, Fit), and the next fit that changes one of its two values, that of band *k + 1* for *n0* = 64k, cannot start before camera line 64(k + 1) + 44. The RTL also asserts it in simulation.

   Period *n0 - 1* then ends within 512 cycles for every input without a table overrun, with the camera and the display list at full rate:

   - Admission of periods *n0 - 3* and *n0 - 2* takes at most *A* / 2 + 204 cycles each for *A* records read (*W* = *C* = 128), which leaves the walks at least 1,022 - (*A'* + *A*) / 2 - 408 - 20 cycles, with about 10 cycles a period for starting and closing them.
   - The records due in period *n0 - 1* are at most 1,024 - *A'* - *A*, the rest of the current band and the next band's 512. Of them *W* <= 256 - *C* are kept, so walking them all takes at most (1,024 - *A'* - *A*) / 2 + *W* cycles, and at most *W* - 82 cycles of walking are left over.
   - The current band's rest can only be walked in period *n0 - 2*, and it can be left *W* - 41 cycles short. With the longest admission in periods *n0 - 3* and *n0 - 2* it then holds at most 384 - *W* ended records, so at most about 115 of those cycles fall on ended records.
   - An ended record that no walk reached costs period *n0 - 1* no more than its walk would have, and the kept ones cost what they did before, so that period takes at most *L* + *W* + min(*W*, *C*) + 22 cycles with *L* <= max(*W* - 82, 115). That is about 452 cycles for *W* = 256 and *C* = 0, and about 393 for *W* = *C* = 128.

   Where records are dropped into a full side, the walk keeps them, since they have not ended, and period *n0 - 1* can still take up to about 720 cycles (128 entries carried, 128 written and 768 dropped). That is a table overrun, and its periods are marked invalid.

Deposit walk
   Reads every entry in index order and issues its deposits (next section) into the 256 deposit slots of the period.
   Each entry takes ``max(1, deposits)`` slots, in index order, and its deposits in increasing word order.
   Deposits that fall beyond slot 256 are dropped.
   A period whose entries take more than 256 slots is a deposit overrun.
   Because every entry takes at least one slot, the walk stops reading where its entries in flight fill the free slots, so an overrun ends its reads within the period.
   Once the entry that takes the walk's last slot is placed, every later entry of the walk leaves the walk's pipeline at once, so that the next walk's first entry is ready for the first slot of its window.
   The slot window opens in cycle 12 of the period and gives a slot on every other cycle, so slot *s* issues in cycle 12 + 2s at the earliest and the window closes in cycle 522.
   Deposit reads take the cycles that the carry walk and the writes to that side leave, from cycle 4 of the period, and keep seven entries ahead of the slots, so 256 one-slot entries meet the window.
   An entry whose own window has closed, or a later one opened, is dropped at once, and that is also a deposit overrun.

Deposit arithmetic
~~~~~~~~~~~~~~~~~~

With the x offset ``X`` (signed, in 1/4 pixel) and the horizontal scale ``S`` (unsigned, 1.0 = 32,768) in force for the period, an entry with ``x`` and ``slope`` is placed on the line as

.. code-block:: text

   xt = 2^20 + (((x - 2^20) * S) >>> 15) + X * 256        (1/1,024 pixel)
   st = (slope * S) >>> 15

so that the scale acts about the line centre, x = 1,024.
The edge's area is taken on 16 sub-rows of the line:

.. code-block:: text

   for j in 0 .. 15:
       xj = xt + ((st * (2j + 1)) >>> 5)
       kj = xj >>> 10                 pixel
       fj = (xj >>> 6) & 15           sixteenths of a pixel
       pixel kj     += w * (16 - fj)
       pixel kj + 1 += w * fj

where *w* is +1 or -1.
Each edge therefore adds exactly ``256 w`` over the line, and the sweep's running sum turns it into cover.
The area is taken to a sixteenth of a pixel across, by truncation, and to a sixteenth of a line down; against the exact area of a straight edge the worst error is 16 levels of 256 (a vertical edge at x = 5.3 gives pixel 5 a coverage of 192, where the exact area gives 179).
``xt`` and ``st`` are computed without overflow (28 and 21 bits hold every case).

Contributions are clamped to the line: one to a pixel below 0 goes to pixel 0, one to a pixel above 2,047 is dropped.

The deposits of an entry cover its pixels in pairs of words.
With ``lo = clamp(min(k0, k15), 0, 2047)`` and ``hi = clamp(max(k0, k15) + 1, 0, 2047)``, an entry with ``min(k0, k15) > 2047`` makes no deposit; otherwise it makes ``((hi >> 2) - (lo >> 2)) / 2 + 1`` deposits (integer division), deposit *q* covering words ``(lo >> 2) + 2q`` and ``(lo >> 2) + 2q + 1``.
Each deposit adds the clamped contributions that fall in its eight pixels, 16-bit wrapping, and nothing else; a word beyond 511 receives nothing and is never written.
A steep edge costs one deposit; a shallow one costs one for each further eight pixels that it crosses.

Accumulation buffer
-------------------

Pixels are held as 16-bit signed sums, four to a 64-bit word (pixel *4w + i* in bits *16i + 15 : 16i*).
The buffer has two sides, one deposited while the other is swept, and each side has two banks: even words in bank 0, odd words in bank 1, at address *w >> 1*.
A deposit therefore reads and writes one word in each bank.

- Deposits read on even cycles of the slot schedule and write three cycles later, on odd cycles, so the single-port banks serve 256 deposits in a 512-cycle period.
- A deposit to a word that the previous deposit also wrote takes that word's base value from a forwarding path, not from the macro. The address compare and the four 16-bit adds complete in one cycle.
- Sides swap exactly every 512 cycles of the slot schedule. The one deposit write still in flight at a swap is not written to the macro; it is handed to the sweep, which adds it when it reads that word.
- Sums wrap at 16 bits.

After a core reset all four banks are cleared in 256 cycles.

Coverage sweep
--------------

The sweep reads both banks of the swept side in one cycle (pixels 8k to 8k + 7) and writes zero to both in the next, so it ends on cycle 511 and the side is clean for the next period's first deposit.
It keeps a 16-bit wrapping running sum ``s`` over the line, starting at 0, and outputs ``min(|s|, 255)`` for every pixel, ``|s|`` taken on the signed 16-bit value (``|-32,768|`` is 32,768).
This is the nonzero winding rule with full cover at 256.

Blur
----

A 5 x 5 binomial filter (1 4 6 4 1 in each direction, weight 256) models the camera optics.
Reference line *q* is the blur of the coverage lines of periods *q - 2* to *q + 2*:

.. code-block:: text

   v[p]   = c[q-2][p] + 4 c[q-1][p] + 6 c[q][p] + 4 c[q+1][p] + c[q+2][p]
   h[p]   = v[p-2] + 4 v[p-1] + 6 v[p] + 4 v[p+1] + v[p+2]
   ref[p] = (h[p] + 128) >> 8

with ``v`` of pixels below 0 taken as ``v[0]`` and of pixels above 2,047 as ``v[2047]``.
The output lies in 0 to 255.
Five 512x32 line buffers hold coverage lines: the sweep fills one while the other four are read, and the sweep's own output is the fifth input.

Comparator and tile records
---------------------------

Camera words carry pixel *4k + i* of word *k* in bits *8i + 7 : 8i*.
The two 512x32 alignment buffers hold two camera lines, with even words of both lines in one macro and odd words in the other, so that a camera write and a comparator read fall in different macros in most cycles.
A write that would meet a read is held in a two-word skid register and written in the next free cycle.

A pixel is flagged when ``|ref - cam| > PIXEL_THRESHOLD``.
Flags are counted per tile (0 to 256).
When the last line of a tile row (camera line ``16t + 15``) has passed a tile, the tile's count is compared with ``TILE_THRESHOLD`` and cleared; at or above it, a record is written to the defect FIFO.

.. list-table:: Defect record
   :header-rows: 1

   * - bits
     - field
   * - 31
     - invalid: the tile row's reference rests on an overrun
   * - 30:24
     - zero
   * - 23:16
     - tile row *t* (camera lines 16t to 16t + 15)
   * - 15:9
     - tile column (pixels 16 x col to 16 x col + 15)
   * - 8:0
     - flagged pixels in the tile

Records leave in order of tile row, then column.

Defect FIFO
-----------

The FIFO keeps 260 records, 256 in the SRAM queue and four past it.
A write is never refused: a record that finds the FIFO full is dropped and counted in ``FIFO_OVERFLOW``.
``defect_ready`` goes straight to the load enable of the output buffer, without a register, so that ``defect_valid`` and ``defect_data`` for the next cycle follow the ready of this one.

Overruns
--------

Every overrun marks the affected periods invalid and counts events in ``OVERRUN.COUNT``: one for each band with dropped records, one for each dropped table record, and one for each period with a deposit overrun.

.. list-table::
   :header-rows: 1

   * - overrun
     - cause
     - periods marked invalid
   * - edge
     - a band's 513th and later records
     - from the first period with *a(n) >= 64b* while *a(n)* is below the largest ``y_end`` of the dropped records
   * - table
     - a record admitted into a full table side
     - from period *n + 1* while *a(n)* is below the record's ``y_end``
   * - deposit
     - a period's 257th and later deposit slots
     - period *n*

Dropped edges are still stepped, carried and counted where they are in the table; only the dropped records and deposits are lost.
Every overrun drops work, except a deposit overrun whose entries past slot 256 make no deposit: they drop nothing, but their period is still marked.
Tile row *t* is invalid when any of the periods ``16t - 2`` to ``16t + 17`` is; its records carry the invalid bit.
Camera band *k* is invalid when any of its tile rows is; it is left out of the tracker fit, and its number is reported in ``OVERRUN.BAND``.

Tracker
-------

Decimation
   Camera lines *4m* to *4m + 3* of the comparator's stream give reference row *m* and scan row *m*: 512 decimated pixels, each the mean of a square of 4 x 4 pixels, packed eight to a 64-bit word (pixel *8w + i* in bits *8i + 7 : 8i*).
   Line *4m + t* takes the mean of four pixels, ``q = (p[4x] + p[4x+1] + p[4x+2] + p[4x+3] + 2) >> 2``, and adds ``(q + t) >> 2`` to the pixel, so four lines of one mean give that mean and a row never exceeds 255.
   Line *4m* writes its terms, and each later line reads the word back, adds its own and writes the sum, in cycles that the search leaves free.
   The words wait in a queue of four for the reference and of one for the scan, with one word in flight at a time, and row *m* counts as written when line *4m + 3* has written its last word.
   Four 512x64 macros hold the last 32 reference rows and two hold the last 16 scan rows, as circular buffers.
   The square mean filters the rows as the line's four pixels filter the columns. Over a row the sum of the four lines of any edge is the same wherever the edge falls among them, so the SAD of an isolated edge grows in proportion to its offset in lines as in pixels.

Blocks
   Camera band *k* holds scan rows 16k to 16k + 15, and 32 blocks of 64 x 4 decimated pixels: columns *j* = 0 to 7 (pixels 64j to 64j + 63), block rows *i* = 0 to 3 (rows 16k + 4i to 16k + 4i + 3).

Search
   Each block is searched over 561 positions, ``dh`` from -16 to 16 and ``dv`` from -8 to 8, with position index ``p = (dv + 8) x 33 + (dh + 16)``:

   .. code-block:: text

      SAD(dv, dh) = sum over r in 0..3, x in 0..63 of
                    | scan[16k+4i+r][64j+x] - ref[16k+4i+r+dv][64j+x+dh] |

   A reference pixel with a column outside 0 to 511, or a row below 0 or beyond the last row of the label, reads as 0.
   The best position has the least SAD; a tie goes to the least ``|dh| + |dv|``, then to the least ``p``.
   A lane takes eight absolute differences a cycle, so one position of one block costs 32 lane-cycles.
   Positions are handed to the ``LANES`` lanes in increasing ``p``, ``LANES`` at a time, so a pass spans at most three values of ``dv`` and the array reads three reference rows a cycle.
   A block takes ``ceil(561 / LANES)`` passes of 32 cycles.

Schedule
   Block row *i* of band *k* starts when reference row ``16k + 4i + 11`` has been written (camera line ``64k + 16i + 47`` compared, or the label's last line) and block row *i - 1* is done.
   Scan row ``16k + 4i + 16`` overwrites row ``16k + 4i`` from camera line ``64k + 16i + 64``, block *j*'s words 64*j* cycles into that line. Every pass visits the eight blocks in turn, so block *j* reads its scan words for the last time 32(*j* + 1) cycles into the last pass, and each block row must be searched within 16 periods and 224 cycles (8,416 cycles) of its start.
   With ``LANES >= 18`` every band is searched.
   Below 18 only even bands are searched, and the scan rows of each odd band are not written.
   A band's search takes ``32 x ceil(561 / LANES) x 32`` cycles: 12,288 at 48 lanes.

Validity
   A block is valid when all of these hold:

   - its texture, the sum over its four rows of ``|s[x] - s[x-1]|`` for x = 1 to 63 within the block, is at least ``TEXTURE_THRESHOLD``;
   - the sum of its 561 SADs less 561 times the best SAD is at least 561 x ``SAD_MARGIN``;
   - its best position has ``|dh| < 16`` and ``|dv| < 8``.

   The texture is compared with ``TEXTURE_THRESHOLD`` once, at the end of the block's first pass, and that one result serves both this check and the fine fit's sums.

Fit
   With *N* valid blocks of an included band, ``div(a, b) = floor((2a + b) / (2b))`` for *b* > 0, and ``u = 64j - 224`` for each valid block's column, the step fit reads the best positions:

   .. code-block:: text

      dX = div(-16 * sum(dh), N)                                        1/4 pixel
      dY = div(-4 * sum(dv), N)                                         lines
      Sxy = N * sum(u * dh) - sum(u) * sum(dh)
      Sxx = N * sum(u * u) - sum(u) ^ 2
      dS = -div(32768 * Sxy, Sxx)

   A best position moves in whole decimated pixels and rows, so the step fit cannot see a residual of one line or one pixel.
   The fine fit reads that residual from the SADs around (0, 0), and replaces the step fit's ``dX`` and ``dY`` where its gates hold.
   ``C``, ``L`` and ``R`` are the SADs at (dv, dh) = (0, 0), (0, -1) and (0, 1), each summed over the blocks of block rows 1 and 2 whose texture is at least ``TEXTURE_THRESHOLD``.
   ``A'`` and ``CA`` are the same sums at (-1, 0) and (0, 0) over scan rows 1 to 3 only, and ``B'`` and ``CB`` at (1, 0) and (0, 0) over scan rows 0 to 2 only:

   .. code-block:: text

      EA = A' - CA, EB = B' - CB, E = EA when A' > B', otherwise E = EB
      when every textured block of rows 1 and 2 is valid, every valid block has |dh| <= 1,
      |sum(dv)| < N or 16 * max(EA, EB) < 3 * (max(L, R) - C), and max(L, R) > C:
         dX = clamp(div(8 * (R - L), max(L, R) - C), -16, 16)           1/4 pixel
      when, in addition, |sum(dv)| < N, E > 0,
      and |dX| <= 1 or 16 * max(EA, EB) >= 3 * (max(L, R) - C):
         dY = div(2 * (B' - A'), E)                                      lines
      dX = 0 when the fine dX has |8 * (R - L)| < max(L, R) - C and |dY| >= 2
      dS = 0 when dY is not 0, or the fine dX has |dX| > 4

   ``dX``, ``dY`` and ``dS`` are then clamped to ``MAX_X_STEP``, 2 and ``MAX_SCALE_STEP``.
   The SAD of a match rises about linearly on both sides, so the steeper side's rise over one step gives the slope, and this equiangular fit reads the residual up to one step from (0, 0). Beyond that it reads nothing, hence the clamp to one step (16).
   Over all four scan rows the SAD at (-1, 0) pairs reference rows -1 to 2 with the scan and that at (1, 0) rows 1 to 4, so at a perfect match their difference is the artwork's vertical difference across the block's top edge less that across its bottom edge, which reads up to half a row where the two differ.
   ``A'`` and ``B'`` pair the same three row pairs, so they are equal at a perfect match on any artwork, and camera noise adds the same floor to both.
   The higher of the two is compared with the centre SAD over its own three scan rows, ``EA`` or ``EB``.
   Each row is the mean of four lines, so the SAD of an isolated edge rises in proportion to the residual in lines, and ``2(B' - A') / E`` reads a residual of one or two lines as that many lines wherever the edges fall among the lines of a row. Edges closer together than the reach of one step, about eight lines after the blur, bend the SAD and read a residual short or long (see the design review, Fit rule).
   The horizontal sums leave out one pixel pair in 64, which moves ``dX`` by well under a quarter pixel, so ``L`` and ``R`` are not trimmed.
   The gates exist for these reasons:

   - The sums are taken as the SADs arrive, before validity is known, so they are used only when every block in them turned out valid.
   - A block beyond one step in x shows an offset or a scale error that the equiangular fit cannot read, and the step fit reads it instead.
   - With the mean ``dv`` a row or more off, the sums compare scan rows with the wrong reference rows, so neither fine value is read. The fine ``dX`` is still read there on artwork where y moves the SAD less than a quarter as much as x, which has little vertical detail. A single block two rows off does not gate the fine ``dY``, because a residual of two lines is half a row and splits the blocks between two rows.
   - The test of how much y moves the SAD against x takes ``EA`` and ``EB`` over three rows against ``max(L, R) - C`` over four, hence 16 against 3 for a quarter.
   - On artwork where y moves the SAD less than a quarter as much as x, the vertical detail comes from slanted edges, and an X residual moves them up or down by more than the Y residual. There ``dY`` comes from the step fit until ``dX`` reads within a quarter pixel. Elsewhere the two are read in the same band.
   - Half a decimated row of Y residual moves slanted edges sideways by up to about a quarter pixel, so a fine ``dX`` that reads under a quarter pixel before rounding is not applied while ``dY`` reads two lines.
   - A Y residual moves slanted edges sideways, and an X residual over a pixel moves blocks a step by their own detail rather than by their column. The step fit reads either as scale, so ``dS`` waits for both.

   Block rows 1 and 2 are used because within one row of (0, 0) they read only reference rows rendered with the band's own values. Block rows 0 and 3 reach rows 16k and 16k + 16, whose blur spans a band boundary and its y step.
   The sums of band *k* are cleared when block row 1 of band *k + 1* starts, which is at least one block row's search after the fit of band *k* has started, so they need no copy.
   Positions 247, 280 and 313, (-1, 0), (0, 0) and (1, 0), always fall in lanes 247, 280 and 313 mod ``LANES``. The lanes of (-1, 0) and (1, 0) each keep a second sum that leaves out the cycles of the excluded scan row, and the lane of (0, 0) keeps the sums of scan rows 0 and 3 alone. The reduction takes each in the cycle after the last cycle of that position's pass, before the next pass clears it.
   It adds row 0 to ``A'`` and row 3 to ``B'``, so that ``A' - CA`` is the first sum less ``C`` and ``B' - CB`` the second less ``C``, and it keeps ``B' - A'`` as a third sum.

   The sums ``C``, ``L`` and ``R`` are 20 bits (at most 16 x 65,280 = 1,044,480), and ``A'``, ``B'``, ``CA`` and ``CB`` also 20 bits (at most 16 x 48,960 = 783,360, 16 bits a block). A single row at (0, 0) is 14 bits a block (at most 16,320), and ``A' + C - CA`` and ``B' + C - CB`` are 20 bits. ``R - L`` and ``B' - A'`` are 21 bits signed, ``8(R - L)`` 24 bits, ``2(B' - A')`` 22 bits, ``E`` 20 bits, ``16 max(EA, EB)`` 24 bits and ``3(max(L, R) - C)`` 22 bits, and the divider takes a 32-bit numerator and a 20-bit denominator.
   The scale comes from the step fit alone, so ``S`` settles once no block is moved a whole step by the scale error, within about 73/32,768 of the print (half a decimated pixel at 224 decimated pixels from the centre), and the even and odd chains can settle on different values within that.

   ``dX`` and ``dY`` apply when *N* >= ``MIN_BLOCKS``; ``dS`` applies when the valid blocks lie in at least two columns and *N* >= ``MIN_BLOCKS``.
   The fit of band *k* is measured against the values with which band *k* was rendered, those applied at period 64k.
   Where a correction applies, ``X(k + 2) = X(k) + dX`` and ``S(k + 2) = S(k) + dS``, and the y step at the boundary is limited to two lines, ``Y(k + 2) = Y(k + 1) + clamp(Y(k) + dY - Y(k + 1), -2, 2)``.
   Even and odd bands form two chains. A band rendered at the print's values reads no correction, with or without camera noise below ``PIXEL_THRESHOLD``, and a band one or two lines or one pixel off reads that residual, so for a constant print offset both chains end on the print's values.
   Where it does not apply, the value of band *k + 1* is kept.
   An invalid band, or a band not searched, keeps all three values of band *k + 1*.
   With ``TRACKER_CONTROL.APPLY`` clear, the fit is reported but the values stay at their initial ones.
   At every lane count from 16 to 56 the fit of band *k* is ready before period ``64(k + 2) - 3``, so it always applies from band *k + 2*.
   ``X`` is held to 14 bits, ``Y`` to 8 bits and ``S`` to 17 bits by saturation.
   With *N* = 0 no correction applies, whatever ``MIN_BLOCKS`` holds.
   A fit counts as made (``FIT`` bit 16, and its count and band) for every searched band that is not invalid, whatever *N* is.
   The fits of the last two bands of a label are reported but never applied.
   The search of the last band ends up to 38,600 cycles after the label's last period, so ``FIT`` and ``SEARCH_CYCLES`` are final only then; a start command, or a self-test command that is taken, before that ends the search, and its fit is not reported.

A label starts with ``X = INITIAL_X_OFFSET``, ``S = INITIAL_SCALE`` and ``Y = 0``.

Register ring
-------------

The ring domain holds the register file and serves the serial frame protocol of the interface specification.
Configuration writes reach the core through a toggle handshake with a held address and data word, in order.
The core publishes its status words to the ring through a second handshake that repeats continuously, so a status read is at most a few microseconds old.

Memory self-test
----------------

``CONTROL.MBIST`` starts March C- on all 22 macros through their BIST ports, only while no label is running and the defect FIFO holds no record:

.. code-block:: text

   up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

with solid backgrounds of all zeros and all ones.
The macros run in three groups, one after the other, to hold the test's power under the functional peak: the tracker and alignment macros (8), the edge store, active edge table and accumulation macros (8), and the blur and FIFO macros (6).
Each macro's clock gate is closed for two cycles around every change of ``A_BIST_EN``, so the macro never sees a clipped clock.
A read is compared inside the macro's wrapper two cycles later, and a mismatch sets that macro's bit in ``MBIST_FAIL``.
The whole test takes about 16,000 cycles, and leaves ``STATUS.MBIST_DONE`` set and ``STATUS.MBIST_PASS`` set when no bit failed.
The SRAM contents are undefined after the test.

Macros
------

.. list-table::
   :header-rows: 1

   * - index
     - instance
     - macro
   * - 0, 1
     - ``u_edge_store.u_side0``, ``u_side1``
     - 512x64
   * - 2, 3
     - ``u_edge_stepper.u_table0``, ``u_table1``
     - 256x64
   * - 4 to 7
     - ``u_accumulation_buffer.u_bank0`` to ``u_bank3`` (side 0 banks 0 and 1, then side 1)
     - 256x64
   * - 8 to 12
     - ``u_blur.u_line0`` to ``u_line4``
     - 512x32
   * - 13, 14
     - ``u_alignment_buffer.u_line0``, ``u_line1``
     - 512x32
   * - 15
     - ``u_defect_fifo.u_queue``
     - 256x32
   * - 16 to 19
     - ``u_tracker.u_reference0`` to ``u_reference3``
     - 512x64
   * - 20, 21
     - ``u_tracker.u_scan0``, ``u_scan1``
     - 512x64

Every macro sits in a wrapper that ties ``A_DLY`` high, gates its clock, registers its read data at the pins (a read returns data two cycles after its address) and compares self-test reads.
``A_CLK`` and ``A_BIST_CLK`` share the gated clock.

Physical plan
-------------

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (mm2)
   * - 512x64
     - 784.48 x 191.34
     - 8
     - 1.201
   * - 256x64
     - 784.48 x 118.78
     - 6
     - 0.559
   * - 512x32
     - 416.64 x 191.34
     - 7
     - 0.558
   * - 256x32
     - 416.64 x 118.78
     - 1
     - 0.049
   * - all
     -
     - 22
     - 2.367

The outline is a 1.4:1 rectangle, long side east-west, under 7 mm2 including the keep-out.
Utilization is the placed standard-cell area (logic, buffers and clock tree, without filler or decap) over the core area less the macros and the keep-out; the target is 62%, and the outline is set from it at RTL freeze.
The first outline was 3,130 x 2,236 um (6.999 mm2), at which the routed layout reached 58.3%. It was later held to 6.9 mm2 (3,108 x 2,220 um), where the cells of release 1.6 reached 63.31% (run record release-1.6), so the layout is back at 3,130 x 2,236 um (6.999 mm2, 1.3998:1), the largest 1.4:1 outline under 7 mm2, where the cells of release 1.7 take 62.03% and those of release 1.8 62.60% (run records release-1.7 and release-1.8).
The supply grid there crosses the SRAMs with 3 um Metal5 straps, because 6 um straps on the edge SRAMs made the lane array's nets detour.
The fuse keep-out is a square of 8% of the outline at the north-east corner, 748.26 um on a side (0.560 mm2) with its south-west corner on a 10 nm grid, and blocks placement and every layer through TopMetal1.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - tracker
     - south, anchored to the east edge
     - three 512x64 macros on the south edge (mirrored, pins north), three at the region's top (pins south), the lane array between them
   * - camera
     - south-west corner
     - camera port on the south edge, alignment buffers, decimation
   * - blur and compare
     - west side above the camera region
     - blur line buffers in a column with pin channels, blur datapath, comparator, tile counters
   * - rendering
     - north band, west of the keep-out
     - a column of the edge store and active edge table macros, each pair facing one channel (the upper R0, pins south, the lower MX, pins north) and the pairs back to back, so that admission reads both store macros and the walks both table macros within one channel; east of it the accumulation macros in a column of four, pins south, logic below each; display port on the west edge near the north
   * - records
     - east, under the keep-out
     - defect FIFO and the defect port on the east edge below the keep-out
   * - ring
     - north-west
     - register ring and self-test controller; ring and test pins on the north edge

Macros are placed R0 or MX only, pins facing their logic, with pin channels at least 60 um deep, at least 10 um between neighbours, 10 um from the keep-out and 30 um from the die edge.
They block Metal1 to Metal4, so only Metal5 crosses them, and signal routing stops at Metal5.

Clocking
~~~~~~~~

Each clock has its own tree, with insertion delay at most 3.0 ns and skew at most 0.6 ns over every sink (registers and macro clock pins) at every corner.
Clock nets from the root through the last buffer level before the leaves are routed at twice minimum width and spacing.
The macros put read data out 6.42 to 6.56 ns (512 deep) and 5.15 to 5.29 ns (256 deep) after their clock at the slow corner.
Against 7.8125 ns less 0.23 ns of uncertainty and 5% derate, a 512-deep read into a flip-flop at the pins keeps about 0.3 ns, so each macro's clock is scheduled 0.2 to 0.35 ns ahead of the register tree, which also pays most of the 1.05 ns input hold of ``A_DIN`` at the slow corner.

Power grid
~~~~~~~~~~

Metal1 follow-pin rails, TopMetal1 straps north-south and Metal5 straps east-west, with Metal5 also crossing every macro to reach its Metal4 supply pins.
Each rail enters through exactly five TopMetal2 taps: on the south edge at 1/6, 1/2 and 5/6 of the width and on the north edge at 1/4 and 1/2.
Static IR drop must stay within 2% at 1.25 times peak power, which is 1.6% (19.2 mV at 1.2 V) at peak power, since the drop is linear in the current.
Peak power is taken over a window of about 1,000 cycles inside a block-row search of the densest band, because the tracker searches in bursts long enough for the grid to see them as steady.
Supply current density in every wire and via must stay under 0.35 of the technology LEF's DC limit (half for 15 years at 110 C, then 70%) at 1.25 times that current.

The TopMetal1 straps are 12 um wide, one of each net every 60 um, and each tap lands on the straps of its net that it covers.
A strap that no tap covers draws its current sideways from its neighbours, and it does so near the tap edges, where the covered straps stand at their lowest drop.
That current flows in the east-west Metal5 straps and the Metal1 rails side by side, and each takes a share in proportion to its conductance, so the rails stay within their limit only where the Metal5 straps are much wider than the rails.
The taps therefore leave no strap without one at the south edge:

- Each net has a TopMetal2 row of its own along each edge, and a position's two taps lie side by side, one in each row, over the same stretch of the edge.
- The pairs run from their positions to the core edge, to 10 um short of the keep-out, or to a 10 um space before the next pair, placed between the two TopMetal1 straps nearest the midpoint of the two positions (Supply taps in the integration notes).
- Every strap then lands on a tap of its net at the south edge, and every strap west of the keep-out also at the north edge.

Beside the taps, the grid has an east-west distribution along the two edges:

- Within 150 um of the south edge, each Metal5 strap sits on a rail of its own net and is 5.6 um wide, which keeps it clear of the other net's rail stacks and joins it to its own rail's stacks; elsewhere the Metal5 straps are 1 um wide, midway between two rails, one of each net every 13 rows.
- The second and third rails from the south edge, which lie under the taps below the first Metal5 strap, carry 3.2 um Metal5 straps between the macros.
- TopMetal1 carries no signals, and a TopMetal1 bus of VSS, about 12 um wide, runs 1 um inside the die edge along each of the two edges, joined to every VSS strap; the VDD straps end 1.64 um short of it. VDD cannot have one, since the VSS straps must reach the bottom VSS rail and VSS's taps.
- The north edge keeps its 1 um Metal5 straps, because Metal5 added there lies across the clock's way in from its pin on that edge.
