================================================
P2: functional timing at timing-driven placement
================================================

P2 is the placement of commit 1e086e1, made by ``make final`` on a clean clone, and
timed by ``scripts/placed_timing.tcl`` as in P1: slow-corner libraries, functional
constraints with the test controls held, 5% derates, 260 ps setup uncertainty, scan
flops and the three clock gates in place, ideal clocks and wires estimated from the
placement. The timing-driven placer sizes and buffers the paths that it finds long
during global placement and keeps those repairs; the RTL is the frozen one.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (34a8ee0, placer not timing-driven)
     - P2 (1e086e1, timing-driven placer)
   * - Setup WNS
     - -2.87 ns
     - 0.00 ns
   * - Setup TNS
     - -648.47 ns
     - 0.00 ns
   * - Worst slack
     - -2.87 ns
     - +0.16 ns

Worst paths by class in P2:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst endpoint
     - Slack (ns)
   * - filter multiplier, first stage
     - ``u_ekf.g_mul[0].u_mul.g_split.high_product[49]``
     - +0.16
   * - APB read data (pclk)
     - ``u_apb_regs.apb_rdata[26]``
     - +3.54
   * - reset recovery (clk)
     - ``u_line_writer_r.beat_last``
     - +4.53
   * - settings crossing, bounded at 8.68 ns
     - ``u_settings_sync.staged[1059]``
     - +6.98

The filter multipliers' first stage is still the longest logic: an operand select and a
40 x 12 partial product with its final adder, 7.90 ns of arrival against 8.06 ns of
required time. It meets as placed once its cells are sized; in P1 the same path ran
through unsized ``inv_1`` and ``o21ai_1`` cells with up to 1.04 ns of slew. No RTL
change was made for this figure.

The first try of the timing-driven placer buffered 69 SRAM read data nets, so the
capture script could no longer find their flops, and the floorplan check failed on it
(47 of 512 capture flops beyond 50 um, worst 267.8 um). The read data nets are now held
untouched through global placement and released once the flops stand at the pins; all
512 were moved and every floorplan and scan check passed on P2.

A second placement of the same commit gave a byte-identical database.
