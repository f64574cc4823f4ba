========================
Sumbawa-RECT integration
========================

Sumbawa-RECT is one flat hard block, ``sumbawa_rect``, in IHP SG13G2. The die is
3,024.96 x 1,905.12 um with its origin at the lower left corner, and it holds ten kit
SRAMs in two columns in the west part. These notes give what the chip needs to place,
power, clock, route and test the block. Figures are from the signed-off run S7
(commit 8522acb) unless another run is named. Port budgets, resets and registers are
specified in the interface specification, and the floorplan is derived in the plan.

We hand off two revisions of the base layout, the signed-off base and an ECO revision
that repairs hold and slew on it, and two of the low-power derivative of release 1.1, the
derivative and its B stepping. The section Base and ECO revisions says what differs
between the first two and which views belong together. The last section gives what
changes for the chip with the derivative.


Layers, fill and design rules
=============================

* Signals are routed on Metal1 to Metal5 only. The sign-off routing check found no
  signal net above Metal5.
* Signal pins sit on the die edge, on Metal3 on the west and east edges and on Metal2
  and Metal4 alternately on the north and south edges.
* TopMetal1 carries only the VDD and VSS straps, which are the supply pins.
* Nothing of the block is drawn on TopMetal2, which is free for the chip.
* The abstract view obstructs Metal1 to TopMetal1 over the whole die, so the chip must
  not route over the block below TopMetal2.

No metal fill is drawn in the block, and the standard-cell rows are filled with filler
cells (``sg13g2_fill_1``, ``sg13g2_fill_2``) only. The metal and active density rules
were not checked at block level. Fill over the block and the density check are left to
the chip.

The kit's extra DRC rules were left out of the block's sign-off (``extra_rules = false``
in the sign-off configuration), as a release run of this size does. S7 and R3 ran the
kit's main rules (590 rules) with no marker, with the SRAMs as black boxes. Runs D1 and
D2 ran the extra rules alone on the GDS of both revisions. Of the deck's 272 extra rules,
the 91 of the parts that ended (LU.a, LU.d, LU.d1 and the 88 metal, via and slit rules)
found no marker on either revision. The latch-up tie rules LU.c and LU.c1 and a part of
179 further rules, mostly front-end rules, gave no result in either run: run flat on one
core they had not ended after three to five and a half hours, and one of their checks
alone had not ended after 23 minutes on this die. They must still be run, on the block or on the assembled chip.

Clocks
======

The block has two clock ports, which are asynchronous to each other. They meet only in
the settings crossing, which is bounded by ``set_max_delay`` of one core period, so the
chip need not align them.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 18 12 22

   * - Port
     - Edge
     - Period
     - Registers
     - Insertion delay (ns)
     - Skew (ps)
     - Buffers and gates
   * - ``clk``
     - south
     - 8.680 ns
     - 11,100 and 10 SRAM clock pins
     - 2.097 to 2.201
     - 104
     - 3,541 buffers, 3 clock gates
   * - ``pclk``
     - north
     - 20.0 ns
     - 1,487
     - 1.164 to 1.189
     - 24
     - 430 buffers

Insertion delay and skew come from the project's clock check on the final database of
S7, at the slow corner with the flow's extracted parasitics and without derates. The SRAM
clock pins arrive between 0.039 ns before and 0.056 ns after the mean of the ``clk``
registers. The largest clock slew at a register is 75.3 ps at the typical corner.

The sign-off command times the layout with its own extraction, which has 12% more wire
capacitance at the slow corner and 12% less at the fast one, and with the constraints as
written. Its mean clock arrival at the registers is the reference of the port budgets:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk``
     - 2.302 ns
     - 1.441 ns
     - 0.950 ns
   * - ``pclk``
     - 1.262 ns
     - 0.784 ns
     - 0.512 ns

In scan shift both ports run at 40 ns (25 MHz).


Port timing
===========

The budgets of every port are given in the interface specification (section Ports).
They are external delays that count from the mean clock arrival at the block's own
registers, not from the edge at the clock port. The constraints state this through the
sign-off helper ``at_mean_arrival``, which times a port against the clock as it arrives
at the registers once the tree is built.

