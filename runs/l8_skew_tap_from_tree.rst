=============================================================================
L8: the clock skew stage's tap from the tree, and the two clock skew figures
=============================================================================

The derivative's clock skew stage (``flow/lp/clock_skew.tcl``, run L5) moves the
snapshot gate of the settings crossing to a tap of its own. Up to L5 the setting
``LP_SKEW_RETAP`` named that tap by the tree builder's net name,
``clknet_leaf_3_clk``. From commit 8b34b47 the stage finds the net in the tree, and the
setting names only the gate and the buffer cell of its tap:

.. code-block:: make

   export LP_SKEW_RETAP = u_settings_sync.u_clock_gate_snapshot.u_cell sg13g2_buf_4

The derivative rebuilt from an empty build folder gives L5's final DEF byte for byte.
L8 also compares the project's clock check (128 ps on L5) with the clock skew figure of
the sign-off command (179 ps on L5).

The lookup
----------

The stage's walk of the ``clk`` tree, which groups the registers by leaf, now also keeps
the net on the clock pin of every clock gate it passes. The siblings of a gate are the
other gates of that walk inside the module around the gate's wrapper (``u_settings_sync``
for the snapshot gate). The walk starts at the ``clk`` port, so the crossing's gate on
``pclk`` (``u_clock_gate_core_registers``) is not one of them.

On L5's layout only three of the four siblings take ``clknet_leaf_3_clk``. The statistics
gate shares the snapshot gate's own net, ``clknet_leaf_2_clk``, in the final DEF:

.. code-block:: text

   - clknet_leaf_2_clk ( clkbuf_leaf_2_clk X ) ( clkbuf_4_5_0_clk A ) ( u_gate_store.u_cell CLK ) ...
       ( u_settings_sync.u_clock_gate_statistics.u_cell CLK ) + USE CLOCK ...
   - clknet_leaf_3_clk ( clkbuf_leaf_3_clk X ) ( u_settings_sync.u_clock_gate_camera_l.u_cell CLK )
       ( u_settings_sync.u_clock_gate_staged.u_cell CLK ) ( clkbuf_4_8__f_clk A )
       ( u_settings_sync.u_clock_gate_camera_r.u_cell CLK ) ( clkskew_tap38085 A ) ...

A rule that asked every sibling to share one net would therefore stop the flow on this
layout. A sibling on the gate's own net shares the late tap that the stage moves the
gate away from, so the stage leaves it out. The remaining siblings must share exactly
one net, which becomes the tap, and the stage stops with an error if they are on two or
more nets or if there are none. The stage's report now gives the net and the gates
behind the choice (the 34 lines of the delayed leaves left out):

.. code-block:: text

   before clk registers 11106 earliest 1.867 latest 2.029 skew 0.162 ns
   tap of u_settings_sync.u_clock_gate_snapshot.u_cell is clknet_leaf_3_clk, the clock net of u_settings_sync.u_clock_gate_camera_l.u_cell, u_settings_sync.u_clock_gate_staged.u_cell, u_settings_sync.u_clock_gate_camera_r.u_cell
     left on its own net clknet_leaf_2_clk: u_settings_sync.u_clock_gate_statistics.u_cell
   window latest 2.015 ns outside the re-tapped branches, leaves ending before 1.885 ns are delayed
   retap u_settings_sync.u_clock_gate_snapshot.u_cell from clknet_leaf_2_clk to clknet_leaf_3_clk by clkskew_tap38085 (sg13g2_buf_4)
   delayed leaves 34
   after clk registers 11106 earliest 1.887 latest 2.015 skew 0.128 ns

The rest of the report equals that of the unchanged stage line for line.

Rebuilds
--------

