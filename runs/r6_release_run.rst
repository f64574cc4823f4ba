=================================================================
R6: release run of the four configurations, release 1.2 (60f1a18)
=================================================================

R6 ran ``make signoff SIGNOFF_CORES=14`` on a clean clone of 60f1a18 on 25 December, with
an empty home folder and an empty build folder, in one make call. It started at 10:35
with 97 GB of disk free. A continuous-integration run of the same commit (``.ci/run``, at
a lower priority) ran beside its first 23 minutes and passed; nothing else ran beside it
after that. The make call built the base, the ECO revision, the derivative and its B
stepping, ran the sign-off command with ``--release`` on each, one after another, made
the project's checks on the four layouts and the hand-off views of all four beside the
sign-off runs, then checked the views and split the B stepping's power by unit.

The four final DEFs equal those before, byte for byte:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF md5
     - Equal to
   * - base
     - 014fdc98...
     - S5 to S7, R1, R3 to R5
   * - ECO revision
     - c92e8d64...
     - E3, R1, R3 to R5
   * - derivative
     - 116817a4...
     - L5, R5, L6, L8
   * - B stepping
     - b0eff341...
     - B1

The derivative was rebuilt here with its RTL as patches (L6) and the skew stage's tap
found in the tree (L8), and its DEF is the released one, so the B stepping's start check
passed and the B stepping started from the A stepping's masks.

Sign-off runs
-------------

Each run gave SIGNOFF PASS with ``--release``, its report says ``"release": true``, and
its record check found every figure within 2% of ``runs/signoff.csv`` (19 of 19):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Power (mW)
     - Minutes
     - Largest process (GB)
   * - ``sumbawa_rect``
     - PASS, 30 passed
     - +0.534
     - +0.036
     - 84.05
     - 58.3
     - 12.0
   * - ``sumbawa_rect_eco``
     - PASS, 31 passed
     - +0.548
     - +0.041
     - 84.05
     - 56.4
     - 15.4
   * - ``sumbawa_rect_lp``
     - PASS, 30 passed
     - +0.862
     - +0.020
     - 52.46
     - 44.6
     - 11.4
   * - ``sumbawa_rect_lp_eco``
     - PASS, 31 passed
     - +0.861
     - +0.030
     - 52.46
     - 44.4
     - 14.1

The last lines of the B stepping's run:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2479 s
   PASS  lvs          11 of 11 items passed, 2540 s
   PASS  drc          3 of 3 items passed, 2637 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_rect_lp_eco: 31 passed; not applicable: rebuilt, levels, faults

The first two runs took longer than the last two, since the project's checks and the
hand-off views ran beside them and had ended before the derivative's run began.

Project's checks
----------------

The checks beside the sign-off runs ended with status 0:

* base and ECO revision: 3 of 3 clock gates take SCE from ``scan_en``, the eight chains
  (12,587 flops) shift their pattern, four-state passes, 104 ps of ``clk`` and 24 ps of
  ``pclk`` skew, hold buffers 0.89%; the ECO revision moved 0 of 112,015 cells (bound
  4,480), and its two equivalence proofs are EQUIVALENT;
* derivative: 16 of 16 gates in its synthesized and final netlists take SCE from
  ``scan_en``, the flow's two proofs and the 15 unit proofs of ``make lp-rtl-eqcheck``
  are EQUIVALENT, the eight chains (12,593 flops) shift their pattern, four-state passes,
  128 ps and 51 ps of skew, hold buffers 0.79%;
* B stepping: 0 of 103,362 cells moved (bound 4,134), 16 of 16 gates, eight chains,
  four-state, 128 ps and 51 ps of skew, hold buffers 0.80%, and its two proofs
  EQUIVALENT.

Hand-off views and power
------------------------

``make handoff-check handoff-arcs`` then compared the views of all four with their
sign-off runs and with flat timing. Each revision's check read its six hand-off SDC files
in fresh sessions, with every slack within 3 ps of its run and the SPEF equal to
sign-off's parasitics; each line of the four revisions ended:

.. code-block:: text

   PASS: 6 sessions, no warning, every slack within 0.003 ns of sign-off, parasitics equal to sign-off's

Every compared Liberty arc lies within 10 ps of flat timing at the slow and fast corners,
apart from the known ``feat_valid`` hold arc, which asks 41 and 17 ps more on the base and
the ECO revision and 31 to 32 and 14 ps more on the derivative and its B stepping.
``make lp-eco-power`` split the derivative's and the B stepping's power by unit from
their runs here, each equal to its sign-off figure (52.458 and 52.456 mW), and set them
side by side as in B1.

Time, memory and disk
---------------------

The make call ended at 15:17 with status 0, after 4.69 hours:

.. code-block:: text

   release run 4.69 h, peak memory in use 28.7 GB, build folder up to 25.7 GB
   sign-off run signoff/sumbawa_rect.toml: largest process 12.0 GB, 58 min
   sign-off run signoff/sumbawa_rect_eco.toml: largest process 15.4 GB, 56 min
   sign-off run signoff/sumbawa_rect_lp.toml: largest process 11.4 GB, 45 min
   sign-off run signoff/sumbawa_rect_lp_eco.toml: largest process 14.1 GB, 44 min

The layouts took 22 minutes, the four sign-off runs 3 h 24 min, and the views' checks
and the power split the last 55 minutes, one session at a time. Memory in use is the
machine's, sampled each minute, and the build folder was measured with du at the same
times. The run needed 26 GB of the 97 GB free. The largest process of each sign-off run
is GNU time's maximum resident size of the run and the processes it waited for.

Not run: the kit's extra DRC rules, left out of every release run as before.
