=====================================================
W1: power of the base layout by group, unit and clock
=====================================================

W1 split sign-off's power figure of the signed-off base layout into groups of cells,
units and clock domains, before any power work. It read the layout, parasitics and
activity of run R1's sign-off of the base (the final DEF of S5 to S7, md5 014fdc98...),
so its figures are those of S7 as well. Nothing in the design was changed.

Sign-off's power step reads the layout, the typical-corner SPEF
(``typ_1p20V_25C``), the standard cells' typical view and its own copies of the SRAM
views, whose read-data arcs it makes combinational. It defines no clock. Each of the
391,254 connected pins gets the density and duty that the bench counted on the workload
run (``test=workload``, ``clk`` at 8.68 ns, ``pclk`` at 20 ns), and the power of every cell
is summed. A separate step with the functional constraints lists the cells whose outputs
carry a clock, which make the clock group.

``scripts/power_by_unit.tcl`` repeats that computation cell by cell, in the same order
of commands, and writes each cell's power, the connectivity and the registers' pin
activity. It then holds every register pin other than the clock at its duty with no
transitions and evaluates the registers again, which leaves each register's clock-pin
internal power. ``scripts/power_by_unit.py`` assigns the cells, builds the tables and
compares the total with sign-off's. The command, with R1's build folder for the inputs:

.. code-block:: text

   make power-by-unit \
     RESULTS=<R1>/build/flow/orfs/results/ihp-sg13g2/sumbawa_rect/base \
     SIGNOFF_OUT=<R1>/build/signoff POWER_BUILD=<scratch>/power

It took 3 min on one thread. The log and the last lines of the table step:

.. code-block:: text

   annotated pins 391254 of 391254
   activity of u_settings_sync.valid_flag$_DFF_PP0_.D: 4.45773e+02 per second, file 445.773
   periods (ns): clk 8.680 pclk 20.000
   total 84.053111 mW, sign-off 84.053111 mW, difference -0.0005 uW (-0.000001 %)
   power by unit: PASS

The total agrees with sign-off's 84.053 mW to 0.0005 uW. The make rule fails above 0.1%.
Each cell's internal, switching and leakage power is within 1 pW (4e-7 relative) of the
same cell's in sign-off's ``instances.tsv``, and the 3,974 clock cells found by tracing
the clock ports are exactly sign-off's clock group.

Layout tool
-----------

A first form of the script, run by hand in the layout tool on ``6_final.odb`` with the
same parasitics and activity, gave 69.38 mW. Switching and leakage matched sign-off's to
the digit. Of the difference of 14.67 mW in internal power, 14.59 mW was in the scan
flops (14.02 mW on the 12,020 ``sg13g2_sdfrbpq_1``, 0.57 mW on the 567
``sg13g2_sdfrbpq_2``), whose clock and output pins have ``when``-conditioned power
tables, and the rest in small gates. The table step failed on it:

.. code-block:: text

   total 69.379541 mW, sign-off 84.053111 mW, difference -14673.5706 uW (-17.457498 %)
   FAIL: total 69.380 mW against sign-off's 84.053 mW (-17.4575 %, tolerance 0.1 %)

The rule therefore runs the script in OpenROAD, as sign-off's power step does. OpenROAD
cannot read the layout tool's ``6_final.odb`` (newer schema), so the script reads the
final DEF with the technology, cell and SRAM LEFs, as sign-off's export does. Which
tool's reading of the flops' tables is right was not examined.

Power by group
--------------

The clock tree is every cell that the clock ports reach before a register or SRAM clock
pin (buffers only on this layout), and the three clock gates are listed apart. A
register's clock-pin part is the internal power of its clock pin alone. The charging of
the clock pins' capacitance is switching power of the tree buffers that drive them, so
it stays in the clock tree. Register data is the rest of the registers' power: internal
power of D, Q, the scan and reset pins, the Q nets' switching and the leakage.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Clock tree
     - 3,971
     - 8.580
     - 8.425
     - 0.0013
     - 17.007
   * - Clock gates
     - 3
     - 0.006
     - 0.001
     - 0.0000
     - 0.008
   * - Register clock pins
     - 12,587
     - 29.744
     - 0.000
     - 0.0000
     - 29.744
   * - Register data
     - 12,587
     - 6.527
     - 1.458
     - 0.0088
     - 7.993
   * - SRAMs
     - 10
     - 16.210
     - 0.002
     - 0.0036
     - 16.216
   * - Combinational logic
     - 92,117
     - 3.645
     - 9.429
     - 0.0117
     - 13.086
   * - Ties, antenna diodes, fillers
     - 650,889
     - 0.000
     - 0.000
     - 0.0002
     - 0.000
   * - Total
     - 759,577
     - 64.712
     - 19.315
     - 0.0256
     - 84.053


