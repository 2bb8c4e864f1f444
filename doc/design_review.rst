Design review
=============

The plan was reviewed before design work by working concrete cases through it, and again by a second reading of the plan against the requirements.
Each row gives the failing case, its severity, the fix that the specification now carries, and the bench run or flow run that covers it.
Bench runs are named by their ``+test=`` plusarg (see the testbench notes); the model's schedule is ``model/schedule.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Line r is deposited in period r, swept in r + 1 and leaves the blur in r + 3, while two alignment buffers hold only one camera line, so every line met the wrong camera data.
     - high
     - The renderer leads the camera by three periods, paced from the camera; the alignment buffers absorb only the phase within a line. Edges and offsets are in place three periods before a band's first camera line.
     - ``workload`` (every record against the model, ``camera_ready`` never low once running)
   * - At 256 deposits a line, deposit reads up to cycle 510 put the last write at 513, and the sweep's last clear at 1,026, so a dense line took at least 514 cycles.
     - high
     - Sides swap exactly every 512 cycles; the one write in flight is handed to the sweep; the sweep reads both banks in one cycle and clears both in the next.
     - ``workload`` and ``dense_bank`` (``cycles_per_line`` at most 512, a last deposit on the first word pair)
   * - Offset and scale applied once at table entry missed every continuing edge, and a y offset lost edges at band boundaries.
     - high
     - The table holds artwork coordinates; x offset and scale are applied at every deposit; the y offset is a whole-line shift with the stepping rule of the specification; store sides swap at artwork band boundaries; deposits are clamped to the line.
     - ``drift`` (tall edges across bands while X, Y and S step), ``slopes`` (edges beyond both line ends)
   * - A blank band made every position tie, so first-found ties gave (-16, -8) and pushed the image out of range.
     - high
     - Only valid blocks enter the fit; ties go to the position nearest zero; too few valid blocks keep the previous values; the change per band is clamped; the valid count is reported.
     - ``validity`` (blank band, one textured column, exact ties)
   * - A core reset alone in mid-traffic left the framing, the accumulation buffer and the configuration inconsistent.
     - high
     - After a core reset the banks are cleared, the ring resends the configuration, and both inputs stay not ready until the next start, which the integration notes tie to both sources restarting.
     - ``reset_core``, ``reset_ring``, ``reset_both``
   * - A rigid array with one vertical offset per chain needs 17 passes a block at 48 lanes, not 12.
     - high
     - Positions go to the lanes in raster order; three reference rows run through three window chains; each lane picks its row and tap.
     - ``workload`` (search cycles of each band against 32 x ceil(561 / LANES) x 32)
   * - Peak power taken as the band average understates the tracker's bursts, about 2.9% of drop against 2.0%.
     - high
     - Peak power is measured over a window of about 1,000 cycles inside a block-row search of the densest band.
     - ``workload`` (power window figures); the sign-off power and IR run
   * - Overruns lost edges silently and produced plausible false records.
     - medium
     - Every overrun drops the excess, marks the affected periods invalid, sets the invalid bit of the records, leaves the band out of the fit and reports it.
     - ``overrun`` (513 records in a band, 257 deposit slots in a line)
   * - One two-pixel deposit per edge misrendered every edge flatter than about 1:4.
     - medium
     - Each deposit writes the area of every pixel that the edge crosses, on 16 sub-rows, eight pixels a deposit, with a further deposit per further eight pixels.
     - ``slopes`` (1:8, 1:16 and 1:64 against the model)
   * - Searching every other band did not protect the scan rows at low lane counts.
     - medium
     - Every band is searched from 18 lanes up; below that only even bands are searched and the rows of odd bands are not written.
     - ``model/schedule.py`` at 16, 18 and 48 lanes; the bench at the configured count
   * - An outline set from 62% utilization could be narrower than the tracker's macro rows placed from the west.
     - medium
     - The tracker rows are anchored to the east edge and the west column keeps what is left; if the blur and alignment column no longer fits, the smallest outline is stated.
     - floorplan run and the floorplan check script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A y offset step of +2 at a band boundary skips artwork lines 64 and 65: a stepper that admits only edges starting on the current line never admits them and stalls the display port, and a step of -2 needs lines whose edges have left the table.
     - high
     - The carry walk admits every record that has started by the next line, at its stepped x, and steps by m(n); a negative step renders the same line again instead of going back.
     - ``drift`` (y steps of two lines)
   * - With ``defect_ready`` registered at the pin, the block sees the ready of cycle t only in t + 1, so a record is either taken twice or offered in a way that a consumer raising ready for one cycle never meets.
     - high
     - ``defect_ready`` is exempt from the pin-register rule and drives the load enable of the FIFO's output buffer directly; the short path is timed against the 3.9 ns input budget.
     - ``backpressure`` (ready dropped at random and every other cycle); sign-off timing of the defect port
   * - 256 active edges overrun the 256 deposit slots as soon as one edge needs two deposits, which a 1:4 edge already does.
     - medium
     - Not fixed: the budget stays 256 deposit slots a line, each entry taking at least one. Such a line is a deposit overrun, marked invalid and reported. A per-bank queue of word updates (four entries, one joining a slot) was specified and built against the model: it renders the 255-plus-one line unless every vertical edge touches the bank in which the 1:4 edge has two words, but it added about 10,100 synthesized cells (9%), more than the outline from 62% utilization under 6.9 mm2 can hold, and a review of its specification found that lines within 256 updates a bank still overrun when their shallow edges come first or last in table order, so the capacity it stated was not one that a line can count on. It was not adopted.
     - ``overrun`` (a line with 257 slots); listed as open
   * - A reset of one domain cleared crossing registers asynchronously while the other domain was sampling them.
     - high
     - Each domain synchronizes the other's reset and applies it as a synchronous clear of its own side; crossing data sits in registers without reset, stable until acknowledged.
     - ``reset_core``, ``reset_ring`` (reset moved through every cycle of a configuration transfer)
   * - A dropped edge leaves its partner's cover uncancelled in later bands that carry no invalid flag.
     - high
     - The invalid marking lasts until the largest end line of the dropped edges has passed; when only deposits are dropped, every edge is still stepped and carried.
     - ``overrun`` (a dropped edge running into band 2)

