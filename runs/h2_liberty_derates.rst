=======================================
H2: nominal Liberty views and arc check
=======================================

The Liberty views of release 1.0 were written by the layout tool's
``write_timing_model`` from the functional SDC of each corner without its
``set_driving_cell`` lines, one corner a session, as ``signoff help closing``
asks for partitions. The derates of the constraints (0.95 early, 1.05 late on
cell and net delays) were still set, and the tool applied them to the setup and
hold arcs only. A chip that applies its own derates then counts them twice in
the check arcs and never in the clock-to-output and clock tree arcs.

Convention
----------

Every arc of the views is now nominal, and the views hold no clock uncertainty.
The chip applies its own on-chip variation and uncertainty, and the notes of
each revision state the block's sign-off figures (derates 0.95 and 1.05 on cells
and nets, 260 ps setup uncertainty, 40 ps hold on the base and 60 ps on the ECO
revision), read from its functional SDC by ``flow/handoff_notes.py``. The make
rule takes the ``set_timing_derate`` lines out of the view SDC along with the
driving cells, and ``flow/timing_view.tcl`` runs ``unset_timing_derate`` before
the model is written, in case a derate comes from elsewhere. The hand-off SDC
files keep their derates, since they are for timing the block on its own, and
they came out byte for byte as in 1.0.

``flow/handoff_arcs.tcl`` reads the same view SDC, so flat timing uses the same
convention. Its setup and hold figures are now the data arrival against the
clock latency at the register plus the register's check, without the clock
uncertainty, which were taken out by hand in H1. The clock tree rows compare
with every rising-edge clock sink, SRAM clock pins included. Each run fails if
a compared arc lies more than 10 ps from flat timing and is not listed as known
in ``flow/handoff.mk``. ``make handoff-arcs`` runs it at the slow and fast corners of
both revisions.

Commands
--------

The tree at 56f42f4 with these changes was copied to ``/var/cache/s10/handoff/tree``,
without ``.git`` and ``build``. Its ``build`` held copies of the release's
``6_final.odb``, ``.def`` and ``.gds`` of both revisions, the release's ECO
constraints and a link to the release's sign-off output (S7 and E3 figures):

.. code-block:: text

   make -j3 FLOW_THREADS=1 ECO_RESULTS=$PWD/build/flow/orfs/results/ihp-sg13g2/sumbawa_rect/eco \
     ECO_SOURCE=$PWD/build/eco/source -o <each copied 6_final file> -o build/eco/source/applied \
     handoff handoff-arcs handoff-check

The ``-o`` options keep make from rebuilding the ECO layout, whose rules depend
on the base and on the ECO scripts. The 1.0 views were compared by running the
new ``flow/handoff_arcs.tcl`` on the release's views with the same netlist,
SPEF and view SDC, with no arc listed as known.

Arc comparison
--------------

The first table point of each arc in ns, with flat timing by OpenROAD, nominal,
without clock uncertainty. "1.0" is the released view and "H2" the view of this
run. Slow corner:

