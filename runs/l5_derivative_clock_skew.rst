==================================================================
L5: the derivative's clock skew stage, and its whole sign-off run
==================================================================

L5 is the derivative's layout with a clock skew stage after detailed routing
(``flow/lp/clock_skew.tcl``, commit ee7f0f5), the project's checks on it, and the
sign-off command's whole run on it with ``--record``, on 24 and 25 December. It follows
L3 and L4 (``runs/l3_low_power_signoff.rst``), where the project's clock check read
162 ps of ``clk`` register skew on the derivative against its limit of 150 ps, and where
fourteen trial layouts with other tree and repair settings gave 151 ps at best.

Trials on L3's routed database
------------------------------

Five trials, each a script run by hand in the layout tool on a copy of L3's final
database, edited the tree, locked every other cell, routed the changed nets again,
extracted and measured the ``clk`` register arrivals at the slow corner without the
constraints' derates, as the clock check reads them. None of these scripts was committed;
the stage below does the same edits by rule.

L3's arrivals group by leaf: within a leaf net the registers lie within a few ps of each
other, so the skew is between leaves. 120 of the 125 registers outside the best 150 ps
window are behind the snapshot gate of the settings crossing, which the tree builder
clocked from ``clknet_leaf_2_clk`` (1.169 ns at its driver, 312 um from the gate) by way
of ``clknet_2_0__f_clk``, whose driver stands 1,350 um to the west, where its sibling gates take
``clknet_leaf_3_clk`` (1.014 ns, 220 um from it). At the other end, 33 leaf nets of the
``u_gate_rect`` branch and the free tree end before 1.885 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edit on L3
     - ``clk`` arrivals (ns)
     - Skew (ps)
   * - L3
     - none
     - 1.867 to 2.029
     - 162
   * - T1
     - the snapshot gate's clock pin moved to a new sg13g2_buf_4 beside it, fed from
       ``clknet_leaf_3_clk``
     - 1.867 to 2.015
     - 149
   * - T2
     - T1, and an sg13g2_buf_2 behind the driver of each of the 33 leaves that end
       before 1.885 ns
     - 1.885 to 2.015
     - 130
   * - T3
     - the new tap an sg13g2_buf_2, and an sg13g2_buf_1 on each of the 50 leaves that
       end before 1.895 ns
     - 1.888 to 2.076
     - 189
   * - T4
     - T2 with the 50 leaves that end before 1.895 ns
     - 1.896 to 2.023
     - 127
   * - T5
     - T2 with the 79 leaves that end before 1.905 ns
     - 1.905 to 2.034
     - 129

With the snapshot branch moved up, the latest register is 2.015 ns in another branch,
so T1 alone leaves 149 ps. An sg13g2_buf_1 delays a leaf too far (T3); with
sg13g2_buf_2, widening the set of delayed leaves past T2's gains 3 ps at most, because
the delayed leaves then come late themselves. In the trial sessions, with the flow's
constraints at both corners, the five worst hold endpoints at the fast corner (SRAM data
inputs, 44 to 60 ps) kept their slack in every trial. Sign-off's slack check on the
layout of the stage, below, is the measure that counts.

The stage
---------

``flow/lp/clock_skew.tcl`` runs in the derivative's flow after detailed routing, after
the routed evening-out of the tree and the hold repair that the base's flow runs there
too (``flow/lp/route.tcl``). It does T2 by rule: the gate named in ``LP_SKEW_RETAP``
(``flow/lp/config.mk``) gets a tap of its own from the named net, and every ``clk`` leaf
net that ends more than ``LP_SKEW_WINDOW`` (130 ps) before the latest register outside
the re-tapped branch gets an sg13g2_buf_2 behind its driver. Every other cell is locked;
the new buffers are legalised, the changed nets routed again, and the arrivals measured
once more into the report ``5_route_clock_skew.rpt``. The net name is the tree
builder's, which repeats at the flow's fixed thread count; the stage stops if the name
is not found.

The first build stopped in the stage on a mistake in one of its log lines, fixed before
the commit. The second read arrivals from an extraction passed to timing by an option of
the layout tool's own; the third, as committed, writes the extraction to a SPEF file and
reads it back, OpenROAD's way. Both gave the same final DEF (md5 116817a4...). The
stage's report on that layout:

.. code-block:: text

   before clk registers 11106 earliest 1.867 latest 2.029 skew 0.162 ns
   window latest 2.015 ns outside the re-tapped branches, leaves ending before 1.885 ns are delayed
   retap u_settings_sync.u_clock_gate_snapshot.u_cell from clknet_leaf_2_clk to clknet_leaf_3_clk by clkskew_tap38085 (sg13g2_buf_4)
   delayed leaves 34
   after clk registers 11106 earliest 1.887 latest 2.015 skew 0.128 ns

