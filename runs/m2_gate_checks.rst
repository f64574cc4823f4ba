===================================
M2: bench checks of the clock gates
===================================

The block has three clock gates, ``u_gate_rect``, ``u_gate_store`` and ``u_gate_filter``,
each a ``clock_gate`` around the kit cell sg13g2_slgcp_1. A gate that stays open where it
should close changes no port, so four mutants of that kind survived M1 and S7: the left
frame timer's row flag held at 1 (default draw 99 and seed-2 draw 106), the right frame
timer's tail count that wraps (seed 2, 11) and the rectification gate's test enable at 1
(seed 2, 20). We added checks of the gated clocks to the bench, written from the rules in
the plan (Scan and clock gating), and ran both mutant draws again.

Counting gated edges
--------------------

The bench may not reach into the design, and the sign-off's design check rejected a
trial probe bound to sg13g2_slgcp_1 as such a reach:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/clock_gate_probe.sv:25 bind sg13g2_slgcp_1

A bind would also find no cell in gate-level simulation, because the sign-off command
flattens the kit cells of both netlists into expressions (its ``flat.sv`` keeps only a
comment with the instance name). A simulation model named in the sign-off configuration
is kept as an instance in both netlists and replaces the kit's model in the RTL runs.
``tb/sg13g2_slgcp_1.v`` is such a model. It has the function of the kit's Liberty (a latch
open while ``clk`` is low, enabled by GATE or SCE) and counts the rising edges of GCLK in
the package ``clock_gate_count_pkg``, under the gate that its instance name holds
(``u_gate_rect.u_cell`` in the RTL, ``\u_u_gate_rect.u_cell`` in the flattened
netlists). The bench
fails when any of the three gates has no counting cell or more than one. The model needs
this entry, which both sign-off configurations (base and ECO) carry, and without which
the bench does not build:

.. code-block:: toml

   [sim]
   models = ["tb/sg13g2_slgcp_1.v"]

With it the design, bench and lock checks pass, and gate-level simulation passes on both
netlists from all four starts and notes ``simulated by the project's own models:
sg13g2_slgcp_1``. Every run gives the same edge counts on the RTL and on both netlists.

Checks
------

``tb/gate_checker.sv`` samples the ports in every cycle and keeps the spans of cycles in
which the rules let each gate pass an edge with ``scan_en`` at 0. A span is kept even where
the unit may not start (no commit loaded, records dropped), so the spans are a superset of
the open cycles, and every edge outside them is an error.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Gate
     - Spans
     - Runs
   * - ``u_gate_rect``
     - Row window t + 7P + 1 to t + (A + 8)P + 64 after every ``tuser`` of each camera,
       and a tail of 4,095 cycles after a ``tuser`` inside a window (one more for each
       ``tuser`` in the tail)
     - all twelve
   * - ``u_gate_store``
     - ``feat_valid`` in the cycle, a transfer in the cycle before, or s + 1 to
       s + 24(n + 1) + 64 of a pass, s being two cycles after the ``feat_last`` transfer
     - all twelve
   * - ``u_gate_filter``
     - s to s + 24(n + 1) + 64 of a pass, and each right load point t + 6P + 1
     - all twelve

The workload run also checks the edge count of each gate in each frame, pass and load
point, and over the whole run. The generator computes them from the same rules and
writes them to the run's event file as its own event kind. They equal the figures of the
plan, 35,765 rect edges per frame pair, 6,744 store and 6,233 filter edges per pass, one
filter edge per right load point, and 143,060, 20,232 and 18,703 in all.

Each check was seen to fail on a mutant patch applied to a copy of ``rtl/``, on the
workload run and on ``+test=reset_core``. The last two rows are patches made only for this
(the store and filter enables tied to 1):

