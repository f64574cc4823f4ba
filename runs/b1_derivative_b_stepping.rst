=======================================
B1: B stepping of the derivative on L5
=======================================

B1 takes the derivative's routed database as released in 1.1 (run L5, final DEF md5
116817a4...) to the B stepping's limits: 60 ps of hold uncertainty in place of 40 ps and
a 1.0 ns transition limit in place of 1.5 ns, with the constraints of the ECO revision.
The stage ran in the build folder that holds L5's layout, from the working tree that
became b387625 and b03c560, and again from a fresh clone of 79e19e0 with copies of L5's
final files. Both gave the same final DEF (md5 b0eff341...). The sign-off run with
``--record`` ran at aee143f on that layout.

Starting point
--------------

``make lp-eco-measure-base`` timed L5 with the ECO constraints, one mode and one corner a
session, with the layout's extraction scaled by 1.12 and 0.88 as sign-off scales it:

.. code-block:: text

   mode   corner setup_wns setup_tns  hold_wns  hold_tns mul_setup slew_nets hold_short hold_near
   func   slow       0.883     0.000     0.097     0.000     1.138         4          0         0
   func   fast       3.328     0.000    -0.011    -0.025     5.514         0          3        12
   shift  slow       6.820     0.000     0.064     0.000    32.458         4          0         0
   shift  fast       8.022     0.000    -0.011    -0.025    36.834         0          3        14
   hold endpoints by class (shift, fast), short / within 0.030 ns: sram_input 3/12, ...,
     reset_removal 0/2, ...

Three classes need repair. The feature store's second bank misses hold at three
``A_DIN`` pins by up to 11 ps at the fast corner, and twelve more SRAM data pins lie
within 30 ps. In shift mode ``rst_n`` reaches both stages of ``u_reset_core`` with +2.5
and +3.3 ps of removal slack; the functional constraints leave that check out. Four
nets are over 1.0 ns at the slow corner, the longest ``u_ekf.record[20]`` at 1.068 ns.
The plan's section B stepping of the derivative gives the table in full and the repair
per class. This measurement reads the SRAM pins about 15 ps lower than sign-off did on
L5 (+24 ps at 40 ps).

Repair
------

``eco/repair_modes.tcl`` reads the two modes' constraints into one session and times
four scenes (each mode at the slow and fast corner), so that the hold repair sees the
removal ends of shift mode. Its own figures before and after the repair, on L5's
extraction:

.. list-table::
   :header-rows: 1

   * - Scene
     - Hold before (ns)
     - Hold after (ns)
     - Pins over the slew limit before, after
   * - func, slow
     - +0.097
     - +0.117
     - 15, 0
   * - func, fast
     - -0.011
     - +0.031
     - 0, 0
   * - shift, slow
     - +0.046
     - +0.117
     - 15, 0
   * - shift, fast
     - -0.011
     - +0.031
     - 0, 0

The hold repair found 17 ends under its 30 ps margin (15 SRAM data pins and the two
removal ends) and added 24 hold cells. Twenty-three sit on the data paths into the SRAM
pins, most of them right at the pin (``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1`` to
``sd2_1``), and one ``sg13g2_buf_1`` on ``rst_n`` in front of the buffer that feeds only
the two synchronizer stages, so the reset's other loads keep their timing. The slew
repair added 17 buffers that split the long and heavily loaded nets. No cell of L5
moved or changed its cell, and no new cell is on a clock net (every one of the 41 reads
and drives a signal net). The router's incremental run ended with 0 violations. Setup
lost at most 1 ps.

The finished layout, measured as the starting point was (``make lp-eco-measure``):

.. code-block:: text

   mode   corner setup_wns setup_tns  hold_wns  hold_tns mul_setup slew_nets hold_short hold_near
   func   slow       0.882     0.000     0.118     0.000     1.138         0          0         0
   func   fast       3.328     0.000     0.031     0.000     5.514         0          0         0
   shift  slow       6.820     0.000     0.118     0.000    32.458         0          0         0
   shift  fast       8.022     0.000     0.031     0.000    36.834         0          0         0
   PASS: no negative setup or hold slack and no net over the slew limit in either mode at any corner