For a chip that times the block against its clock pins, the reference is the edge at the
``clk`` or ``pclk`` port delayed by the mean arrival of that corner in the table above.
An input budget of 3.5 ns on ``isp_l_tdata`` therefore means that the data must be valid
at the pin 2.302 + 3.5 = 5.802 ns after the edge at ``clk`` at the slow corner, and
0.950 + 3.5 = 4.450 ns after it at the fast corner. An output budget of 3.9 ns means
that the outside logic gets the last 3.9 ns before the next edge at the same reference.
The minimum delays of 0 ns hold the data at an input pin until the reference edge, and
an output changes no earlier than that edge. Because the reference moves with the
corner, a port delay stated as a plain number against the clock pin is valid for one
corner only. The hand-off SDC is therefore written for each corner, with every port
delay as a plain number that already holds the mean arrival of that corner, and needs
no helper file.

The port skew check of the sign-off command kept the registers on port paths within
52 ps of the mean on ``clk`` and 17 ps on ``pclk`` at the slow corner, so the mean is a
fair reference for every port register.

Inputs are timed as driven by a ``sg13g2_buf_4`` and outputs against 20 fF. Every signal
input pin drives exactly one cell input and every output pin is driven by exactly one
cell, so the chip sees one gate load or one driver at each pin.


Resets
======

Both resets assert asynchronously and are released through a two-flop synchronizer in
their own domain. Their minimum lengths, 4 ``clk`` cycles for ``rst_n`` and 4 ``pclk``
cycles for ``presetn``, and the outcome of every order of assertion and release are given
in the interface specification (section Resets). The lengths count clock edges, so each
clock must run while its reset is low.

No order between the two resets is required. Either may be asserted alone while the other
domain runs, and both may be asserted together. The chip may drive them from any clock
domain, because the constraints bound each reset port to every reset pin by one core
period (8.68 ns) and time no removal against a clock.

With ``test_mode`` = 1 the synchronizers pass the reset ports straight to the registers,
and the scan shift mode times them as inputs at 25 MHz. They must then be held high
unless the test asks for a reset.


Supplies
========

