=================================================
H3: hand-off views of the derivative's L5 layout
=================================================

We added the low-power derivative (``lp``) and its B stepping (``lp_eco``) to the
hand-off rules of ``flow/handoff.mk``, built the derivative's views on copies of L5's
final files and checked them against L5's sign-off run, on 25 December. The B stepping's
layout did not exist yet, so only its rules were made ready.

Rules
-----

Both revisions are made in the base's make, as the base and the ECO revision are, and an
lp make still refuses every hand-off target. The derivative reads its results from
``build/lp/flow/orfs/results/ihp-sg13g2/sumbawa_rect/lp``, where make lp-final builds
them if they are missing, and the base's constraints. The B stepping reads
``.../sumbawa_rect/lp_eco`` and the ECO revision's patched constraints
(``build/eco/source/constraints``), and has no rule of its own for its final files, so
make stops with "No rule to make target" until they exist. The sign-off folders are
``build/signoff/lp/full`` and ``build/signoff/lp_eco/full``, set by
``HANDOFF_SIGNOFF_lp`` and ``HANDOFF_SIGNOFF_lp_eco``. ``make handoff-REVISION``
builds one revision's views.

The views of every revision read the flow platform's Liberty files, standard cells and
SRAMs. The derivative's sign-off run reads the same standard-cell files and copies of the
same SRAM files that differ only in how one ``max_capacitance`` value is written, and the
derivative's flow reads the platform's standard cells too (``STDCELL_LIB_DIR``), so the
Liberty setting needed no change. Each corner's timing view is written in a session of
its own by the existing rule. The fast view's clock-to-output arcs agree with fast flat
timing (``feat_ready`` late 1.2095 against 1.2080 ns), so no slow-corner figure reached it.

Commands
--------

The clone's build folder held copies of L5's ``6_final.odb``, ``.def``, ``.gds``,
``.spef`` and ``.sdc`` (DEF md5 116817a4...). L5's sign-off run with ``--record`` served
as the sign-off folder. Each step ran alone, with one job at a time:

.. code-block:: text

   make handoff-lp                                          14 min 30 s, 1.0 GB at most
   make HANDOFF_SIGNOFF_lp=<L5 record> handoff-check-lp     11 min
   make handoff-arcs-lp                                      3 min
   make $PWD/build/handoff/lp/check/arcs_typ_1p20V_25C.txt   by hand, the typical corner

Check against sign-off
----------------------

``make handoff-check-lp`` passed. In 63 figures of the six sessions the largest difference
was 0.5 ps, and no session printed a warning:

.. code-block:: text

   mode   corner           check          start    end       hand-off  sign-off    diff
   func   slow_1p08V_125C  worst max                           0.8619    0.8619 +0.0000
   func   slow_1p08V_125C  hold           port     register    0.2663    0.2659 +0.0005
   func   fast_1p32V_m40C  worst min                           0.0239    0.0239 +0.0000
   shift  fast_1p32V_m40C  removal        port     register    0.0196    0.0200 -0.0003
   sumbawa_rect_slow_1p08V_125C.spef: equal to sign-off parasitics apart from the date
   PASS: 6 sessions, no warning, every slack within 0.003 ns of sign-off, parasitics equal to sign-off's

The same check was run once with a copy of the record in which the fast corner's hold
figure of the functional mode was raised by 10 ps. It failed on that figure
(``func fast_1p32V_m40C worst min: -0.0100 ns off sign-off``).

Liberty arcs
------------

``make handoff-arcs-lp`` passed at the slow and fast corners, and the typical corner,
run by hand through the same rule, passed too. Every compared arc agreed with OpenROAD's
flat timing within 4.0 ps (``apb_sel`` setup, slow), except the hold arc of
``feat_valid``, which is listed as known:

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow, view
     - Slow, flat
     - Typical, view
     - Typical, flat
     - Fast, view
     - Fast, flat
   * - ``feat_valid`` hold
     - 1.2011
     - 1.1696
     - 0.8010
     - 0.7810
     - 0.5694
     - 0.5559
   * - ``feat_ready`` clock to output, late
     - 2.9209
     - 2.9182
     - 1.8313
     - 1.8284
     - 1.2095
     - 1.2080
   * - ``clk`` latency min, least sink
     - 1.9524
     - 1.9516
     - 1.2170
     - 1.2158
     - 0.7984
     - 0.7984
   * - ``clk`` latency max, most sink
     - 2.1315
     - 2.1310
     - 1.3695
     - 1.3685
     - 0.9405
     - 0.9402
   * - ``pclk`` latency max, most sink
     - 1.2963
     - 1.2962
     - 0.8421
     - 0.8417
     - 0.5846
     - 0.5846

The ``feat_valid`` hold arc asks 31.5 ps (slow), 20.0 ps (typical) and 13.5 ps (fast)
more than flat timing, against 41.1 and 17.3 ps on the base (H2). Its path was not traced
on the derivative. The least and the most sink of both clocks are flops at all three
corners, while on the base the latest ``clk`` sink is an SRAM clock pin.

Notes
-----

The first build of the derivative's ``notes.rst`` ended with the base's closing
paragraph, which is wrong for this layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Latest ``clk`` sink
     - an SRAM clock pin, 35 ps after the latest flop
     - a flop, at every corner
   * - ``feat_valid`` hold arc above flat timing
     - up to 41 ps
     - 32 ps (slow), 20 ps (typical), 14 ps (fast)

That paragraph now comes from a file of each layout, ``flow/handoff_notes_base.rst`` for
the base and the ECO revision and ``flow/handoff_notes_lp.rst`` for the derivative and
the B stepping. The generator now stops without that file. We wrote the base's and the
ECO revision's notes with the old and the new generator from the same arrival tables, and
both came out byte for byte the same.

Base and ECO revision
---------------------

The base's and the ECO revision's views were not built. Their rules were compared instead:
``make -n handoff handoff-check handoff-arcs`` on placeholder inputs, before and after the
change, prints the same commands for both revisions apart from the new ``--remarks``
option of the notes. Their scripts, constraints, Liberty files and result folders are
unchanged.

Figures for the integration notes
---------------------------------

- The project's clock check on the copy of L5's database gave L5's figures again
  (``clk`` 1.887 to 2.015 ns, 128 ps, ``pclk`` 1.248 to 1.299 ns, 51 ps).
- The derivative's abstract LEF has the base's size, pins, pin shapes and obstructions.
  It was compared with an abstract written by ``flow/abstract_view.tcl`` from a copy of
  the base's final database (DEF md5 014fdc98...). The antenna figures differ on 394 of
  the 409 pins, and 24 input pins carry a diode against 25 on the base.
- The final DEFs hold 103,362 placed standard cells without fill (26 antenna diodes,
  16 clock gates) on the derivative and 112,015 (29 and 3) on the base.

Not run
-------

- The B stepping's views and checks, for want of its layout and sign-off run. Once they
  exist, the base's ``make handoff handoff-check handoff-arcs`` builds and checks them.
- The derivative's check against a release run (``build/signoff/lp/full``). L5's
  record run stood in for it.
- The base's and ECO revision's views, which were compared by their rules only.
- A top-level run with the views, and an LVS or DRC of the handed-off GDS and LEF.
