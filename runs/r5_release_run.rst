========================================================
R5: release run of the three configurations (e0bde88)
========================================================

R5 ran ``make signoff SIGNOFF_CORES=14`` on a clean clone of e0bde88 on 25 December,
with an empty home folder and an empty build folder, on the machine that had built the
earlier runs and with no other run beside it. It started at 01:25. The one make call
built the base, the ECO revision and the low-power derivative from the RTL to GDS, then
ran the sign-off command with ``--release`` on each configuration, one after another,
each followed by the project's checks on its layout, and then the hand-off views of the
base and the ECO revision.

The three final DEFs equal those before, byte for byte:

* the base's that of S5 to S7, R1, R3 and R4 (md5 014fdc98...);
* the ECO's that of E3, R1, R3 and R4 (md5 c92e8d64...);
* the derivative's that of L5 (md5 116817a4...), built in another folder from the same
  files, so the derivative's flow with its clock skew stage repeats exactly.

Base
----

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 3271 s
   PASS  rtl          7 of 7 items passed, 3272 s
   PASS  drc          3 of 3 items passed, 3439 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report, written at 02:38, says ``"release": true``. Its figures are R3's: setup
+0.534 ns, hold +0.036 ns, 84.05 mW on the workload.

The project's checks passed on the base's layout: the clock gate check (3 of 3 gates
take SCE from ``scan_en``), the scan shift of the eight chains (12,587 flops), four-state,
and the clock check (104 ps of ``clk`` and 24 ps of ``pclk`` skew, hold buffers 0.89% of
standard-cell area).

ECO revision
------------

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2853 s
   PASS  lvs          11 of 11 items passed, 2980 s
   PASS  drc          3 of 3 items passed, 3103 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_rect_eco: 31 passed; not applicable: rebuilt, levels, faults

The report, written at 03:33, says ``"release": true``. Its figures are R3's: setup
+0.548 ns, hold +0.041 ns, 84.05 mW on the workload.

The ECO's project checks passed too: the scan shift of the eight chains, four-state, the
clock check (104 ps and 24 ps of skew, hold buffers 0.89%), and its two equivalence
proofs (EQUIVALENT).

The machine's disk filled
-------------------------

At about 03:38, a few minutes into the derivative's sign-off run, the machine's disk
filled. Earlier builds of other runs and trials in folders beside R5's took most of it,
and the sign-off run writes some gigabytes of its own. The derivative's run then failed
on errors of its own writing (a bench compile, the layout export and the size check
could not write their files), and make went on to the hand-off views, which failed for
the same reason, so ``make signoff`` ended with status 2. None of these failures is a
finding on the design. The other runs' folders were deleted, which left 89 GB free.

Resumed in the same clone
-------------------------

So that the release could still be judged on R5's checkout and layouts, the steps that
had failed were run again by hand in R5's clone, with its build folder, the same empty
home folder and the same environment, from 03:50: the derivative's sign-off with
``--release`` and then ``make lp-checks``, one command after the other, and beside them
at low priority ``make -j 3 handoff`` and then ``make handoff-check handoff-arcs``, after
the half-written hand-off folder had been deleted. The derivative's layout was not built
again: its final DEF from R5's own build (md5 116817a4...) is L5's, and its GDS equals
L5's once the dates in its headers are set aside. These are the commands that
``make signoff`` runs for those steps, but for the thread counts (``-j 12`` for the
sign-off run and ``-j 3`` for the hand-off views, where ``make signoff`` gives 14 and 4,
so that both fit on the machine at once); they were not run by that one make call, so R5
is a release run in two parts, not in one.

Low-power derivative
--------------------

The derivative's run with ``--release`` compared its figures with L5's record and passed
every check:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2911 s
   PASS  drc          3 of 3 items passed, 3028 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_rect_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report, written at 04:40, says ``"release": true``. Its figures are L5's: setup
+0.862 ns, hold +0.020 ns, 52.46 mW on the workload, within the goal of 60 mW.

``make lp-checks`` then ended with status 0 on the same layout: the clock gate check on
the synthesized and final netlists (16 of 16 gates take SCE from ``scan_en``), the
flow's two equivalence proofs (EQUIVALENT), the scan shift of the eight chains (12,593
flops), four-state, and the clock check (128 ps of ``clk`` and 51 ps of ``pclk`` skew,
at most 8 loads a driver, hold buffers 0.79%).

Hand-off views
--------------

``make -j 3 handoff`` and ``make handoff-check handoff-arcs`` ended with status 0: the
abstracts, timing views, netlists, SPEF and SDC of the base and the ECO revision were
built from their layouts, checked against the sign-off runs and compared arc by arc with
flat timing, as in R3. The derivative's hand-off views are not built; they follow in a
later release.
