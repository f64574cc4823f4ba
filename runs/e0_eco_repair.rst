=====================================
E0 to E3: hold and slew ECO on S7
=====================================

The ECO revision takes the routed base of S7 to the ECO limits: 60 ps of hold
uncertainty in place of 40 ps, and a 1.0 ns transition limit in place of 1.5 ns. The
base was rebuilt by ``make final`` at c8f077a and its final DEF was byte for byte that
of S7 (md5 014fdc98...), so every run below starts from the signed-off layout.

E0: the base against the ECO limits
-----------------------------------

E0 timed the base with the ECO constraints in two ways. ``eco/measure.tcl`` read the
layout's own extraction with capacitance scaled by 1.12 and 0.88, one corner and one mode
a session (``make eco-measure-base``, 25 s in all). The sign-off command then ran its
slack and electrical checks on the same layout with a copy of the ECO configuration
(``--only slack,electrical``, 7 minutes):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 26 pins over; worst _096124_/A1 1.289 ns (at most 1),
          rebuffer17463/X 1.264 ns (at most 1)
   PASS  slack        42 of 42 items passed
   hold_slack_func_fast_1p32V_m40C_ns=0.016128

Thirteen nets are over 1.0 ns at the slow corner in both modes, and none at the typical
and fast corners. Every one is a point-to-point wire of 235 to 785 um with one to four
loads and a weak driver:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets over 1.0 ns
     - What they are
   * - Long nets across or beside the macro columns
     - 7
     - five ``rebuffer`` chains of ``sg13g2_buf_1`` that timing repair strung across the
       core (623 to 773 um), one hold delay cell driving 785 um, and the line writer's
       ``word_data[10]`` flop driving 691 um to the left banks' write path
   * - Other
     - 6
     - ``o21ai_1`` and ``nand4_1`` outputs of 235 to 296 um
   * - High fanout, SRAM pins, scan_en and reset trees, port nets
     - 0
     - none

Hold misses nowhere at any corner with the new uncertainty. Its least slack is at the
fast corner, +0.013 ns here and +0.016 ns at sign-off, on SRAM write-data inputs. Six
endpoints lie within 30 ps of zero, all of them ``A_DIN`` pins of the left and right line
buffer banks and one feature store bank, fed from ``word_data`` and ``slice_data`` flops. No
port register, scan path, reset removal or crossing lies within that window.

E1: first repair
----------------

``eco/eco.tcl`` reads the base's final database with both corners and the scaled
extraction, locks every standard cell, repairs slew with a 10% margin (the rerouted wires
are only estimated during the repair), repairs hold with a 30 ps margin, legalizes the
new cells, reroutes the nets that changed and fills again. E1 left ``test_mode`` free, as
the layout flow does, and used the layout tool's hold repair as it stands.

Its slow-corner setup slack read -0.221 ns before any change: with ``test_mode`` free,
its paths into the APB registers are timed at the core period, which neither sign-off
mode does. The base's post-route hook holds ``test_mode`` at 0 for the same reason, so
E2 does too. The hold repair padded every endpoint near the margin, not only the six that
missed it: 209 hold buffers, which lifted the fast-corner hold slack to +0.072 ns and the
slow one to +0.234 ns. E1 was set aside for that, since an ECO changes no more than it
must.

E2: the repair as kept
----------------------

