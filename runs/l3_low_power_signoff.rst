=====================================================================
L3 and L4: the derivative's whole sign-off run, and its clock skew
=====================================================================

L3 is the first whole sign-off run of the low-power derivative: ``make lp-final`` on the
derivative's files and settings as committed at d08eb04 (unchanged since c1479fb but for
comments), then ``signoff run signoff/sumbawa_rect_lp.toml --record -j 8`` on its final
layout, then ``make lp-checks`` (the project's checks) on the same layout, all on 24
December from 17:04 to 18:17. The final DEF (md5 fcca2fe8...) is byte for byte that of
L2, built from the same settings in another folder, so the derivative's flow repeats
exactly at its thread count, as the base's does. L4 is a set of trial layouts, each in a
working-tree copy of d08eb04, made to find why the project's clock check fails on L3 and
what would mend it. No L4 setting was committed.

L3: sign-off
------------

The run writes the record of figures (``runs/signoff.csv``) and so is not a release run:
its record check was not compared, and the release bars were not applied. Every other
check ran and passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 497 s
   PASS  slack        42 of 42 items passed, 1038 s
   PASS  power        4 of 4 items passed, 1790 s
   PASS  clocks       16 of 16 items passed, 2036 s
   PASS  gatesim      24 of 24 items passed, 2107 s
   PASS  ir           2 of 2 items passed, 2369 s
   PASS  mutants      2 of 2 items passed, 2772 s
   PASS  lvs          11 of 11 items passed, 3038 s
   PASS  drc          3 of 3 items passed, 3503 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sumbawa_rect_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(an excerpt; lock, design, size, structure, crossings, placement, grid, antenna,
parasitics, electrical, corners, macros, exceptions, constrained, sdc, routing and goals
passed too.)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (S7, W1)
     - Derivative (L3)
   * - Power on the workload, typical corner
     - 84.05 mW
     - 52.39 mW (goal at most 60)
   * - Setup WNS, slow corner, func
     - +0.534 ns
     - +0.860 ns
   * - Hold WNS, fast corner
     - +0.036 ns
     - +0.024 ns
   * - Clock-pin slew, typical corner (sign-off's clocks check, at most 150 ps)
     - pass
     - 101.9 ps
   * - Static IR drop, VDD and VSS
     - 0.057%
     - 0.052% and 0.057%
   * - Cells, buffers and ties aside
     - 88,313
     - 82,814
   * - Bench, coverage of lines and branches
     - 16 of 16, 97.1% and 97.1%
     - 16 of 16, 97.1% and 96.9%
   * - Mutants, default draw, in control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - DRC (main rules), LVS, routing, antennas
     - clean
     - clean

L3: the project's checks
------------------------

``make lp-checks`` on L3's layout (the flow's equivalence step had also been run by hand
on the same placed database, with the same verdicts):

* Clock gate check on the synthesized and on the final netlist: 16 of 16 gates take SCE
  from ``scan_en`` (directly in the synthesized netlist, through the scan-enable tree of
  up to 11 buffers in the final one), and every GATE net is driven.
* Equivalence of the synthesized netlist with the RTL, and of the placed netlist with the
  synthesized one: both proofs EQUIVALENT.
* Scan shift simulation on the final netlist: eight chains, 12,593 flops, all on chains;
  each chain shifts a 512-bit pattern out unchanged, so every flop behind the 13 added
  gates was flushed in shift mode.
* Four-state simulation: control outputs known in 729 ``clk`` and 316 ``pclk`` samples
  after reset.
* Clock check: **fails**. The ``clk`` registers arrive from 1.867 to 2.029 ns, a skew of
  162 ps against the plan's 150 ps (1st to 99th percentile 147 ps). ``pclk`` passes at
  51 ps, every driver has at most 8 loads, and hold buffers are 0.79% of standard-cell
  area (1,053 cells).

The check is the project's own, not a sign-off item, so sign-off's verdict stands; the
derivative is not released while the check fails.

The six flops that the derivative has over the base (12,593 against 12,587) are the
per-bank read enables: ``rd_en_l`` and ``rd_en_r`` are four bits each in place of one.
Two of each camera's four bits always take the same value (banks of equal word parity),
and synthesis keeps them apart.

L3: seed-2 mutants
------------------

``signoff run signoff/sumbawa_rect_lp.toml --only mutants -j 4 --seed 2`` on the RTL of
d08eb04 passed: 26 of 30 (bar 85%) and 16 of 20 in control (bar 70%). Six survivors are
of the same kinds as the six of the base's seed-2 draw that M2 lists (``reciprocal.tag_pipe`` never reset, a
``sync_2ff`` output bit inverted, the filter's ``vector_exp`` case and ``s_value`` reset
constant, the right line writer's ``word_ready`` and the rebuild's ``cancel``), and two in
the derivative's own fetch, 103 and 108. Both make ``rd_addr_l`` load in right-camera
cycles too. By reading ``rtl/lp/bank_fetch.sv``, ``rd_en_l`` is loaded in the same cycle
from the same tag and is low in those cycles, so the left SRAMs see the changed address
only while deselected. This was judged by reading; no proof was run.

