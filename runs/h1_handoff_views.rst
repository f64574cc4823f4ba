===================================
H1: hand-off views of the S7 layout
===================================

We built the hand-off views of the signed-off S7 layout (8522acb) with ``make handoff``
at c3b9c3c, on a copy of the S7 flow results, checked them against sign-off with
``make handoff-check`` at a5a829a, and compared the Liberty views with flat timing of the
same layout. The ECO revision was built from a copy of the same
files with the ECO constraints, so its views differ from the base's only in the hold
uncertainty (60 ps) and the slew limit (1.0 ns).

Constraints
-----------

The hand-off SDC files source nothing from the sign-off command. Each port delay is the budget of
``constraints/func.sdc`` or ``shift.sdc`` plus the clock's mean arrival at its registers,
late for ``-max`` and early for ``-min``, so there is one file per mode and corner.
``make handoff-check`` read each file in a fresh OpenROAD session with the hand-off netlist
and SPEF, with clocks propagated and on-chip variation, and compared the worst slack of
every check kind, split by port and register ends, with sign-off's S7 run. No session
printed a warning. The largest difference in 63 figures was 0.5 ps:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Hand-off SDC
     - Sign-off S7
   * - func setup, worst
     - +0.5335 ns
     - +0.5335 ns
   * - func hold, worst
     - +0.1993 ns
     - +0.1993 ns
   * - shift setup, worst
     - +7.1459 ns
     - +7.1459 ns
   * - func setup, input to register
     - +1.3135 ns
     - +1.3137 ns
   * - func output setup
     - +1.8021 ns
     - +1.8019 ns
   * - func hold, input to register
     - +0.2780 ns
     - +0.2776 ns
   * - func output hold
     - +0.5829 ns
     - +0.5833 ns

The tolerance of the check is 3 ps. Sign-off counts port delays from one register whose
arrival lies nearest the mean, and the files round each delay to 1 ps, which together
gave the 0.5 ps seen here. The typical and fast corners agreed as closely (func setup
+2.5937 against +2.5939 ns at typical, func hold +0.0361 ns at fast on both).

A first version put the output delays against the opposite arrival (early for ``-max``).
Output setup and hold then came out 230 ps worse than sign-off's, the spread between the
early and late arrival of ``clk`` at the slow corner. The timer takes the reference
register's arrival of the same side for outputs as for inputs, and the files now do too.

Parasitics and netlist
----------------------

The hand-off SPEF files equal sign-off's S7 parasitics line for line, apart from the date.
The kit's OpenRCX rules hold one RC corner, so the slow and fast files are the single
extraction with ``*C_UNIT`` 1.12 and 0.88 PF, as sign-off's are. The files handed off
before scaled the flow's own ``6_final.spef``, which is a different extraction:

.. list-table::
   :header-rows: 1

   * - Net
     - C, flow SPEF (pF)
     - C, sign-off (pF)
     - R, flow SPEF (ohm)
     - R, sign-off (ohm)
   * - ``clk``
     - 0.0558
     - 0.0556
     - 301.3
     - 608.0
   * - ``pclk``
     - 0.0699
     - 0.0727
     - 277.6
     - 366.4
   * - ``feat_data[28]``
     - 0.0322
     - 0.0323
     - 101.7
     - 192.5
   * - all nets
     - 949.7
     - 927.7
     - median 0.17 of sign-off's
     -

The flow's file has vias at 2 ohm, a tenth of the technology LEF's value, and 2.4% more
capacitance in all. The flow's netlist also left out the 29 antenna diodes that the
layout and the SPEF hold, and reading it with the SPEF warned on each of them. The
hand-off netlist is now written from the final DEF and equals the netlist that sign-off
exported.

Liberty views
-------------

``flow/handoff_arcs.tcl`` read each view beside flat timing of the same corner, with the
netlist, SPEF and the SDC that the view was written from, no slew at the ports, no load
beyond the block's own and no input delay on the tested ports. It was run by hand at the
slow and fast corners of the base views, once with the 5% derates and once without
(``ARC_NOMINAL=1``), with these ports:

.. code-block:: text

   ARC_INPUTS="feat_valid:clk feat_last:clk pt_in[0]:clk isp_l_tvalid:clk apb_sel:pclk"
   ARC_OUTPUTS="feat_ready pt_out[0] rect_l_tvalid irq"  ARC_CLOCKS="clk pclk"
 The table gives the first table point of each arc. Flat setup and
hold are against the clock edge at the port with the clock uncertainty taken out
(260 ps setup, 40 ps hold).

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow, view
     - Slow, flat
     - Fast, view
     - Fast, flat
     - Flat timing
   * - ``feat_last`` setup
     - -0.7806
     - -0.7810
     - -0.3721
     - -0.3719
     - derated
   * - ``pt_in[0]`` setup
     - -1.2640
     - -1.2644
     - -0.5293
     - -0.5289
     - derated
   * - ``apb_sel`` setup (``pclk``)
     - 6.9451
     - 6.9404
     - 2.4309
     - 2.4289
     - derated
   * - ``feat_last`` hold
     - 1.2000
     - 1.2004
     - 0.5403
     - 0.5401
     - derated
   * - ``feat_valid`` hold
     - 1.2753
     - 1.2363
     - 0.5569
     - 0.5404
     - derated
   * - ``feat_ready`` clock to output, late
     - 3.0533
     - 3.0517
     - 1.2687
     - 1.2672
     - nominal
   * - ``pt_out[0]`` clock to output, late
     - 3.9242
     - 3.9174
     - 1.5236
     - 1.5209
     - nominal
   * - ``irq`` clock to output, early
     - 2.2396
     - 2.2403
     - 0.8896
     - 0.8895
     - nominal
   * - ``clk`` min clock tree path
     - 2.0945
     - 2.0952 (least)
     - 0.8718
     - 0.8714 (least)
     - nominal
   * - ``clk`` max clock tree path
     - 2.2619
     - 2.2280 (most)
     - 0.9766
     - 0.9659 (most)
     - nominal
   * - ``pclk`` max clock tree path
     - 1.0867
     - 1.0873 (most)
     - 0.4656
     - 0.4655 (most)
     - nominal

The setup arcs of five ports and the hold arcs of four agree with derated flat timing
within 5 ps, less the uncertainty, and the clock-to-output arcs with nominal flat timing
within 7 ps. The clock tree paths are the least and most register latencies. We take
10 ps as the tolerance of this comparison. Two arcs lie outside it. The ``feat_valid``
hold arc asks 39 ps (slow) and 17 ps (fast) more than flat timing, which is pessimistic at
the top. The ``clk`` maximum tree path is 34 ps (slow) and 11 ps (fast) longer than the
latest flop, perhaps from the SRAM clock pins. Neither cause was looked into.

The views therefore leave the clock uncertainty to the top, carry the block's derates in
the setup and hold arcs, and leave the clock-to-output and clock tree arcs nominal. The
notes of each hand-off folder say so.

Not run
-------

- The ECO layout, which does not exist yet, and a sign-off run of the ECO stand-in. The
  ECO check was run against the base's sign-off figures only to see it fail, and every
  hold figure came out 20 ps low, the difference in hold uncertainty.
- Liberty arcs at the typical corner, of the ECO views, and of more than these ports.
- A top-level run with the views, and an LVS or DRC of the handed-off GDS and LEF.