.. code-block:: text

   rows_active_left       BENCH FAIL: cycle 54467: u_gate_rect passed an edge in cycle 54466 while its unit was idle
                          BENCH FAIL: cycle 258444: u_gate_rect passed 207829 edges in cycles 0 to 258344, expected 143060
   frame_tail_wrap        BENCH FAIL: cycle 14: u_gate_rect passed an edge in cycle 13 while its unit was idle
   rect_gate_test_enable  BENCH FAIL: cycle 1: u_gate_rect passed an edge in cycle 0 while its unit was idle
   store enable at 1      BENCH FAIL: cycle 258444: u_gate_store passed 14140 edges in cycles 67466 to 81605, expected 6744
   filter enable at 1     BENCH FAIL: cycle 1: u_gate_filter passed an edge in cycle 0 while its unit was idle

The three gate mutants fail every one of the twelve runs.

Results
-------

Both draws were run on the tree with these files and the configuration entry above.
The four gate mutants are now caught, each by the first run that the sign-off command
tried, and the seed-2 draw meets the all-modules bar of 26:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before (M1, S7)
     - After
   * - Default, all modules
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - Default, control
     - 14 of 20
     - 19 of 20
     - 20 of 20
   * - Seed 2, all modules
     - 26 of 30
     - 24 of 30
     - 26 of 30
   * - Seed 2, control
     - 14 of 20
     - 17 of 20
     - 18 of 20

.. code-block:: text

   default  99,control,caught,test=reset_apb   u_frame_timer_l.rows_active stuck at 1
            BENCH FAIL: cycle 14: u_gate_rect passed an edge in cycle 13 while its unit was idle
   seed 2   11,all,caught,test=workload        u_frame_timer_r.tail_count, 'tail_count != 12'd0' stuck at 1
            20,all,caught,test=workload        SCE of u_gate_rect.u_cell stuck at 1
            106,control,caught,test=workload   u_frame_timer_l.rows_active stuck at 1 in 'rows_active <= 1'b0;'

Survivors
---------

No survivor is of the clock-gate kind any more. Those that live change no port in our
reading, and none changes a gated clock:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Draw
     - Mutant
     - Why it still lives
   * - default 1, all
     - bit 9 of the rebuild's saturation compare (``build_saturation_bit9``)
     - proved equivalent in M1, 36 s; the compare reads only the sign and bits 23 and up
   * - default 20, all
     - feature store data pin ``A_DIN`` bit 10 inverted
     - not tried, as in M1
   * - default 25, all
     - rebuild step-11 operand select taken at step 10
     - not tried, as in M1
   * - seed 2, 9, all
     - reciprocal ``tag_pipe`` without reset (``reciprocal_tag_first``)
     - judged by reading: the rectification clock stops while ``rst_n`` is low, so the
       stale bit can outlive a reset, but it moves with a valid bit that the reset
       cleared, and rect_out and bank_fetch take ``first`` only with valid. All twelve
       runs pass with the patch.
   * - seed 2, 15, all
     - settings synchronizer output bit 2 inverted (``clear_toggle_inverted``)
     - judged by reading: the extra clear falls in reset and in the first cycle after
       it. Nothing that a statistics counter counts can happen in that cycle (the frame
       timers, the store and the filter come out of the same reset, and ``feat_ready``
       is 0 until two cycles later), and every later toggle gives the pulse of the RTL.
       All twelve runs pass with the patch.
   * - seed 2, 28, all
     - ``vector_exp`` written in every cycle (``vector_exp_every_cycle``)
     - judged by reading, as in M1: ``pj`` does not change from cycle 10 to the next
       slot's cycle 5, and ``vector_exp`` is read only in cycles 11 to 13 and 17 to 20,
       also after a pass restarts in mid-slot
   * - seed 2, 29, all
     - ``s_positive`` bound (``s_positive_bound``)
     - proved equivalent in M1, 42 s
   * - seed 2, 97, control
     - right line writer ``word_ready`` at 1 (``word_ready_right``)
     - as in M1 (extra writes of the last word into a slot that is written again
       before it is read)
   * - seed 2, 98, control
     - rebuild ``tag_valid[0]`` not cleared by a cancel (``build_tag_cancel``)
     - as in M1

The sign-off command counts only its own proofs, so 1 and 29 stay survivors in its count.

