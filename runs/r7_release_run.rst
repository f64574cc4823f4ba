==========================================================================
R7: release run of the respin's four configurations, release 1.3 (9f5addf)
==========================================================================

R7 ran ``make RESPIN=1 signoff SIGNOFF_CORES=14`` on a clean clone of 9f5addf on 26
December, with an empty home folder and an empty build folder, in one make call. At that
commit the six port repairs were patches of 1.2's files, and ``RESPIN=1`` built every
configuration from them in ``build/respin``, with the sign-off configurations
``signoff/*_respin.toml``. The run started at 07:05 with 76 GB of disk free. The make
call built the respin's base, ECO revision, derivative and B stepping, ran the sign-off
command with ``--release`` on each, one after another, made the project's checks on the
four layouts and the hand-off views of all four beside the sign-off runs, then checked
the views and split the B stepping's power by unit. Continuous-integration runs, layout
builds of the folded tree and, from 09:00, the release run R8 ran beside it, each at a
lower priority.

The four final DEFs equal those of the record runs, byte for byte:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF md5
     - Equal to
   * - base
     - c4650972...
     - C1
   * - ECO revision
     - 96327df9...
     - C2
   * - derivative
     - 52e13b48...
     - C3
   * - B stepping
     - d5a9ac9f...
     - C4

Sign-off runs
-------------

Each run gave SIGNOFF PASS with ``--release``, its report says ``"release": true``, and
its record check found every figure within 2% of ``runs/signoff.csv`` (19 of 19). Every
figure equals the record run's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Power (mW)
     - Minutes
     - Largest process (GB)
   * - ``sumbawa_rect_respin``
     - PASS, 30 passed
     - +0.891
     - +0.016
     - 82.17
     - 30.0
     - 12.0
   * - ``sumbawa_rect_eco_respin``
     - PASS, 31 passed
     - +0.891
     - +0.054
     - 82.17
     - 31.3
     - 15.1
   * - ``sumbawa_rect_lp_respin``
     - PASS, 30 passed
     - +0.915
     - +0.022
     - 53.17
     - 28.9
     - 12.6
   * - ``sumbawa_rect_lp_eco_respin``
     - PASS, 31 passed
     - +0.915
     - +0.030
     - 53.17
     - 29.7
     - 14.2

The last lines of the B stepping's run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1762 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_rect_lp_eco_respin: 31 passed; not applicable: rebuilt, levels, faults

Project's checks
----------------

The checks beside the sign-off runs ended with status 0:

* base and ECO revision: 3 of 3 clock gates take SCE from ``scan_en``, the eight chains
  (12,698 flops) shift their pattern, four-state passes, 105 ps of ``clk`` and 50 ps of
  ``pclk`` skew, hold buffers 0.80%, the snapshot crossing check passes (1,293
  captures); the ECO revision moved 0 of 111,555 cells (bound 4,462), and its two
  equivalence proofs are EQUIVALENT;
* derivative: 16 of 16 gates take SCE from ``scan_en``, the flow's two proofs and the 15
  unit proofs of ``make lp-rtl-eqcheck`` are EQUIVALENT, the eight chains (12,704 flops)
  shift their pattern, four-state passes, 131 ps and 78 ps of skew, hold buffers 0.52%,
  and the snapshot crossing check passes;
* B stepping: 0 of 103,857 cells moved (bound 4,154), 16 of 16 gates, eight chains,
  four-state, 131 ps and 78 ps of skew, hold buffers 0.53%, and its two proofs
  EQUIVALENT.

The snapshot proof, the snapshot reset check and the commit check with late
synchronizers came after 9f5addf and were not part of this run; C5 ran them on the same
RTL, and R8 runs them in its own release run.

Hand-off views
--------------

The views of all four were built beside the sign-off runs. The make call then stopped
in ``make handoff-check``: the base's check found no sign-off report, because
``flow/handoff.mk`` named the base's and the ECO revision's sign-off folders from
``SIGNOFF_OUT``, which the Makefile has set only after its includes since the respin's
flow variant came in (03d3d93), so the folder was named without the build folder:

.. code-block:: text

   FileNotFoundError: [Errno 2] No such file or directory: '.../repo/full/report.json'
   make[1]: *** [flow/handoff.mk:153: handoff-check-base] Error 1

The record runs of C1 to C4 had set those folders on the command line, so the fault
had not shown. The crash stopped the remaining checks of the views and the arc
comparison; the B stepping's power split and the run's figures were still made, and the
call ended with status 2. d4034cd names both folders from the build folder. With that
change made to ``flow/handoff.mk`` in the same clone, ``make RESPIN=1 handoff-check
handoff-arcs`` ran by hand from 09:31 to 09:53 and ended with status 0. R7 is therefore a
release run in two parts, as R5 was. Each revision's check read its six hand-off SDC
files in fresh sessions:

.. code-block:: text

   PASS: 6 sessions, no warning, every slack within 0.003 ns of sign-off, parasitics equal to sign-off's

Every compared Liberty arc lies within 10 ps of flat timing at the slow and fast corners,
apart from the known ``feat_valid`` hold arc, which asks 42 and 17 ps more on the base and
the ECO revision and 37 and 15 ps more on the derivative and its B stepping, as with the
record runs. ``make lp-eco-power`` split the derivative's and the B stepping's power by
unit, each equal to its sign-off figure (53.167 and 53.169 mW).

Time, memory and disk
---------------------

The make call ended at 09:29, after 2.40 hours:

.. code-block:: text

   release run 2.40 h, peak memory in use 31.0 GB, build folder up to 25.9 GB
   sign-off run signoff/sumbawa_rect_respin.toml: largest process 12.0 GB, 30 min
   sign-off run signoff/sumbawa_rect_eco_respin.toml: largest process 15.1 GB, 31 min
   sign-off run signoff/sumbawa_rect_lp_respin.toml: largest process 12.6 GB, 29 min
   sign-off run signoff/sumbawa_rect_lp_eco_respin.toml: largest process 14.2 GB, 30 min

The layouts took 11 minutes and the four sign-off runs 2 h 0 min, 29 to 31 minutes each
against 44 to 58 in R6. The peak memory is the machine's and includes the other jobs
named above.

Not run: the kit's extra DRC rules, left out of every release run as before.
