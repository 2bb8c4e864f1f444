Clock balance on sign-off's extraction (trial h1)
=================================================

Run on 2026-12-24: the ECO of the release-1.0 routed database (``routed.odb`` of the clean-clone build of ``ea6f413``), with the clock scripts of commit ``9967982``, then the own clock check on the ECO's DEF.

Cause
-----

The own clock check missed at the slow corner on release 1.0 with 0.648 ns of skew and four SRAM advances under 0.2 ns.
Read with sign-off's own slow SPEF of that layout, the figures were worse: 0.698 ns of skew, the latest register 0.379 ns after the mean, and five advances from 0.177 to 0.199 ns.

The router decided the tree and the advances on its own extraction, which reads wire and via resistance far below the kit's extraction in OpenROAD that sign-off runs.
Both extracted the same routed database:

.. list-table::
   :header-rows: 1

   * - net
     - router, C (pF) / sum of R (ohm)
     - OpenROAD, as sign-off, C (pF) / sum of R (ohm)
   * - ``clknet_0_clk``
     - 0.1405 / 245.7
     - 0.1250 / 782.9
   * - ``clknet_10_49__f_clk``
     - 0.1205 / 268.6
     - 0.1035 / 1181.3
   * - ``clknet_leaf_839_clk``
     - 0.0110 / 68.5
     - 0.0097 / 412.6

On OpenROAD's extraction three trunk wires stood out, at 0.18 to 0.23 ns each (``clknet_5_0_0_clk`` into ``clkbuf_6_1_0_clk``, ``clknet_6_9_0_clk`` into ``clkbuf_7_12__f_clk`` and ``clknet_11_13__f_clk`` into three leaf buffers), and the registers below them formed the late tail: the 5% quantile of late arrivals was 2.277 ns and the latest 2.714 ns on the own check's extraction.

Fix
---

- ``flow/clock_parasitics.tcl``: every clock edit of the ECO reads OpenROAD's extraction of the written DEF, with the capacitance unit of sign-off's slow corner (1.12).
- ``flow/clock_balance_routed.tcl``: from the root down, a tree net with 64 registers or more below it, whose latest register is at least one stage before the tree's latest less 0.03 ns, gets up to two buffers of its driver's size at its driver. On release 1.0 that made 23 edits (30 buffers), and the mean late arrival rose from 2.466 to 2.630 ns.
- ``flow/sram_clock_routed.tcl``: two rounds of SRAM advance edits, each routed and read back, and trims that lose their load are removed.
- The own clock check reads each corner with sign-off's capacitance unit (1.12, 1.00 and 0.88), which it read at 1.00 before.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, own check
     - release 1.0, sign-off's slow SPEF
     - trial h1, own check
   * - ``clk`` skew, slow / typical / fast (ns)
     - 0.648 / 0.529 / 0.469
     - 0.698 / - / -
     - 0.517 / 0.406 / 0.336
   * - ``clk`` insertion, slow (ns)
     - 2.714
     - 2.853
     - 2.894
   * - SRAM advances at slow (ns)
     - 0.179 to 0.304, four under 0.2
     - 0.177 to 0.319, five under 0.2
     - 0.195 to 0.278, one under 0.2
   * - ECO result, router's extraction: setup slow / hold fast (ns)
     - +0.063 / +0.150
     -
     - +0.053 / +0.150

The ECO's own reading of the advances after its second round agreed with the own check within 0.003 ns, except the defect FIFO's SRAM, which read 0.208 ns in the ECO and 0.195 ns after the data repair that follows it.
Making a trim one size stronger, tried where taking it out would overshoot the window, gained 0 to 0.005 ns.

Two further settings were tried on the same routed database and stopped once the ECO had printed its SRAM rounds:

.. list-table::
   :header-rows: 1

   * - setting
     - SRAM advances after the clock rounds (ECO's reading, ns)
     - skew at slow (ns)
   * - window 0.225 to 0.325 ns, aim 0.275, trims counted at 0.12 ns
     - 0.189 to 0.319; six under 0.225, and the stronger trim moved one from 0.215 to 0.189
     - 0.570
   * - second round retapping each gate onto a nearby net of the ungated tree
     - two gates retapped onto other SRAMs' trim nets read 0.04 and 0.10
     - 0.634

The retap decided one gate after another, and each edit joined a pin to a net whose parasitics lacked it, so the arrivals behind it were misread for the next decision.
Both were taken out, and the release build uses the settings of this trial, which leave the defect FIFO's SRAM 5 ps under the range.
Sign-off was not run on this trial.
