=================================================================
R8: release run of the four configurations, release 1.3 (ea7bdaf)
=================================================================

R8 ran ``make signoff SIGNOFF_CORES=14`` on a clean clone of ea7bdaf on 26 December,
with an empty home folder and an empty build folder, in one make call. At that commit
the six port repairs are in ``rtl/`` and the derivative's patches, and the four
configurations have their released names. The run started at 09:00 with 94 GB of disk
free, while R7's B stepping sign-off run and its last steps were still going, and a
continuous-integration run of the tree ran beside it from 09:55 at a lower priority.

At 09:31, while the base's sign-off run went on, the clone was moved to d4034cd, which
changes only the two sign-off folders of the base's and the ECO revision's hand-off
checks in ``flow/handoff.mk`` (R7 says why). make read the files again only in the calls
that ran after the sign-off runs, of which only the views' checks use that line, so every
earlier stage of the run read the files of ea7bdaf, which are those of d4034cd apart from
that line. After the run, 7c6aef6 set ``SIGNOFF_OUT`` ahead of the includes and let the
hand-off checks take both folders from it; every expanded check line and sign-off folder
of both variants stayed as in this run.

The four final DEFs equal those of C1 to C4 and R7, byte for byte: c4650972... (base),
96327df9... (ECO revision), 52e13b48... (derivative) and d5a9ac9f... (B stepping). The
B stepping's stage found the derivative's final DEF at its start md5 and started from it.

Sign-off runs
-------------

Each run gave SIGNOFF PASS with ``--release``, its report says ``"release": true``, and
its record check found every figure within 2% of ``runs/signoff.csv`` (19 of 19), whose
rows for the released names are those that the record runs of C1 to C4 wrote. Every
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
   * - ``sumbawa_rect``
     - PASS, 30 passed
     - +0.891
     - +0.016
     - 82.17
     - 28.1
     - 11.6
   * - ``sumbawa_rect_eco``
     - PASS, 31 passed
     - +0.891
     - +0.054
     - 82.17
     - 27.5
     - 14.6
   * - ``sumbawa_rect_lp``
     - PASS, 30 passed
     - +0.915
     - +0.022
     - 53.17
     - 22.6
     - 11.5
   * - ``sumbawa_rect_lp_eco``
     - PASS, 31 passed
     - +0.915
     - +0.030
     - 53.17
     - 25.4
     - 14.6

Project's checks
----------------

The checks beside the sign-off runs ended with status 0, with the same figures as R7:
3 of 3 and 16 of 16 clock gates take SCE from ``scan_en``, the eight chains of each
layout shift their pattern, four-state passes on all four, 105 ps and 50 ps of skew on
the base and its ECO revision and 131 ps and 78 ps on the derivative and its B stepping,
hold buffers 0.80%, 0.80%, 0.52% and 0.53%, 0 cells moved in both repairs (bounds 4,462
and 4,154), and all 21 equivalence proofs EQUIVALENT. The crossing checks ran on the base
and on the derivative for the first time in a release run, and passed on both:

.. code-block:: text

   SNAPSHOT PASS: 1293 captures, 28 rst_n falls, 2 at a take
   PASS: snapshot proof, the snapshot changes only at a capture
   PASS: snapshot reset check, the asynchronous pins of all 328 snapshot flops are tied inactive (328 pins)
   COMMIT METASTABLE PASS: 5 runs

Hand-off views
--------------

``make handoff-check handoff-arcs`` compared the views of all four with their sign-off
runs and with flat timing, reading the sign-off folders that d4034cd names. Each
revision's check read its six hand-off SDC files in fresh sessions:

.. code-block:: text

   PASS: 6 sessions, no warning, every slack within 0.003 ns of sign-off, parasitics equal to sign-off's

Every compared Liberty arc lies within 10 ps of flat timing at the slow and fast corners,
apart from the known ``feat_valid`` hold arc, which asks 42 and 17 ps more on the base and
the ECO revision and 37 and 15 ps more on the derivative and its B stepping, as in R7.
``make lp-eco-power`` split the derivative's and the B stepping's power by unit, each
equal to its sign-off figure (53.167 and 53.169 mW).

Time, memory and disk
---------------------

The make call ended at 11:24 with status 0, after 2.41 hours:

.. code-block:: text

   release run 2.41 h, peak memory in use 30.2 GB, build folder up to 25.9 GB
   sign-off run signoff/sumbawa_rect.toml: largest process 11.6 GB, 28 min
   sign-off run signoff/sumbawa_rect_eco.toml: largest process 14.6 GB, 27 min
   sign-off run signoff/sumbawa_rect_lp.toml: largest process 11.5 GB, 23 min
   sign-off run signoff/sumbawa_rect_lp_eco.toml: largest process 14.6 GB, 25 min

The layouts took 12 minutes, the four sign-off runs 1 h 44 min, and the views' checks
and the power split the last 29 minutes. The peak memory is the machine's and includes
R7's last sign-off run and its checks, which overlapped R8's first 53 minutes.

Not run: the kit's extra DRC rules, left out of every release run as before.