L3: power against the base
--------------------------

``make power-by-unit POWER_LAYOUT=lp POWER_SIGNOFF=build/signoff/lp/record`` split L3's
figure (52.39 mW, equal to sign-off's to 0.0001 uW) and wrote
``runs/power_by_unit_lp.csv``. The base's split was made again from R3's sign-off run and
equals W1's ``runs/power_by_unit.csv`` byte for byte. ``make power-compare`` put them side
by side; by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Base (W1), mW
     - Derivative (L3), mW
     - Change, mW
   * - Clock tree (3,971 and 2,573 cells)
     - 17.01
     - 7.14
     - -9.87
   * - Clock gates (3 and 16)
     - 0.01
     - 0.03
     - +0.02
   * - Register clock pins
     - 29.74
     - 14.46
     - -15.29
   * - Register data
     - 7.99
     - 8.38
     - +0.39
   * - SRAMs
     - 16.22
     - 9.54
     - -6.68
   * - Combinational logic
     - 13.09
     - 12.85
     - -0.23
   * - Total
     - 84.05
     - 52.39
     - -31.66

Held against the plan's table of expected savings (section Low-power derivative,
Expected savings), by means, with the unit's clock pins and tree share:

.. list-table::
   :header-rows: 1

   * - Means
     - Estimate, mW
     - L3, mW
   * - Settings crossing: clock pins 12.29 to 0.48, tree share 6.25 to 0.37
     - 17.53
     - 17.69
   * - APB settings image: clock pins 2.49 to 0.12, tree share 2.11 to 0.10
     - 4.18
     - 4.38
   * - Bank reads by need: line buffer SRAMs 16.20 to 9.52
     - 6.84
     - 6.68
   * - Statistics counters (store and filter): clock pins and tree share
     - 0.66
     - 0.72
   * - Row-start registers (``u_coord_gen``): clock pins 1.98 to 1.36, tree share 1.06 to 0.62
     - 0.89
     - 1.05
   * - Total, with the tree's own cut and the added gates
     - 31.90
     - 31.66

Each means is within a fifth of its estimate. The settings crossing's clock pins are
0.48 mW against the 0.3 mW the plan held them to: 69 of its 2,755 registers stay on free
clocks, which at W1's 4.78 uW a free clock pin draw about 0.33 mW alone. Which registers
those 69 are was not read.

L4: the clock skew
------------------

A script in the style of the clock check, run by hand on L3's layout, grouped the ``clk``
register arrivals by the clock gate nearest above them. The skew is not one gated branch
off the rest. The large trees spread by themselves (behind ``u_gate_rect`` 1.867 to
2.003 ns, the free registers 1.870 to 2.012 ns), and the small gated branches lie up to
90 ps apart in their means (the feature store's statistics at 1.921 ns, the snapshot
registers at 2.013 ns). The tree builder gave this tree a skew of 151.4 ps by its own
estimate, against 66.7 ps for the base's netlist at the base's settings. Routing took it
to 236.7 ps by the layout tool's measure, and the routed clock repair of the flow brought
it back to 162.4 ps and then stopped, a round that gained nothing being its last.