E2 holds ``test_mode`` at 0 and keeps the hold repair to the endpoints that miss its
margin (the tool's options stand in ``tools/tools.mk``). It added 37 slew buffers on 37
nets and 5 hold buffers in front of the six SRAM inputs, resized and moved no base cell,
and the router finished clean after four passes. The whole ECO stage, both measurements
included, takes under two minutes on four threads, and two builds gave the same DEF.

The sign-off command's frozen, slack and electrical checks on E2:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
     pass logic, clock_tree, pins, pin_order, ports, outline: 0 changes
     pass layer/TopMetal1, layer/TopVia1: 0 changes
   PASS  electrical   19 of 19 items passed
     pass slew/func/slow_1p08V_125C: 0 pins over; worst u_homography_build.mul_a[34]$_DFF_P_/D
          0.9034 ns (at most 1)
   PASS  slack        42 of 42 items passed
   figures: cells_added=42 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=94

.. list-table:: Base (E0) and ECO (E2), sign-off figures where marked, else the ECO measurement
   :header-rows: 1

   * - Figure
     - Base at the ECO limits (E0)
     - ECO revision (E2)
   * - Nets over 1.0 ns, slow corner
     - 13 (26 pins at sign-off, worst 1.289 ns)
     - 0 (worst 0.903 ns at sign-off)
   * - Hold endpoints short of 0, fast corner
     - 0 (6 within 30 ps)
     - 0 (none within 30 ps)
   * - Buffers added
     - none
     - 42 (37 for slew, 5 for hold)
   * - Cells resized, cells moved
     - none
     - 0, 0 of 112,015 (0%)
   * - Nets rerouted (sign-off)
     - none
     - 94
   * - Setup WNS func, slow / typical / fast (sign-off)
     - +0.534 / +2.594 / +3.276 ns
     - +0.548 / +2.594 / +3.276 ns
   * - Setup WNS shift, slow (sign-off)
     - +7.146 ns
     - +7.146 ns
   * - Hold WNS, slow / typical / fast (sign-off)
     - +0.179 / +0.098 / +0.016 ns
     - +0.145 / +0.079 / +0.041 ns
   * - Filter multipliers' first stage, setup slack, slow corner
     - +0.802 ns
     - +0.802 ns
   * - Router violations
     - 0
     - 0

No slew buffer landed on the filter multipliers' first stage, whose setup slack stays
+0.802 ns at the slow corner. The worst setup path of the block is ``u_ekf.record`` at
+0.53 ns in the measurement. Hold at the slow and typical corners fell by 20 to 35 ps,
since the buffered nets switch faster, and stays well above zero.

E3: whole sign-off of the ECO revision
--------------------------------------

E3 ran the sign-off command on the whole ECO configuration with ``--record`` (eight
cores, 55 minutes), on the ECO built by ``make eco`` at 988683d from the base of
``make final``. The repair script then changed only in how it counts added cells and in
where its hold options are kept, and ``make eco`` at 58227c9 gave the same final DEF
(md5 c92e8d64...). The run wrote the ECO's figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        4 of 4 items passed
     pass cells_moved: 0 (at most 4480)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sumbawa_rect_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The rtl check proved all but 984 of 40,683 compare points and ran the rest, products of
the bilinear stage's multipliers, for 20,000 random cycles, as it did on the base. The
project's checks on the same layout (``make eco-checks eco-eqcheck``) passed: all eight
scan chains shift their pattern, no control output is unknown after reset in the
four-state simulation, the register skew is 104 ps on ``clk`` and 24 ps on ``pclk`` as in
the base, hold buffers are 0.89% of the standard-cell area (1,235 cells against the
base's 1,230), and both equivalence steps, RTL to synthesis and synthesis to the ECO
netlist, passed.

.. list-table:: Base (S7) and ECO revision (E3), sign-off figures
   :header-rows: 1

   * - Figure
     - Base, S7
     - ECO, E3
   * - Limits
     - hold uncertainty 40 ps, slew 1.5 ns
     - hold uncertainty 60 ps, slew 1.0 ns
   * - Setup WNS func, slow corner
     - +0.534 ns
     - +0.548 ns
   * - Setup WNS shift, slow corner
     - +7.146 ns
     - +7.146 ns
   * - Hold WNS, fast corner
     - +0.036 ns
     - +0.041 ns
   * - Worst slew, slow corner
     - under 1.5 ns (1.289 ns)
     - 0.903 ns
   * - Cells added, resized, moved, removed
     - none
     - 42, 0, 0, 0
   * - Nets rerouted
     - none
     - 94
   * - Cell area, utilization
     - 1.7217 mm2, 54.96%
     - 1.7221 mm2, 54.97%
   * - Power on the workload
     - 84.05 mW
     - 84.05 mW
   * - IR drop VDD, VSS
     - 0.048%, 0.057%
     - 0.048%, 0.057%
   * - DRC, router violations, antenna, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass

Not checked here: the kit's extra DRC rules and density, as for the base. The
measurement reads the layout tool's extraction, which carries 2.4% more capacitance than
sign-off's. Against sign-off it read setup 20 to 24 ps low, hold at the fast corner 3 to
6 ps low and hold at the slow corner 13 to 35 ps low, so it errs on the safe side.