Carry and deposit walks
-----------------------

The walks were changed so that admission runs beside the carry walk and a deposit overrun no longer holds the walk, and the changed plan was reviewed by working cases cycle by cycle: full tables that turn over, y steps of -2 and +2, late records, table and deposit overruns back to back, and slower cameras.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A table of 256 entries that ends 128 and admits 128 records on one line stretched the period to 2E + D + 9 = 649 cycles, because the carry walk read every other cycle and admission waited for it to end.
     - high
     - Admission runs beside the carry walk. Each side counts its entries by how far ``y_end`` lies past its line, so the number of carried entries is known from cycle 3, and admitted records take the indices after it.
     - ``workload`` (``workload`` and ``turnover``)
   * - With admission reading the store every other cycle while the carry walk ran, and only once the carried count was known, a table that ends 256 entries and admits 256 records took 519 cycles, and one that skips 10 records at a y step of -2 took at least 522.
     - high
     - The store is read every cycle. A record waits in the admission stage and one held place until the side's base is known and no carried write takes the port, and a full side drops it at that point; skipped and dropped records need no write.
     - ``workload`` (``turnover_step``: 256 ended and 256 admitted on one line, and a y step of -2 with none carried and 10 skipped); ``overrun`` (``table_drop``: 256 records dropped into a full table)
   * - A line of 32 eight-deposit edges followed by 8 or more others stretched its period to 524 cycles: entries past slot 256 waited behind the one that filled slot 256 until the window ended.
     - high
     - The walk stops reading where its entries in flight fill the free slots, since each takes at least one slot, and a period whose entries take more than 256 slots is a deposit overrun.
     - ``overrun`` (``overrun_tail``)
   * - Overrun lines back to back dropped in-budget deposits of the next line and then hung the walk: the next window opened while the last walk's entries past slot 256 still passed, and an entry loaded in the cycle that opened its window was neither issued nor late.
     - high
     - Once the entry that takes a walk's last slot is placed, the walk's later entries leave every stage at once, so the next walk's first entry meets the first slot. An entry is late once its own window has closed or a later one opened, and the previous walk's overrun flag takes nothing once reported.
     - ``overrun`` (``overrun_lines``, ``overrun_shallow``)
   * - A deposit overrun whose entries past slot 256 make no deposit drops nothing, against "every overrun drops work".
     - low
     - The Overruns section states the exception; the period is still marked, at no cost but its fit.
     - model check
   * - Admission took records for artwork lines past the label, so a late record of the last band counted a table overrun that the model does not count.
     - medium
     - Admission stops where ``a(n + 1)`` leaves the label.
     - ``dense_bank`` (a late record at line 130 past the label, under a full table)
   * - The plan did not state that a late drop is a deposit overrun, the slot window's budget (slot *s* in cycle 12 + 2s, the window closing in cycle 522), how many deposit reads may fall in the next period, or that a store side is released after admission, not the carry walk, reaches its last record.
     - low
     - The Line timing, Display list and Deposit walk sections state them.
     - documentation
   * - A y step of -2 over lines that start many records made every record of the skipped lines due in one period. Admission read one record a cycle, so with 512 records of band 2 at lines 128 to 130, most of them one line long, period 127 lasted 522 cycles, and 537 and 546 cycles with half the table carried, and ``camera_ready`` fell.
     - high
     - Each store side is interleaved over both macros, so a read returns two records and skipped records pass at two a cycle. Records to be written wait in a queue of three ahead of the admission stage and keep its rate, and reads stop while the queue could overfill. Admission holds the store while it reads, and ``display_ready`` is low in those cycles.
     - ``workload`` (``step_skip_3``, ``step_skip_72``, ``step_skip_120``, ``step_skip_480`` and ``step_skip_boundary`` under the full-rate checks), and stimulus outside the bench: 98 of 512 records written, 110 of 440, 72 and 120 with 128 entries carried, and 256 written in pairs between skipped pairs, every period 512 cycles.
   * - ``display_ready`` now falls in the middle of a band while admission reads the store, which a display list source that cannot hold a word would not expect.
     - low
     - The interface and integration notes state it, with the longest hold (about 460 cycles) and the total a band. A band is still loaded long before it is needed. Ready is registered at the pins and follows admission's state a cycle ahead, so that it hangs on no long path: the first layout with ready taken from admission's next state pulled admission and the display port to the die's west edge.
     - every bench run (the display list offers a word every cycle and every record matches the model)
   * - With the interleaved store, records to be dropped into a full table side still passed the admission stage one a cycle. 512 records on line 80 that run on, with 128 entries carried, wrote 128 and dropped 384, and period 79 lasted 645 cycles with ``display_ready`` low for 640. With none carried it lasted 518 cycles, and at a y step of -2 with 128 carried and 256 of 512 records running on, 520.
     - high
     - Once the new side holds 256 entries, records to be written are dropped at the read, two a cycle like skipped ones. The larger ``y_end`` of a cycle's drops sets the invalid lines, and a cycle can count up to six overrun events. The three cases keep 512-cycle periods, with holds of 452, 388 and 450 cycles.
     - Stimulus outside the bench under the full-rate checks (the three cases, admitted and written records in the model's order and the dropped ones the model's); ``overrun`` (``table_drop``)
   * - The longest store hold was given as 256 cycles of reads and two cycles a written record, about 520 cycles, which does not add up (256 + 2 x 256 is 768). Holds of 448 cycles were measured without a table overrun and 640 with one.
     - low
     - The Carry walk section derives the admission time from the port rate, *S* / 2 + *W* + min(*W*, *C*) plus about 12 cycles, and the Display list and edge store section states the hold from it once, at most about 460 cycles (452 the longest measured).
     - documentation
   * - When the skipped lines of a negative y step cross an artwork band boundary (``Y`` mod 64 of 1 before a step of -1, or 1 or 2 before a step of -2), both bands' records can be due, up to 1,024 reads. With 512 records in each band and 100 of them written, period 191 lasted 1,039 cycles. At a step of -1 from ``Y`` 1, 512 skipped records of line 127 and 256 written at line 128 take 525 cycles.
     - medium
     - Not fixed: reads at two a cycle bound that period at *S* / 2 + *W* + min(*W*, *C*) plus about 12 cycles, at most about 720 (716 measured with 128 entries carried, 128 records written and 896 skipped), and ``camera_ready`` falls for up to about 210 cycles. Artwork with at most 256 edges on every line still gives 525 cycles. Reading more records a cycle would need more store macros than the block has. Listed as open.
     - Stimulus outside the bench (these cases); listed as open
   * - The straddling y step of the row above. With 128 entries carried, band 2 holding 512 one-line records of line 191 and band 3 384 one-line records of line 192 and 128 that run on, Y 1 in band 2 and a step of -2 at period 192, period 191 read 1,024 records and camera line 191 took 591 cycles, with ``camera_ready`` low for 79. Admission of period *n0 - 1* could not read more than two records a cycle, and the store has no spare macro.
     - high
     - The step is final from period *n0 - 3*, so the store time left in periods *n0 - 3* and *n0 - 2* walks the records of the skipped lines ahead: the next band's head from period *n0 - 3*, the current band's rest after admission of period *n0 - 2*. Ended records are taken out, the others are moved up in store order behind a gap marker that admission of period *n0 - 1* jumps over, and admission decides every record there as before. Period *n0 - 1* is bounded at about 452 cycles without a table overrun (specification, Carry walk). The case gives 512 cycles with the records that run on first, last and spread among the one-line ones (589 to 591 before). The walks hold the store for up to about 1,500 cycles at a time before such a step, and the interface and integration notes say so. Synthesis grows by 14,015 um2, more than the 4,000 um2 aimed for.
     - ``workload`` (the ``step_straddle`` cases under the full-rate checks)

