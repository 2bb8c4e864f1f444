Hand-off views
==============

These are the views of the image verifier for chip integration, all taken from the final routed database of one layout.
``make views`` builds the layout, writes the views and reads each of them back with the tool that consumes it, keeping the result in ``readback.txt``.
``make views-only LAYOUT_DIR=...`` does the same from a layout that is already built, and ``make check-views`` repeats the read-back alone.
This file is copied into the views folder as its README.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``image_verifier.gds``
     - the layout's final GDS, copied unchanged, on which sign-off runs DRC and LVS
   * - ``image_verifier.lef``
     - abstract: outline, signal pins, supply pins and obstructions (below)
   * - ``image_verifier.v``
     - final netlist without supply connections, filler cells left out and antenna diodes kept
   * - ``image_verifier_pg.v``
     - the same netlist with the ``VDD`` and ``VSS`` connections of every cell
   * - ``image_verifier_slow.spef``, ``_typ``, ``_fast``
     - parasitics of the routed wires at each corner
   * - ``image_verifier_MODE_CORNER.lib``
     - timing model of the block in one mode at one corner (below)
   * - ``image_verifier_func.sdc``, ``_shift``, ``_mbist``
     - constraints of each mode as the timer wrote them on the final layout at the slow corner
   * - ``readback.txt``
     - what each read-back read and what matched

Abstract
--------

The block is a ``CLASS BLOCK`` macro of the die's size.
Signal pins lie on the die edges, on Metal2 along the north and south edges and on Metal3 along the east and west edges.
``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) are the five TopMetal2 taps of each net, 20 um tall and 1,014 to 1,171 um long, the two of a position side by side across the edge (integration notes, Supply taps), and the chip's TopMetal2 must cover each tap along its full length.

Metal1 to Metal5 and TopMetal1 are blocked over the whole block, except a notch one track pitch wider than each signal pin.
The fuse keep-out in the north-east corner is blocked on every routing and cut layer from ``Cont`` to TopMetal1.
TopMetal2 has no obstruction anywhere, also over the keep-out, because the keep-out stops at TopMetal1 and the chip's grid must reach the taps.
The pins keep the antenna figures that the router computed for them.

Timing models
-------------

Each model is one cell, ``image_verifier``, in a library named like its file.
It was written in a session that loaded only its corner's libraries, read that corner's SPEF from this folder, and read the mode's constraints without the port drivers, because a model counts a driver into every arc.

.. list-table::
   :header-rows: 1

   * - model
     - mode
     - corner (cells / SRAMs)
     - parasitics
   * - ``image_verifier_func_slow.lib``
     - function, ``clk`` 128 MHz
     - slow 1.08 V, 125 C / 125 C
     - ``image_verifier_slow.spef``
   * - ``image_verifier_func_typ.lib``
     - function
     - typical 1.20 V, 25 C / 25 C
     - ``image_verifier_typ.spef``
   * - ``image_verifier_func_fast.lib``
     - function
     - fast 1.32 V, -40 C / -55 C
     - ``image_verifier_fast.spef``
   * - ``image_verifier_shift_slow.lib``
     - scan shift, ``clk`` 25 MHz
     - slow
     - ``image_verifier_slow.spef``
   * - ``image_verifier_shift_typ.lib``
     - scan shift
     - typical
     - ``image_verifier_typ.spef``
   * - ``image_verifier_shift_fast.lib``
     - scan shift
     - fast
     - ``image_verifier_fast.spef``
   * - ``image_verifier_mbist_slow.lib``
     - self-test, ``clk`` 128 MHz
     - slow
     - ``image_verifier_slow.spef``
   * - ``image_verifier_mbist_typ.lib``
     - self-test
     - typical
     - ``image_verifier_typ.spef``
   * - ``image_verifier_mbist_fast.lib``
     - self-test
     - fast
     - ``image_verifier_fast.spef``

``ring_clk`` is 25 MHz in every mode.
Port budgets are those of the integration notes, counted from the mean clock arrival at the block's registers, and each written SDC names the register clock pin that stands for it.
In function and self-test, ``test_mode`` and ``scan_en`` are held at 0, so the models give them no arcs, and ``scan_out`` is constant 0.
The resets ``rst_n`` and ``ring_rst_n`` carry a setup check from their one-period bound and no hold check.
The models leave out the exceptions between ``clk`` and ``ring_clk``, which apply to paths inside the block only.

Parasitics
----------

Each SPEF holds every routed net of the netlist, extracted by OpenROAD with the kit's rules and via resistance, as sign-off extracts the layout.
The corners differ only in their capacitance unit (``*C_UNIT``), which is the one that sign-off gives each corner: 1.12, 1.00 and 0.88 pF at the slow, typical and fast corners.
A net with a driver and no load has no wire, so it has no parasitics either, and ``readback.txt`` lists such drivers.
