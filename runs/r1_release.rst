==================================
R1: release run of both revisions
==================================

R1 ran ``make signoff SIGNOFF_CORES=12`` on a clean clone of ca98194 with an empty home
folder and an empty build folder. The one make call built the base from the RTL to GDS,
built the ECO revision on the base's routed database, ran the sign-off command with
``--release`` on both configurations, the project's scan, four-state and clock checks
and the ECO's equivalence proof on both layouts, and then the hand-off views of both
revisions with their check. It started at 14:58 and ended at 16:42 with exit code 0:
the sign-off runs' last checks ended 36 minutes (base) and 38 minutes (ECO) after
their start, on twelve cores.

Both final DEFs equal the ones before, byte for byte: the base's that of S5 to S7
(md5 014fdc98...), and the ECO's that of E3 (md5 c92e8d64...). So the figures of S7
and E3 are those of this run, and the release compared them with the record in
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS sumbawa_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed
     pass cells_moved: 0 (at most 4480)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sumbawa_rect_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Verdict (``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup WNS, slow corner, func and shift
     - +0.534 ns, +7.146 ns
     - +0.548 ns, +7.146 ns
   * - Hold WNS, fast corner
     - +0.036 ns (40 ps uncertainty)
     - +0.041 ns (60 ps uncertainty)
   * - Cells moved, added, nets rerouted
     - not applicable
     - 0 of 112,015, 42, 94
   * - Hold buffers (own clock check)
     - 0.89%, 1,230 cells
     - 0.89%, 1,235 cells
   * - Register skew clk, pclk (own clock check)
     - 104 ps, 24 ps
     - 104 ps, 24 ps
   * - Scan chains (own scan check)
     - eight, all shift their pattern
     - eight, all shift their pattern
   * - Four-state simulation
     - pass
     - pass
   * - Equivalence (flow's own step)
     - RTL to synthesis to placed netlist
     - RTL to synthesis to the ECO netlist
   * - Power on the workload, IR drop
     - 84.05 mW, 0.057%
     - 84.05 mW, 0.057%
   * - Cell area, utilization of the core
     - 1.7217 mm2, 54.96%
     - 1.7221 mm2, 54.97%

Hand-off views
--------------

Each revision's folder (``build/handoff/base``, ``build/handoff/eco``) holds the same
files: ``sumbawa_rect.gds``, ``sumbawa_rect.lef``, ``sumbawa_rect.v``, for each of
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` the files
``sumbawa_rect_CORNER.lib``, ``sumbawa_rect_CORNER.spef``,
``sumbawa_rect_func_CORNER.sdc`` and ``sumbawa_rect_shift_CORNER.sdc``, and
``notes.rst``. The hand-off check read each SDC without the sign-off helper file, with
the hand-off netlist and SPEF, in six sessions a revision:

.. code-block:: text

   shift  fast_1p32V_m40C  hold           register register    0.0405    0.0405 +0.0000
   sumbawa_rect_slow_1p08V_125C.spef: equal to sign-off parasitics apart from the date
   PASS: 6 sessions, no warning, every slack within 0.003 ns of sign-off, parasitics equal to sign-off's

Both revisions passed it. The Liberty views were checked against flat timing once, on
S7, in ``h1_handoff_views.rst``, and not again on the ECO revision.