.. list-table::
   :header-rows: 1

   * - Arc
     - Base flat
     - Base 1.0
     - Base H2
     - ECO flat
     - ECO 1.0
     - ECO H2
   * - ``feat_valid`` setup
     - 0.4260
     - 0.6505
     - 0.4268
     - 0.4260
     - 0.6504
     - 0.4268
   * - ``feat_valid`` hold
     - 1.0822
     - 1.2753
     - 1.1232
     - 1.0822
     - 1.2753
     - 1.1232
   * - ``feat_last`` setup
     - -0.9369
     - -0.7806
     - -0.9365
     - -0.9369
     - -0.7806
     - -0.9365
   * - ``feat_last`` hold
     - 1.0444
     - 1.2000
     - 1.0440
     - 1.0444
     - 1.2000
     - 1.0440
   * - ``pt_in[0]`` setup
     - -1.3959
     - -1.2640
     - -1.3956
     - -1.3959
     - -1.2640
     - -1.3956
   * - ``pt_in[0]`` hold
     - 1.5136
     - 1.6435
     - 1.5132
     - 1.5136
     - 1.6435
     - 1.5132
   * - ``isp_l_tvalid`` setup
     - 0.7845
     - 1.0271
     - 0.7848
     - 0.7844
     - 1.0271
     - 0.7848
   * - ``isp_l_tvalid`` hold
     - 1.1228
     - 1.2744
     - 1.1224
     - 1.1229
     - 1.2745
     - 1.1225
   * - ``apb_sel`` setup
     - 6.5233
     - 6.9451
     - 6.5277
     - 6.5233
     - 6.9441
     - 6.5267
   * - ``apb_sel`` hold
     - -0.0988
     - -0.0053
     - -0.0990
     - -0.0988
     - -0.0053
     - -0.0990
   * - ``feat_ready`` clock to output, late
     - 3.0517
     - 3.0533
     - 3.0533
     - 3.0517
     - 3.0527
     - 3.0527
   * - ``feat_ready`` clock to output, early
     - 3.0092
     - 3.0089
     - 3.0089
     - 3.0092
     - 3.0089
     - 3.0089
   * - ``pt_out[0]`` clock to output, late
     - 3.9174
     - 3.9242
     - 3.9242
     - 3.9174
     - 3.9242
     - 3.9242
   * - ``pt_out[0]`` clock to output, early
     - 3.8612
     - 3.8607
     - 3.8607
     - 3.8612
     - 3.8607
     - 3.8607
   * - ``rect_l_tvalid`` clock to output, late
     - 2.8620
     - 2.8647
     - 2.8647
     - 2.8620
     - 2.8640
     - 2.8640
   * - ``rect_l_tvalid`` clock to output, early
     - 2.8478
     - 2.8474
     - 2.8474
     - 2.8478
     - 2.8474
     - 2.8474
   * - ``irq`` clock to output, late
     - 2.3160
     - 2.3184
     - 2.3184
     - 2.3160
     - 2.3176
     - 2.3176
   * - ``irq`` clock to output, early
     - 2.2403
     - 2.2396
     - 2.2396
     - 2.2403
     - 2.2396
     - 2.2396
   * - ``clk`` latency min, least sink
     - 2.0952
     - 2.0945
     - 2.0945
     - 2.0952
     - 2.0946
     - 2.0946
   * - ``clk`` latency max, most sink
     - 2.2626
     - 2.2619
     - 2.2619
     - 2.2626
     - 2.2620
     - 2.2620
   * - ``pclk`` latency min, least sink
     - 1.0588
     - 1.0583
     - 1.0583
     - 1.0588
     - 1.0583
     - 1.0583
   * - ``pclk`` latency max, most sink
     - 1.0873
     - 1.0867
     - 1.0867
     - 1.0873
     - 1.0867
     - 1.0867

Fast corner:

.. list-table::
   :header-rows: 1

   * - Arc
     - Base flat
     - Base 1.0
     - Base H2
     - ECO flat
     - ECO 1.0
     - ECO H2
   * - ``feat_valid`` setup
     - 0.1402
     - 0.2341
     - 0.1397
     - 0.1402
     - 0.2341
     - 0.1397
   * - ``feat_valid`` hold
     - 0.4746
     - 0.5569
     - 0.4919
     - 0.4746
     - 0.5569
     - 0.4919
   * - ``feat_last`` setup
     - -0.4377
     - -0.3721
     - -0.4380
     - -0.4377
     - -0.3721
     - -0.4380
   * - ``feat_last`` hold
     - 0.4743
     - 0.5403
     - 0.4745
     - 0.4743
     - 0.5403
     - 0.4745
   * - ``pt_in[0]`` setup
     - -0.5832
     - -0.5293
     - -0.5837
     - -0.5832
     - -0.5293
     - -0.5837
   * - ``pt_in[0]`` hold
     - 0.6248
     - 0.6791
     - 0.6253
     - 0.6248
     - 0.6791
     - 0.6253
   * - ``isp_l_tvalid`` setup
     - 0.2993
     - 0.3986
     - 0.2990
     - 0.2993
     - 0.3982
     - 0.2986
   * - ``isp_l_tvalid`` hold
     - 0.4864
     - 0.5526
     - 0.4868
     - 0.4864
     - 0.5526
     - 0.4868
   * - ``apb_sel`` setup
     - 2.2761
     - 2.4309
     - 2.2780
     - 2.2761
     - 2.4304
     - 2.2775
   * - ``apb_sel`` hold
     - 0.0395
     - 0.0774
     - 0.0395
     - 0.0395
     - 0.0774
     - 0.0395
   * - ``feat_ready`` clock to output, late
     - 1.2672
     - 1.2687
     - 1.2687
     - 1.2672
     - 1.2693
     - 1.2693
   * - ``feat_ready`` clock to output, early
     - 1.2509
     - 1.2515
     - 1.2515
     - 1.2509
     - 1.2515
     - 1.2515
   * - ``pt_out[0]`` clock to output, late
     - 1.5209
     - 1.5236
     - 1.5236
     - 1.5209
     - 1.5228
     - 1.5228
   * - ``pt_out[0]`` clock to output, early
     - 1.5018
     - 1.5023
     - 1.5023
     - 1.5018
     - 1.5023
     - 1.5023
   * - ``rect_l_tvalid`` clock to output, late
     - 1.1745
     - 1.1758
     - 1.1758
     - 1.1745
     - 1.1764
     - 1.1764
   * - ``rect_l_tvalid`` clock to output, early
     - 1.1713
     - 1.1716
     - 1.1716
     - 1.1713
     - 1.1716
     - 1.1716
   * - ``irq`` clock to output, late
     - 0.9134
     - 0.9144
     - 0.9144
     - 0.9134
     - 0.9149
     - 0.9149
   * - ``irq`` clock to output, early
     - 0.8895
     - 0.8896
     - 0.8896
     - 0.8895
     - 0.8896
     - 0.8896
   * - ``clk`` latency min, least sink
     - 0.8714
     - 0.8718
     - 0.8718
     - 0.8714
     - 0.8718
     - 0.8718
   * - ``clk`` latency max, most sink
     - 0.9761
     - 0.9766
     - 0.9766
     - 0.9761
     - 0.9766
     - 0.9766
   * - ``pclk`` latency min, least sink
     - 0.4458
     - 0.4460
     - 0.4460
     - 0.4458
     - 0.4460
     - 0.4460
   * - ``pclk`` latency max, most sink
     - 0.4655
     - 0.4656
     - 0.4656
     - 0.4655
     - 0.4656
     - 0.4656

