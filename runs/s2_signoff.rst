====================================
S2: whole sign-off after the fixes
====================================

S2 ran ``make signoff`` on a clean clone of 34a8ee0: the flow to GDS, the whole sign-off
command with eight cores (the kit's main DRC rules, without the extra ones) and the
project's own checks, in 33 minutes. It includes the 30 um column gap (F13), the bench
without the ``scan_out`` check, the listed APB address bits and the frame-pair window.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _121070_/A1 1.555 ns (at most 1.5)
   FAIL  slack        40 of 42 items passed
           fail hold/func/fast_1p32V_m40C: -0.003073 ns (at least 0),
           u_line_writer_r.word_data[58]$_DFFE_PP_/Q to u_line_buffer_r.g_bank[1].bank.macro/A_DIN[58]
   FAIL  rtl          5 of 6 items passed
           fail registers: 271 of 12565 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for sumbawa_rect
   SIGNOFF FAIL sumbawa_rect (not signed off): 26 passed; failed: rtl, slack, electrical, record

All other checks passed: lock, design, size, bench, coverage (97.1% of lines and
branches), mutants (27 of 30, 19 of 20), gatesim (24 runs on both netlists), structure,
crossings, equiv, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, clocks, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
   * - Setup slack, func slow / typical / fast
     - +0.603 / +2.556 / +3.243 ns
   * - Hold slack, func slow / typical / fast
     - +0.073 / +0.029 / -0.003 ns
   * - Setup slack, shift slow
     - +7.144 ns
   * - Clock latency, skew at port registers, clock slew
     - 2.29 ns, 91.6 ps, 74.7 ps
   * - Power on the workload (typical)
     - 80.8 mW, of which macros 16.2 mW and clock 13.6 mW
   * - Static IR drop
     - 0.07% (0.84 mV)
   * - Die, core
     - 3,024.96 x 1,905.12 um, 3,004.80 x 1,882.44 um
   * - Cell area, placed cells
     - 1.729 mm2, 112,727
   * - DRC markers, router violations
     - 0, 0

The own checks on the same layout: clock skew 140 ps on ``clk`` and 78 ps on ``pclk``
(target under 150 ps), SRAM clocks within 0.05 ns of the register mean, hold buffers
0.74% of cell area, and all eight scan chains (12,587 flops) shift their pattern.

Diagnosis of the failures:

* The slew and hold misses are small: the flow's repair, with its own parasitic
  estimate, leaves margins of a few picoseconds that the extraction of the sign-off
  command takes away. A scripted repair on the routed database is the planned fix.
* ``rtl`` compares the final netlist with the RTL register by register. Seventeen
  registers of unpacked arrays (``u_distortion.valid_pipe``, ``u_ekf.operand_a`` and
  ``operand_b``) are named differently by synthesis and by the check, so they have no
  partner, and the registers that they feed (``u_distortion.src_x``, ``src_y``,
  ``u_reciprocal.valid_pipe``) then differ in the random runs. The project's two-step
  equivalence proves the same netlist equal to the RTL. Those registers are listed under
  ``[[retimed]]`` with that reason, and the rtl check alone then passed on the S2 layout (7 of 7 items, 998 of 40,763 compare points resting on 20,000 random cycles).
* ``record`` needs a first run with ``--record``.
