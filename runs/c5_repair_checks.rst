=============================================================
C5: the snapshot and commit repairs checked in the tree
=============================================================

C1 left two repairs of the respin checked only on copies outside the tree: the snapshot
without reset, by a property proof, and the commit handshake, by a scratch bench with one
synchronizer stage delayed. Three targets now make both checks from the project's own
files, and ``make respin-checks`` runs them with the snapshot crossing check. ``make ci``
runs it on both respin configurations, and ``make RESPIN=1 signoff`` beside the sign-off
runs. The runs below were made at bea1cc8 and its parents, on this machine.

Snapshot proof
--------------

``make snapshot-proof`` reads ``settings_sync`` and the modules it instantiates from the
files that the configuration's design list names, in the harness
``tests/formal/snapshot_harness.sv``, and proves with sby and Yices that the 328 bits of
``snapshot`` and ``snapshot_events`` change only at a rising ``clk`` edge that follows a
capture. Both clocks, both resets and every input are free, and the start state is free.
The prove task must end in a proof by k-induction, and a cover task must reach a capture
that writes the snapshot, so the proof cannot pass on a snapshot that never changes. The
harness assumes ``scan_en`` low, because a scan shift clocks the derivative's gated
snapshot at every edge.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Time
   * - respin base
     - ``PASS: snapshot proof, the snapshot changes only at a capture``
     - 8 s
   * - respin derivative
     - PASS, as the base
     - 9 s
   * - base of 1.2
     - ``failed assertion snapshot_harness.snapshot_stable ... step 1``, FAIL
     - 9 s
   * - derivative of 1.2
     - FAIL at step 1, as the base
     - 10 s

Both counterexamples on 1.2 are the fall of ``rst_n``: on the base at a ``clk`` edge
without a capture, on the derivative with ``clk`` high.

The model has no delays. An asynchronous reset acts within its solver step, and no
metastability or timing is modelled. The proof covers the ``clk`` side only; that the
APB side samples the snapshot only between the acknowledge and the fall of its request
is the crossing waiver's reason and the snapshot crossing check's subject, not proved.
The derivative's clock gate cell is a model of our own from the cell's Liberty function
(``tests/formal/clock_gate_cell.v``). The harness names the snapshot registers, so a
rename in ``settings_sync`` breaks it.

Snapshot reset check
--------------------

``make snapshot-reset-check`` reads the synthesized netlist of the configuration, made
first if it is out of date, and traces the asynchronous clear and preset pins of each
flop of ``u_settings_sync.snapshot`` and ``snapshot_events`` through buffers to a
constant. The bit count comes from the declarations in the configuration's
``settings_sync``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - respin base and derivative
     - ``PASS: snapshot reset check, the asynchronous pins of all 328 snapshot flops are tied inactive (328 pins)``
   * - base and derivative of 1.2
     - ``FAIL: snapshot reset check (328 problems)``: ``RESET_B`` comes from the mux of the core reset synchronizer's output and ``rst_n`` that ``test_mode`` selects

The check reads the synthesized netlist only, not the placed or final one, whose scan
flops replace the synthesized ones; ``SNAPSHOT_RESET_NETLIST`` points it at another
netlist.

Commit with late synchronizers
------------------------------

``make commit-metastable-check`` runs the bench's ``+test=commit_reset +commit_rounds``
in the simulator five times, with ``rtl/sync_2ff.sv`` replaced by the bench model
``tests/sync_2ff_delayed.sv``. In that model a picked bit of a picked instance keeps its
old value in the first stage for one edge when it changes, every time or at edges drawn
from a fixed seed. The runs hold nothing late, ``commit_ack`` alone, ``held_flag`` alone,
the five bits of ``u_to_apb`` at drawn edges, and every bit of every synchronizer at drawn
edges. Each run must pass the bench, and a run with picked bits must have held at least
one change.

.. list-table::
   :header-rows: 1

   * - Configuration
     - none
     - ``commit_ack`` late
     - ``held_flag`` late
     - ``u_to_apb`` drawn
     - all drawn
   * - respin base and derivative
     - PASS
     - PASS (77 held)
     - PASS (78 held)
     - PASS (39,616 held)
     - PASS (75,024 held)
   * - base and derivative of 1.2
     - FAIL
     - PASS
     - FAIL
     - FAIL
     - FAIL
   * - repair retiring on ``commit_ack`` alone, scratch copy
     - PASS
     - PASS
     - FAIL
     - FAIL
     - FAIL

The last row is a copy of the repaired ``settings_sync`` in the build folder whose
request retires on the acknowledge alone while the held flag still rises with it. The
undelayed run passes it and the run with ``held_flag`` late fails it in rounds 2, 5, 8,
11 and 14, so the late runs are what judge the repair's pairing of the two bits. On 1.2
the lost rounds read STATUS 000; the run with ``commit_ack`` late passes there, because
1.2's held flag already comes one ``clk`` cycle after the acknowledge. Each run takes 25
to 47 s, and a whole check about two minutes.

The late bits start at the end of the test's file events, so they reach the 32 commit
rounds only. Held late from the start, either flag made the respin fail the file part,
where a commit with ``rst_n`` 12 ``clk`` periods after the request must leave the next
frame idle: with a flag one edge late the request is still pending there and loads after
the release, which the interface allows, but the test's either-way window covers only
8 to 11 periods. The model covers a first stage that resolves to the old value for one
edge. Longer delays, the second stage and the reset synchronizers are not modelled, and
the drawn runs use one seed.
