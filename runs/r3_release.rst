====================================
R3: release run of 1.0.1 (e039c20)
====================================

R3 ran ``make signoff SIGNOFF_CORES=11`` on a clean clone of e039c20 on 24 December, with
an empty home folder and an empty build folder, on a new machine with nothing built. The
one make call built the base from the RTL to GDS, built the ECO revision on the base's
routed database, ran the sign-off command with ``--release`` on both configurations, the
project's scan, four-state and clock checks and the ECO's equivalence proof on both
layouts, and then the hand-off views of both revisions with the hand-off check and the
arc comparison. It started at 02:23:42 and ended at 05:05:52 with exit code 0. The base's
sign-off run took 51 minutes (02:32 to 03:23) and the ECO's 55 minutes (03:27 to 04:22).
Those times are longer than R1's 36 and 38 minutes, most likely because the extra-rules
DRC runs of D2 ran beside them from 02:32 (three KLayout processes, later six, each on one core and
under a memory limit of their own), so R3's times are no measure of the release run
alone.

Both final DEFs equal the ones before, byte for byte: the base's that of S5 to S7 and
R1 (md5 014fdc98...), and the ECO's that of E3 and R1 (md5 c92e8d64...). The GDS files
were 29b085db... (base) and 169fc3fd... (ECO). The release compared the figures with
the record in ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2914 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_rect_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports say ``"release": true`` and list no check as not run.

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
   * - Bench, with the clock gate checks of M2
     - 16 of 16 items
     - 16 of 16 items
   * - Mutants (default draw), in control
     - 27 of 30 (90%), 20 of 20
     - 27 of 30 (90%), 20 of 20
   * - Line and branch coverage
     - 97.05%, 97.05%
     - 97.05%, 97.05%
   * - Hold buffers (own clock check)
     - 0.89%
     - 0.89%
   * - Register skew clk, pclk (own clock check)
     - 104 ps, 24 ps
     - 104 ps, 24 ps
   * - Scan chains (own scan check)
     - eight, each shifts 512 pattern bits out
     - eight, each shifts 512 pattern bits out
   * - Four-state simulation
     - pass (control outputs known in 729 clk and 316 pclk samples after reset)
     - pass
   * - Equivalence
     - the sign-off command's equiv check, 6 of 6 items
     - the same, and the flow's own step: RTL to the synthesized netlist, and the
       synthesized netlist to the ECO netlist register by register
   * - Power on the workload, IR drop
     - 84.05 mW, 0.057%
     - 84.05 mW, 0.057%
   * - Cell area, utilization of the core
     - 1.7217 mm2, 54.96%
     - 1.7221 mm2, 54.97%

Every figure equals R1's but the mutant score in control, which the clock gate checks
raised from 19 to 20 of 20 (M2).

Hand-off views
--------------

The hand-off views of both revisions were built as in R1, with every Liberty arc
nominal (H2). The hand-off check passed on both:

.. code-block:: text

   PASS: 6 sessions, no warning, every slack within 0.003 ns of sign-off, parasitics equal to sign-off's

``make handoff-arcs`` compared each revision's slow and fast Liberty views with flat
timing of the same netlist and SPEF. Every arc was within its 10 ps tolerance but the one
listed as known, on both revisions:

.. code-block:: text

   feat_valid         hold                              1.1232    1.0822  -0.0411  known   (slow)
   feat_valid         hold                              0.4919    0.4746  -0.0173  known   (fast)

What this run does not cover
----------------------------

- The kit's extra DRC rules, which a release of over 10,000 cells leaves out. D2 ran them
  beside R3 (``d1_extra_rules.rst``).
- Mutants of the seed-2 draw, which the release does not run. M2 has their score.