The twelve runs took 26.3 s of simulation together in the ``bench`` check of run
``check3`` (30.8 s in an earlier run of the same bench, 42.7 s once while the machine was
loaded by other jobs). Gate-level simulation of both netlists took 1,285 s with four cores (run ``gatesim3``), the default mutant draw 605 s and the seed-2 draw 979 s. Line and
branch coverage are unchanged at 97.053 % and 97.051 %.

Commands, from a copy of the tree with the release's netlists and layout linked into
``build``:

.. code-block:: text

   python3 tests/cases/generate.py workload
   signoff run signoff/sumbawa_rect.toml --only lock,design,bench,coverage -j 4 --out .../check3
   signoff run signoff/sumbawa_rect.toml --only gatesim -j 4 --out .../gatesim3
   signoff run signoff/sumbawa_rect.toml --only mutants -j 4 --out .../mut_default
   signoff run signoff/sumbawa_rect.toml --only mutants -j 4 --seed 2 --out .../mut_seed2

Not done
--------

- A run of the RTL bench from a random start, with Verilator's ``+verilator+rand+reset+2``,
  was tried on the survivors and gave no answer, because the RTL without a mutant
  already fails it. The sign-off command does not start the RTL runs that way, and
  gate-level simulation from random starts passes. The cause was looked for in run
  ``randreset`` below: it is an effect of event-driven simulation, seen as a pattern
  in 24 starts and not proved.
- The checker holds each gate to a superset of its open cycles and counts edges exactly
  only in the workload run. The rules for a load point that takes a commit or the
  shadow, a pass cut short by the next pass or by a commit, the exact tail length and
  the reset rules are not checked cycle by cycle.
- The checker places the row window with the run's own LINE_PERIOD. A run whose commit
  changes LINE_PERIOD would need the rule with the previous period, which no run has.
- Every run holds ``scan_en`` at 0, so the rule that a gate passes every edge with
  ``scan_en`` at 1 is not checked by this bench.
- The check that an expected count ends before the run does was not seen to fail.
- The store and filter checks were seen to fail only on patches made for the purpose
  (enable tied to 1), since neither draw has a mutant of those enables.
- Default-draw survivors 20 and 25 were not tried, and seed-2 survivors 9, 15, 28, 97 and
  98 are judged by reading, not proved.

Random-start runs of the RTL bench (run ``randreset``)
------------------------------------------------------

On 24 December the RTL bench of e039c20 was built as the sign-off command builds it (its
Verilator command line from the ``bench`` check's ``build.log.cmd``), once as it stands
and once from a copy of ``tb/sumbawa_rect_tb.sv`` with one added ``initial`` block that
prints both reset synchronizers' outputs (``u_reset_apb``, ``u_reset_core``), ``apb_ready``
and ``irq`` at 0.5 ns and 1.5 ns. The bench drives both resets low at 1 ns. The test
``reset_apb`` was run with ``+verilator+rand+reset+2`` and ``+verilator+seed+1`` to ``24``
on the probed build; the build as it stands gave the same verdicts on seeds 1 to 12.

- In the 9 starts in which both synchronizer outputs start at 1, the bench passes.
- In each of the 8 failing starts, at least one synchronizer output starts at 0. In 7
  further starts one output starts at 0 and the bench passes.
- The failures are of three kinds: ``apb_ready`` and ``irq`` while ``presetn`` is low
  in cycle 2 (seed 7, APB output at 0), a gated edge in cycle 0 while its unit is idle
  (seeds 3, 10, 16), and stream checks in cycle 0 (seeds 6, 14, 17, 18).
- Seed 7: at 1.5 ns, half a nanosecond after ``presetn`` fell, ``apb_ready`` is still 1.

A synchronizer output that starts at 0 has no falling edge when its reset port falls,
and the registers that take it as their asynchronous reset (``negedge`` in their
sensitivity list) keep their random values until their first clock edge. In silicon, the
low reset level clears them at once. The ``--x-initial-edge`` option of the simulator,
which would give such an edge at time 0, was tried on seeds 1 to 3 of three reset tests,
and each of the nine runs failed in cycle 0 on stream or line-buffer checks, so it does
not serve. The RTL and the bench are
unchanged.