The supply pins are the TopMetal1 straps of ``flow/pdn.tcl`` (2.2 um wide, 75.6 um pitch
for each net, offset 13.6 um from the core's west edge). In the final DEF they run
north-south over the whole die height, from y = 0 to y = 1,905.12 um:

.. list-table::
   :header-rows: 1
   :widths: 10 15 45 30

   * - Net
     - Straps
     - Centre lines (um, die coordinates)
     - Width
   * - VSS
     - 40
     - x = 23.68 + 75.6 k, k = 0 to 39
     - 2.2 um
   * - VDD
     - 40
     - x = 61.48 + 75.6 k, k = 0 to 39
     - 2.2 um

VDD and VSS alternate 37.8 um apart. The pins also hold short TopMetal1 pieces beside
the west macro column (VDD at x = 12.86 um, VSS at x = 17.42 and 810.86 um), which the
block's grid joins to the full straps. Inside the block, Metal1 rails follow the rows
and Metal5 straps (2.0 um at 20 um pitch for each net) cross each SRAM.

The chip's TopMetal2 grid must join the straps from above. TopMetal2 runs east-west
over the block, and every TopMetal2 strap of VDD or VSS must have TopVia2 down to each
TopMetal1 strap of its own net that it crosses. Nothing of the block lies on TopMetal2,
so the chip may choose the pitch of these straps freely.

The static IR drop of S7 is 0.048% (0.577 mV) on VDD and 0.057% (0.678 mV) on VSS, against
a limit of 3% on each rail for the block. That analysis put an ideal supply on every pin
shape, which feeds each TopMetal1 strap along its full length.
The chip feeds the straps only where its TopMetal2 crosses them, so the drop at the chip
level will be higher.

We estimate the extra drop along one strap from the workload's current spread evenly
over the straps. At 1.20 V the block draws 70 mA, which is 1.75 mA for each of the 40
straps of a net, or 0.92 uA per um of strap. TopMetal1 has 0.021 ohm per square, so a
2.2 um strap has 9.5 mohm per um. Between two feed points P apart the drop rises to
j r P^2 / 8 at the middle:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Feed points on each strap
     - Extra drop
     - Of 1.20 V
   * - every 200 um
     - 0.04 mV
     - 0.004%
   * - every 500 um
     - 0.27 mV
     - 0.02%
   * - at both ends only (P = 1,905 um)
     - 4.0 mV
     - 0.33%
   * - at one end only
     - 15.9 mV
     - 1.3%

Local current above the average, such as under the clock buffers, adds to these, and the
chip's own grid adds its drop on top. The chip-level IR analysis should take the block's
grid from the final DEF.


Antennas at the boundary
========================

The flow puts a buffer on every signal port during placement, and the scan stitch puts
a ``sg13g2_buf_2`` on each of the 16 scan ports. In the final layout each of the 243
connected input pins drives one cell input (200 buffers, 37 hold delay cells and
6 inverters), and each of the 162 output pins is driven by one buffer or inverter. The
two unused address bits ``apb_addr[1:0]`` connect to nothing.

The flow's antenna repair after global routing, and the router's own, see only the
block's wiring and know nothing of the wire that the chip adds to a pin. On S7 they
inserted antenna diodes (``sg13g2_antennanp``) on 25 input port nets, all on the north
and west edges (``apb_addr``, ``apb_wdata``, ``feat_data``, ``isp_l_tuser``,
``isp_r_tuser`` and ``isp_r_tlast``), and no other port has a diode.

The abstract view, as the hand-off writes it from the S7 database, carries the pins'
antenna data: the gate area on each of the 243
input pins (0.109 to 1.93 um2, most of them 0.18 um2), the diffusion area on the
outputs and on the 25 inputs with a diode, and the partial metal areas of the block's
wire behind each pin. The chip's antenna check must use these figures for the wire that
it adds, and put a diode or a layer change on its own side where that wire is long.

The sign-off antenna check on S7 found no net that breaks a rule. A stricter copy of the
kit's antenna deck, in which only a diode larger than 0.16 um2 protects a net, ran once on
the GDS of S5, whose final DEF S7 rebuilt byte for byte, and found no marker. Neither
check counts the chip's wire.


Scan
====

Every flop is a scan flop (``sg13g2_sdfrbpq_1``), swapped in after the floorplan and
stitched in placement order after the first global placement. No chain mixes clocks and none
inverts.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 14

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0, 1
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``clk``
     - 1,585 each
   * - 2 to 6
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``clk``
     - 1,586 each
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``pclk``
     - 1,487

The chains hold all 12,587 flops. The project's scan check traced them on the final
netlist of S7 and shifted a pattern through all eight.

The test runs with ``test_mode`` = 1 throughout, which makes the reset ports drive the
registers directly. ``scan_en`` = 1 shifts and ``scan_en`` = 0 captures. ``scan_en`` is
also the test enable of the three clock gates, so the gated branches of ``clk`` run
during the shift. The tester pulses ``clk`` and ``pclk`` in step, at up to 25 MHz, the
shift frequency of the locked limits. In that mode every port has 10 ns in and 10 ns out
of the 40 ns period, against the same reference as in functional mode. The shift mode
leaves ``scan_en`` free, so its timing covers the capture cycle at 25 MHz as well. At
speed capture is not timed as a mode of its own.

In functional mode the chip must hold ``test_mode`` and ``scan_en`` at 0. ``scan_out`` is
driven from the last flop of each chain whatever ``scan_en`` is, so it carries no defined
value in functional mode. The scan ports keep a functional budget of 3.9 ns in and out,
which only keeps the chain ends timed.


Power
=====

On the bench's workload run (``test=workload``) S7 dissipates 84.1 mW at the typical corner, 70 mA at 1.20 V:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - mW
   * - Clock network
     - 17.0
   * - SRAMs
     - 16.2
   * - Registers
     - 37.7
   * - Combinational logic
     - 13.1
   * - Total (internal 64.7, switching 19.3, leakage 0.03)
     - 84.1

The activity comes from a simulation without cell delays, so glitch power is left out.
Of the registers' 37.7 mW, 29.7 mW is drawn at their clock pins (run W1).

Run W1 split the same figure by unit with ``make power-by-unit``, on the same layout,
parasitics and activity, and its total agrees with sign-off's to within 0.001 uW.
Registers and SRAMs count in their own unit, and other logic in the unit of the nearest
register or SRAM whose data it feeds. The clock tree is listed once. Clocked is the mean
share of cycles in which the unit's registers see a clock edge, and loads the mean share
in which they take a new value:

.. list-table::
   :header-rows: 1
   :widths: 28 12 18 10 12 10 10

   * - Unit
     - Registers
     - Clock gate
     - mW
     - Clock pins (mW)
     - Clocked (%)
     - Loads (%)
   * - ``u_distortion``
     - 1,776
     - ``u_gate_rect``
     - 12.57
     - 3.88
     - 55.4
     - 20.2
   * - ``u_settings_sync``
     - 2,755
     - none
     - 12.44
     - 12.29
     - 100
     - 0.05
   * - ``u_line_buffer_l``
     - 328
     - none
     - 9.83
     - 1.25
     - 100
     - 2.9
   * - ``u_line_buffer_r``
     - 328
     - none
     - 9.48
     - 1.25
     - 100
     - 2.8
   * - ``u_coord_gen``
     - 875
     - ``u_gate_rect``
     - 4.19
     - 1.98
     - 55.4
     - 8.8
   * - ``u_reciprocal``
     - 468
     - ``u_gate_rect``
     - 3.58
     - 1.03
     - 55.4
     - 23.7
   * - ``u_apb_regs``
     - 1,143
     - none (``pclk``)
     - 3.14
     - 2.49
     - 100
     - 0.00
   * - ``u_ekf``
     - 2,637
     - ``u_gate_filter`` (2,567)
     - 2.09
     - 1.14
     - 9.7
     - 0.67
   * - ``u_bilinear``
     - 260
     - ``u_gate_rect``
     - 1.96
     - 0.60
     - 55.4
     - 22.3
   * - ``u_pass_through``
     - 192
     - none
     - 1.72
     - 0.72
     - 100
     - 50.0
   * - ``u_bank_fetch``
     - 328
     - ``u_gate_rect``
     - 1.39
     - 0.73
     - 55.4
     - 14.0
   * - ``u_line_writer_l``, ``_r``
     - 2 x 162
     - none
     - 1.61
     - 1.25
     - 100
     - 4.6
   * - ``u_feature_store``
     - 121
     - ``u_gate_store`` (64)
     - 0.45
     - 0.30
     - 51.2
     - 0.08
   * - ``u_homography_build``
     - 923
     - ``u_gate_filter``
     - 0.39
     - 0.29
     - 7.2
     - 0.00
   * - Frame timers, rect outputs, reset synchronizers, top level
     - 129
     - none
     - 0.67
     - 0.56
     - 100
     -
   * - Clock tree (3,971 buffers) and the three clock gates
     -
     -
     - 17.01
     -
     -
     -
   * - Reset and scan-enable trees, output logic
     -
     -
     - 1.54
     -
     -
     -
   * - Total
     - 12,587
     -
     - 84.05
     - 29.74
     -
     -

The settings crossing (2,413 registers on ``clk`` and 342 on ``pclk``) and the APB
registers run on free clocks, and their registers load in 0.05% and 0.00% of cycles on
average. Their clock pins draw 14.8 mW, and the clock tree branches that feed them a
further 8.4 mW when the tree's power is shared by clock pin. The run record of W1 gives
the tree by clock domain.


Base and ECO revisions
======================

The ECO revision is a hold and slew repair made on the routed base layout. Its function
is that of the base, and the clock tree, the SRAMs, the pins and the power grid are left
as they are. The repair adds buffers and resizes or moves cells, and moves at most 4% of
the standard cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - ECO revision
   * - Hold uncertainty, both clocks
     - 40 ps
     - 60 ps
   * - Max transition
     - 1.5 ns
     - 1.0 ns
   * - Setup uncertainty, periods, port budgets, derates
     - as specified
     - the same
   * - Clock tree, SRAM placement, pins, power grid
     - signed off at S7
     - the same as the base
   * - Standard cells
     - as routed in S7
     - 42 buffers added (37 for slew, 5 for hold), none resized or moved, 94 nets
       rerouted (E3)
   * - Setup WNS func, slow corner
     - +0.534 ns
     - +0.548 ns
   * - Hold WNS, fast corner
     - +0.036 ns
     - +0.041 ns
   * - Worst slew, slow corner
     - 1.289 ns
     - 0.903 ns
   * - Hold buffers, share of cell area
     - 0.89% (1,230 cells)
     - 0.89% (1,235 cells)
   * - Power on the workload, IR drop
     - 84.1 mW, 0.057%
     - 84.1 mW, 0.057%
   * - Sign-off configuration
     - ``signoff/sumbawa_rect.toml``
     - ``signoff/sumbawa_rect_eco.toml``

The views of each revision are kept in a folder of their own, the base's in
``build/handoff/base`` and the ECO revision's in ``build/handoff/eco``. Each folder
holds the GDS, the abstract LEF, the netlist, and for each of the slow, typical and fast
corners the SPEF, the Liberty view and the SDC of both modes
(``sumbawa_rect_func_slow_1p08V_125C.sdc`` and so on), with a ``notes.rst`` that gives
the clock reference of the port delays. The ECO revision's SDC files carry its hold
uncertainty and max transition. The figures of the table are the sign-off command's from
runs S7 and E3, and the hold buffers the project's clock check on the same layouts.

Every arc of the Liberty views is nominal. The setup and hold arcs, the clock-to-output
arcs and the clock tree paths carry neither derates nor clock uncertainty, so the chip
applies its own on-chip variation and uncertainty to the block as to its own cells. The
block was signed off with derates of 0.95 (early) and 1.05 (late) on cell and net delays
and with the uncertainties of the constraints (260 ps setup, and 40 ps hold on the base
or 60 ps on the ECO revision). Each folder's ``notes.rst`` repeats these figures. The
maximum clock tree path of ``clk`` is that of an SRAM clock pin, which arrives 35 ps
after the latest flop at the slow corner. Run H2 compared the views of both revisions
with flat timing at the slow and fast corners, and every arc compared agreed within
10 ps except the hold arc of ``feat_valid``, which asks up to 41 ps more than flat timing
and so errs on the safe side.

The views of one folder belong together. The netlist, the SPEF and the Liberty views
describe the cells and wires of their own GDS, so a chip that takes one revision's GDS
must take that revision's netlist, parasitics and timing views. The abstract LEF has the
same outline, pins and supply straps in both revisions, but the pins' antenna figures
follow the cells behind them and belong to their own revision.


Low-power derivative and its B stepping
=======================================

The low-power derivative, ``sumbawa_rect_lp``, is the block of release 1.1. It fits where
the base fits, with the same ports, modes, constraints and port budgets, die and core,
pin shapes, SRAM places and power grid. The plan holds it to the base's function cycle
for cycle at the ports, and the base's bench passed unchanged on its RTL and on its final
netlist (L5). It adds 13 clock gates, reads only the line
buffer banks that a pixel needs, and has a clock tree with fuller leaves. Its B stepping,
``sumbawa_rect_lp_eco``, carries the aging guard band that the ECO revision carries for
the base. Figures in this section are from the derivative's layout of run L5 (final DEF
md5 116817a4...) and from its hand-off views of run H3, unless another run is named.

