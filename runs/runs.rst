==========
Run record
==========

One line per layout run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C). Flow figures come from the layout tool's own reports, sign-off figures
from the sign-off command with extracted parasitics. Runs were made from 22 to 26 December
2026 from the commit named, or from a working-tree copy where the commit column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 11 11 9 9 9 9 8 9 12 8

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Global route overflow
     - DRC
     - Cells (no buffers, ties)
     - Standard-cell area
     - Record
   * - F2
     - tree copy 22:22
     - placement
     - -4.94 (flow)
     - -1,586.6 (flow)
     - -0.66 (before repair)
     - not run
     - not run
     - 137,708
     - 2.20 mm2 at synthesis
     - ``f02_first_rtl.rst``
   * - F3
     - tree copy 22:22
     - GDS
     - -0.01 (flow)
     - -0.01 (flow)
     - +0.10 (flow)
     - 0 after extra iterations
     - 0 router markers
     - 137,708
     - 2.20 mm2 at synthesis (netlist of F2)
     - ``f02_first_rtl.rst``
   * - F4
     - tree copy 22:30
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 100,824
     - not recorded
     - ``f04_capture_flops.rst``
   * - F9
     - e8d494f
     - placement
     - synthesis estimate +0.11
     - not recorded
     - not recorded
     - not run
     - not run
     - 91,813 (FRAC_BITS 12)
     - 1.59 mm2 at synthesis
     - ``f09_frac_bits.rst``
   * - F10
     - tree copy 22:34
     - GDS, sign-off slack
     - +0.021 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 0 after extra iterations
     - 0 router markers
     - 100,824
     - not recorded
     - ``f10_port_buffers.rst``
   * - F12
     - f1b410e
     - placement, equivalence
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 88,143 (FRAC_BITS 10)
     - 1.55 mm2 at synthesis
     - ``f12_equivalence.rst``
   * - F13a
     - cf472e8
     - GDS, sign-off slack
     - +0.153 (sign-off)
     - 0
     - +0.035 (sign-off)
     - 0 after extra iterations
     - 0 router markers
     - 88,143
     - 1.55 mm2 at synthesis (netlist of F12)
     - ``f13_column_gap.rst``
   * - F13b
     - cf472e8 with 30 um gap
     - GDS, sign-off slack
     - +0.799 (sign-off)
     - 0
     - +0.019 (sign-off)
     - 0 after extra iterations
     - 0 router markers
     - 88,143
     - 1.55 mm2 at synthesis (netlist of F12)
     - ``f13_column_gap.rst``
   * - S1
     - ef1079b
     - whole sign-off, stopped in the extra DRC rules
     - +0.153 (sign-off)
     - 0
     - +0.035 (sign-off, fast)
     - 0 after extra iterations
     - 0 markers, main rules
     - 88,143
     - 1.55 mm2 at synthesis (netlist of F12)
     - ``s1_first_signoff.rst``
   * - P1
     - 34a8ee0
     - placement timing
     - -2.87 (as placed)
     - -648.47 (as placed)
     - not run (setup only)
     - not run
     - not run
     - 88,313
     - 52.0% at the outline (of S2)
     - ``p1_placed_timing.rst``
   * - S2
     - 34a8ee0
     - whole sign-off
     - +0.603 (sign-off)
     - 0
     - -0.003 (sign-off, fast)
     - 0 after extra iterations
     - 0 markers
     - 88,313
     - 1.729 mm2 (sign-off)
     - ``s2_signoff.rst``
   * - S3
     - 482db89
     - whole sign-off
     - +0.589 (sign-off)
     - 0
     - +0.024 (sign-off, fast)
     - 0 after extra iterations
     - 0 markers
     - 88,313
     - 1.729 mm2, 55.1% (sign-off)
     - ``s4_signoff.rst``
   * - S4
     - f992f19
     - whole sign-off, SIGNOFF PASS
     - +0.589 (sign-off)
     - 0
     - +0.024 (sign-off, fast)
     - 0 after extra iterations
     - 0 markers
     - 88,313
     - 1.729 mm2, 55.1% (sign-off)
     - ``s4_signoff.rst``
   * - P2
     - 1e086e1
     - placement timing
     - 0.00 (as placed, worst slack +0.16)
     - 0.00 (as placed)
     - not run (setup only)
     - not run
     - not run
     - 88,313
     - 52.0% at the outline (of S7)
     - ``p2_timing_driven.rst``
   * - S5
     - cf0873a
     - whole sign-off, record off by 2 figures
     - +0.534 (sign-off)
     - 0
     - +0.036 (sign-off, fast)
     - 0 after extra iterations
     - 0 markers
     - 88,313
     - 1.722 mm2, 55.0% (sign-off)
     - ``s5_signoff.rst``
   * - S5R
     - cf0873a
     - sign-off of S5's layout with ``--record``, SIGNOFF PASS
     - +0.534 (sign-off)
     - 0
     - +0.036 (sign-off, fast)
     - 0 after extra iterations
     - 0 markers
     - 88,313
     - 1.722 mm2, 55.0% (sign-off)
     - ``s5_signoff.rst``
   * - S6
     - f66c3f1
     - whole sign-off, SIGNOFF PASS
     - +0.534 (sign-off)
     - 0
     - +0.036 (sign-off, fast)
     - 0 after extra iterations
     - 0 markers
     - 88,313
     - 1.722 mm2, 55.0% (sign-off)
     - ``s5_signoff.rst``
   * - S7
     - 8522acb
     - whole sign-off, SIGNOFF PASS
     - +0.534 (sign-off)
     - 0
     - +0.036 (sign-off, fast)
     - 0 after extra iterations
     - 0 markers
     - 88,313
     - 1.722 mm2, 55.0% (sign-off)
     - ``s5_signoff.rst``
   * - E0
     - c8f077a
     - base timed at the ECO limits (sign-off slack and electrical)
     - +0.534 (sign-off)
     - 0
     - +0.016 (sign-off, fast, 60 ps uncertainty)
     - not run (routed base)
     - not run; 26 pins over 1.0 ns slew
     - 88,313
     - 1.722 mm2, 55.0% (base)
     - ``e0_eco_repair.rst``
   * - E1
     - tree copy 13:00
     - ECO repair and final views, measurement only
     - +0.526 (measurement)
     - 0
     - +0.072 (measurement, fast)
     - not run (incremental route)
     - 0 router violations
     - 88,313
     - not recorded
     - ``e0_eco_repair.rst``
   * - E2
     - tree copy 13:00
     - ECO final views, sign-off frozen, slack and electrical
     - +0.548 (sign-off)
     - 0
     - +0.041 (sign-off, fast)
     - not run (incremental route)
     - 0 router violations
     - 88,313
     - not recorded
     - ``e0_eco_repair.rst``
   * - E3
     - 988683d
     - whole sign-off of the ECO revision, SIGNOFF PASS, record written
     - +0.548 (sign-off)
     - 0
     - +0.041 (sign-off, fast)
     - not run (incremental route)
     - 0 markers
     - 88,313
     - 1.722 mm2, 55.0% (sign-off)
     - ``e0_eco_repair.rst``
   * - R1
     - ca98194
     - release run of both revisions to GDS, SIGNOFF PASS on each, hand-off views
     - +0.534 base, +0.548 ECO (sign-off)
     - 0
     - +0.036 base, +0.041 ECO (sign-off, fast)
     - 0 after extra iterations (base); not run (ECO, incremental route)
     - 0 markers
     - 88,313
     - 1.722 mm2, 55.0% (sign-off, both)
     - ``r1_release.rst``
   * - H2
     - tree copy of 56f42f4
     - hand-off views of both revisions rebuilt nominal, Liberty arcs against flat timing at slow and fast, hand-off check PASS on each
     - +0.534 base, +0.548 ECO (hand-off SDC, equal to sign-off)
     - 0
     - +0.036 base, +0.041 ECO (hand-off SDC, fast)
     - not run (layouts of R1)
     - not run (layouts of R1)
     - 88,313
     - 1.722 mm2, 55.0% (sign-off S7 and E3, layouts unchanged)
     - ``h2_liberty_derates.rst``
   * - D1
     - layouts of R1, checked on 36af5ed
     - drc check with the kit's extra rules on both revisions; main rules and 91 extra rules clean, 181 extra rules without a result
     - not run
     - not run
     - not run
     - not run
     - 0 markers in the parts that ended; no verdict
     - 88,313
     - not run
     - ``d1_extra_rules.rst``
   * - R2
     - 0b4b28a
     - release run, base rebuilt to GDS (DEF equal to S7), both sign-off runs killed for lack of memory, no verdict
     - not recorded (sign-off stopped before its end)
     - not recorded
     - not recorded
     - 0 after extra iterations (base)
     - not run
     - 88,313
     - not recorded
     - ``r2_release.rst``
   * - R3
     - e039c20
     - release 1.0.1: both revisions to GDS (DEFs equal to R1), SIGNOFF PASS with ``--release`` on each, project checks, hand-off views and arc comparison
     - +0.534 base, +0.548 ECO (sign-off)
     - 0
     - +0.036 base, +0.041 ECO (sign-off, fast)
     - 0 after extra iterations (base); not run (ECO, incremental route)
     - 0 markers (main rules)
     - 88,313
     - 1.722 mm2, 55.0% (sign-off, both)
     - ``r3_release.rst``
   * - D2
     - GDS of R3 (e039c20)
     - drc check with the kit's extra rules on both revisions beside R3; 91 extra rules clean on both and the main rules on the base, 181 extra rules without a result
     - not run
     - not run
     - not run
     - not run
     - 0 markers in the parts that ended; no verdict
     - 88,313
     - not run
     - ``d2_extra_rules.rst``
   * - L1
     - 6183422
     - low-power derivative to GDS with the base's tree settings; sign-off's power, ir, slack, clocks and electrical checks pass, 54.12 mW
     - +1.044 (sign-off)
     - 0
     - +0.004 (sign-off, fast)
     - not read
     - not run
     - 82,814
     - 1.664 mm2, 54% with SRAMs (flow)
     - ``l1_low_power.rst``
   * - L2
     - 6183422 with the tree settings of the commit that records it
     - as L1 with the planned clock tree (2,268 ``clk`` buffers against 3,799); slack, electrical and clocks pass, 52.39 mW, ir not read
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - not read
     - not run
     - 82,814
     - 1.642 mm2, 54% with SRAMs (flow)
     - ``l1_low_power.rst``
   * - L3
     - d08eb04
     - the derivative's whole sign-off run with ``--record``: SIGNOFF PASS, 52.39 mW; the project's clock check fails at 162 ps of ``clk`` skew
     - +0.860 (sign-off)
     - 0
     - +0.024 (sign-off, fast)
     - not read
     - 0 markers (sign-off)
     - 82,814
     - 1.642 mm2 (sign-off)
     - ``l3_low_power_signoff.rst``
   * - L4
     - working-tree copies of d08eb04: 14 trial layouts and 3 hand resizings
     - the derivative's clock skew under other tree and repair settings, and with the snapshot branch's buffers resized: 151 to 239 ps, none under 150 ps
     - not read
     - not read
     - not read
     - not read
     - not run
     - 82,814
     - not read
     - ``l3_low_power_signoff.rst``
   * - R4
     - ad27452
     - release run of all three configurations from a clean checkout; SIGNOFF PASS with ``--release`` on the base, the ECO revision and the derivative, the three final DEFs byte-equal to S7, E3 and L3; stopped before the derivative's clock check and the hand-off views
     - +0.534, +0.548, +0.860 (sign-off)
     - 0
     - +0.036, +0.041, +0.024 (sign-off, fast)
     - not read
     - 0 markers (sign-off)
     - 88,313 (base), 82,814 (derivative)
     - as S7, E3 and L3
     - ``r4_release_run.rst``
   * - L5
     - ee7f0f5 (flow), e0bde88 (record)
     - the derivative with the clock skew stage after routing: the project's clock check passes at 128 ps of ``clk`` skew; its whole sign-off run with ``--record``: SIGNOFF PASS, 52.46 mW
     - +0.862 (sign-off)
     - 0
     - +0.020 (sign-off, fast)
     - not read
     - 0 markers (sign-off)
     - 82,814
     - 1.642 mm2 (sign-off)
     - ``l5_derivative_clock_skew.rst``
   * - R5
     - e0bde88
     - release run of all three configurations from a clean checkout; SIGNOFF PASS with ``--release`` on the base, the ECO revision and the derivative, the three final DEFs byte-equal to S7, E3 and L5; the project's checks and the hand-off views pass; the derivative's run, its checks and the hand-off views run again by hand in the same clone after the disk filled
     - +0.534, +0.548, +0.862 (sign-off)
     - 0
     - +0.036, +0.041, +0.020 (sign-off, fast)
     - not read
     - 0 markers (sign-off)
     - 88,313 (base), 82,814 (derivative)
     - as S7, E3 and L5
     - ``r5_release_run.rst``
   * - L6
     - c961899
     - the derivative's changed modules as patches of the base's files, rebuilt from an empty build folder: same RTL, synthesized netlist (dc8db1fc...) and final DEF as L5 (116817a4...)
     - as L5
     - 0
     - as L5
     - not read
     - as L5
     - 82,814
     - as L5
     - ``l6_derivative_rtl_patches.rst``
   * - L8
     - 8b34b47
     - the clock skew stage finds the snapshot gate's tap in the tree; rebuilt from an empty build folder: final DEF as L5 (116817a4...), clock check 128 ps
     - as L5
     - 0
     - as L5
     - not read
     - as L5
     - 82,814
     - as L5
     - ``l8_skew_tap_from_tree.rst``
   * - B1
     - b03c560 (stage), aee143f (record)
     - the derivative's B stepping on L5's routed database: 41 cells added, none moved; its measurement after repair meets hold and slew in both modes; the project's checks and both proofs pass; its whole sign-off run with ``--record``: SIGNOFF PASS, 52.46 mW
     - +0.861 (sign-off)
     - 0
     - +0.030 (sign-off, fast)
     - not run (ECO on the routed layout)
     - 0 markers (sign-off)
     - 82,814
     - 1.643 mm2 (sign-off)
     - ``b1_derivative_b_stepping.rst``
   * - H4
     - a9b3a5a
     - hand-off views of the B stepping on B1's layout; hand-off check against B1's record run and the arc comparison pass
     - +0.861 (hand-off SDC, equal to sign-off)
     - 0
     - +0.030 (hand-off SDC, fast)
     - not run (layout of B1)
     - not run (layout of B1)
     - 82,814
     - as B1
     - ``h4_b_stepping_handoff_views.rst``
   * - R6
     - 60f1a18
     - release run of all four configurations in one make call from a clean checkout; SIGNOFF PASS with ``--release`` on the base, the ECO revision, the derivative and its B stepping, the four final DEFs byte-equal to S7, E3, L5 and B1; the project's checks, the hand-off views of all four and their checks pass
     - +0.534, +0.548, +0.862, +0.861 (sign-off)
     - 0
     - +0.036, +0.041, +0.020, +0.030 (sign-off, fast)
     - not read
     - 0 markers (sign-off)
     - 88,313 (base), 82,814 (derivative)
     - as S7, E3, L5 and B1
     - ``r6_release_run.rst``
   * - C1
     - 22fd7e3 (flow and record)
     - respin base from the repaired RTL on the outline of 1.2; the project's checks pass; its whole sign-off run with ``--record``: SIGNOFF PASS, 82.17 mW
     - +0.891 (sign-off)
     - 0
     - +0.016 (sign-off, fast)
     - not read
     - 0 markers (sign-off)
     - 88,380
     - 1.714 mm2 (sign-off)
     - ``c1_respin.rst``
   * - C2
     - 22fd7e3 (stage and record)
     - respin ECO revision on C1's routed database: 37 cells added, none moved; the project's checks and both proofs pass; its whole sign-off run with ``--record``: SIGNOFF PASS
     - +0.891 (sign-off)
     - 0
     - +0.054 (sign-off, fast)
     - not run (ECO on the routed layout)
     - 0 markers (sign-off)
     - 88,380
     - 1.715 mm2 (sign-off)
     - ``c1_respin.rst``
   * - C3
     - 4b1172b (flow), 22fd7e3 (record)
     - respin derivative, the clock skew stage leaving the snapshot gate on its net: the project's clock check passes at 131 ps; its whole sign-off run with ``--record``: SIGNOFF PASS, 53.17 mW
     - +0.915 (sign-off)
     - 0
     - +0.022 (sign-off, fast)
     - not read
     - 0 markers (sign-off)
     - 83,110
     - 1.651 mm2 (sign-off)
     - ``c1_respin.rst``
   * - C4
     - 2fa5f79 (stage), 22fd7e3 (record)
     - respin B stepping on C3's routed database: 51 cells added, none moved; the project's checks and both proofs pass; its whole sign-off run with ``--record``: SIGNOFF PASS, 53.17 mW
     - +0.915 (sign-off)
     - 0
     - +0.030 (sign-off, fast)
     - not run (ECO on the routed layout)
     - 0 markers (sign-off)
     - 83,110
     - 1.651 mm2 (sign-off)
     - ``c1_respin.rst``
   * - R7
     - 9f5addf
     - release run of the respin's four configurations in one make call from a clean checkout, with ``RESPIN=1``; SIGNOFF PASS with ``--release`` on all four, each figure equal to its record; the four final DEFs byte-equal to C1 to C4; the project's checks and the hand-off views of all four pass; the views' checks stopped on a folder name in the make rules and ran by hand after d4034cd, and pass
     - +0.891, +0.891, +0.915, +0.915 (sign-off)
     - 0
     - +0.016, +0.054, +0.022, +0.030 (sign-off, fast)
     - not read
     - 0 markers (sign-off)
     - 88,380 (base), 83,110 (derivative)
     - as C1 to C4
     - ``r7_release_run.rst``
   * - R8
     - ea7bdaf (d4034cd for the views' checks)
     - release run of release 1.3, the repairs folded into ``rtl/``, in one make call from a clean checkout; SIGNOFF PASS with ``--release`` on the base, the ECO revision, the derivative and its B stepping, each figure equal to its record; the four final DEFs byte-equal to C1 to C4; the project's checks with the crossing checks, the hand-off views of all four and their checks pass
     - +0.891, +0.891, +0.915, +0.915 (sign-off)
     - 0
     - +0.016, +0.054, +0.022, +0.030 (sign-off, fast)
     - not read
     - 0 markers (sign-off)
     - 88,380 (base), 83,110 (derivative)
     - as C1 to C4
     - ``r8_release_run.rst``

Every row has every column. "not run" marks a stage that the run did not reach or a
figure that its script does not produce, and "not recorded" a figure that the run had
but no record or commit kept. The area is the standard-cell area. For runs that stopped
before sign-off it is the synthesized area with every flop at scan flop size, from which
the outline is made, as the plan gave it up to 8522acb for F2, F9 and F12, or the
utilization at the outline (cells and macros over the core) as the README gave it for
S2 and the outline file of S7 gives it. F3, F13a, F13b, S1, P1 and P2 synthesized the
same RTL with the same script and settings as the run named, which gives the same
netlist. For sign-off runs it is the sign-off command's cell area after the tree and the
repairs, with the utilization of the core where the record has it. No record or commit
gives an area for the 100,824-cell netlist of F4 and F10.

Runs of the function checks alone, and analyses of a signed-off layout, have records
of their own: M1, the survivors of the seed-2 mutant draw (``m1_mutant_survivors.rst``),
M2, the bench's checks of the three clock gates and both mutant draws after them
(``m2_gate_checks.rst``), W1, sign-off's 84.05 mW of the S7 layout by group, unit
and clock domain (``w1_power_by_unit.rst``), L7, the derivative's five clock-gated units
proved equal to the base's (``l7_derivative_rtl_equivalence.rst``), H3, the
derivative's hand-off views on L5's layout (``h3_derivative_handoff_views.rst``), and C5,
the respin's snapshot proof, snapshot reset check and commit check with late
synchronizers (``c5_repair_checks.rst``), and K1, the filter model against a
floating-point filter over 262,144 and 65,536 record sets, which sets the plan's accuracy
limits of the filter (``k1_filter_bound.rst``).

Outline and area of the signed-off layouts, from the sign-off command's figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Core (um)
     - Die area (mm2)
     - Cell area (mm2)
     - Macro area (mm2)
     - Utilization of the core
   * - S4
     - 3,024.96 x 1,905.12
     - 3,004.80 x 1,882.44
     - 5.763
     - 1.729
     - 1.387
     - 55.1%
   * - S5 to S7
     - 3,024.96 x 1,905.12
     - 3,004.80 x 1,882.44
     - 5.763
     - 1.722
     - 1.387
     - 55.0%
   * - C1
     - 3,024.96 x 1,905.12
     - 3,004.80 x 1,882.44
     - 5.763
     - 1.714
     - 1.387
     - 54.8%
   * - C2
     - 3,024.96 x 1,905.12
     - 3,004.80 x 1,882.44
     - 5.763
     - 1.715
     - 1.387
     - 54.8%
   * - C3 and C4
     - 3,024.96 x 1,905.12
     - 3,004.80 x 1,882.44
     - 5.763
     - 1.651
     - 1.387
     - 53.7%
