====================================
M1: survivors of the seed-2 mutants
====================================

The sign-off command draws 30 mutants over all modules and 20 in control logic. The
default draw is caught 27 of 30 and 19 of 20 (S7). A review draw with ``--seed 2`` misses
the all-modules bar of 26: 24 of 30 and 17 of 20. We ran that draw on c8f077a (bench
and RTL as at S7), looked at each survivor for an effect at the ports, and tried to prove
the rest equivalent to the RTL.

Runs, all with four cores:

.. code-block:: text

   signoff run signoff/sumbawa_rect.toml --only mutants -j 4 --seed 2 --out build/signoff/mut-seed2
   signoff run signoff/sumbawa_rect.toml --only mutants -j 4 --out build/signoff/mut-default
   signoff run signoff/sumbawa_rect.toml --only bench,coverage -j 4 --out build/signoff/bench-coverage
   make mutant-proofs

Survivors
---------

No survivor changes a port, so no bench check was added. We read each one against the
RTL. The proof is ``make mutant-proofs``: the mutant is made by a patch in
``tests/mutants`` on a copy of ``rtl/``, synthesized, and its netlist proved against the
RTL from reset, with registers free and scan_en at 0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - Draw
     - Mutant (patch)
     - Why no output changes
     - Verdict
   * - 9, all
     - reciprocal ``tag_pipe`` stage 1 ``first`` without reset (``reciprocal_tag_first``)
     - The bit travels with the valid bit of its own stage, which the reset clears.
       rect_out takes ``first`` only with valid, and bank_fetch zeroes an invalid tag.
     - judged by reading, proof no answer in 600 s
   * - 11, all
     - right frame timer's tail count decrements through 0 and wraps (``frame_tail_wrap``)
     - frame_active only enables the rectification clock gate. The gate is never closed
       where the RTL has it open, and the pipeline behind it holds only invalid tags
       whenever the RTL closes it. Its datapath has no enables, and the line between
       the gate opening and the first row flushes it.
     - judged by reading, proof no answer in 300 s
   * - 15, all
     - ``u_settings_sync.u_to_core`` output bit 2 inverted (``clear_toggle_inverted``)
     - clear_stats is the difference of the toggle and its last value. It pulses in
       reset and the first cycle after, when the counters it clears are 0 from the
       same reset. Every later toggle gives the same pulse as in the RTL.
     - judged by reading, proof no answer in 600 s
   * - 20, all
     - rectification clock gate's test enable at 1 (``rect_gate_test_enable``)
     - As 11, with the gate always open.
     - judged by reading, proof no answer in 300 s
   * - 28, all
     - filter ``vector_exp`` written in every cycle of an update slot, not only cycle 10
       (``vector_exp_every_cycle``)
     - It is read in cycles 11 to 13 and 17 to 20. ``pj`` is last written in cycle 9
       and stays until cycle 5 of the next slot, so every write from cycle 10 on gives
       the value of cycle 10.
     - judged by reading, proof no answer in 300 s
   * - 29, all
     - filter ``s_positive`` takes 1 for S at most 1 in place of at most 0
       (``s_positive_bound``)
     - At S = 1 both give 1.
     - proved equivalent, 42 s
   * - 97, control
     - right line writer's ``word_ready`` at 1 (``word_ready_right``)
     - The bank is written with the word registers in every own-phase cycle, which
       repeats the last word at its own address. A word packed in the two cycles
       before a core reset, which the RTL drops, is written after it, into a slot that
       the next frame writes before any output row reads it.
     - judged by reading, proof found the SRAM write enable different, no port
   * - 98, control
     - rebuild ``tag_valid[0]`` not cleared by a cancel (``build_tag_cancel``)
     - The rebuild writes only while running, and a cancel stops it. A valid left set
       drains in three filter clocks or is cleared by the next pass start, and the
       next rebuild starts at least 26 filter clocks after that.
     - judged by reading, proof no answer in 300 s
   * - 106, control
     - left frame timer's row flag kept at 1 at frame done (``rows_active_left``)
     - As 11: the gate stays open until the next start of frame and its tail.
     - judged by reading, proof no answer in 300 s

We also proved default-draw survivor 1, bit 9 of the saturation compare of the rebuild's
scaled term at step 28 (``build_saturation_bit9``), equivalent in 36 s. The compare reads
only the sign and bits 23 and up.

The proofs that gave no answer all failed the same way, with "no relation between the
registers was found". Each of these mutants keeps a register out of step with its
partner in the RTL and masks it downstream, which the proof can't pair without an
invariant. The line writer's mutant adds SRAM writes, and the SRAM macros are compared at
their pins. Those patches stay in ``tests/mutants`` under ``MUTANTS_UNPROVED``, and a run
such as ``make mutant-proofs MUTANTS_EQUIVALENT=frame_tail_wrap MUTANT_BUDGET_S=1800``
repeats one.

The proof target was seen to fail. Its control, the left rect_out ``rect_tdata`` without
its reset (``rect_tdata_unreset``, a mutant that the bench catches), is found different
at ``rect_l_tdata[0]`` in 132 s, and make stops when the lists are swapped:

.. code-block:: text

   FAIL: rect_tdata_unreset not proved equivalent (exit 1)
   FAIL: s_positive_bound not found different (exit 0)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before (c8f077a)
     - After (files of 195c108)
   * - Seed 2, all modules
     - 26 of 30
     - 24 of 30
     - 24 of 30, survivor 29 proved equivalent
   * - Seed 2, control
     - 14 of 20
     - 17 of 20
     - 17 of 20
   * - Default, all modules
     - 26 of 30
     - 27 of 30 (S7)
     - 27 of 30
   * - Default, control
     - 14 of 20
     - 19 of 20 (S7)
     - 19 of 20

The sign-off command counts its own proofs only, so the seed-2 draw still fails its bar.
Both seed-2 runs (``mut-seed2`` and ``mut-seed2-after``, 17 minutes each) report the
same nine survivors:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 996 s
     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
     note: survivor 29 (all): rtl/ekf.sv:265: bit 0 of a constant inverted in 's_value <= 58'sd0', in the logic of u_ekf.s_positive
     note: control: set aside by rule, without proof, and redrawn: 99, 104, 108

The default draw leaves survivors 1, 20, 25 (all modules) and 99 (control), as at S7,
and proves one more control mutant itself. The bench and coverage are unchanged, with
the twelve runs taking 28.2 s of simulation together:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 47 s
     pass lines: 97.053 % (at least 90), 1383 of 1425 covered
     pass branches: 97.051 % (at least 90), 691 of 712 covered

Not done
--------

- The eight survivors judged by reading are not proved by a tool. A proof of them needs
  an invariant that relates a masked register to its valid or clock enable, which the
  equivalence checker did not find in its budget.
- The default-draw survivors 20 (an SRAM data pin) and 25 (the step-11 operand select at
  step 10) were not tried, because both change a register or a macro pin that the proof
  pairs, and survivor 99 is of the clock gate kind.