The "before" figures equal L3's to the ps, so the flow up to the stage repeated L3.

The project's checks
--------------------

``make lp-checks`` on the stage's layout passed every check:

* clock gate check on the synthesized and the final netlist: 16 of 16 gates take SCE
  from ``scan_en``, and every GATE net is driven;
* the flow's two equivalence proofs (synthesized netlist against the RTL, placed netlist
  against the synthesized one): EQUIVALENT;
* scan shift simulation on the final netlist: eight chains, 12,593 flops, each chain
  shifts a 512-bit pattern out unchanged;
* four-state simulation: control outputs known in 729 ``clk`` and 316 ``pclk`` samples;
* clock check: ``clk`` skew 128 ps (limit 150), ``pclk`` 51 ps, at most 8 loads a
  driver, hold buffers 0.79% of standard-cell area (1,053 cells).

``signoff run signoff/sumbawa_rect_lp.toml --only slack,electrical,power`` on the same
layout passed slack (42 of 42) and electrical (19 of 19). Its power check was stopped
unfinished, to start the whole run below sooner.

L5: sign-off
------------

``signoff run signoff/sumbawa_rect_lp.toml --record -j 8`` on the stage's layout (final
DEF md5 116817a4...), from 00:11 to 01:16 on 25 December, wrote the derivative's record
of figures (``runs/signoff.csv``) in place of L3's and passed every check it ran:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 441 s
   PASS  electrical   19 of 19 items passed, 961 s
   PASS  slack        42 of 42 items passed, 975 s
   PASS  power        4 of 4 items passed, 1474 s
   PASS  clocks       16 of 16 items passed, 1620 s
   PASS  ir           2 of 2 items passed, 2115 s
   PASS  gatesim      24 of 24 items passed, 2344 s
   PASS  routing      6 of 6 items passed, 2434 s
   PASS  mutants      2 of 2 items passed, 2944 s
   PASS  drc          3 of 3 items passed, 3246 s
   PASS  lvs          11 of 11 items passed, 3381 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sumbawa_rect_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(an excerpt; lock, design, size, structure, crossings, placement, grid, antenna,
parasitics, corners, macros, exceptions, constrained, sdc and goals passed too.)

.. list-table::
   :header-rows: 1

   * - Figure
     - L3
     - L5
   * - Power on the workload, typical corner
     - 52.39 mW
     - 52.46 mW (goal at most 60)
   * - Setup WNS, slow corner, func
     - +0.860 ns
     - +0.862 ns
   * - Hold WNS, fast corner
     - +0.024 ns
     - +0.020 ns
   * - Standard-cell area
     - 1,642,050 um2
     - 1,642,370 um2
   * - Wire length
     - 6,203,230 um
     - 6,203,520 um
   * - Mutants, default draw, in control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The stage costs 0.07 mW (35 buffers). The worst data hold at the fast corner is L3's,
+0.024 ns into a line buffer SRAM's data input. The recorded hold figure, +0.020 ns, is
now the removal check of ``rst_n`` into the core reset synchronizer's first stage in the
shift mode at the fast corner; on L3 that check was above +0.024 ns, so the stage's
buffers moved it by some 4 ps or more, and it stays positive. Sign-off's own clock skew
figure, which its clocks check reports without a limit, reads 179 ps on L5 against
200 ps on L3 (R4's report); it measures otherwise than the project's check, and only the
project's check holds the plan's 150 ps.
The mutants' survivors are L3's three (1, 21 and 25), since the RTL is unchanged.

L5: power against the base
--------------------------

``make power-by-unit POWER_LAYOUT=lp POWER_SIGNOFF=build/signoff/lp/record`` split L5's
figure (52.458 mW) and wrote ``runs/power_by_unit_lp.csv`` in place of L3's split, and
``make power-compare`` put it beside W1's. By group:

.. list-table::
   :header-rows: 1

   * - Group
     - Base (W1), mW
     - L3, mW
     - L5, mW
   * - Clock tree (3,971, 2,573 and 2,608 cells)
     - 17.01
     - 7.14
     - 7.21
   * - Clock gates (3, 16 and 16)
     - 0.01
     - 0.03
     - 0.03
   * - Register clock pins
     - 29.74
     - 14.46
     - 14.45
   * - Register data
     - 7.99
     - 8.38
     - 8.38
   * - SRAMs
     - 16.22
     - 9.54
     - 9.54
   * - Combinational logic
     - 13.09
     - 12.85
     - 12.85
   * - Total
     - 84.05
     - 52.39
     - 52.46

The cut against the base is 31.60 mW, against 31.90 mW planned. The stage's 35 buffers
add 0.07 mW to the clock tree; the unit figures move by under 0.1 mW each.