The derivative's timing, antenna figures and power are its own, so none of the base's or
ECO revision's views stands for it. For the chip this changes the following:

* The views are taken from ``build/handoff/lp``, or from ``build/handoff/lp_eco`` for the
  B stepping, and never mixed with another folder's.
* The chip's clock tree is balanced to the derivative's insertion delay. By the clock
  tree paths of the views it is 130 to 142 ps shorter on ``clk`` and 183 to 210 ps longer
  on ``pclk`` than the base's at the slow corner.
* Port timing uses the derivative's SDC of each corner, whose port delays hold its own
  clock arrivals.
* The chip's antenna check reads the derivative's abstract LEF.
* The test program takes the derivative's chain lengths.
* The supply is planned for 43.7 mA on the workload, a current that follows the traffic
  more than the base's does.

Clocks
------

The derivative's tree has 14 clock gates on ``clk``, the base's three among them and up to
two in series, and two on ``pclk``:

.. list-table::
   :header-rows: 1
   :widths: 10 26 20 12 32

   * - Port
     - Registers
     - Insertion delay (ns)
     - Skew (ps)
     - Buffers and gates
   * - ``clk``
     - 11,106 (9,729 behind a gate) and 10 SRAM clock pins
     - 1.887 to 2.015
     - 128
     - 2,303 buffers, 14 clock gates
   * - ``pclk``
     - 1,487 (1,408 behind a gate)
     - 1.248 to 1.299
     - 51
     - 305 buffers, 2 clock gates