The stage's own tests were each seen to fail once. The same table test on the starting
point failed with ``FAIL: func fast hold_wns -0.0109`` and the slew counts. The start
check stopped on the base's final DEF given in place of the derivative's::

   FAIL: .../base/6_final.def has md5 014fdc9879d57ce073ac1b91bb9ee477, not the released
   116817a400e330d043ae51b045049f3f

The moved-cell count failed on a copy of the repair's figures with 5,000 cells moved
(bound 4,134) and on one without the counts.

Project checks and proofs
-------------------------

``make lp-eco-checks`` and ``make lp-eco-eqcheck`` on the finished layout:

.. code-block:: text

   cells moved 0 of 103362, bound 4134 (4%)
   PASS: 16 of 16 gates take SCE from scan_en (0 directly, 16 through the scan-enable tree, ...)
   PASS: scan chain 0 on clk, 1586 flops, 512 pattern bits out after 1586 shifts, same polarity
     ... (chains 1 to 7 the same, 12,593 flops)
   FOURSTATE PASS control outputs known in 729 clk and 316 pclk samples after reset
   PASS: clk register skew 0.128 ns (limit 0.150)
   PASS: pclk register skew 0.051 ns (limit 0.150)
   PASS: hold buffers 0.80% of standard-cell area (limit 10.0%)
   Verdict: EQUIVALENT (exit 0): ... mode replace ... (derivative RTL against its synthesized netlist)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... scan_en=0

Sign-off
--------

``signoff run signoff/sumbawa_rect_lp_eco.toml --record -j 8`` ran from 09:08 to 10:08
(59.5 minutes) beside other work, and wrote the B stepping's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 1021 s
   PASS  electrical   19 of 19 items passed, 861 s
   PASS  slack        42 of 42 items passed, 886 s
   PASS  rtl          7 of 7 items passed, 3504 s
   PASS  lvs          11 of 11 items passed, 3541 s
   figures: ... power_mw=52.456 period_ns=8.68 setup_slack_ns=0.86078 hold_slack_ns=0.02968 ...
   SIGNOFF PASS sumbawa_rect_lp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - L5, derivative (40 ps, 1.5 ns)
     - B1, B stepping (60 ps, 1.0 ns)
   * - Setup WNS, func and shift, slow (ns)
     - +0.862, +6.801
     - +0.861, +6.801
   * - Hold WNS, fast (ns)
     - +0.020 (``rst_n`` removal, shift), +0.024 (data)
     - +0.030 (SRAM data, both modes); ``rst_n`` removal +0.049
   * - Pins over the slew limit
     - 0
     - 0
   * - Cells added, moved, resized, removed (frozen check)
     - not applicable
     - 41, 0, 0, 0
   * - Power on the workload, typical (mW)
     - 52.458
     - 52.457
   * - Static IR drop
     - 0.057%
     - 0.057%
   * - Clock skew, sign-off's own figure (no limit)
     - 179 ps
     - 179 ps
   * - Coverage, mutants
     - 97.1% and 96.9%, 27 of 30 and 20 of 20
     - the same

Every check of the derivative's run passes on the B stepping with the same figures,
apart from those that the repair moved. The hold slack of sign-off equals the stage's own
measurement to 1 ps at the fast corner. The run's processes held up to 27.1 GB of memory
at once, 14.3 GB in the largest, so two such runs do not fit on the machine's 47 GB
together.

Power by unit
-------------

``make lp-eco-power`` split both layouts' power by unit from their record runs (L5 and
B1) and set them side by side. Each split adds up to its sign-off figure to 0.001 uW,
and only two units change by a rounded milliwatt figure:

.. code-block:: text

   Unit                  mW L5   mW B1   Change (mW)
   u_line_buffer_l       6.458   6.456   -0.002
   u_feature_store       0.268   0.269   +0.001
   total                52.458  52.456   -0.002

Its first run failed: the split checks that its DEF is the one that sign-off read, and
the B stepping's run names two DEFs, its own and the frozen start. The check now finds
the layout's DEF among the inputs by its path, and it still fails on a DEF that the run
did not read (a copy of B1's DEF in another folder).

What was not run
----------------

* The kit's extra DRC rules were not run, as for the other configurations.