Both builds ran ``make lp-final`` with an empty build folder, the first in a fresh clone
and the second in the same clone after the change, at the flow's four threads, on 25
December.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Time
     - Tap
     - ``clk`` skew in the stage's report
     - Final DEF md5
   * - Baseline
     - 38d507c (stage as in L5)
     - 08:44 to 08:52
     - named ``clknet_leaf_3_clk``
     - 162 ps before, 128 ps after
     - 116817a400e330d043ae51b045049f3f
   * - L8
     - 8b34b47
     - 08:53 to 09:02
     - found ``clknet_leaf_3_clk``
     - 162 ps before, 128 ps after
     - 116817a400e330d043ae51b045049f3f

Both equal the released DEF of L5. ``make FLOW_VARIANT=lp clock-check`` on the L8 layout
passed with 128 ps of ``clk`` skew (1.887 to 2.015 ns), 51 ps on ``pclk``, at most 8 loads
a driver and 0.79% hold buffers, as on L5.

The lookup seen to fail
-----------------------

The lookup was run on a scratch copy of the baseline's routed database
(``5_2_route.odb``), in sessions of the layout tool with the flow's slow libraries and
constraints, which sourced the committed stage after editing the copy. In each session
the snapshot gate's clock pin was first put back on ``clknet_leaf_2_clk``, as before the
stage, and the wires of every net whose pins were moved were removed. The extraction
refuses a layout with open nets unless told to keep its result, so these sessions told
it to, and global routing was made to stop the session before the stage's first edit.
Arrivals in these sessions are not meaningful; only the lookup was judged.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit of the copy
     - Result
   * - Control
     - none besides the snapshot gate
     - tap ``clknet_leaf_3_clk`` found, as in the flow
   * - Moved sibling
     - ``u_clock_gate_camera_r``'s clock pin moved to ``clknet_4_8__f_clk``
     - stopped with the error below
   * - No sibling
     - ``LP_SKEW_RETAP`` naming ``u_feature_store.u_clock_gate_drops.u_cell``, the only gate
       of its module
     - stopped with the error below

.. code-block:: text

   clock skew stage: the siblings of u_settings_sync.u_clock_gate_snapshot.u_cell share no one clock net: clknet_leaf_3_clk (u_settings_sync.u_clock_gate_camera_l.u_cell, u_settings_sync.u_clock_gate_staged.u_cell); clknet_4_8__f_clk (u_settings_sync.u_clock_gate_camera_r.u_cell)
   clock skew stage: no sibling clk gates of u_feature_store.u_clock_gate_drops.u_cell in u_feature_store.* off its own net clknet_leaf_5_clk

The two clock skew figures
--------------------------

The sign-off command reports ``clock_skew_ns`` = 0.179 for L5 and holds it to no limit.
Its clocks check bounds the clock-pin slew and, for skew, only the registers on port
paths (for example ``port_skew/func/slow_1p08V_125C/clk``: 0.093 ns, at most 0.5). The project's clock check
reads 128 ps on the same layout against the plan's 150 ps. Both figures were taken apart
by reading L5's sign-off output (``report.json``, the timing sessions' scripts, their
``sta.tsv`` files and path reports, and the extraction script and SPEF files) and the
project's check report of L5.

.. list-table::
   :header-rows: 1

   * - Measure
     - Project's clock check
     - Sign-off's ``clock_skew_ns``
   * - Pins
     - clock pins of the registers reached from the ``clk`` port through buffers,
       inverters and clock gates, SRAMs apart: 11,106
     - clock pins with an active edge of every register clocked by ``clk``, macros
       and clock gates left out: 11,106
   * - Arrival
     - latest rising arrival
     - midway between the early and the late rising arrival
   * - Derates
     - none (removed before measuring)
     - the constraints' 0.95 early and 1.05 late on cells and nets, which cancel at
       the midpoint
   * - Parasitics
     - the flow's own extraction (``6_final.spef``)
     - sign-off's own extraction with the kit's rules, every capacitance scaled by
       1.12 at the slow corner (0.88 at the fast one)
   * - Corner
     - slow
     - slow, where it is widest (152.8 ps typical, 141.8 ps fast)
   * - Figure on L5
     - 128 ps, 1.887 to 2.015 ns
     - 179 ps, 2.0215 to 2.2009 ns

