==========================================
F2 and F3: first full RTL through the flow
==========================================

The first netlist of the whole RTL (working tree at 22:22, FRAC_BITS 12) went through
placement (F2) and on to GDS (F3) with the planned floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - F2
   * - Cells without buffers and ties
     - about 32,000
     - 137,708
   * - Flops
     - about 4,500
     - 15,744
   * - Core at 52%
     - 2,450 x 1,530 um
     - 3,319 x 2,079 um
   * - Setup WNS / TNS at placement
     -
     - -4.94 ns / -1,586.6 ns

The worst path ran from ``u_ekf.slot[2]`` through the operand select into the first stage
of a filter multiplier in one cycle, 12.85 ns against 7.92 ns required. Flops by unit
were ``u_ekf`` 3,965, ``u_settings_sync`` 2,757, ``u_distortion`` 2,039 and
``u_homography_build`` 1,717.

Diagnosis: the filter carried six multipliers and selected their operands in the same
cycle as the first partial products. The rest of the design met the clock.

Fix: the filter was rescheduled onto two shared 40 x 24 multipliers with operands
registered one cycle ahead (22-cycle update in a 24-cycle slot), and the homography
rebuild moved onto the filter's multiplier 0. The next netlist had 100,824 cells.

F3 took the same netlist to GDS in about five minutes: clock skew 58.7 ps on ``clk``,
800 hold buffers, global route overflow resolved in the extra iterations, no router
markers, and a flow setup WNS of -0.01 ns on a path from ``test_mode``, which the layout
constraints leave free so that shift paths get hold repair.