Against sign-off's four groups, the clock tree and gates make its clock group (17.015 mW),
the two register rows its sequential group (37.737 mW), and the combinational row with
the ties, antenna diodes and fillers its combinational group (13.086 mW). Nearly four
fifths of the register power is drawn at the clock pins, and clock pins and tree together
take 46.8 mW, 56% of the block.

Power by unit
-------------

Registers and SRAMs count in the unit of their instance-name prefix. Every other cell
takes the unit of the nearest register or SRAM whose data it feeds, found by the layout
picture's rule: a breadth-first search back from all registers and SRAMs over every input
pin but the clock, reset and scan pins, with ties broken by the order of the database.
The clock tree is left out of the units and given on its own row. The tree-share column
divides each tree cell's power among the units by the register and SRAM clock pins that
it reaches. That share is not part of the unit's mW.

A register loads in a cycle when its Q changes at the clock edge. For an edge-triggered
flop that is exactly a cycle in which D differs from Q, so loads is Q's transition count
per cycle of the register's clock port (8.68 ns for ``clk``, 20 ns for ``pclk``), averaged
over the unit's registers. It is a lower bound on how often the RTL enable is asserted,
since an enabled load of an equal value does not show. Clocked is the clock pin's
transitions per port cycle, so it is the gate's open share behind a gate and 100% on a
free clock. The complete table with the register, logic and SRAM split is
``runs/power_by_unit.csv``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Behind a gate
     - Clock port
     - mW
     - Clock pins (mW)
     - Tree share (mW)
     - Clocked (%)
     - Loads (%)
     - Under 1% loads
   * - ``u_reset_core``
     - 2
     - none
     - ``clk`` 2
     - 0.01
     - 0.01
     - 0.01
     - 100.0
     - 0.00
     - 2
   * - ``u_reset_apb``
     - 2
     - none
     - ``pclk`` 2
     - 0.00
     - 0.00
     - 0.01
     - 100.0
     - 0.00
     - 2
   * - ``u_pass_through``
     - 192
     - none
     - ``clk`` 192
     - 1.72
     - 0.72
     - 0.41
     - 100.0
     - 50.00
     - 0
   * - ``u_apb_regs``
     - 1,143
     - none
     - ``pclk`` 1,143
     - 3.14
     - 2.49
     - 2.11
     - 100.0
     - 0.00
     - 1,143
   * - ``u_settings_sync``
     - 2,755
     - none
     - ``clk`` 2,413, ``pclk`` 342
     - 12.44
     - 12.29
     - 6.25
     - 100.0
     - 0.05
     - 2,748
   * - ``u_frame_timer_l``
     - 51
     - none
     - ``clk`` 51
     - 0.25
     - 0.23
     - 0.12
     - 100.0
     - 3.86
     - 44
   * - ``u_frame_timer_r``
     - 51
     - none
     - ``clk`` 51
     - 0.27
     - 0.23
     - 0.13
     - 100.0
     - 3.86
     - 44
   * - ``u_line_writer_l``
     - 162
     - none
     - ``clk`` 162
     - 0.81
     - 0.62
     - 0.40
     - 100.0
     - 4.63
     - 82
   * - ``u_line_writer_r``
     - 162
     - none
     - ``clk`` 162
     - 0.80
     - 0.63
     - 0.42
     - 100.0
     - 4.63
     - 82
   * - ``u_line_buffer_l``
     - 328
     - none
     - ``clk`` 328
     - 9.83
     - 1.25
     - 0.88
     - 100.0
     - 2.94
     - 160
   * - ``u_line_buffer_r``
     - 328
     - none
     - ``clk`` 328
     - 9.48
     - 1.25
     - 0.93
     - 100.0
     - 2.81
     - 192
   * - ``u_coord_gen``
     - 875
     - 875 ``u_gate_rect``
     - ``clk`` 875
     - 4.19
     - 1.98
     - 1.06
     - 55.4
     - 8.83
     - 488
   * - ``u_reciprocal``
     - 468
     - 468 ``u_gate_rect``
     - ``clk`` 468
     - 3.58
     - 1.03
     - 0.54
     - 55.4
     - 23.65
     - 108
   * - ``u_distortion``
     - 1,776
     - 1,776 ``u_gate_rect``
     - ``clk`` 1,776
     - 12.57
     - 3.88
     - 2.11
     - 55.4
     - 20.17
     - 433
   * - ``u_bank_fetch``
     - 328
     - 328 ``u_gate_rect``
     - ``clk`` 328
     - 1.39
     - 0.73
     - 0.40
     - 55.4
     - 14.02
     - 122
   * - ``u_bilinear``
     - 260
     - 260 ``u_gate_rect``
     - ``clk`` 260
     - 1.96
     - 0.60
     - 0.29
     - 55.4
     - 22.25
     - 19
   * - ``u_rect_out_l``
     - 11
     - none
     - ``clk`` 11
     - 0.06
     - 0.04
     - 0.03
     - 100.0
     - 11.30
     - 2
   * - ``u_rect_out_r``
     - 11
     - none
     - ``clk`` 11
     - 0.06
     - 0.04
     - 0.02
     - 100.0
     - 10.96
     - 2
   * - ``u_feature_store``
     - 121
     - 64 ``u_gate_store``
     - ``clk`` 121
     - 0.45
     - 0.30
     - 0.17
     - 51.2
     - 0.08
     - 121
   * - ``u_ekf``
     - 2,637
     - 2,567 ``u_gate_filter``
     - ``clk`` 2,637
     - 2.09
     - 1.14
     - 0.58
     - 9.7
     - 0.67
     - 2,163
   * - ``u_homography_build``
     - 923
     - 923 ``u_gate_filter``
     - ``clk`` 923
     - 0.39
     - 0.29
     - 0.16
     - 7.2
     - 0.00
     - 923
   * - top level (``phase``)
     - 1
     - none
     - ``clk`` 1
     - 0.01
     - 0.00
     - 0.00
     - 100.0
     - 100.00
     - 0
   * - Clock tree and gates
     -
     -
     -
     - 17.02
     -
     -
     -
     -
     -
   * - No unit (reset and scan-enable trees, output logic)
     -
     -
     -
     - 1.54
     -
     -
     -
     -
     -
   * - Total
     - 12,587
     - 7,261
     -
     - 84.05
     - 29.74
     - 17.01
     -
     -
     - 8,880