In 1.0 the setup arcs lay 132 to 422 ps above flat timing at the slow corner
and the hold arcs 94 to 193 ps above it (54 to 155 and 38 to 82 ps at fast),
which are the derates on the data and clock paths. The clock-to-output and
clock tree arcs were already nominal. In H2 every compared arc agrees within
6.8 ps (``pt_out[0]`` clock to output, late, slow), except the ``feat_valid``
hold arc. The run on the 1.0 views failed on the ten setup and hold arcs at
each corner, as it should. The ECO views differ from the base's by 1.0 ps at most.

The ``clk`` latency arc
-----------------------

The view's maximum clock tree path of ``clk`` is 2.2619 ns at the slow corner,
34 ps after the latest flop (2.2280 ns), because H1 compared it with flops only.
The latest sink is an SRAM clock pin,
``u_feature_store.g_bank[1].u_store.macro/A_CLK``, at 2.2626 ns. With the SRAM
pins counted the arc agrees within 0.7 ps at slow and 0.5 ps at fast, and the
view was right. The minimum path is a flop at both corners.

The ``feat_valid`` hold arc
---------------------------

The hold arc of ``feat_valid`` asks 41.1 ps (slow) and 17.3 ps (fast) more than
flat timing, nominal. Its worst end is
``u_feature_store.slice_data[45]$_DFFE_PP_/D`` at slow. The layout tool's own flat
timing of that path gives the same figure as its view (hold slack -1.3153 ns with
the derates and 40 ps uncertainty, that is 1.2753 ns, equal to the 1.0 arc), so
the view writes what its timer sees. The two timers differ in one gate on the
path and the inverter after it, nominal at slow:

.. list-table::
   :header-rows: 1

   * - Pin
     - Load (pF)
     - Slew, OpenROAD
     - Slew, layout tool
     - Delay, OpenROAD
     - Delay, layout tool
   * - ``_106652_/Y`` (``sg13g2_a22oi_1``, rising)
     - 0.0034
     - 0.0912
     - 0.0758
     - 0.1116
     - 0.0767
   * - ``_106653_/Y`` (``sg13g2_inv_1``, falling)
     - 0.0032
     - 0.0393
     - 0.0362
     - 0.0634
     - 0.0576

The arrival at the register is 0.8908 ns in OpenROAD and 0.8503 ns in the
layout tool, and the clock latency 2.1923 and 2.1916 ns. Both see the same load and an input slew of 0.091 ns at ``B2``, and both report the
same table values for the cell's three ``B2`` to ``Y`` arcs (0.1267, 0.1120 and
0.1267 ns for a rising ``Y``). The layout tool's 0.0767 ns lies below all three,
and its delay calculation can't be inspected, so the cause inside it is not
known. The tool warns that it solves resistor loops in the SPEF where OpenROAD
cuts them, but the gate's output net (two resistors) has none. OpenROAD's own
``write_timing_model`` on the same netlist, SPEF and SDC gave 1.082 ns for this
arc, equal to flat timing. The arc is listed as known in ``flow/handoff.mk``
and in the notes. It errs on the safe side at the top, where it asks the chip
to hold ``feat_valid`` longer than needed.

Checks
------

``make handoff-check`` passed for both revisions (largest difference 0.3 ps, func setup at the fast
corner, in 24 worst figures, with no warning).
``make handoff-arcs`` passed for both revisions with the ``feat_valid`` hold arc
as the only known arc. ``flow/handoff_notes.py`` stopped, as it should, on an SDC
with one of its four derate lines removed.

Not run
-------

- Liberty arcs at the typical corner, and ports beyond the nine listed.
- The fast-corner path of the ``feat_valid`` hold arc was not traced, so its 17 ps
  is taken to have the same cause without proof.
- Views written by OpenROAD in place of the layout tool, which would remove the
  ``feat_valid`` difference. OpenROAD can't read the tool's database, and its model
  was tried on one arc only.
- A top-level run with the views.
