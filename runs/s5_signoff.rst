======================================================
S5 to S7: sign-off of timing-driven placement
======================================================

S5 ran ``make signoff`` on a clean clone of cf0873a, the first commit after the
timing-driven placement of 1e086e1 (run P2), with an empty build folder and six cores
for the sign-off command, and took 81 minutes of wall time. The layout changed only
through the placer; the RTL, the constraints and the rest of the flow are those of S4.

Every check of the sign-off command passed except ``record``, which compares the run's
figures with ``runs/signoff.csv`` and fails on two that moved by more than 2%:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  record       17 of 19 items passed
     power_mw        83.733, recorded as 80.744 (within 1.61)
     wire_length_um  6.4078e+06, recorded as 6.7651e+06 (within 1.35e+05)
   SIGNOFF FAIL sumbawa_rect (not signed off): 29 passed; failed: record

S5R ran the sign-off command again on the same layout with ``--record``, six cores, in
60 minutes. Its figures equal those of S5, and it wrote them to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sumbawa_rect: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (f992f19)
     - S5 (cf0873a)
   * - Setup slack, func slow / typical / fast
     - +0.589 / +2.535 / +3.241 ns
     - +0.534 / +2.594 / +3.276 ns
   * - Hold slack, func slow / typical / fast
     - +0.131 / +0.075 / +0.024 ns
     - +0.199 / +0.118 / +0.036 ns
   * - Setup slack, shift slow / typical / fast
     - +7.144 / +7.763 / +8.112 ns
     - +7.146 / +7.774 / +8.107 ns
   * - Setup and hold TNS, both modes, every corner
     - 0
     - 0
   * - Slew, capacitance and fanout violations
     - 0
     - 0
   * - Clock latency, skew at port registers, clock slew
     - 2.29 ns, 84.2 ps, 74.7 ps
     - 2.30 ns, 68.2 ps, 75.3 ps
   * - Power on the workload (typical)
     - 80.7 mW, clock 13.5 mW
     - 83.7 mW, clock 17.0 mW, macros 16.2 mW
   * - Wire length
     - 6.77 m
     - 6.41 m
   * - Static IR drop, VDD and VSS
     - 0.07% (0.84 mV) on the worse rail
     - 0.048% (0.58 mV) and 0.057% (0.68 mV)
   * - Cell area, utilization of the core
     - 1.729 mm2, 55.1%
     - 1.722 mm2, 55.0%
   * - Placed cells, logic cells without buffers and ties
     - 112,731, 88,313
     - 112,015, 88,313
   * - DRC markers, router violations, antenna, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass
   * - Coverage, lines and branches
     - 97.1%, 97.1%
     - 97.1%, 97.1%
   * - Mutants, all modules and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The timing-driven placer shortened the wiring by 5.3%. The clock tree of ``clk`` grew
from 3,099 to 3,541 buffers, and the clock power rose by 3.5 mW while the rest fell by
0.5 mW, for 3.0 mW more in total. We did not analyse why the tree grew. The
requirements set no power limit, so nothing was changed for it. The register skew of
``clk`` fell from 129 to 104 ps.

The own checks on the same layout:

.. code-block:: text

   clock  registers ins_min ins_max   skew srams       sram-mean buffers gates  fan
   clk        11100   2.097   2.201  0.104    10   -0.039 +0.056   3541     3    8
   pclk        1487   1.164   1.189  0.024     0             - -    430     0    7
   hold buffers 1230 cells, 15328 of 1721592 um2 standard-cell area, 0.89%
   FOURSTATE PASS control outputs known in 729 clk and 316 pclk samples after reset
   PASS: scan chain 7 on pclk, 1487 flops, 512 pattern bits out after 1487 shifts

All eight chains shifted their pattern.

The kit's antenna deck was also run once on the GDS of S5, outside the sign-off command,
in a copy changed so that only a diode of more than 0.16 um2 on a net protects its
gates, and every other gate is held to the limits without a diode. It read the whole
GDS, ran all 31 rule groups to the last (Ant.i) in 54 minutes, and its report holds no
marker. The copy is not kept in the project.

S6 ran ``make signoff`` on a clean clone of f66c3f1, which holds the figures of S5R and
the bench with noise on idle inputs and its idle-output checks, with eight cores, in 66
minutes. Its final DEF is byte for byte that of S5, and its slack, area, wiring and IR
figures are those of S5. Only the power moved, to 84.1 mW, since the bench's noise on
the idle inputs adds activity to the workload run:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
     power_mw  84.053, recorded as 83.733 (within 1.67)
   SIGNOFF PASS sumbawa_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks on S6 gave the same clock, hold-buffer, four-state and scan results as on
S5. The twelve bench runs took 34.6 s in the sign-off command's RTL simulation.

S7 ran ``make signoff`` on a clean clone of 8522acb, whose bench takes its long waits
from the clock's own half-period and stops on a wait that passes its cycle. The stimulus
is unchanged. With twelve cores it took 44 minutes, and its final DEF and every figure
equal those of S6:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS sumbawa_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks passed with the figures of S6.

Left out, as in S4: the kit's extra DRC rules and the density rules.
