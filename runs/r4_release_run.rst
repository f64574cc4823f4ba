========================================================
R4: release run of the three configurations (ad27452)
========================================================

R4 ran ``make signoff SIGNOFF_CORES=11`` on a clean clone of ad27452 on 24 December, with
an empty home folder and an empty build folder, on the machine that had built the earlier
runs. It started at 19:24:50. The one make call built the base, the ECO revision and the
low-power derivative from the RTL to GDS. It then ran the sign-off command with
``--release`` on each configuration, one after another, each followed by the project's
checks on its layout. It was meant to go on to the hand-off views of the base and the ECO
revision. It was stopped at 22:44, in the derivative's scan shift simulation (its clock gate and
equivalence checks had passed), before its clock check and the hand-off views;
make did not end, and so R4 is not a release run in full.

The three final DEFs equal those before, byte for byte:

* the base's that of S5 to S7, R1 and R3 (md5 014fdc98...);
* the ECO's that of E3, R1 and R3 (md5 c92e8d64...);
* the derivative's that of L2 and L3 (md5 fcca2fe8...).

Base and ECO revision
---------------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3080 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3566 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_rect_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports say ``"release": true`` and list no check as not run. The base's report was
written at 20:34 and the ECO's at 21:37. Their figures are R3's:

* setup +0.534 and +0.548 ns;
* hold +0.036 and +0.041 ns;
* 84.05 mW on the workload for each.

The project's checks passed on both layouts:

* scan shift of the eight chains;
* four-state;
* the clock check, with 104 ps of ``clk`` and 24 ps of ``pclk`` skew on each;
* the ECO's two equivalence proofs (EQUIVALENT).

The base's sign-off run overlapped a run of ``.ci/run`` on 19b8dbe at low priority, which passed
in 1,512 s.

Low-power derivative
--------------------

The derivative's whole run with ``--release`` compared its figures with the record of L3
and passed every check:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 3232 s
   PASS  drc          3 of 3 items passed, 3297 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_rect_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its goal of at most 60 mW is met at 52.39 mW. As on L3, its project clock check fails at
162 ps of ``clk`` skew against 150 ps (same layout), so the derivative is not released
and release 1.1 is not made.
