===========================================
C1 to C4: respin of the four configurations
===========================================

Six defects at the ports of ``sumbawa_rect`` need RTL repairs, on the base and on the
derivative, so the four configurations were laid out again from the repaired RTL: the
base (C1), its ECO revision (C2), the derivative (C3) and its B stepping (C4). The
repairs are the patches of ``rtl/respin`` (1b869cc), the tests are in the bench
(950bd08), and ``make RESPIN=1`` builds everything in ``build/respin`` with the
configurations ``signoff/*_respin.toml``. The layouts were made on 26 December 2026 from
the working trees that became 4b1172b (C3), 2fa5f79 (C4) and 22fd7e3 (C1, C2), and the
sign-off runs with ``--record`` ran at 22fd7e3. A clean clone of 22fd7e3 rebuilt C1 to C4
with the same final DEFs: C1 c4650972..., C2 96327df9..., C3 52e13b48... and C4
d5a9ac9f....

Tests before and after
----------------------

The new runs of the bench were run against the released RTL with a copy of each released
design file list whose runs are the respin's, ``signoff run ... --only design,bench``.
Both the base and the derivative fail five of the sixteen bench items, with the same
first errors:

.. code-block:: text

   fail run/test=reset_apb_counters: BENCH FAIL: cycle 396556: event 66: read 100 gave
     00000000, expected 00004000 under mask ffffffff
   fail run/test=stream_errors,frame_count: BENCH FAIL: cycle 549337: FRAME_COUNT A: left
     count read 1 first 2099 cycles (18.2 us) after the last beat of row 15, expected 1 to
     230 cycles (2.0 us)
   fail run/test=late_last,pass_end: BENCH FAIL: cycle 445823: pass end: feat_last in cycle
     L - 2, L the last cycle of a pass of 200 records, new pass in L + 0: EKF_DONE 1,
     EKF_ABORT 1, EKF_ABORTS 4 to 5; expected EKF_DONE only, EKF_ABORTS unchanged
   fail run/test=commit_presetn_status: BENCH FAIL: cycle 1429818: event 111: read 008 gave
     00000000, expected 00000002 under mask 00000002
   fail run/test=commit_reset,commit_rounds: BENCH FAIL: cycle 2388869: commit round 24,
     rst_n 3 clk periods after the apb_ready edge (6560 ps after a clk edge): CTRL 0,
     STATUS 000 then 000, left stream idle, right stream idle; expected SETTINGS_LOST, or
     SETTINGS_VALID and both streams rectifying (the commit loaded after the release)

``make snapshot-check`` fails on both released configurations with ``SNAPSHOT FAIL: 6
changes of the snapshot while the APB side could take it``. The port check of the bench
part ``+snapshot_reset`` passes on the released RTL, because a two-state simulation
resolves an asynchronous clear at a sampling edge to all-old or all-new bits and cannot
show a torn word.

On the repaired RTL all sixteen items pass on both configurations (``--only
design,bench``, 30 s and 39 s of runs), and the snapshot check passes on both. The check
first ran the wrapped bench in Verilator, which gave ``SNAPSHOT PASS: 1292 captures, 28
rst_n falls, 2 at a take``; it now runs in the simulator of ``tools/``, with four-state
values, which counts 1,293 captures (the one more was not traced), passes on both
repaired configurations in 5 s each, and fails on both released ones with the same six
changes. The released configurations, whose design file lists keep their twelve runs,
pass with the new bench and give the same bench figures as their records. The record
runs below ran the bench before its geometry event and its new parts were made to share
one function, a change that leaves every run's behaviour as it was; the base's and the
respin derivative's benches passed again after it.

The snapshot repair was also checked outside the tree, on copies of ``settings_sync``
that are not committed: a property that the snapshot changes only at a ``clk`` edge with
a capture, with both clocks and ``rst_n`` free, was proved by k-induction on the repaired
module and failed in one step, at ``rst_n``, on the released one; and in the synthesized
netlists of both repaired configurations all 328 snapshot flops have their reset pin tied
high, where the released netlist put them on the core reset net. The metastable case of
the commit repair, the acknowledge and the held flag resolving at different ``pclk``
edges, was tried in a scratch bench by delaying either flag's first synchronizer stage by
6 ns, and the repair held. Neither run is repeatable from the tree; C5
(``c5_repair_checks.rst``) makes both checks from the project's files.

Layouts
-------

The base and derivative flows ran at 4 threads each, 3 to 4 minutes to GDS. The first
layout of the respin base took the outline that the rule gives its netlist: 111 more
flops (the pixel tag's row, kept through nine stages for FRAME_COUNT) widened the die by
2.88 um. We set the respin to keep the outline of 1.2 (22fd7e3), so that it drops into
the chip where 1.2 sits, and laid it out again:

.. list-table::
   :header-rows: 1

   * - Layout
     - Outline (um)
     - Standard cells
     - Routed setup, hold (flow, ns)
   * - S7, released base
     - 3,024.96 x 1,905.12
     - 112,015
     - +0.508, +0.062
   * - respin base on its own outline (discarded)
     - 3,027.84 x 1,905.12
     - 114,114
     - +0.475, +0.027
   * - C1, respin base
     - 3,024.96 x 1,905.12
     - 111,555
     - +0.703, +0.037
   * - C3, respin derivative
     - 3,024.96 x 1,905.12
     - 103,858
     - +0.624, +0.033

The derivative's first layout stopped in its clock skew stage::

   Error: clock skew stage: the siblings of u_settings_sync.u_clock_gate_snapshot.u_cell
   share no one clock net: clknet_leaf_2_clk (u_settings_sync.u_clock_gate_staged.u_cell);
   clknet_leaf_3_clk (u_settings_sync.u_clock_gate_camera_l.u_cell, ...camera_r.u_cell)

With the net of most siblings taken as the tap, the second layout re-tapped the snapshot
gate and read 206 ps of ``clk`` skew, worse than the 194 ps before the stage: the
snapshot branch had ended at 1.993 ns, 25 ps before the latest register, and the new tap
made it the latest, at 2.094 ns. The stage now re-taps a gate only where its branch ends
after every other register (4b1172b). The third layout left the gate on its net, delayed
the early leaves, and read 131 ps (``5_route_clock_skew.rpt``)::

   no retap of u_settings_sync.u_clock_gate_snapshot.u_cell: its branch ends at 1.993 ns,
   the other registers at 2.018 ns
   after clk registers 11217 earliest 1.888 latest 2.018 skew 0.131 ns

Its final DEF has md5 52e13b48..., where the B stepping's stage now starts. Rebuilt on
these flow changes, the four released layouts kept their final DEFs byte-equal: S7
014fdc98, E3 c92e8d64, L5 116817a4 and B1 b0eff341.

ECO revision and B stepping
---------------------------

The released scripts repaired the respin's routed databases, each against its own start
(``make RESPIN=1 eco`` and ``lp-eco``), measured as the stage measures, with the ECO
limits:

.. list-table::
   :header-rows: 1

   * - Figure
     - C1 before, C2 after
     - C3 before, C4 after
   * - Hold WNS, fast (ns)
     - -0.013, +0.038
     - -0.016, +0.034
   * - Hold ends short, within 30 ps (fast)
     - 2 and 2, 0 and 0
     - 2 and 17, 0 and 0
   * - Nets over 1.0 ns (slow)
     - 11, 0
     - 8, 0
   * - Setup WNS, func slow (ns)
     - +0.791, +0.791
     - +0.868, +0.868
   * - Cells added (hold, slew), moved, resized
     - 37 (4, 33), 0, 0
     - 51 (20, 31), 0, 0

The short hold ends of both are SRAM data pins, as on the released layouts. Both finished
layouts pass the stage's own test (``PASS: no negative setup or hold slack and no net over the slew limit in either
mode at any corner``).

Project checks
--------------

``make RESPIN=1 release-side`` ran the project's checks on the four layouts, those of C1
and C2 again by hand with the same targets once they were laid out on the released
outline. Every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - C1
     - C2
     - C3
     - C4
   * - Clock gates take scan_en
     - 3 of 3
     - 3 of 3
     - 16 of 16
     - 16 of 16
   * - Scan chains flushed
     - 8, 12,698 flops
     - 8
     - 8
     - 8
   * - Four-state
     - pass
     - pass
     - pass
     - pass
   * - ``clk`` and ``pclk`` register skew (ns)
     - 0.105, 0.050
     - 0.105, 0.050
     - 0.131, 0.078
     - 0.131, 0.078
   * - Hold buffers (standard-cell area)
     - 0.80%
     - 0.80%
     - 0.52%
     - 0.53%
   * - Equivalence proofs
     - pass
     - both pass
     - pass, and 5 units equal to the base's
     - both pass
   * - Snapshot crossing check
     - pass
     - as C1
     - pass
     - as C3
   * - Cells moved
     - not applicable
     - 0 of 111,555
     - not applicable
     - 0 of 103,857

The released layouts read 104 ps and 24 ps (S7) and 128 ps and 51 ps (L5) of register
skew.

Sign-off
--------

Each configuration's whole sign-off run with ``--record`` ran in series at 11 threads,
beside the project's checks and the hand-off views, and wrote its rows of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS sumbawa_rect_respin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=82.168 period_ns=8.68 setup_slack_ns=0.89132 hold_slack_ns=0.015756 ...
   SIGNOFF PASS sumbawa_rect_eco_respin: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=82.168 period_ns=8.68 setup_slack_ns=0.89133 hold_slack_ns=0.053545 ...
   SIGNOFF PASS sumbawa_rect_lp_respin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=53.167 period_ns=8.68 setup_slack_ns=0.91532 hold_slack_ns=0.021985 ...
   SIGNOFF PASS sumbawa_rect_lp_eco_respin: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=53.169 period_ns=8.68 setup_slack_ns=0.91532 hold_slack_ns=0.029912 ...

The README's section Respin gives the figures of the four runs beside those of 1.2. Every
limit holds with its released value, and the frozen checks of C2 and C4 find no change to
logic, clock tree, pins, ports, outline or grid, with no cell moved. Against 1.2:

* The respin base's hold slack at the fast corner is 20 ps smaller (+16 ps against S7's
  +36 ps, on a feature store SRAM data pin), and its ECO revision's 13 ps larger (+54 ps
  against E3's +41 ps).
* The base's worst static drop is 0.065% against 0.057%.
* The derivative draws 0.71 mW more on the workload (53.17 mW against L5's 52.46 mW,
  under its 60 mW goal). The base and its ECO revision draw 1.88 mW less (82.17 mW
  against 84.05 mW).

The runs took 35 (C1), 37 (C2), 33 (C3) and 30 minutes (C4), with up to 15.3 GB in the
largest process. A first record run of the base on its own outline also gave SIGNOFF
PASS (setup +0.751 ns, hold +0.058 ns, 84.79 mW). Its layout was discarded for the
released outline, and a record run of its ECO revision was stopped after 2 minutes.

Hand-off views
--------------

``make RESPIN=1 handoff`` built the views of all four layouts, and ``handoff-check`` and
``handoff-arcs`` compared them with the record runs (``HANDOFF_SIGNOFF_*`` set to their
folders):

.. code-block:: text

   PASS: 6 sessions, no warning, every slack within 0.003 ns of sign-off, parasitics equal to sign-off's   (each)
   feat_valid         hold    0.9812    0.9443  -0.0369  known   (derivative and B stepping, slow)
   feat_valid         hold    0.4415    0.4264  -0.0151  known   (fast)
   feat_valid         hold    1.0956    1.0537  -0.0419  known   (base and ECO revision, slow)
   feat_valid         hold    0.5038    0.4871  -0.0168  known   (fast)

All four view sets pass the check, each with the only known arc, the ``feat_valid`` hold
arc, asking 42 and 17 ps (base and ECO revision) or 37 and 15 ps (derivative and B
stepping) more than flat timing at the slow and fast corner, against 41 and 17 ps and 32
and 14 ps on 1.2.

The first attempt at the base's and ECO's views ran while the ECO stage rebuilt its
layout after an edit of ``eco/eco.mk`` and stopped on a missing DEF; they were made again
once the layouts stood.

Power by unit
-------------

``make RESPIN=1 power-by-unit`` split the record runs' power of C1 and C3 by unit, each
adding up to sign-off's figure (82.168 and 53.167 mW), and we set the units beside the
committed tables of S7 and L5. The base's tree and clock gates draw 14.75 mW against
17.02 mW on S7, which more than pays for the row tag. The derivative's tree draws
0.23 mW more, and the units that carry the row tag (the fetch, the interpolator and
the output stages, about 110 flops more) about 0.3 mW:

.. code-block:: text

   Unit                    S7 (mW)  C1 (mW)   Change   Registers
   clock tree and gates     17.015   14.749   -2.266
   u_bank_fetch              1.385    1.489   +0.104   328 -> 368
   u_rect_out_l              0.061    0.175   +0.114    11 -> 22
   total                    84.053   82.168   -1.885

   Unit                    L5 (mW)  C3 (mW)   Change   Registers
   clock tree and gates      7.233    7.467   +0.234
   u_bilinear                1.823    2.007   +0.184   260 -> 310
   u_bank_fetch              1.396    1.511   +0.115   334 -> 374
   total                    52.458   53.167   +0.709

The tables stay in the build folder; the committed ones are those of 1.2.

What was not run
----------------

* The release run of the four respin configurations from one clean checkout.
* The kit's extra DRC rules, as for every configuration.
* The power split by unit of the respin's ECO revision and B stepping.