These figures come from the project's clock check on the final database of L5, at the slow
corner with the flow's extracted parasitics and without derates, as for the base in the
section Clocks (base 2.097 to 2.201 ns and 104 ps on ``clk``, 1.164 to 1.189 ns and
24 ps on ``pclk``). Run H3 repeated the check on a copy of the same database with the same
result. The SRAM clock pins arrive between 0.028 ns before and 0.004 ns after the mean of
the ``clk`` registers. The largest clock slew at a register is 101.9 ps at the typical
corner (L5), against 75.3 ps on the base.

The Liberty views give the insertion delay at each corner as the clock tree paths of
their clock pins, nominal, with sign-off's extraction and an ideal edge at the pin. The
chip adds the delay of its own driver into the pin. Sign-off's mean arrival at the
registers, the reference of the port budgets, includes the constraints' ``sg13g2_buf_4``
driver and the 5% derates:

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 20 19 19

   * - Port
     - Corner
     - Tree paths, derivative (H3)
     - Tree paths, base (H2)
     - Mean arrival, derivative (L5)
     - Mean arrival, base (S7)
   * - ``clk``
     - slow
     - 1.9524 to 2.1315
     - 2.0945 to 2.2619
     - 2.087
     - 2.302
   * - ``clk``
     - typical
     - 1.2170 to 1.3695
     - not recorded
     - 1.320
     - 1.441
   * - ``clk``
     - fast
     - 0.7984 to 0.9405
     - 0.8718 to 0.9766
     - 0.880
     - 0.950
   * - ``pclk``
     - slow
     - 1.2414 to 1.2963
     - 1.0583 to 1.0867
     - 1.353
     - 1.262
   * - ``pclk``
     - typical
     - 0.8071 to 0.8421
     - not recorded
     - 0.878
     - 0.784
   * - ``pclk``
     - fast
     - 0.5406 to 0.5846
     - 0.4460 to 0.4656
     - 0.600
     - 0.512