The derates cancel because sign-off takes each register's latency halfway between its
early and late arrival. Two clock pins of the slow corner's path report show it, against
their latencies in the session's ``sta.tsv``:

.. code-block:: text

                    0.0370    0.0001    2.2126 ^ u_reset_core.stages[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                    0.0700    0.0005   10.6331 ^ u_bank_fetch.late_x[6]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   sink	clk	u_reset_core.stages[1]$_DFF_PN0_/CLK	2.107202
   sink	clk	u_bank_fetch.late_x[6]$_DFF_PP0_/CLK	2.055891

The launch arrival 2.2126 ns is late (1.05), and 2.2126 / 1.05 = 2.1072 ns. The capture
arrival 10.6331 - 8.68 = 1.9531 ns is early (0.95), and 1.9531 / 0.95 = 2.0559 ns. Both
latencies are the nominal arrival, so neither figure carries the derates.

The pin sets and the derates do not explain the gap, so the parasitics were put to the
test. Three timing sessions in the layout tool read the L8 layout (the same final DEF as
L5) with the slow libraries and the flow's final constraints, removed the derates and
read the latest rising arrival at every register clock pin, as the project's check does,
each with other parasitics. These were scratch sessions, not a sign-off run.

.. list-table::
   :header-rows: 1

   * - Parasitics read, slow libraries
     - Earliest ``clk`` register (ns)
     - Latest (ns)
     - Skew (ps)
   * - the flow's extraction
     - 1.887 ``u_line_buffer_r.capture[141]``
     - 2.015 ``u_coord_gen.g_camera[0].next_y[41]``
     - 128.1
   * - sign-off's extraction, typical scale (1.0)
     - 1.934 ``u_distortion.y_high_square[12]``
     - 2.087 ``u_feature_store.write_count[3]``
     - 153.0
   * - sign-off's extraction, slow scale (1.12)
     - 2.022 ``u_coord_gen.step_increment_y[13]``
     - 2.201 ``u_feature_store.write_count[3]``
     - 179.1
   * - sign-off itself (L5)
     - 2.0215 ``u_coord_gen.step_increment_y[13]``
     - 2.2009 ``u_feature_store.write_count[3]``
     - 179.4

With sign-off's slow-corner SPEF the layout tool lies within 1.3 ps of sign-off's latency
on every one of the 11,106 pins, so the timers, the two constraint files and the
handling of the derates account for under 2 ps. About half of the gap (25 ps) comes
from sign-off's own extraction and the other half (26 ps) from its 12% more capacitance
at the slow corner. Pin by pin, sign-off's latencies lie 122 to 199 ps above the
project's check (median 142 ps). On the
2,609 clock nets sign-off's extraction at the typical scale holds 38.57 pF against the
flow's 40.64 pF, but its resistors add up to 4.5 times the flow's. Its extraction
script sets each cut of Via1 to Via4 at 20 ohms and of Cont at 22 ohms. Which part of
its extraction raises the resistance was not traced.

The project's clock check stays the measure of the plan's 150 ps, as in L5. Note that it
times the slow cells with the wires at their nominal capacitance, where sign-off's slow
corner adds 12%. A limit on sign-off's figure would need a derivation of its own.

Not run or left open
--------------------

- No sign-off run was made. The sign-off figures are L5's, read from its output.
- Of the project's checks only the clock check ran on the L8 layout. The clock gate,
  scan, four-state and equivalence checks were not run again, because the final DEF
  equals L5's, where they passed.
- The lookup's failures were seen in scratch sessions on an edited copy of the routed
  database, not in a flow run. The scratch scripts are not kept in the project.
- If a later tree puts the snapshot gate on its siblings' net, every sibling is on the
  gate's own net and the stage stops as finding none, although no move would be
  needed. The stage does not tell these two cases apart.
- The base's and the ECO revision's layouts were not rebuilt. No file that their flows
  read has changed.
