=====================================
P1: functional timing at placement
=====================================

``scripts/placed_timing.tcl`` read the placed database of run S2 (34a8ee0) with the
slow-corner libraries, the functional constraints (test controls held, 5% derates,
260 ps setup uncertainty, scan flops and the three clock gates in place) and ideal
clocks, and estimated wires from the placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - As placed
     - With a timing repair at placement
   * - Setup WNS
     - -2.87 ns
     - 0.00 ns (worst slack +0.73 ns)
   * - Setup TNS
     - -648.47 ns
     - 0.00 ns

The second column comes from the same script with ``PLACED_REPAIR=1``, which runs one
timing repair with pin swaps off and does not write the database back.

Worst paths by class, as placed:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst endpoint
     - Slack (ns)
   * - filter multiplier, first stage
     - ``u_ekf.g_mul[1].u_mul.g_split.high_product[45]``
     - -2.87
   * - APB read data (pclk)
     - ``u_apb_regs.apb_rdata[28]``
     - +1.37
   * - reset recovery (clk)
     - ``u_line_writer_r.pixel_count[2]``
     - +2.16
   * - settings crossing, bounded at 8.68 ns
     - ``u_settings_sync.staged[1048]``
     - +7.07

Every failing endpoint is in the two filter multipliers. The worst path starts at a
product register of the same multiplier, passes the operand select that feeds a product
straight back into the next multiply, and ends after the partial-product tree and final
adder of a 40 x 12 half product. Before repair it runs through ``inv_1`` and
``o21ai_1`` cells with up to 1.04 ns of slew.

The specification's target for this stage, a setup WNS no worse than 5% of the period
(-0.43 ns), is missed as placed and met once the cells are sized. The flow repairs timing
only after the clock tree, where the routed layout then meets setup at every corner
(S2: +0.603 ns at the slow corner). An RTL fix would end the first multiplier stage after
the carry-save reduction, which lengthens the filter's update chain (22 of 24 cycles
today); it was not made.