Fit rule
--------

The fit rule was reviewed by working cases through the model: constant print offsets of 0 to 4 lines up and down and 0 to 2 pixels to either side on four artworks of eight bands (180 labels: random texture, the drift artwork, the workload's bars and the constant-offset artwork), and the cases of each row below.
"Texture" is random shapes of 10 to 12 bands, "bars" the workload's 128 full-height bars leaning up to 0.2 pixel a line.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A print at a constant offset made the offsets alternate band by band (``Y_OFFSET`` 0, 0, -2, -2, -3, -2, -3, -2 for a print 2 lines up). The step fit reads only whole decimated pixels and rows, block rows 0 and 3 read rows rendered with the neighbouring bands' values, and the even and odd chains settled on different values. In 153 of the 180 labels ``X`` or ``Y`` was still off in band 7.
     - high
     - Within one search step ``dX`` and ``dY`` come from an equiangular fit of the SADs at (0, 0) and its four neighbours, summed over the textured blocks of block rows 1 and 2. A band rendered at the print's values reads no correction, so both chains end there. ``X`` and ``Y`` are on the print's values from band 4 in 124 of the 180 labels, from band 6 in 172, and off in band 7 in 6, all prints 3 or 4 lines off: four bars labels and two constant-offset labels with ``X`` or ``Y`` one step off in one chain.
     - ``drift`` (``constant_offset``, bands 4 to 7 at the print's values)
   * - A print 4 lines down with ``X`` already right (``constant_offset_low``) had ``X`` moved to 1 in band 5: band 3, rendered two lines off in ``y``, read a fine ``dX`` of 1, because half a decimated row of y residual moves slanted edges sideways by about a quarter pixel.
     - medium
     - A fine ``dX`` that reads under a quarter pixel before rounding (``|8(R - L)| < max(L, R) - C``) is not applied while ``dY`` reads two lines. It first held every fine ``dX`` of one quarter pixel, which on texture 2 pixels right and 4 lines up kept ``X`` at 6 in band 5 (a reading of 1.43 rounded to 1, where the residual was 2); band 3 of ``constant_offset_low`` reads 0.97.
     - ``drift`` (``constant_offset_low``, bands 4 and 5 at the print's values)
   * - A pure scale error passed the fine fit's gate, which tested only the mean ``dh``. Texture at S = 34,268 (+4.6%), with ``dh`` from +10 to -9 across the line, read SADs ten steps from the match, so ``dS`` was forced to 0 and ``S`` held 32,768 to band 11, 47 pixels off at the line ends.
     - high
     - Fine ``dX`` only when every valid block has ``|dh| <= 1``; otherwise the step fit. Fine ``dY`` needed every valid block within ``|dv| <= 1`` as well, and now needs the mean ``dv`` within a row (see below). ``S`` now reaches 34,259 / 34,253 at band 10, as the step fit alone does. S = 34,068 and 31,268 end at 34,067 / 34,052 and 31,291 / 31,273.
     - model only
   * - The fine X did not test the mean ``dv``. With the print at X = 6 and a Y jump of 10 lines at band 4, ``X`` of bands 6 to 11 read 3, 7, 5, 1, 8, 7 on texture and 10, 8, 4, 5, 9, 9 on the drift artwork while ``Y`` climbed two lines a band.
     - high
     - Fine ``dX`` also needs ``|sum(dv)| < N``, and ``dS`` waits for ``dY`` to read 0 on the step fit too. ``X`` now holds 6 in every band on both artworks, and on a jump of -10 lines.
     - model only
   * - Fine ``dY`` was biased by an X residual on slanted edges. Bars at (8, +4) read ``dY`` = -3 in band 0, so ``Y`` went to -2 and reached +4 only at band 8; the same held at (8, 3), (6, 3), (6, 4), (-6, -3) and (-6, -4).
     - high
     - Fine ``dY`` waits for the fine ``dX`` to read within a quarter pixel. ``Y`` no longer moves the wrong way by more than one line. (-6, -3) and (-6, -4) now settle at bands 4 and 5; the other four still settle at band 8, because the bars hold little vertical detail and the step fit brings ``Y`` there.
     - model only
   * - The scale's lever arm of 512 pixels held only when the valid blocks filled all four columns of each half. Artwork in pixels 512 to 1,535 at S = 32,968 read ``dS`` 80 for 200, and ``S`` was 32,944 at band 9 and still moving.
     - medium
     - The fine scale is removed, and ``S`` comes from the step fit, whose regression uses each block's own column. ``S`` is 33,019 / 32,966 from band 2.
     - model only
   * - The fine scale moved ``S`` in steps of 8 from ``INITIAL_SCALE``, so S = 34,068 ended at 34,072.
     - low
     - With the step fit alone, the specification states where ``S`` settles: within about 73/32,768 of the print, the two chains possibly on different values.
     - model only
   * - The widths were not given. The sums reach 20 bits, the numerators 28 bits, the fine shift was not held to one step, and the divider's denominator had 18 bits.
     - low
     - The specification gives the 20-bit sums, the 21 to 24-bit terms, the clamp of the fine ``dX`` to one step (16) and the 32-bit by 20-bit divider.
     - model only
   * - The equiangular fit is exact only for a SAD that rises equally on both sides. At a perfect match with unequal rises it reads up to half a row: C = 0, A = 34,830, B = 49,782 reads ``dY`` = 1, and C = 6,970, A = 75,588, B = 58,393 reads -1, so a band rendered at the print's values moves one line off.
     - high
     - A dead zone (a centre SAD of at most a sixth of ``min(A, B) - C`` read no fine ``dY``) served while ``C`` stayed low. It is replaced by the trimmed sums of the rows below, which read a perfect match as 0 on any artwork.
     - model only; the grid
   * - Fine ``dY`` waited for the fine ``dX`` on every artwork, so a one-line residual waited two more bands wherever x was also off. Texture 1 pixel right and 4 lines up read ``Y`` 0, 0, -2, -2, -3, -4, -4, -4 and ``X`` 0, 0, 0, 0, 3, 3, 4, 4.
     - high
     - ``dY`` waits for ``dX`` only where y moves the SAD less than half as much as x does (now a quarter, see below), and the fine ``dX`` is kept out by a mean ``dv`` of a row only there too. Relaxing the second gate on every artwork let a Y jump of 10 lines move ``X`` by up to 8 (texture at ``X`` 6), so it is relaxed only where y moves the SAD little. On the grid of constant offsets (``model/offset_grid.py``: -4 to 4 lines by -4 to 4 pixels, eight bands, texture and bars) 19 of 162 prints are off in bands 4 to 7 at 41 lanes and 6 at 16, against 40 and 25 before, and each of them was off before.
     - ``drift`` (``constant_offset_four_high``, ``constant_offset_left_low``: bands 4 to 7 at the print's values, no tile from tile row 17), and the grid
   * - On the bars, which hold little vertical detail, ``dY`` still comes from the step fit while ``dX`` is off, and the slanted bars spread the blocks' ``dv`` by the x shift. Bars 1 pixel right and 1 line down read ``dY`` -1 and -2 in bands 0 and 1 (sum(dv) 12 of 32 blocks), and with the y step limited to two lines ``Y`` reads 0, 0, -1, -2, 0, 0, 1, 1. All 18 bars prints still off at 41 lanes and the 6 at 16 start this way.
     - medium
     - Not fixed. Holding ``dY`` at 0 while it waits leaves 36 and 32 prints off (40 and 40 with the trimmed sums), and the median ``dv`` 20 and 11. The bars move the SAD 0.01 to 0.15 times as much in y as in x, so a line of ``dY`` is a twentieth of a pixel of ``dX``, and the one-line error costs few tiles. With the mends below the grid still has 18 and 6 bars prints off (17 and 8 with camera noise of 8 levels), but 210 and 32 tiles from tile row 17 against 558 and 100. A fit of ``dX`` and ``dY`` together with the SADs at (+-1, +-1) may remove the coupling. Listed as open.
     - grid (model only); listed as open
   * - The dead zone needs ``C`` under a sixth of the rise. With camera noise of 4 levels, ``C`` is about 6,200 at the print's values and the zone does not fire on the bars; with that floor, C = 6,200, A = 34,830, B = 49,782 still reads ``dY`` = 1.
     - medium
     - Fixed by the trimmed sums of the rows below, which take the same noise floor on both sides. A two-slope fit from the SADs at two steps had read the grid worse, since the artwork's SAD is not linear out to two steps.
     - ``fit_*`` cases of the bench with camera noise, and the grid with ``--noise 8``
   * - Bars 2 pixels left and 1 line down reach band 6 at the print's ``X`` and ``Y`` with ``S`` 32,753, where the fine fit reads -0.486 of a line, 0.014 from reading -1.
     - low
     - Not fixed; a little more SAD at the match would move that band one line. Covered by the same open rows.
     - model only
   * - The equiangular fit paired different reference rows on its two sides. Over a block's four scan rows ``A`` pairs reference rows -1 to 2 and ``B`` rows 1 to 4, so at a perfect match ``A - B`` is the vertical difference across the block's top edge less that across its bottom edge. With camera noise of 8 levels ``C`` sits at about 8,500 at the print's values and the dead zone no longer fires: upright rectangles in rows at the print's values read ``Y`` 0, 0, 0, 0, -1, 0, 0, 0 (146 false tiles, 327 at 16 lanes), and 4 lines up on another such artwork 0, 0, -2, -2, -4, -4, -4, -5.
     - high
     - ``dY = div(2(B' - A'), max(A', B') - (3C >>> 2))``, where ``A'`` is the SAD at (-1, 0) over scan rows 1 to 3 and ``B'`` at (1, 0) over scan rows 0 to 2. Both cover the same three row pairs, so they are equal at a perfect match and take the same noise floor, and three quarters of ``C`` is the centre of their three rows. Each of the two lanes keeps a second sum without its excluded row's cycles, which the reduction takes in the cycle after the pass. On the grid's rectangles a band at the print's values reads within 0.03 of a line with and without noise.
     - ``fit_*`` cases of the bench, and the grid (rectangles, ``--noise 8``)
   * - With unequal rises a one-line residual read under half a line. Rectangles 3 lines down read 0 in band 3 (one line off), so ``Y`` read 0, 0, 2, 2, 3, 2, 3, 3 and 181 false tiles came in bands 4 to 7.
     - high
     - The trimmed sums above. A one-line residual reads 0.64 to 1.47 lines on the grid's rectangles, and ``Y`` reads 0, 0, 2, 2, 3, 3, 3, 3.
     - ``fit_*`` cases of the bench, and the grid
   * - Every valid block within ``|dv| <= 1`` gated the fine ``dY``, so one block two rows off left a two-line residual to the step fit, which read it as one line. Rectangles 1 pixel right and 4 lines down read ``Y`` 0, 0, 2, 2, 4, 3, 4, 4 (186 false tiles).
     - high
     - Fine ``dY`` needs the mean ``dv`` within a row instead, as the fine ``dX`` does. A two-line residual is half a row, which splits the blocks between two rows, and the equiangular fit reads up to a row. ``Y`` reads 0, 0, 2, 2, 4, 4, 4, 4.
     - ``fit_*`` cases of the bench, and the grid
   * - The test that y moves the SAD less than half as much as x held on the rectangles, which move it 0.39 to 0.97 times as much, because an X residual of a pixel raises ``max(L, R)``. ``dY`` then waited for ``dX``, and 7 of 81 rectangle prints stayed off at 41 lanes with the trimmed sums alone, each with ``Y`` one line off in band 5.
     - medium
     - The test is a quarter: ``4(max(A, B) - C) < max(L, R) - C``. The bars move it 0.01 to 0.15 times as much, so they keep their rule.
     - the grid (rectangles and bars)
   * - With ``X`` off by half a step the blocks split between two ``dh`` by their own detail, which the scale regression read as scale: rectangles 2 pixels right read ``dS`` -16 and +22 in bands 0 and 1, and ``S`` stayed at 32,752 and 32,790, which left 110 tiles at the line ends from tile row 17 with ``X`` and ``Y`` on the print.
     - medium
     - ``dS`` is not applied while the fine ``dX`` reads more than a pixel. A gate at more than a quarter pixel took the step of ``constant_scale`` at band 2 away (its fine ``dX`` reads 2 under the scale error), so the case generator refused it.
     - ``drift`` (``constant_scale``), and the grid (rectangles, 0 tiles from tile row 17)
   * - A two-line residual under camera noise read one line. ``fit_high_four_noise`` (rectangles 4 lines up, noise of 8 levels) read ``Y`` 0, 0, -2, -2, -4, -3, -4, -4 with 170 tiles from tile row 17: band 3, two lines off, read A' = 52,547, B' = 27,875 and C = 26,006, so ``dY`` was ``div(-49,344, 33,043)`` = -1 (-1.49). The rise was taken above three quarters of the four-row ``C``, which covers other rows than the trimmed sums. Over the grid's rectangles and texture at 41 and 16 lanes, with and without noise, a two-line residual read 1.39 to 2.37 lines and under 1.5 in 34 of 432 bands, and a one-line residual 0.51 to 1.28.
     - high
     - The higher trimmed sum rises above the centre over its own three scan rows (``CA`` or ``CB``), and the reading is raised by 35/32: ``dY = div((35(B' - A')) >>> 4, E)`` (the factor went with the square mean of the row below). The rows are sampled one line in four, so the SAD of blurred edges is not linear between rows and the equiangular fit reads a half-row residual short, with or without noise. The centre of the same rows alone still read band 3 of the case as -1.43 and left 7 of 292 two-line bands at 41 lanes under 1.5. Taking each side's rise above its own centre on both sides, ``div(2((B' - CB) - (A' - CA)), max(A' - CA, B' - CB))``, left 9 of 81 rectangle prints off at both lane counts (1,005 tiles from tile row 17 at 41 lanes) and ``fit_low_three`` one line off in band 4. On the same grid a two-line residual now reads 1.55 to 2.81 lines, one line 0.56 to 1.38 and a band at the print's values within 0.34. Grid before and after, prints off in bands 4 to 7 (tiles from tile row 17): rectangles and texture 0 (0) at 41 and 16 lanes, with and without noise 8, bars 18 (210) and 6 (32), and 17 (173) and 8 (13) with noise, unchanged. The five ``fit_*`` cases now pass their check. The test of how much y moves the SAD against x now reads the same rises, ``16 max(EA, EB) < 3(max(L, R) - C)``, so the four-row sums at (-1, 0) and (1, 0) are no longer kept, and a tie of ``A'`` and ``B'`` takes ``EB``. Neither changes a figure of the grid or a case file.
     - ``drift`` run of the bench (``fit_high_four_noise``), and the grid with and without ``--noise 8``
   * - The fine ``dY`` read a one-line residual as anything from 0.39 to 1.58 lines, by where the artwork's edges fell among the sampled lines. Rows took camera line 4m only, and between two rows the SAD of edges blurred over about four lines is not linear, in a shape that moves with ``Y``, the print's offset and the edges the blocks hold. Rows of rectangles 16 lines high every 24 lines from line 2 put every edge on a line 2 mod 4 in the reference and 3 mod 4 in a print one line low. That print read ``dY`` 0 in every band at every x offset, with and without noise (2,600 records at x offset 0, 1,310 in bands 4 to 7), and three lines low ``Y`` read 0, 0, 2, 2, 4, 3, 2, 3 (0, 0, 2, 2, 4, 4, 2, 2 at 16 lanes). Of 200 random constant prints of up to 4 lines and 4 pixels, 43 on rows of rectangles (rows every 16 to 40 lines, 4 to 36 lines high) and 9 on random rectangles left a band of bands 4 to 7 off at 41 lanes, 25 and 4 at 16 lanes. No factor or gate on those sums reads both 0.39 and 1.58 as one line.
     - high
     - Each row is the mean of a square of 4 x 4 pixels, camera lines 4m to 4m + 3 (Decimation). The four lines of a row add up an edge the same wherever it falls among them, so the SAD of an isolated edge rises in proportion to the residual in lines and the reading needs no factor: ``dY = div(2(B' - A'), E)``. On the grid's rectangles and texture a residual of one line now reads 0.91 to 1.15 lines and of two lines 1.87 to 2.25. Line 4m writes its terms, and each later line reads the word back, adds its own and writes it in the cycles that the search leaves free, one word in flight behind a queue of four for the reference and one for the scan. Rows are complete three lines later, so a block row starts after camera line 64k + 16i + 47 and has 8,416 cycles before its scan words are overwritten (``model/schedule.py``), which 18 lanes meet with 224 to spare. The three cases read ``Y`` 1 from band 2 and 3 from band 4 at 41 and 16 lanes, and that artwork settles at every x offset from -4 to 4 pixels, one and three lines low, with and without noise. The random prints leave 21 and 1 of 200 off at 41 lanes and 8 and 1 at 16. Those left hold edges closer together than one step's reach, rectangles 4 to 7 lines high or rows 1 to 4 lines apart, where the SAD bends before one step. The grid has one rectangle print off at 41 lanes, 0 before: 2 pixels left and 1 line high, band 1 holds a valid block at ``dh`` -15, so the step fit takes the band and reads ``dX`` 4, and the odd chain reaches the print at band 7. The bars have 17 and 7 off (18 and 6 before), 18 and 9 with noise (17 and 8). The words go to the queues straight from the line's packing and hold seven bits a pixel, so synthesis takes 56 registers and about 18,000 um2 more (121,328 cells before, 122,965 after, ``make synth``).
     - ``overrun`` run of the bench (``fit_line_below``, ``fit_line_below_noise``, ``fit_three_below``), also at 16 and 18 lanes in a copy of the package; the grid