All figures are in ns. The earliest and latest sinks of the derivative are flops at every
corner, so its tree paths are flop latencies, where the base's latest ``clk`` sink is an
SRAM clock pin. At the slow corner the derivative's ``clk`` comes 130 to 142 ps earlier
than the base's by the views but 215 ps earlier by sign-off's mean, and its ``pclk``
183 to 210 ps later by the views but 91 ps later by sign-off. The difference lies in the
load of the clock port nets, which sets the delay of the driver that sign-off counts and
the views leave to the chip. The derivative's tree starts with an
``sg13g2_buf_16`` next to each clock pin, and its port nets carry 9.8 fF (``clk``) and
16.5 fF (``pclk``) of wire at the typical corner, against 55.6 and 72.7 fF in the base
(H1), whose tree starts with an ``sg13g2_buf_4`` and an ``sg13g2_buf_8``. The views give
the derivative's pins 27.2 fF and 34.7 fF at the slow corner, so the chip's clock drivers
see a lighter load than on the base, and the chip's own driver decides how much of the
views' difference remains.

Clock gates
-----------

All 16 gates are ``sg13g2_slgcp_1`` cells. The plan's section Low-power derivative
(release 1.1) lists the 13 added ones with their registers and enables. The project's
clock gate check found on L5's final netlist that every gate takes its test enable (SCE)
from ``scan_en`` through the scan-enable tree and has a GATE net that is not constant.
In scan shift every gated register therefore sees every edge, as on the base. Sign-off
times the gating check at each gate's clock pin in both modes.

No port budget changes. The APB write enable of the settings image's gate starts at the
APB ports, within the base's 9.0 ns input budget. The reset rules of the section Resets
hold unchanged. The enable that clears the settings can rise without a clock edge only
if ``presetn`` is asserted again within two ``pclk`` edges of its release. The plan
reasons that case harmless, because ``presetn`` stays low for at least four ``pclk``
cycles, but no test covers it.

Port timing
-----------

The budgets are the base's and count from the mean clock arrival at the registers, as
explained in the section Port timing. The reference is the derivative's, from the table
above. An input budget of 3.5 ns on ``isp_l_tdata`` means that the data must be valid at
the pin 2.087 + 3.5 = 5.587 ns after the edge at ``clk`` at the slow corner, 215 ps
earlier than on the base, and 0.880 + 3.5 = 4.380 ns after it at the fast corner. The
hand-off SDC of each corner holds the derivative's arrivals as numbers, the late mean in
each ``-max`` delay and the early mean in each ``-min`` delay, and its ``notes.rst``
lists them. Sign-off's port skew check kept the
registers on port paths within 93 ps of the mean on ``clk`` and 28 ps on ``pclk`` at the
slow corner (L5).