Power by clock domain
---------------------

Each tree buffer belongs to the domain whose clock it carries: the free ``clk`` trunk up
to the three gates and the free branches, the branch behind each gate, and the ``pclk``
tree. The gate's own cell is given apart. Clocked is the mean over the domain's
registers.

.. list-table::
   :header-rows: 1

   * - Domain
     - Tree buffers
     - Tree (mW)
     - Gate cell (mW)
     - Registers
     - SRAMs
     - Clocked (%)
   * - ``clk`` (free)
     - 1,321
     - 9.368
     - 0.000
     - 3,839
     - 8
     - 100.0
   * - ``u_gate_filter``
     - 1,020
     - 0.517
     - 0.002
     - 3,490
     - 0
     - 7.2
   * - ``u_gate_rect``
     - 1,181
     - 4.361
     - 0.004
     - 3,707
     - 0
     - 55.4
   * - ``u_gate_store``
     - 19
     - 0.015
     - 0.002
     - 64
     - 2
     - 7.8
   * - ``pclk`` (free)
     - 430
     - 2.747
     - 0.000
     - 1,487
     - 0
     - 100.0

Observations
------------

* The settings crossing holds 2,755 registers, 2,413 on ``clk`` and 342 on ``pclk``
  (the ``core_registers`` read image, the event flags, the commit handshake and its
  synchronizer). 2,748 of them load in under 1% of the workload's cycles, and all of
  them clock every cycle. Their clock pins draw
  12.27 mW and their tree share is 6.25 mW, 22% of the block together. The largest
  arrays are ``staged`` (1,066 registers, 5.30 mW at the clock pins, no load seen),
  ``camera_settings`` (810, 3.76 mW) and ``snapshot`` (320, 1.49 mW).
* The 1,143 APB registers on ``pclk`` never load on this workload and draw 2.49 mW at
  their clock pins, with a tree share of 2.11 mW. ``settings`` alone holds 1,088 of them
  (2.37 mW).
* A free ``clk`` register draws about 5.0 uW at its clock pin, a ``pclk`` register
  2.2 uW, and one behind ``u_gate_filter`` (open 7.2% of cycles) 0.3 uW.
* ``u_gate_rect`` is open in 55.4% of cycles, and its 3,707 registers load in 8.8% to
  23.7% of cycles by unit, so most of their clock edges load nothing.
* Of the Kalman filter's 2,637 registers, 70 run on the free clock (statistics counters
  such as ``ekf_aborts`` and ``ekf_max_cycles``), as do 57 of the feature store's 121
  (``record_drops``, ``record_count``, ``write_count``).
* The eight line-buffer SRAMs take 16.2 mW, nearly all the SRAM power. The two
  feature-store SRAMs behind ``u_gate_store`` take 0.012 mW.
* Across the block, 8,880 registers load in under 1% of cycles, and their clock pins
  draw 21.6 mW.

Not done
--------

* The ECO revision was not analysed.
* The activity was taken as sign-off wrote it. The bench was not run again, so no
  per-cycle enable or D-against-Q trace was made, and glitch power is left out as in
  sign-off.
* Whether the SRAM power changes with the kit's own SRAM views in place of sign-off's
  copies was not checked.
* The unit of logic that feeds several units depends on the search order, and the
  tree share weighs an SRAM clock pin as one register pin.
* ``make power-by-unit`` was run with R1's build folder named on the command line. Its
  default paths were not run against a ``build`` folder of this tree, which holds no
  layout.