Each trial below changed one thing or two against L3, built to GDS at 4 threads beside
the others, and was measured with ``make FLOW_VARIANT=lp clock-check``. "Tree" is the
builder's estimate after the tree, "routed" the layout tool's measure before and after
the routed repair, "check" the clock check's skew.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against L3
     - Tree (ps)
     - Routed, before and after repair (ps)
     - Check (ps)
   * - L3
     - none
     - 151.4
     - 236.7, 162.4
     - 162
   * - A
     - tree limit ``max_skew`` 0.10 in place of 0.15
     - 99.0
     - 201.0, 201.0
     - 201
   * - B
     - as A, and a slew aim of 120 ps in place of 150 ps
     - 122.8
     - 211.6, 211.6
     - 202
   * - C
     - the base's tree settings (50 um clusters, the libraries' slew aim)
     - 135.8
     - 191.8, 191.8
     - 192
   * - D
     - routed repair by skew alone (no timing), up to 8 rounds, rounds made again not counted
     - 151.4
     - 236.7, 153.7
     - 154
   * - E
     - a repair by skew alone of the estimated tree before routing
     - 151.4
     - 261.5, 150.8
     - 151
   * - F
     - D and E
     - 151.4
     - 261.5, 155.9
     - 156
   * - G, H, I
     - D's repair on the trees of C, B and A
     - as C, B, A
     - no gain
     - 191, 202, 201
   * - J, K, M
     - D with no skew on purpose in the tree, in the repair, or both
     - 151.4
     - 236.7, 153.7
     - 154
   * - N
     - D with 75 um clusters
     - 182.8
     - 313.9, 208.5
     - 193
   * - O
     - D with a slew aim of 120 ps in the repair
     - 151.4
     - 236.7, 150.5
     - 151

None of them meets 150 ps. A tighter limit or sharper slew gives a better tree by the
builder's estimate but a worse one once routed, and one that the routed repair can no
longer improve. The repair by skew alone takes L3's tree to 151 to 154 ps and stops
there, with the 1st to 99th percentile at 132 to 139 ps: a few registers at each end
decide the figure.

The same kind of script measured each gate's distance from the mean place of the
registers it drives. After the tree, the builder has moved 14 of the 16 gates to within
10 to 85 um of that place; ``u_gate_filter`` lies 264 um and ``u_gate_store`` 752 um from
theirs. The gated groups themselves spread wide: the snapshot registers over 931 x 586 um,
each camera's active set over about 1,200 x 825 um. So placing the gates beside their
registers, as the plan asks, was already mostly done by the builder and would not narrow
those groups.

On L3 the figure is decided by one branch. The best 150 ps window of ``clk`` arrivals
(1.870 to 2.020 ns) holds 10,981 of the 11,106 registers; 5 lie before it, all behind
``u_gate_rect``, and the other 120 after it, all behind ``u_clock_gate_snapshot``. That
gate takes its clock at 1.188 ns, where the other gates of the settings crossing take it
at 1.020 to 1.022 ns, so the tree builder tapped it one stage lower, and its branch comes
ends up to 9 ps past the window.

Two hand trials on a copy of L3's routed database resized the one buffer behind the
snapshot gate (an sg13g2_buf_8 that drives two sg13g2_buf_16), locked every other cell,
rerouted its two nets, extracted and ran the clock check. As sg13g2_buf_16 it loads the
gate more and the branch came 14 ps later (skew 176 ps); as sg13g2_buf_4 it came 77 ps
later (239 ps). A third trial sized the branch's seven sg13g2_buf_8 of the third level
up to sg13g2_buf_16, and the skew came to 170 ps. So the sizes are not what is wrong, and
the tap is: the only free ``clk`` nets
within 500 um of the gate are driven at 1.014 ns (the tap of the settings crossing's
other gates, which would make the branch about 160 ps early) and at 1.169 to 1.174 ns
(the present tap, 312 um away, and one like it). A fix has to build the snapshot branch's
tap at a level between those, by the tree builder or by a scripted stage that adds it;
neither was tried.

Hold buffers stayed between 0.61% and 0.79% of cell area in every trial, and the
``pclk`` skew between 42 and 76 ps.