Timing of the block, from sign-off's L5 run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (S7)
     - Derivative (L5)
   * - Setup WNS func, slow corner
     - +0.534 ns
     - +0.862 ns
   * - Hold WNS, fast corner
     - +0.036 ns
     - +0.020 ns, the removal of ``rst_n`` at the core reset synchronizer in the shift
       mode; data +0.024 ns
   * - Hold uncertainty, max transition
     - 40 ps, 1.5 ns
     - 40 ps, 1.5 ns

Cells and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Base (S7)
     - Derivative (L5)
   * - Standard cells placed, fill left out
     - 112,015
     - 103,362
   * - Cells without buffers and ties
     - 88,313
     - 82,814
   * - Standard-cell area
     - 1,721,750 um2
     - 1,642,371 um2
   * - Share of the core
     - 55.0%
     - 53.6%
   * - Flops, all scan flops
     - 12,587
     - 12,593
   * - Clock gates
     - 3
     - 16
   * - Clock tree buffers
     - 3,971
     - 2,608
   * - Hold buffers, share of cell area
     - 1,230 cells, 0.89%
     - 1,053 cells, 0.79%
   * - Antenna diodes
     - 29
     - 26

The placed cells and diodes are counted from the two final DEFs (H3). The ten SRAMs, the
die and the core are the same in both.

Power
-----

The derivative's power, from the sign-off command on its layout of run L5 on the bench's
workload run (``test=workload``) at the typical corner, against the base's of W1:

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Part
     - Base (mW)
     - Derivative (mW)
   * - Clock network (tree and gates)
     - 17.0
     - 7.2
   * - SRAMs
     - 16.2
     - 9.5
   * - Registers (clock pins and data)
     - 37.7
     - 22.8
   * - Combinational logic
     - 13.1
     - 12.9
   * - Total
     - 84.05
     - 52.46

That is 43.7 mA at 1.20 V, against 70 mA for the base, within a goal of 60 mW. The
saving comes from the 13 added clock gates, which hold the settings crossing, the APB
settings image, two statistics counters and the coordinate generator's row-start
registers while they do not load, from reading only two of the four line buffer banks,
or all four when the pixel's neighbourhood crosses a word, and from the tree's fuller
leaves. The supply current follows the traffic more than the base's does. With the
settings unchanged and the streams idle, the gated registers see no clock edges. The
current of an idle block was not measured. As for the base, the activity comes from a
simulation without cell delays, so glitch power is left out. The split of L5 by unit and
clock domain is ``runs/power_by_unit_lp.csv`` as at 60f1a18; the file now holds that of
release 1.3's derivative (R8, 53.17 mW).

The static IR drop of L5 is 0.052% on VDD and 0.057% on VSS with an ideal supply on every
pin shape. The strap estimate of the section Supplies scales with the current, so at
43.7 mA a strap fed at both ends only drops a further 2.5 mV at its middle, and one fed
at one end only 9.9 mV.

Scan
----

The eight chains keep their ports and clocks, but their lengths change:

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 14

   * - Chain
     - Clock
     - Flops, base
     - Flops, derivative
   * - 0, 1
     - ``clk``
     - 1,585 each
     - 1,586 each
   * - 2
     - ``clk``
     - 1,586
     - 1,586
   * - 3 to 6
     - ``clk``
     - 1,586 each
     - 1,587 each
   * - 7
     - ``pclk``
     - 1,487
     - 1,487

The project's scan check traced the eight chains on L5's final netlist and shifted a
pattern through all of them. ``scan_en`` is the test enable of all 16 clock gates.

Antennas at the boundary
------------------------

