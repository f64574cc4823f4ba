==============================
S3 and S4: first signed-off run
==============================

S3 ran the flow to GDS and the whole sign-off command with ``--record`` on a clone of
482db89. Every check passed, and the run failed only on rows of the open-items list
whose items now passed (hold, slew, and the missing record). Those rows were removed and
the figures committed in ``runs/signoff.csv`` (f992f19).

S4 ran ``make signoff`` on a clean clone of f992f19, with an empty build folder: synthesis,
the flow to GDS, the whole sign-off command with eight cores (the kit's main DRC rules,
without the extra ones) and the project's own checks. It took 81 minutes of wall time
while two other jobs shared the machine. Its figures equal those of S3.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sumbawa_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (34a8ee0)
     - S4 (f992f19)
   * - Setup slack, func slow / typical / fast
     - +0.603 / +2.556 / +3.243 ns
     - +0.589 / +2.535 / +3.241 ns
   * - Hold slack, func slow / typical / fast
     - +0.073 / +0.029 / -0.003 ns
     - +0.131 / +0.075 / +0.024 ns
   * - Setup slack, shift slow / typical / fast
     - +7.144 ns at slow
     - +7.144 / +7.763 / +8.112 ns
   * - Setup and hold TNS, both modes, every corner
     - -0.003 ns (hold, fast)
     - 0
   * - Pins over the slew limit, slow corner
     - 2 (worst 1.555 ns)
     - 0
   * - Capacitance and fanout violations
     - 0
     - 0
   * - Clock latency, skew at port registers, clock slew
     - 2.29 ns, 91.6 ps, 74.7 ps
     - 2.29 ns, 84.2 ps, 74.7 ps
   * - Power on the workload (typical)
     - 80.8 mW
     - 80.7 mW, of which macros 16.2 mW and clock 13.5 mW
   * - Static IR drop
     - 0.07% (0.84 mV)
     - 0.07% (0.84 mV)
   * - Die, core
     - 3,024.96 x 1,905.12 um, 3,004.80 x 1,882.44 um
     - the same
   * - Cell area, macro area, utilization of the core
     - 1.729 mm2, 1.387 mm2
     - 1.729 mm2, 1.387 mm2, 55.1%
   * - Placed cells, logic cells without buffers and ties
     - 112,727
     - 112,731, 88,313
   * - DRC markers, router violations, antenna, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass
   * - Coverage, lines and branches
     - 97.1%, 97.1%
     - 97.1%, 97.1%
   * - Mutants, all modules and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The repair on the routed database (the route hook in ``tools/``: clock tree evened out,
then hold repair with a 0.03 ns margin and slew repair) inserted 4 hold buffers and
closed the S2 misses. The clock tree of ``clk`` ended at 173.7 ps of skew in the
router's own estimate, over its 100 ps aim.

The own checks on the same layout:

.. code-block:: text

   clock  registers ins_min ins_max   skew srams       sram-mean buffers gates  fan
   clk        11100   2.090   2.219  0.129    10   -0.062 +0.059   3099     3    8
   pclk        1487   0.943   1.020  0.078     0             - -    459     0    7
   hold buffers 1037 cells, 12813 of 1729350 um2 standard-cell area, 0.74%
   FOURSTATE PASS control outputs known in 729 clk and 316 pclk samples after reset
   PASS: scan chain 7 on pclk, 1487 flops, 512 pattern bits out after 1487 shifts

All eight chains shifted their pattern. Left out of this run: the kit's extra DRC rules
(off in the configuration for a design of this size) and the density rules, which the
drc check reports as not checked.