The abstract LEF of the derivative has the base's outline, pins, pin shapes and
obstructions. Run H3 compared it with an abstract written by the same rule from a copy
of the base's final database, whose DEF is S7's (md5 014fdc98...), and only the antenna
figures differ, on 394 of the 409 pins. The gate area on the 243 connected inputs lies
between 0.109 and 1.45 um2, most of it 0.18 um2. Diodes sit on 24 input port nets, all on
the north and west edges
(``apb_addr``, ``apb_wdata``, ``apb_write``, ``feat_data``, ``feat_last``,
``isp_l_tuser``, ``isp_r_tuser`` and ``pt_in[82]``), 12 of them on other pins than the
base's 25. The chip's antenna check must read these figures from the derivative's LEF.

Hand-off views
--------------

``make handoff`` writes the derivative's views into ``build/handoff/lp`` and the B
stepping's into ``build/handoff/lp_eco``, with the same files and notes as the base's.
They are timed with the flow platform's Liberty files, which sign-off reads for the
derivative as for the base, and the derivative's flow uses for its standard cells too.
Run H3 built the derivative's views from copies of L5's final files and checked them:

* Each hand-off SDC, read in a fresh session with the hand-off netlist and SPEF, gave
  sign-off's slack within 0.5 ps in all 63 figures of the six sessions, with no warning.
* Each SPEF equals the parasitics that sign-off timed, line for line apart from the date.
* The Liberty arcs agreed with flat timing within 4.0 ps at the slow, typical and fast
  corners, except the hold arc of ``feat_valid``, which asks 32 ps (slow), 20 ps
  (typical) and 14 ps (fast) more and so errs on the safe side, as on the base.

The derivative's views were checked against the record run of L5 (H3) and against the
sign-off run of the release run R6. Each folder's ``notes.rst`` gives the clock arrivals
of its SDC files and the derates and uncertainties that the block was signed off with.

B stepping
----------

The B stepping is held to the ECO revision's limits: 60 ps of hold uncertainty in place
of 40 ps and a 1.0 ns transition limit in place of 1.5 ns, with the derivative's power
goal of 60 mW (``signoff/sumbawa_rect_lp_eco.limits.toml``). Its constraints are the ECO
revision's, the base's with the patch in ``eco/`` applied. Its layout (run B1) is the
derivative's of L5 with 41 cells added (24 hold buffers and 17 slew buffers) and none
moved or changed. The clock tree with its 16 gates, the SRAMs, pins, ports, outline and
grid are the derivative's as routed, so its clock latency, clock gates, scan chains,
abstract pins and antenna figures are those given above for the derivative. For the chip
this changes the following against the derivative:

* The views are taken from ``build/handoff/lp_eco`` as a whole. Its SDC files carry the
  60 ps hold uncertainty and the 1.0 ns transition limit, and its ``notes.rst`` states
  them.
* The chip's hold budget at the block's ports follows the B stepping's views. Its
  ``feat_valid`` hold arc asks 31 ps (slow) and 14 ps (fast) more than flat timing, as
  the derivative's does (run H4).
* The supply plan is the derivative's: the B stepping draws 52.46 mW on the workload
  (B1), as the derivative does (L5); the 41 added cells change it by under 0.01 mW.

The views were built from B1's layout and checked against B1's sign-off run with
``--record`` (run H4), and again in the release run R6 against its own sign-off run.

Respin
======

The respin (release 1.3) lays out all four configurations again from
the repaired RTL. It keeps each configuration's outline, pins, ports, modes, constraints
and limits as released in 1.2, and the pin section of the base's and the derivative's
final DEFs equals that of S7 and L5, so the chip's floorplan and pin plan stand. For the
chip it changes the following:

* Register behaviour at the APB port, in the six cases that the interface specification
  states. FRAME_COUNT steps with the last beat of a frame's last row, about a line
  earlier than in 1.2, and also counts a frame whose next ``tuser`` comes after that
  row. SETTINGS_VALID and the statistics keep their values across ``presetn``.
* Power on the workload: the base and its ECO revision draw 82.17 mW (C1, C2) against
  84.05 mW, and the derivative and its B stepping 53.17 mW (C3, C4) against 52.46 mW.
* The views are made by ``make handoff`` into ``build/handoff``, with the same folders
  and files as those of 1.2. They were checked against the record runs of C1 to C4, and
  again in the release runs R7 and R8 against their own sign-off runs. The ``feat_valid``
  hold arc asks 42 ps (slow) and 17 ps (fast) more than flat timing on the base and its
  ECO revision, and 37 and 15 ps on the derivative and its B stepping.
