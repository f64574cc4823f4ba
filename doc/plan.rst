=================
Sumbawa-RECT plan
=================

Sumbawa-RECT rectifies the two 8-bit luma streams of a stereo camera and tracks the
rotation between the two cameras. For each output pixel it maps the rectified position
back into the camera image through a homography and a radial distortion model, and
interpolates the source pixel from a 16-line buffer. Once a frame an extended Kalman
filter (EKF) turns the vertical residuals of matched point pairs into a correction of the
right camera's rotation, and the right homography is rebuilt for the next frame.

The block is one flat level, top module ``sumbawa_rect``, in IHP SG13G2 at 115.2 MHz. It
holds ten SRAM macros. The requirements estimated about 32,000 standard cells, and the
plan sizes the block at 85,609 from the synthesis of its units (see Sizes and floorplan).
Its one parameter, ``FRAC_BITS``, is the sub-pixel width of the coordinate datapath. It
was planned at 12 and is accepted from 10 to 14. We set it to 10, the lowest accepted
value, because every product of the coordinate path grows with it, by about 3,400 cells
from 10 to 12. We do not harden partitions, because the bank read path and the
pass-through bus both cross most of the die.

What is seen at the ports and registers is specified in the interface specification.


Data flow
=========

* The line writer of each camera packs eight ISP pixels into a 64-bit word and writes it
  into one of that camera's four 512x64 banks. The bank is chosen by row parity and word
  parity, and the four banks hold a window of 16 input lines.
* The frame timer of each camera counts that camera's input lines from its start of
  frame. It starts output row r at input line r + 8 and gives the load point at input
  line 6.
* The coordinate generator steps X, Y and W of the camera's homography per output pixel.
  The reciprocal and distortion stages turn them into an absolute source position in
  pixels with ``FRAC_BITS`` fractional bits.
* The bank fetch turns the source position into four bank reads, one per bank, in one
  cycle. The capture flops and the 8:1 pixel select sit at the banks.
* The bilinear stage weights the 2x2 neighbourhood and the output stage sends the pixel on
  the camera's rectified stream.
* Matched point pairs arrive from the stereo matcher as 64-bit records and fill one of two
  256x64 stores. At the end of a frame's list the stores swap, the EKF runs one scalar
  update per record, and the homography build writes the new right homography into shadow
  registers. The right camera takes it at its next load point.
* The APB registers in the ``pclk`` domain hold the settings. A commit copies them into
  staging registers in the ``clk`` domain, and each camera loads the staged set at its
  load point.
* The 96-bit pass-through bus crosses from the west edge to the east edge through two
  register stages.

The two cameras share the coordinate path and alternate cycles. A free-running ``phase``
bit marks a left cycle (0) or a right cycle (1). In a left cycle the left banks are read
and the right banks are written, and the other way round. Each camera therefore gets one
output pixel every second cycle, which is the sensors' pixel clock, and each camera keeps
separate homography accumulators, row state and frame timer.

A frame is 800 lines of 2,400 cycles, or 1,920,000 cycles, which is 60.0 frames per second
at 115.2 MHz. A line carries 1,024 pixels at one per two cycles (2,048 cycles) and 352
cycles of horizontal blanking. While a row runs each rectified stream delivers
57.6 Mpixel/s. Averaged over a frame that is 47.2 Mpixel/s (768 x 1,024 x 60).


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - Name
     - Kind
     - Value
     - Notes
   * - ``clk``
     - core clock
     - 8.680 ns (115.2 MHz)
     - Twice the sensors' pixel clock. Root pin on the south edge of the east part.
   * - ``pclk``
     - APB clock
     - 20.0 ns (50 MHz)
     - Asynchronous to ``clk``. Pin on the north edge.
   * - ``rst_n``
     - core reset
     - active low
     - Asynchronous assertion, release through ``reset_sync`` in the ``clk`` domain.
   * - ``presetn``
     - APB reset
     - active low
     - The same in the ``pclk`` domain.
   * - ``func``
     - mode
     - functional
     - ``test_mode`` = 0 and ``scan_en`` = 0 by case analysis.
   * - ``shift``
     - mode
     - scan shift
     - Both clock ports at 40 ns (25 MHz), ``test_mode`` = 1, ``scan_en`` timed as an
       input.

Clock uncertainty is 260 ps for setup and 40 ps for hold on both clocks in both modes. The
ECO revision raises hold to 60 ps. Timing uses a 5% derate on cell and net delays.

The two clocks meet only in ``settings_sync``:

* the commit request, a level in ``pclk`` with its acknowledge in ``clk`` (four-phase
  handshake), which the APB side retires only at an edge that also sees the settings-held
  flag
* the status snapshot request and acknowledge, the same kind of handshake started from
  the ``pclk`` side
* the clear-statistics toggle
* the core flags (core out of reset, both cameras loaded, settings held), each a level

Every single-bit crossing ends in ``sync_2ff``. The two multi-bit words that cross are
qualified by a handshake. The settings image (1,088 bits) is frozen while a commit is
pending and is copied into the staging registers in one ``clk`` edge, on the accept that
follows the synchronized request. The statistics snapshot (ten words and eight event
bits) is written only on capture and stays stable until the APB side has taken it after
the synchronized acknowledge. In both cases the data are stable at least two destination
edges before the enable that samples them, and each crossing path is bounded by
``set_max_delay`` of one core period (8.68 ns).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Handshake
     - Timing
   * - Commit accept after the request rises, nothing owed
     - 2 to 3 ``clk`` cycles
   * - Commit round trip until COMMIT reads 0, nothing owed
     - about 8 ``pclk`` cycles
   * - Status snapshot loop
     - about 9 ``pclk`` cycles (180 to 200 ns)
   * - Latest copy after ``presetn`` falls
     - 3 ``clk`` edges plus 8.68 ns of data path, 34.7 ns
   * - First clearing edge of the settings registers after ``presetn`` falls
     - third ``pclk`` edge, at least 40 ns

The last two rows are the case of a ``presetn`` during a commit. The request flop clears
at once through the synchronized reset, which cancels a commit that the core has not yet
seen. The settings registers have no asynchronous reset and clear synchronously from the
third ``pclk`` edge, so a copy that the core had already started completes with the old
values with about 5 ns to spare. The clear ends at the edge at which the APB slave leaves
reset, so a write in the first access after ``presetn`` is kept.

The minimum reset lengths follow from these loops. ``presetn`` must stay low for 4
``pclk`` cycles so that the settings clear acts, and so that the core has dropped its
commit and snapshot acknowledges (at most 3 ``clk`` cycles after the request falls)
and the APB synchronizers carry the low levels before the APB side leaves reset.
``rst_n`` must stay low for 4 ``clk``
cycles, which with the two release cycles keeps the core flags low for at least 52 ns,
longer than the two ``pclk`` periods that the APB side needs to see SETTINGS_LOST and the
core going into reset.

Both resets assert asynchronously and release through a two-flop ``reset_sync``, which
passes the port straight through in ``test_mode`` so that scan controls the reset.
Registers whose value reaches a control output are reset. Datapath pipeline registers are
not. A reset of one domain leaves the other domain running (see the interface
specification for the outcome at the ports).

Some registers of the crossing have no reset, so that a reset of one domain never shows
the other a change that did not happen. The synchronizers of the core flags follow the
core through ``presetn``. The statistics-clear toggle and its synchronizer into the core
keep their values through either reset, and the toggle is cleared only while both resets
are applied, which gives it a value at power-up. The status snapshot has no reset,
because the APB side may be taking it when ``rst_n`` falls. Only a capture writes it,
and the first capture after ``rst_n`` falls comes at least 69 ns later (4 ``clk`` cycles
of reset, then 2 of release and 2 of the request synchronizer). That is after the third
``pclk`` edge, 60 ns at most, the last at which the APB side can still take the old
snapshot on the old acknowledge.


Pipeline
========

Every stage of the coordinate and pixel path holds one camera's pixel, tagged with a
``tag_t`` (valid, camera, first, last, output row) that travels with it. Both cameras
share every stage, and their pixels alternate cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Unit
     - Stages
     - Work
   * - Coordinate generator
     - 2
     - In the camera's own cycle, load the row or take the next pixel. A shared adder then
       writes the camera's X, Y and W accumulators. Row 0 starts from (h02, h12, h22),
       and each row load adds (h01, h11, h21) to the row-start registers.
   * - Reciprocal
     - 7
     - W valid test, exponent and mantissa, seed, first Newton-Raphson step (two
       one-stage multiplies), m y1 (two stages), correction and 1/W. X and Y are scaled
       by the same power of two.
   * - Distortion
     - 14
     - X/W and Y/W, half squares, r2, k2 r2, a = k1 + k2 r2, c = a r2, x' c, then
       x' + x' c + cx rounded to ``FRAC_BITS`` and saturated.
   * - Bank fetch
     - 2
     - Input register with the window decision and the four bank addresses, then the read
       command on the bank pins in the camera's own cycle. A position that arrives in the
       other camera's cycle waits one more cycle.
   * - Macro read, capture, select
     - 3
     - ``A_DOUT`` valid, capture flops at the pins, two candidate pixels per bank.
   * - Bilinear
     - 5
     - Neighbourhood and differences, horizontal products, row values, vertical products,
       sum and round.
   * - Output stage
     - 1
     - ``rect_<c>_t*`` registers.

The tag's output row travels through every stage to the output stage, which pulses
``frame_sent`` with the last beat of row ACTIVE_ROWS - 1, and FRAME_COUNT steps on it.
A frame whose last row has left is therefore counted even when the next ``tuser``
restarts the camera's timer at once. The row costs 111 flops in the flat netlist.

A ``row_start`` in cycle t gives the row's first source position in cycle t + 25, or
t + 26 when t falls in the camera's own cycle. The coordinate path delivers positions in
the other camera's cycle, so the pixel path takes 12 cycles to the port. The first beat of
output row r therefore leaves about 38 cycles after the start of input line r + 8
(``row_start`` comes in cycle 1 of the line), one cycle later when the line starts in the
other cycle parity. The row's last beat leaves 2,046 cycles later, about 2,085 cycles into
the line, which is inside the shortest legal line period of 2,100 cycles. The frame timer's
``frame_done`` in cycle 65 of line ACTIVE_ROWS + 8 comes after the last beat of the frame
for any legal line period.

A dozen multipliers sit in this path. Their coefficients come from the active settings
registers in the ``clk`` domain, and each multiplier gets its own registered copy where the
fanout would otherwise cross the band.


Fixed-point formats
===================

FRAC_BITS in pixel units
------------------------

``FRAC_BITS`` (F below) counts sub-pixel bits of the source position, in pixels. We work
in pixel units, as offsets from the source principal point, so the homography rows carry
the focal lengths and the distortion coefficients absorb 1/f^2 and 1/f^4. In normalized
units one LSB at F = 12 would be 0.24 pixel at f = 1,000, and a coefficient of 1/f would
round from 4.10 to 4 LSB.

F sets the bilinear weights. A weight error of 2^-F on a step of 255 between two pixels
moves the output by at most 255 x 2^-F output LSB, which is 0.25 at F = 10, 0.06 at F = 12
and 0.016 at F = 14. Below 10 the position quantization alone changes the rounding of
many output pixels, and above 14 the multipliers grow with no visible gain. This is the
accepted range. Throughput does not depend on F. At the chosen F = 10 a source LSB is
1/1,024 pixel and the weight quantization moves the output by at most a quarter LSB.

Accumulator guard bits
----------------------

The final rounding of the source position to F bits takes half an LSB, so the stepping of
X, Y and W must stay within a quarter LSB of the exact sums. The bounds assume a source
offset \|x'\| <= 512 pixels (half the line width, principal point near the centre) and W
near 1.

* A pixel reaches its X through at most 1,023 pixel steps and 767 row steps, 1,790 in
  all, fewer than 2^11. With each step rounded to G fractional bits the error is at most
  1,790 x 2^-(G+1), and a quarter LSB needs G >= F + 12 (0.22 LSB).
* An error dW in W moves x' = X/W by x' dW / W, up to 512 dW. The same 1,790 steps must
  then stay below 2^-(F+2) / 512 = 2^-(F+11), which needs G >= F + 21.
* With 24 fractional bits in W, as first planned for F = 12, 1,024 steps of half an LSB
  give 2^10 x 2^-25 x 512 = 2^-6 pixel, which is 256 times a quarter LSB (2^-14).

We meet these with room. X and Y accumulate at 28 fractional bits and W at 40, the
precision of the h00 and h20 registers, so the steps are exact and the accumulators equal
the direct sums. That covers F + 12 up to F = 16 and F + 21 up to F = 19. The homography
build writes h20 and h21 at 40 fractional bits too. Its h22 keeps the register's 28, but as
a constant offset of W its rounding moves x' by at most 512 x 2^-29 = 2^-20 pixel. W is
rounded only at the reciprocal input.

Coordinate path formats
-----------------------

The bit-exact model of the coordinate path fixes these formats, with F = ``FRAC_BITS``.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Quantity
     - Fractional bits
     - Notes
   * - X, Y accumulators
     - 28
     - Exact sums.
   * - W accumulator
     - 40
     - Exact sum.
   * - W at the reciprocal input
     - F + 15
     - Mantissa after scaling by a power of two. W below 2^-4 is invalid.
   * - Seed of 1/W
     - 10
     - 128-entry table.
   * - 1/W after the first Newton-Raphson step
     - 20
     -
   * - 1/W mantissa
     - F + 14
     - After the second step.
   * - X, Y after the power-of-two scaling
     - F + 4
     -
   * - x', y'
     - F + 3
     - Three guard bits, saturated to +-2,048 pixels.
   * - r2
     - F - 8
     - Pixels squared.
   * - a = k1 + k2 r2
     - F + 35
     - Limited to +-2^-18.
   * - c = a r2 = k1 r2 + k2 r2^2
     - F + 14
     - Limited to [-2, 2).
   * - xs, ys
     - F
     - x' (1 + c) + cx, rounded half up, saturated to +-8,191 pixels.

The limits on a and c are never reached within 1,024 pixels of the principal point,
where k1 and k2 r2 each stay below 2^-19 for any register values. Further out a limited c
still leaves the position outside the image, because \|c\| >= 2 needs r2 >= 2^19.

The bound on the source position holds where W >= 2^-4, \|x'\| and \|y'\| stay below
1,024 pixels and \|k1 r2\| + \|k2 r2^2\| is at most 1/2, which covers the whole image for
a principal point inside it and a radial factor of at least 0.5. In units of 1/8 LSB the
error sources are the output rounding (4), the projection and its floors (about 3.1 on
x', with a gain of 1.5 to 4.5 into xs), and the floors and truncated products of r2, a, c
and x' c (about 3.8 together). With every source at its limit and the largest gain the
sum is 2.9 LSB. The sources do not line up in practice, and we state the bound as 1 LSB in
both coordinates over that region. A worst-case bound of 1 LSB would take two more guard
bits on every multiplier operand, about 10% of the path.

The model test of the coordinate path checks the bound over a full 1024x768 frame for six
camera sets (straight, barrel, strong barrel, pincushion, a wide yaw at W = 0.7 and a set
at W = 0.3) at F = 10, 12 and 14, and checks that a position more than 1 LSB outside the
image also comes out outside. It fails on a perturbed h00.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - F
     - Largest error over the six sets (LSB)
   * - 10
     - 0.81
   * - 12
     - 0.77
   * - 14
     - 0.76

Register formats
----------------

Registers are 32-bit two's complement unless marked unsigned, and the value is the
register times 2^-N.

.. list-table::
   :header-rows: 1
   :widths: 22 6 20 52

   * - Register
     - N
     - Range
     - Derivation
   * - h00 h01 h10 h11 h22
     - 28
     - +-8
     - Focal-length ratios times rotation terms, near 1. A rounding of 2^-29 over 1,790
       steps is below 2^-18 pixel.
   * - h02 h12
     - 18
     - +-8,192 px
     - Offsets in pixels, with 13 integer bits for offsets up to eight image widths.
   * - h20 h21
     - 40
     - +-2^-9 per px
     - Rotation terms over the focal length, up to 1/512 per pixel. The LSB keeps the W
       steps at 40 fractional bits, above F + 21 for any accepted F.
   * - k1
     - 50
     - +-2^-19 per px^2
     - k1/f^2. At f = 800 this covers a normalized \|k1\| up to 1.22.
   * - k2
     - 70
     - +-2^-39 per px^4
     - k2/f^4. At f = 800 this covers a normalized \|k2\| up to 0.74.
   * - cx cy (unsigned)
     - 16
     - 0 to 65,536 px
     - Principal point in source pixels, 2^-16 pixel LSB.
   * - FOCAL (unsigned)
     - 16
     - 0 to 65,536 px
     - Rectified focal length, used by the homography build.
   * - FOCAL_INV (unsigned)
     - 40
     - 0 to 2^-8
     - 1/f. Fits 32 bits for f >= 256 px, with a relative LSB of about 2^-30 at
       f = 800.
   * - RCX RCY (unsigned)
     - 16
     - 0 to 65,536 px
     - Rectified principal point, used to normalize records.
   * - MEAS_NOISE (unsigned)
     - 44
     - 0 to 2^-12
     - R in normalized units squared. A 0.3 px deviation at f = 800 is 1.4e-7, about
       2.4 million LSB.
   * - PROC_NOISE, INIT_COV (unsigned)
     - 44
     - 0 to 2^-12 rad^2
     - Q and P0, up to a deviation of 0.9 degree.
   * - THETA0 to THETA2
     - 31
     - +-1 rad
     - EKF angles, LSB 4.7e-10 rad.
   * - Record coordinates (unsigned, 16 bits)
     - 4
     - 0 to 4,096 px
     - Rectified coordinates with 1/16 pixel, enough for 1,024 columns and 768 rows.

The datapath after the registers is parametric in F. The source position that leaves the
distortion stage is signed, ``F + 14`` bits wide (13 integer bits), and saturated to
+-8,191 pixels, which is far outside any IN position.


Kalman filter
=============

Model
-----

The state is the rotation of the right camera against its calibration, three angles
theta (about x, y and z), and their 3x3 covariance P, held as six terms. Process noise Q
(PROC_NOISE) is added to the diagonal of P once a frame, before the first update. For each
record the filter forms, with f^-1 = FOCAL_INV:

* the normalized right point u = (u_r - RCX) f^-1, v = (v_r - RCY) f^-1
* the residual z = (v_r - v_l) f^-1
* the Jacobian row of v_r with respect to small rotations, J = [1 + v^2, -u v, -u]
* the innovation y = z - J (theta - theta_used), where theta_used is the angle set of the
  homography with which the right camera rectified the frame that the records came from.

A scalar update then computes P J^T, s = J P J^T + R, the gain K = P J^T / s,
theta <- theta + K y and P <- P - K (P J^T)^T. During a pass the filter carries
e = theta - theta_used, and theta = theta_used + e is formed once at the end of the pass.

At the end of the pass the homography build forms the new right homography

   H_R = S R(theta)^T S^-1 H_cal,   S = diag(f, f, 1),

where H_cal is the calibrated right homography (HR0 to HR8) and R is the rotation of the
rotation vector theta. The conjugation by S is needed because the first two rows of
H_cal are in pixels and the third is not. In S R^T S^-1 the terms of the last column of
the first two rows are multiplied by f and the first two terms of the third row are
divided by f, for which the build uses FOCAL and FOCAL_INV.

Reciprocal and schedule
-----------------------

1/s comes from a 64-entry seed table (within 2^-7) and two Newton-Raphson steps. The
first step gives x1 = x0 (2 - s x0), within 2^-14. The second is folded into the gain,
K = (P J^T x1)(2 - s x1), so that the products P J^T x1 and s x1 run in parallel and the
gain takes one multiply fewer on the loop. K is then within about 2^-21 relative. The
record's outer products J_i J_k are formed ahead, so s = sum of the six P terms times
J_i J_k + R starts in the first cycle of an update instead of waiting for P J^T.

The loop from reading theta and P to writing back what the next update reads must take at
most 24 cycles. Two 40 x 24 multipliers, each two stages, carry the chain. A third
(34 x 24) prepares the next record in the same slot: record read, normalization, J and
J_i J_k, which overwrite the current record's values only after their last use.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0 to 2
     - P times J_i J_k on both multipliers, partial sums of s from cycle 2.
   * - 3 to 6
     - P J^T on both multipliers. s complete at the end of cycle 4, leading-zero count in
       cycle 5, mantissa and seed in cycle 6.
   * - 7 to 10
     - s x0, x1 = x0 (2 - s x0), and J e beside them. P J^T is scaled row by row.
   * - 11 to 12
     - s x1 and P J^T x1. Mantissas of P J^T, innovation y.
   * - 13 to 14
     - K = (P J^T x1)(2 - s x1).
   * - 15 to 19
     - K (P J^T)^T (six products) and K y (three).
   * - 18 to 21
     - Write back P and e. The last terms that the next update reads (e1 and e2) are
       written at the end of cycle 21.

The read-to-write-back interval is 22 cycles, and an update slot is 24 cycles, so the
next update reads two cycles after the last write-back. Without
the folding the second Newton-Raphson step and a separate gain multiply would add about
four cycles, which reaches the limit with no margin. A counter measures the interval of
every update into EKF_MAX_CYCLES, and the workload run prints the largest as
``ekf_update_cycles``.

The bit-exact filter model fixes the internal formats.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 40

   * - Value
     - N
     - Width
     - Range and rule
   * - theta, theta_used (rad)
     - 31
     - 32
     - +-1 rad. theta is written once a pass, rounded half up.
   * - e = theta - theta_used (rad)
     - 40
     - 40
     - +-0.5 rad, saturating.
   * - P terms (rad^2)
     - 51
     - 40
     - Diagonal clamped to 0 .. 2^-12, the INIT_COV range. Off-diagonal saturating.
   * - u - RCX, v - RCY (px)
     - 8
     - 24
     - +-32,768 px.
   * - Normalized u, v
     - 22
     - 24
     - +-2, offsets up to 2 f.
   * - z
     - 40
     - 48
     - Exact product of v_r - v_l and FOCAL_INV, truncated by 8 bits.
   * - J
     - 20
     - 24
     - J0 <= 5, \|J1\| <= 4, \|J2\| <= 2.
   * - J_i J_k
     - 17
     - 24
     - Largest 2 \|J0 J1\| <= 40.
   * - s and P J^T
     - 60
     - 58, 54
     - s < 2^-3, P J^T < 2^-7.
   * - y
     - 29
     - 24
     - +-2^-6, saturating, so a residual beyond 12.5 px at f = 800 is clamped.
   * - s mantissa, seed, x1
     - 38, 22
     - 39, 22
     - [1, 2) for the mantissa. 2 - a is the bit inverse of a, one LSB low.
   * - K
     - 30
     - 40
     - +-256. Holds for MEAS_NOISE >= 2^14 with P at its largest, and a smaller R only
       clamps the gain.

P at 2^-51 covers the whole INIT_COV range in 40 bits, while a converged P near
1e-10 rad^2 keeps about 19 significant bits. The truncations bias P upwards by at most one
LSB and e by at most one LSB per update. These bounds do not carry through the filter to
a bound on theta. In the first updates after a commit P falls from P0 by four to five
orders of magnitude, and the cancellation magnifies the gain's relative error of about
2^-21 into differences of P of up to about 2e-3 of its largest term, which the gains
that follow carry into theta. The limits below are therefore measured, not proved.

We compare the model with a floating-point filter of the equations above that runs on its
own from the same start (theta = 0, P = P0), over twelve passes of 64 to 256 records. The
records come from a rotation of up to 3 mrad about each axis, with RCX and RCY within
50 px of the image centre, 0.1 px of noise in v_r and each coordinate rounded to
1/16 px, R = (0.3 px / 800)^2, Q = (1e-5 rad)^2 and P0 = (0.5 degree)^2, and theta_used
is the angle set of the homography with which the records' frame was rectified. These
are the limits for those conditions, with the largest differences measured (run K1):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Difference from the floating-point filter
     - Limit
     - Largest, 64 records a pass
     - Largest, 64 to 256 records
   * - theta, any pass (rad)
     - 4e-6
     - 1.60e-6
     - 1.31e-6
   * - theta after twelve passes (rad)
     - 4e-7
     - 1.36e-7
     - 7.7e-8
   * - P, any pass, of the largest diagonal term
     - 6e-3
     - 2.17e-3
     - 1.70e-3

Each limit is at least 2.5 times the largest difference over two samples of
``python3 model/ekf_bound.py``: 262,144 record sets with 64 to 256 records a pass
(``--sets 262144``, seeds 1 to 262,144), and 65,536 sets with 64 records in every pass,
the fewest that the conditions allow, which give the largest differences
(``--sets 65536 --most 64``). The tail rises slowly with the sample: with 64 records a
pass, 1 set in 1,000 exceeds 9.6e-7 rad, 1 in 10,000 exceeds 1.33e-6 rad, and the
largest of 65,536 is 1.60e-6 rad, about 1.2 to 1.4 times more for each tenfold sample.
The largest of the 262,144 sets is the one that the first 65,536 of them held.

The largest differences of theta and P come in the first pass after a commit, while P
is still near P0, and they are the same when each floating-point pass starts from the
model's own state (``--restart``, run on 65,536 sets of each kind). From that state the
twelfth pass differs by at most 1.8e-9 rad, so the difference after twelve passes is the
first pass's carried on. The largest difference of a set lies on the angle about y in
81% of the sets: J1 = -u v is small, so records observe that angle least, and after a
first pass of few records the filter's own standard deviation of it is still about
5e-4 rad. Every difference measured stays under 0.3% of the floating-point filter's own
standard deviation of its angle (2.77e-3 at most).

Homography rebuild
------------------

The rebuild writes H_R = H_cal + D H_cal with D = S (R^T - I) S^-1, and takes R^T as
I - a1 A + a2 A^2, where A is the cross-product matrix of theta, t = \|theta\|^2,
a1 = 1 - t/6 and a2 = 1/2 - t/24. Each entry of R^T is then within 8.5e-8 of the exact
rotation at \|theta\| = 0.1 rad. The entries of D are 24 bits wide. D00 to D11 and D22
hold up to \|theta\| of about 0.12 rad, D02 and D12 (f times a rotation term) up to
512 px, and D20 and D21 (a rotation term over f) up to 2^-11 per pixel. The three products
of each entry of D H_cal share one scale, and the sum is rounded, added to the H_cal entry
and saturated to the 32-bit register format. The rebuild takes 57 cycles on the filter's
first multiplier. Against a floating-point camera projection the rebuilt homography is
within 1.8e-3 px over a 1024x768 grid for 25 angle sets up to 0.1 rad. A rebuild without
S and S^-1 is 450 px off in the same test.

Pass timing
-----------

A pass of n records takes n + 1 update slots of 24 cycles (each update reads the state
and writes it back within 22 of them), one start cycle, and 64 cycles for the finish,
launch and rebuild, of which the rebuild takes 57 on the filter's first multiplier. That
is 24(n + 1) + 65 cycles, 6,233 for 256 records. It has 9,600 cycles (see frame timing),
so 35% of the window is margin.

* A pass or rebuild still running at the right load point runs on. Its result loads at a
  later right load point, and DEADLINE_MISS is set.
* A ``feat_last`` during a running pass aborts it and counts it in EKF_ABORTS. A pass
  aborted before it has written its angles leaves P as it found it, and one aborted
  during the rebuild keeps its update. The new pass starts on the store that just
  filled. A pass whose last cycle is the new pass's start cycle has finished: it is not
  aborted or counted, and EKF_DONE is set without EKF_ABORT.
* A finished pass writes theta, withdraws a shadow homography that was not yet taken, and
  rebuilds. The shadow then becomes valid and EKF_DONE is set. When the right camera takes
  the shadow, theta_used becomes theta.
* At the right load point that takes a commit, theta and theta_used are reset to 0 and P
  to P0 (INIT_COV), a running pass or rebuild stops without an abort count, the shadow is
  withdrawn, and records are discarded until the right camera's ``frame_done`` of that
  frame, or of the first later frame that has one if a ``tuser`` cuts that frame short.
* A frame with no records starts no pass, and the homography in use is kept.


Frame timing
============

All frame events are timed on the output frame, which trails the input by 8 lines. Each
camera has its own frame timer, driven by its ``tuser``, so a skew between the
sensors needs no alignment. With the default settings (LINE_PERIOD 2,400, ACTIVE_ROWS 768,
FRAME_LINES 800) the events of one camera fall on these input lines, counted from its
``tuser``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Input line
     - Event
   * - 0
     - ``tuser``, input row 0.
   * - 6
     - Load point, in cycle 1 of the line like every frame timer event. Staged settings
       and the right shadow homography are taken here.
   * - 7
     - The rectification clock gate opens, one line ahead of output row 0.
   * - r + 8
     - Output row r (0 <= r < 768) is issued.
   * - 767
     - Last input row. Lines 768 to 799 are the input blanking.
   * - 775
     - Output row 767, while the sensor is already in its blanking.
   * - 776
     - ``frame_done`` in cycle 65 of the line, after row 767 has drained. The output
       blanking runs to line 807 (line 7 of the next frame), 32 lines.
   * - 802 (line 2 of the next frame)
     - The matcher finishes, 26 lines into the output blanking, with ``feat_last``.
   * - 806 (line 6 of the next frame)
     - Next load point. The EKF has lines 802 to 806, 4 x 2,400 = 9,600 cycles.

The output blanking matches the input blanking in length, so the EKF window does not
depend on the frame length as long as the matcher keeps its 26-line latency.

For testbench frames the settings may be shorter: LINE_PERIOD >= 2,100 (a row's issue
ends by cycle 2,062), ACTIVE_ROWS >= 16 and FRAME_LINES >= ACTIVE_ROWS + 16.


Line buffer
===========

Each camera has four ``sram_512x64`` banks. Pixel x of input row y sits in word
w = x >> 3, byte x mod 8 (pixel 0 in the low byte), in bank b = {y[0], w[0]} at address
{y[3:1], w[6:1]}. A bank holds 8 row slots of 64 words, half of each of those rows, and
the four banks hold 16 rows of 1,024 pixels.

* The rows y and y + 1 differ in y[0], and the words w and w + 1 differ in w[0], so the
  four pixels of any 2x2 neighbourhood lie in four different banks and are read in one
  cycle. Pixel xi + 1 lies in word w + 1 only when xi mod 8 = 7.
* The line writer writes one word every 8 beats, at most once per 16 cycles, into one
  bank in a cycle of the other camera. A finished word waits at most two cycles for that
  slot.
* While output row r is issued, input row r + 8 is being written into the slot of row
  r - 8. Complete rows r - 7 to r + 7 are in the buffer. A neighbourhood whose top row
  lies outside that window gives an out-of-window pixel, and a lower row at r + 8 reads
  as 0.

The macros of one camera are named by their bank bits, L<y[0]><w[0]> for the left camera
and R<y[0]><w[0]> for the right, and placed as the floorplan below shows.


SRAM read path
==============

The bank's clock-to-output leaves little of the period, so each ``A_DOUT`` bit goes
straight into a capture flop within 50 um of its pin, and the 8:1 select follows in the
next stage beside the bank. Only 64 bits per camera (two candidate pixels from each bank)
leave the bank channel, instead of 256.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item (slow corner, 1.08 V, 125 C)
     - ns
   * - Period
     - 8.68
   * - Clock uncertainty
     - -0.26
   * - Macro clock to ``A_DOUT``, 6.4 to 6.7 with 5% derate
     - -7.04
   * - Capture flop setup (sg13g2_sdfrbpq_1)
     - -0.32
   * - Wire of up to 50 um
     - -0.03
   * - Slack
     - about 1.0

The macro clock pins sit on separate branches of the clock tree, which may arrive up to
0.3 ns early and add that to the slack. After global placement a script moves each
capture flop to its pin, in two rows outside the 10 um keep-out. In the first placement
run that left the farthest capture flop 34.9 um from its pin, where global placement
alone had left 302 loads beyond 50 um. Address, data and enables into the banks have
about 5 ns to spare. Their hold requirement is about 1 ns at the slow corner and 0.4 ns at
the fast one, so we budget one delay cell on each of the about 760 driven macro inputs
(8 banks of 76, 2 stores of 75), about 2% of the planned cell area. The read path timing rests on the
macro's Liberty model and is an estimate until the routed design is timed.


Sizes and floorplan
===================

Area and outline
----------------

The requirements estimated the block at about 32,000 standard cells, 4,500 scan flops
and 28,000 other cells (0.566 mm^2). We size it unit by unit instead, from each unit
synthesized on its own at F = 10 with the project's synthesis script and counted as the
outline counts the block: buffers and ties aside, every flop at the area of its scan
flop (16.80 x 3.78 um). The figures are those of ``runs/unit_sizes.csv``, which
``make unit-sizes`` writes from the RTL. A module used twice (one instance per camera) is
counted twice.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 12 16

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (mm^2)
   * - Coordinate generator
     - 1
     - 3,973
     - 875
     - 0.089
   * - Reciprocal
     - 1
     - 5,451
     - 468
     - 0.079
   * - Distortion
     - 1
     - 19,983
     - 1,776
     - 0.293
   * - Frame timers, line writers, line buffers
     - 2 each
     - 3,390
     - 1,082
     - 0.094
   * - Bank fetch, bilinear, output stages
     - 1, 1, 2
     - 3,303
     - 722
     - 0.071
   * - Kalman filter
     - 1
     - 28,375
     - 2,637
     - 0.417
   * - Homography build
     - 1
     - 6,857
     - 923
     - 0.121
   * - Feature store
     - 1
     - 588
     - 121
     - 0.012
   * - APB registers
     - 1
     - 4,587
     - 1,143
     - 0.112
   * - Settings crossing (``settings_sync``)
     - 1
     - 8,904
     - 2,799
     - 0.241
   * - Pass-through bus, reset synchronizers
     - 1, 2
     - 198
     - 196
     - 0.013
   * - Total
     -
     - 85,609
     - 12,742
     - 1.543

Three parts make up 91% of the cells, and each is sized by a format that the plan fixes
elsewhere.

* The coordinate path (coordinate generator, reciprocal and distortion, 29,407 cells)
  holds the 1 LSB bound on the source position, which needs operands of about F + 12
  significant bits in every product. At F = 10 the distortion stage multiplies 26 x 26
  bits twice (projection), 32 x 26 (k2 r2), 28 x 26 (a r2) and 25 x 26 twice (x' c), and
  squares x' and y' of 25 bits. That is about 4,900 partial-product bits, and the stage
  comes to about four cells for each. The reciprocal adds four products of up to 27 x 21 bits, and the
  coordinate generator the 44-bit X and Y and 45-bit W accumulators of both cameras.
* The filter and the rebuild (35,232 cells) carry the 40-bit covariance format: six
  P terms and their saved copies, the angle errors and the gains at 40 bits, s and P J^T
  at 58 and 54 bits, and two 40 x 24 multipliers whose operand selects choose among
  these words. The rebuild uses the filter's multiplier and adds the 24-bit D terms and
  the shadow homography.
* The settings crossing and the APB registers (13,491 cells, 3,942 flops) hold the
  1,088-bit settings image three times: in the APB registers, in the staging registers
  of the ``clk`` domain, and as the active set of each camera (448 bits each). With the
  320-bit status snapshot that is about 3,400 flops with a load enable each, which the
  estimate did not count.

F moves only the coordinate path, the bank fetch and the bilinear stage. Synthesized the
same way at F = 12 and 14 (``make unit-sizes`` targets with ``UNIT_FRAC_BITS`` set, at
c4d872f) these units grow from 32,564 cells at F = 10 to 35,970 and 39,793, and the
coordinate path alone from 29,407 to 32,322 and 35,718. That is why we chose 10, the
lowest accepted value.

The flat synthesis of the whole block, which the layout takes, gives 88,380 cells and
12,698 flops (run C1), 3.2% more cells than the sum of the units. The top itself holds
only the cycle phase flop and the scan output ties, and we have not analysed the
difference further. Earlier flat runs gave 137,708 cells before the
filter was rescheduled (F2), and 91,813 at F = 12 (F9).

The outline is fixed from the flat netlist's area at 52% utilization and an aspect
ratio of 1.6:1, and it stays fixed once the block has a place in the chip. Utilization
counts standard cells and macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Area (mm^2)
   * - Standard cells of the flat netlist, every flop at scan flop size (C1)
     - 1.557
   * - RM_IHPSG13_1P_512x64, 784.48 x 191.34 um, eight
     - 1.201
   * - RM_IHPSG13_1P_256x64, 784.48 x 118.78 um, two
     - 0.186
   * - Total
     - 2.944

The core is 498 rows high, 1,882.44 um on the row grid (3.78 um), and 3,004.80 um wide
on the site (0.48 um), a ratio of 1.596:1 and 5.656 mm^2. The macro stack needs
1,510.14 um of height, so the aspect ratio sets the outline. The die adds 10.08 um on
the west and east sides and 11.34 um on the south and north sides, 3,024.96 x
1,905.12 um (5.763 mm^2). Every configuration, the derivative included, has this
outline, so that each drops into the chip at the same place. The flat netlist fills
52.05% of the core. The rule alone would now widen the core by 2.88 um to 3,007.68 um,
for the 111 flops of the pixel tag's row, and we keep the outline instead. At sign-off
the tree, the repairs and the hold buffers have brought the standard cells to
1.714 mm^2, and the core is 54.8% used (run C1).

Macro stack
-----------

Two macros side by side with a 30 um gap take 2 x 784.48 + 30 = 1,598.96 um of the
3,004.80 um core width, so all ten macros stand in two columns in the west part. The east
part, 1,395.68 um wide (x = 1,609.12 to 3,004.80), has no macros from the south edge to
the north edge. The columns start 10 um from the west core edge, at x = 10.08 and 824.64
after snapping to the 0.48 um site.

The gap between the columns is a north-south routing channel of about 62 tracks on each
of Metal2 and Metal4, and the side halos keep cells out of it. We first planned the
columns 10 um apart. With no track across the macro stack, nets between a bank channel
and the central band went round the east end of a macro row. On one routed build 104 nets
were longer than 500 um and three times their half perimeter (145 mm in excess), and the
slowest reached 3.9 ns of slew against the 1.5 ns limit. With the 30 um gap 28 such nets
remain (29.5 mm) and the sign-off slew check passes.

The banks of each camera form a 2x2 group with all four pin edges facing one east-west
channel. The right group sits at the south edge, the left group at the north edge, and
the feature stores sit back to back with the left group's inner row with their pins down
onto the central band. The floorplan script places the south group up from the south
edge and the north group down from the north edge, about 10 um from each edge, and snaps
each row to the row grid (11.34 um and 12.78 um of margin here), so the central band
takes what is left. Banks 0 and 2 of each camera and feature store 0 take the west
column, the others the east column. For the signed-off outline that gives, in core
coordinates (the final DEF of S7 has the same positions, 10.08 um east and 11.34 um north
in die coordinates):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Rows
     - Orientation
     - y from (um)
     - y to (um)
     - Height (um)
   * - R10, R11 (right banks 2, 3)
     - MX, pins up
     - 11.34
     - 202.68
     - 191.34
   * - Right bank channel
     -
     - 202.68
     - 325.08
     - 122.40
   * - R00, R01 (right banks 0, 1)
     - R0, pins down
     - 325.08
     - 516.42
     - 191.34
   * - Central band
     -
     - 516.42
     - 1,232.28
     - 715.86
   * - FS0, FS1 (feature stores)
     - R0, pins down
     - 1,232.28
     - 1,351.06
     - 118.78
   * - Gap (no cells)
     -
     - 1,351.06
     - 1,364.58
     - 13.52
   * - L10, L11 (left banks 2, 3)
     - MX, pins up
     - 1,364.58
     - 1,555.92
     - 191.34
   * - Left bank channel
     -
     - 1,555.92
     - 1,678.32
     - 122.40
   * - L00, L01 (left banks 0, 1)
     - R0, pins down
     - 1,678.32
     - 1,869.66
     - 191.34

Standard cells keep 10 um from a macro's pin edge and 20 um from its other edges. Macros
keep R0 and MX only.

Regions
-------

* Each bank channel holds the capture flops (256 per camera), the pixel select (64 select
  flops and their multiplexers), the hold delay cells of the bank inputs and the tie cells
  of the ``A_BM`` and BIST pins. That is about 29,000 um^2 (estimate) in about
  1,599 x 102 um after the halos, 18% of the area, because the channel is sized by its
  wires. About 180 wires per camera run its length (64 select outputs east to the
  bilinear stage, 41 read address and control wires from the bank fetch, 77 write word,
  address and strobe wires from the line writer at the west mouth). A 122 um channel has
  290 Metal3 tracks at 0.42 um pitch and as many on Metal5 less the straps, so the long
  wires use about 60% of Metal3 or 30% of both layers (estimate).
* Two rows of capture flops per bank edge hold 64 flops of 16.8 um in 784 um, all within
  10 + 2 x 3.78 = 17.6 um of the pin edge.
* The central band holds the feature store control, the EKF, the homography build, the
  coordinate generator, the reciprocal and distortion stages, and the pass-through bus on
  Metal3 and Metal5. Pass-through stage 1 sits at the west edge and stage 2 at the east
  edge, 2.4 mm apart, which a buffered wire covers in well under the 7.6 ns it has.
* The east part holds the APB registers, ``settings_sync`` and the record input under the
  north pins, and the bank fetch, bilinear and output stages at the band's height next to
  the east pins.

No signal crosses a macro north-south, because the macros block Metal1 to Metal4 and
Metal5 runs east-west. North-south wires in the west part use the gap between the
columns. The west part's north and south edges take no pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Contents and placement
   * - West
     - 118
     - ``isp_l_*`` (11) across the left channel, ``isp_r_*`` (11) across the right channel,
       ``pt_in`` (96) across the band. Metal3.
   * - East
     - 118
     - ``rect_l_*`` (11), ``pt_out`` (96) and ``rect_r_*`` (11) across the band, the
       output bus in the order of the input bus. Metal3.
   * - North
     - 151
     - ``feat_*`` (67), ``pclk``, ``presetn`` and ``apb_*`` (83), ``irq`` (1), over the
       east part. Metal2 and Metal4 alternately.
   * - South
     - 20
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` (8), ``scan_out`` (8),
       over the east part. Metal2 and Metal4 alternately.

The band (715.86 um) carries the 96 pass-through inputs on the west edge, 7.5 um apart,
and all 118 outputs on the east edge, 6.1 um apart, against a 0.42 um track pitch. The
north edge of the east part (1,375.68 um after the halo) carries 151 pins 9.1 um apart,
and the south edge 20 pins.


Power grid
==========

The grid carries VDD and VSS only.

* Metal1 rails follow the standard cell rows.
* TopMetal1 straps run north-south across the whole die and are the block's supply pins.
  The chip's TopMetal2 grid joins them. Nothing of the block is drawn on TopMetal2.
* Metal5 straps run east-west and cross each SRAM, joining its ``VDD!``, ``VDDARRAY!``
  and ``VSS!`` stripes on Metal4. Metal5 is the only layer that crosses the macros, so
  these straps are kept as sparse as the IR drop allows.
* The standard cell rows join TopMetal1 through via stacks where the straps cross them.

Strap width and pitch come from the static IR analysis at the workload's activity, with
3% drop on each rail as the limit. The grid starts from 2.2 um TopMetal1 straps at
75.6 um pitch and, over the macros, 2.0 um Metal5 straps at 20 um pitch for each net,
which take about a fifth of Metal5 above the macros. These values stand until the IR
analysis has run. The flow's power report of the latest routed run gives 0.37 W and
0.57 W at its two corners (estimate, without the workload's activity). That limit is the block's share. The chip's TopMetal2
grid adds its drop on top.


Clock tree
==========

* One tree for ``clk`` with its root at the pin on the south edge of the east part, and
  one for ``pclk`` from the north pin into the east part, where its registers sit.
* Leaves are clustered by at most 8, the kit's fanout limit.
* The macro clock pins sit on separate branches, which may run up to 0.3 ns early for
  the read path.
* Skew among the core registers should stay under 150 ps. A project script measures skew,
  insertion delay and the hold buffers' share of cell area (under 10%).
* The latest routed run built the ``clk`` tree with 2.12 to 2.19 ns of insertion delay
  and 67 ps of skew, and the ``pclk`` tree with 1.34 to 1.36 ns and 24 ps.
* Crossing paths carry no skew requirement beyond the ``set_max_delay`` bound.


Scan and clock gating
=====================

Full scan uses sg13g2_sdfrbpq_1, swapped in after the floorplan and stitched by location
after the first global placement. There are eight chains:

* chains 0 to 6, ``scan_in[6:0]`` to ``scan_out[6:0]``, on ``clk``
* chain 7, ``scan_in[7]`` to ``scan_out[7]``, on ``pclk``

No chain mixes clocks, so none needs a lockup latch, and no chain ends on a synchronizer's
first stage. In the first placement run the ``clk`` chains held 2,036 or 2,037 flops each
and the ``pclk`` chain 1,487 (the settings image of 1,088 bits, the status snapshot and
the APB logic). In the RTL ``scan_out`` is tied to 0, and the chains are stitched in the
layout. A scan shift simulation flushes all eight chains.

Three clock gates are instances of ``clock_gate`` (sg13g2_slgcp_1, a latch that is open
while ``clk`` is low, with GATE the enable below and SCE on ``scan_en``). Cycle c is the
``clk`` period that ends with rising edge E(c), and a signal is "in cycle c" when E(c)
samples it, as the bench counts cycles and drives inputs at falling edges. Each gated clock
has a rising edge at E(c), coincident with it and with ``clk``'s high phase, exactly when
``scan_en`` or the gate's enable is 1 in cycle c, and no edge anywhere else. With
``scan_en`` at 1 every gate passes every edge, whatever its enable and the resets.
The rules below are for ``scan_en`` at 0 and ``test_mode`` at 0.

Terms. t is the cycle of a ``tuser`` beat (``tvalid`` and ``tuser`` high) of a camera, P
and A that camera's LINE_PERIOD and ACTIVE_ROWS as loaded at its load point, and the
load point is cycle t + 6P + 1. a is the cycle of the transfer (``feat_valid`` and
``feat_ready``) that carries ``feat_last``, and n the record count of its list: the
transfers since the previous ``feat_last`` transfer or ``rst_n`` release, this one
included, at most 256. r is a right load point.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Gate
     - Enable in cycle c
   * - ``u_gate_rect``, rectification pipeline
     - Either camera is in its row window or its tail. The row window of a frame is
       cycles t + 7P + 1 to t + (A + 8)P + 64, (A + 1)P + 64 cycles, for a frame whose
       camera has loaded a commit since ``rst_n`` (at the latest at this load point).
       Before that load the timer runs on the previous P (P0, the staged one if the
       camera has not loaded yet), so a commit that changes LINE_PERIOD moves the window
       to t + 6 P0 + P + 1 to t + 6 P0 + (A + 2)P + 64. A ``tuser`` in cycle t' inside a
       row window ends it and opens a tail, cycles t' + 1 to t' + 4,095 (a ``tuser`` in
       the tail holds its count for that cycle). The next frame's window follows from t'.
   * - ``u_gate_store``, feature store
     - ``feat_valid`` in cycle c, or a transfer in cycle c - 1, or a filter pass active
       (cycles s + 1 to s + 24(n + 1) + 64 of a pass that starts in cycle s, see below).
   * - ``u_gate_filter``, EKF and homography build
     - A pass active or starting (cycles s to s + 24(n + 1) + 64), or a right load point
       that takes a commit, or a right load point that takes the shadow homography.

A pass starts in cycle s = a + 2, unless s is a right load point that takes a commit, or
falls after such a load point r and no later than the ``frame_done`` cycle of that right
frame, t + (A + 8)P + 65, or of the first later right frame that has one if a ``tuser``
cuts that frame short (records discarded). A pass that starts while one is active
aborts it and goes on from s. A right load point r that takes a commit ends an active
pass at r, with no finish and no rebuild. A right load point takes the shadow when it
takes no commit, no commit is staged, and a pass finished (last cycle
s + 24(n + 1) + 64) before it and after the last take, commit or FINISH step
(s + 24(n + 1) + 1) of a newer pass.

Idle, no edge in cycle c: rect when neither camera is in a row window or tail, for
example from t + (A + 8)P + 65 to the next t' + 7P, and always before the first load of a
commit after ``rst_n``; store when ``feat_valid`` is 0 in c, there is no transfer in
c - 1 and no pass is active; filter when no pass is active or starting and c is no right
load point that takes a commit or the shadow. A frame without records (no ``feat_last``)
adds no store or filter edge, a record list without ``feat_last`` only its store edges.

Resets. ``rst_n`` clears the frame timers, the store's input stage and the filter
asynchronously: if it falls in cycle c, rect and filter pass no edge from E(c) on, and
store only edges with ``feat_valid`` in their cycle, because ``feat_valid`` gates the
store clock directly, also while ``rst_n`` is low and ``feat_ready`` is 0. If ``rst_n``
rises in cycle c, the core leaves reset at E(c + 1), ``feat_ready`` is 1 from cycle c + 3,
and a ``tuser`` before cycle c + 2 is ignored. The staged and active settings are lost,
so rect stays closed until a new commit loads, and filter until its right load point or
a pass. ``presetn`` changes no enable. Only a commit request that it cancels before the
core copied it removes that commit's right load point edge.

Edges per unit of work, m being the ``feat_valid`` cycles of a list. Records with
``feat_valid`` high for one cycle each and gaps give 2m store edges, a list without gaps
m + 1. The store gate passes no edge in the start cycle s of a pass unless ``feat_valid``
is 1 in it:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Event
     - rect
     - store, filter
   * - Frame, one camera
     - (A + 1)P + 64
     - 0, 0
   * - Frame pair, right ``tuser`` d cycles after left, \|d\| < (A + 1)P + 64
     - (A + 1)P + 64 + \|d\|
     - 0, 0
   * - Pass of n records that finishes (24 per slot, n + 1 slots, one start, FINISH and
       LAUNCH, 62 rebuild cycles)
     - 0
     - 24(n + 1) + 64, 24(n + 1) + 65
   * - Pass aborted in cycle s' by the next pass
     - 0
     - s' - s - 1, s' - s (then the new pass)
   * - Pass ended by a commit at r
     - 0
     - r - s, r - s + 1
   * - Right load point that takes a commit or the shadow, no pass active
     - 0
     - 0, 1

The workload run (``+test=workload``, LINE_PERIOD 2,100, ACTIVE_ROWS 16, FRAME_LINES 32)
commits once and sends four frame pairs, left ``tuser`` at 4,000 + 67,200k, right one
cycle later. After frames 0 to 2 come 256 records each, one every 31 cycles, with
``feat_last`` in cycle 75,371 + 67,200k. The RTL simulation of release 1.0 gives these
counts:

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 20 20

   * - k
     - rect (cycles)
     - store (cycles)
     - filter at load point
     - filter pass (cycles)
   * - 0
     - 35,765 (18,701 to 54,465)
     - 6,744 (67,466 to 81,605)
     - 1, commit at 16,602
     - 6,233 (75,373 to 81,605)
   * - 1
     - 35,765 (85,901 to 121,665)
     - 6,744 (134,666 to 148,805)
     - 1, shadow at 83,802
     - 6,233 (142,573 to 148,805)
   * - 2
     - 35,765 (153,101 to 188,865)
     - 6,744 (201,866 to 216,005)
     - 1, shadow at 151,002
     - 6,233 (209,773 to 216,005)
   * - 3
     - 35,765 (220,301 to 256,065)
     - 0
     - 1, shadow at 218,202
     - 0

The totals are 143,060 rect, 20,232 store and 18,703 filter edges.

The frame timers, line writers, settings and APB logic stay on the free-running clocks.
Synthesis may infer more gates for enables of 8 bits or more.


Known risks
===========

* The SRAM read path leaves about 1.0 ns. A capture flop that drifts from its pin, or a
  macro clock that arrives late, breaks it first.
* The bank channels and Metal5 carry the read data, the pass-through bus and the grid
  straps. Congestion at the channel mouths is judged at global routing, and soft
  blockages at the mouths are the first remedy.
* The coefficients fan out from the settings registers into a dozen multipliers.
* The EKF loop grows with each pipeline stage that timing adds. The plan leaves four
  cycles.
* A frame pair closes only within half a frame of its first load point, so the pairing
  holds while both sensors run at FRAME_LINES x LINE_PERIOD and their start-of-frame
  skew stays within half a frame. A skew that drifts across that window while a set is
  loading splits that one pair.
* The flat synthesis of 88,380 cells is close to the 96,000 that the sign-off size check
  lets through, 1.5 times the locked 64,000, which was set at twice the requirements'
  estimate. A change that adds more than 7,620 cells fails that check.
* Global routing overflows at first in the central band (13,322 tracks in the latest run)
  and needs its extra iterations to clear, which left 11 tracks on 8 edges before a
  detailed route without violations.


Low-power derivative (release 1.1)
==================================

Release 1.1 is a low-power derivative of the signed-off block. It keeps the function,
the interface and the layout frame of the base and cuts the power on the workload by
gating the clocks of registers that rarely load, reading only the line buffer banks that
a pixel needs, and building a clock tree with fewer, fuller leaves. It is signed off with
the sign-off configuration ``sumbawa_rect_lp``, which reads its own design file
(``design_lp.json``). Each module that changes is the base's file with a patch of the
derivative's (``rtl/lp/NAME.patch``) applied without fuzz into the derivative's build
folder, and only that design file lists the patched copies, so the base builds from
exactly the files it was released from. A base edit within a patch's context lines
stops the derivative's build, and one elsewhere is carried into it.

Power target
------------

The derivative must draw at most 60.0 mW on the workload. The figure is sign-off's
``power_mw``: the bench run ``+test=workload``, the typical corner ``typ_1p20V_25C``,
and the activity that sign-off takes from the final netlist, with ``clk`` at 8.68 ns and
``pclk`` at 20 ns. The base draws 84.05 mW on the same run (W1), so the derivative must
save at least 24.05 mW, 28.6% of the base.

What stays as in the base
-------------------------

* The top module ``sumbawa_rect`` and every port, with the modes ``func`` and ``shift``.
* The clocks, the constraints of both modes and the port budgets.
* The outline, 3,024.96 x 1,905.12 um, the pin places and the places of the ten SRAMs.
* The power grid.
* The timing targets, the limits on slew, capacitance, fanout and hold buffers, and the
  skew targets of the clock tree.
* The function, cycle for cycle at the ports. The same bench, cases and runs must pass on
  the derivative's RTL and on its final netlist.

Clock gates
-----------

Every added gate is an instance of ``clock_gate`` (sg13g2_slgcp_1), with ``scan_en`` on
SCE, so that in shift mode every gated register sees every edge and its chain shifts.
An added gate's instance name starts with ``u_clock_gate_`` and contains none of
``u_gate_rect``, ``u_gate_store`` and ``u_gate_filter``. The three base gates stay one
cell each and are never cloned, because the bench counts gated edges by the gate name
that a cell's instance path holds. Each enable comes from a register or from a few gates
of logic behind registers, and the gating check at each gate's clock pin is timed in both
modes. The APB write enable is the one enable that starts at ports, and it has the APB
input budget of 9.0 ns of the 20 ns period. ``settings_clear`` also holds the APB reset
synchronizer's output, which asserts asynchronously, but it can rise only two ``pclk``
edges after that output falls. Only a ``presetn`` that asserts again within two ``pclk``
edges of its release reaches the enable asynchronously. A short pulse on the gated clock
is harmless then, because ``presetn`` stays low for at least four ``pclk`` cycles and the
clean edges that follow clear the settings again.

Registers are counted as in the base's netlist (S7). Synthesis keeps 405 of the 416 bits
of each camera's active set and 1,066 of the 1,088 staged bits.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - Gate
     - Clock
     - Registers
     - Enable in cycle c
   * - ``u_settings_sync.u_clock_gate_staged``
     - ``clk``
     - ``staged``, 1,066
     - ``accept``, the cycle that copies a commit into the staging registers
   * - ``u_settings_sync.u_clock_gate_camera_l``
     - ``clk``
     - left ``camera_settings``, ``frame_active`` and ``settings_valid``, 438
     - ``load[0]``
   * - ``u_settings_sync.u_clock_gate_camera_r``
     - ``clk``
     - right ``camera_settings``, ``frame_active`` and ``settings_valid``, 438
     - ``load[1]`` or ``shadow_taken``
   * - ``u_settings_sync.u_clock_gate_snapshot``
     - ``clk``
     - ``snapshot`` and ``snapshot_events``, 328
     - ``snapshot_capture``
   * - ``u_settings_sync.u_clock_gate_statistics``
     - ``clk``
     - ``oow_count`` and ``frame_count``, 96
     - ``clear_stats``, or an out-of-window pixel or the last beat of a frame
       (``frame_sent``) of either camera
   * - ``u_settings_sync.u_clock_gate_core_registers``
     - ``pclk``
     - ``core_registers``, 320
     - ``!core_active_apb`` or ``snapshot_take``
   * - ``u_apb_regs.u_clock_gate_settings``
     - ``pclk``
     - ``settings``, 1,088
     - ``settings_clear`` or ``settings_write``
   * - ``u_feature_store.u_clock_gate_drops``
     - ``clk``
     - ``record_drops``, 32
     - ``clear_stats``, or a record beat dropped because the store is full
   * - ``u_ekf.u_clock_gate_statistics``
     - ``clk``
     - ``ekf_aborts`` and ``ekf_max_cycles``, 64
     - ``clear_stats``, a pass that aborts the active one, or an update written with a
       longer interval than ``ekf_max_cycles`` holds
   * - ``u_coord_gen.g_camera[c].u_clock_gate_row_w``, c = 0, 1
     - ``clk`` behind ``u_gate_rect``
     - ``next_w`` of camera c, 45 each
     - ``step_load`` for camera c, once a row
   * - ``u_coord_gen.g_camera[c].u_clock_gate_row_xy``, c = 0, 1
     - ``clk`` behind ``u_gate_rect``
     - ``next_x`` and ``next_y`` of camera c, 88 each
     - ``xy_step_load`` for camera c, once a row

That is 13 gates in front of 4,136 registers. The register outputs keep their base
values in every cycle, because a gated register is clocked in every cycle in which the
base loads it.

Bank reads by need
------------------

In the base every read cycle of a camera enables all four banks. In the derivative a read
cycle enables the two banks of word parity ``w[0]`` (both row parities), and the other
two only when ``xi[2:0]`` is 7, where the right pixel of the neighbourhood lies in word
w + 1. The per-bank chip select is a register output of the bank fetch, so the read path
gains no logic. An SRAM holds ``A_DOUT`` between reads, so the capture flops of a bank
that was not read keep their value and the pixel select needs no change.

For a source x that steps by about one pixel per output pixel, ``xi[2:0]`` is 7 in one
read of eight, so a read enables 2 + 2/8 = 2.25 of the four banks.

Expected savings
----------------

The estimates start from the power split of the base (W1). A register's clock pin on a
free ``clk`` draws 4.78 uW and on ``pclk`` 2.18 uW (the settings crossing's and the APB
registers' averages). A register's tree share is W1's, and 90% of it lies behind the
gate: a gated branch of the base costs 2.1 uW per register at full rate (``u_gate_rect``
and ``u_gate_filter`` in W1), against 2.3 uW of tree share per free register of the
settings crossing. The estimates take the new gates as closed on the workload. W1 saw
2,748 of the settings crossing's 2,755 registers and every APB register load in under 1%
of the cycles, and the row-start registers load once a row.

.. list-table::
   :header-rows: 1
   :widths: 24 30 34 12

   * - Means
     - Base figure (W1)
     - Estimate
     - Saving (mW)
   * - Settings crossing, six gates
     - 2,755 registers: clock pins 12.29 mW, tree share 6.25 mW
     - clock pins of the 2,686 gated registers (``staged`` 5.30, cameras 4.07,
       snapshot 1.53, statistics 0.46, ``core_registers`` 0.70), and 90% of their
       tree share (6.09 mW)
     - 17.53
   * - APB settings image
     - 1,143 registers: clock pins 2.49 mW, tree share 2.11 mW
     - clock pins of ``settings`` (2.37 mW), and 90% of its tree share (2.01 mW)
     - 4.18
   * - Bank reads by need
     - line buffer SRAMs 16.20 mW
     - reads take 96.5% of the SRAM energy and fall to 2.25 of 4 banks
     - 6.84
   * - Statistics counters of the store and filter
     - 96 registers on the free ``clk``
     - 96 clock pins at 4.78 uW, and 90% of their tree share
     - 0.66
   * - Row-start registers
     - 266 registers behind ``u_gate_rect``: 2.27 uW clock pin and 1.21 uW tree share
       each
     - clock pin and 90% of the tree share
     - 0.89
   * - Clock tree with fuller leaves
     - tree 17.01 mW, of which 9.23 mW still switches once the gates above close
     - 20% of that, the planned tree's cut at equal activity (see Clock tree below)
     - 1.85
   * - Added gate cells and their leaf buffers
     - three gate cells 0.008 mW
     - 13 more gates
     - -0.05
   * - Total
     -
     - needed 24.05 mW
     - 31.90

The estimates add up to 31.90 mW, 7.85 mW more than needed, which puts the derivative
at about 52.2 mW on the workload. The SRAM energy per access is the typical Liberty's
``A_CLK`` energy, 68.9 pJ a read and 80.0 pJ a write. In each line a camera reads all
four banks in 1,024 cycles and writes 128 words, one bank each, so the reads carry
4,096 x 68.9 pJ against 128 x 80.0 pJ, 96.5% of the energy. The same counts give
8.0 mW per camera on the workload's frames, close to W1's 8.29 and 7.91 mW. The
saving is 16.20 x 0.965 x (1 - 2.25/4) = 6.84 mW, and the line buffer SRAMs should
draw about 9.4 mW.

Each run of the derivative's layout is held against this table with the power split by
unit, made as in W1. The settings crossing and APB rows are held against the units'
clock-pin power and tree share, which should fall to under 0.3 and 0.2 mW of clock pins
and under 1.2 and 0.4 mW of tree share. The SRAM row is held against the line buffers'
SRAM power and against the banks per read that the workload run counts (chip selects
over read cycles, 2.25 expected). The tree row is held against the clock group's power
and the tree's buffer count. A row that misses its estimate by more than a fifth is
analysed before the next change.

Clock tree
----------

Tree growth at timing-driven placement
``````````````````````````````````````

When the placer became timing-driven (S4 to S5), the ``clk`` tree grew from 3,099 to
3,541 buffers and the clock power from 13.5 to 17.0 mW, while the ``pclk`` tree went
from 459 to 430 buffers. The netlist and the tree builder's arguments were the same. We
measured both trees at the tree stage: R3's, whose final DEF equals S5's, and S4's,
rebuilt by the flow of f992f19 to the tree stage, which gave 3,099 and 459 buffers as
recorded, from the same synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (``clk``, tree stage)
     - S4
     - S5, R3
   * - Tree buffers
     - 3,099
     - 3,541
   * - Leaf buffers
     - 2,587
     - 2,902
   * - Buffers above the leaves
     - 512
     - 639
   * - Sinks (registers and SRAM clock pins) per leaf buffer, mean
     - 4.29
     - 3.83
   * - Cells from the clock pin to a sink, gate included
     - 10 to 11
     - 10 to 12
   * - Insertion delay, tree builder's estimate, slow corner
     - 2.02 to 2.12 ns
     - 2.14 to 2.21 ns
   * - Registers of the same clock net within 25 um of a register, mean
       (``u_gate_rect``, free ``clk``, ``u_gate_filter``, ``pclk``)
     - 10.8, 8.8, 8.8, 8.7
     - 9.7, 8.3, 8.8, 8.4
   * - Tree buffers when built without regard to timing
     - 3,141
     - 3,450

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Sinks per leaf buffer
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - S4, leaf buffers
     - 45
     - 223
     - 305
     - 618
     - 1,150
     - 242
     - 2
     - 2
   * - S5, R3, leaf buffers
     - 62
     - 213
     - 464
     - 1,601
     - 547
     - 14
     - 1
     - 0

The growth lies in the leaves (315 more) and in the levels above them (127 more, one more
level on part of the tree). Leaf clusters are bounded by the cluster diameter of 50 um,
not by the fanout limit of 8. The timing-driven placer draws registers towards the logic
of their paths, so registers of one clock net sit further apart, most of all in the
rectification pipeline, and a 50 um cluster holds fewer of them. The leaves behind
``u_gate_rect`` rose from 826 to 980, those of the free ``clk`` from 942 to 1,048 and
those behind ``u_gate_filter`` from 806 to 860. Built without regard to timing the two
trees differ by about as much (3,141 and 3,450), so the placement causes it, not the
tree builder's use of timing.

The cluster diameter sets the leaf size. 12,587 registers sit in 4.16 mm^2 of rows, one
per 330 um^2, and around each register its own clock net holds a median of 8 to 10
registers within 25 um, one per 200 to 250 um^2. The tree builder measures the diameter
about as the x span plus the y span (95% of R3's leaf clusters span at most 50 um that
way), so a 50 um cluster covers about 25 x 25 um, room for three or four registers of one
net. Trees built on R3's placed database with only the named arguments changed confirm
this:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 9 10 11 9 11

   * - Arguments
     - ``clk`` buffers
     - Leaf buffers
     - Sinks per leaf
     - Insertion delay, slow (ns)
     - Skew, estimate (ps)
     - Clock-pin slew, typical (ps)
     - Clock group, typical (mW)
   * - The flow's (8, 50 um)
     - 3,541
     - 2,905
     - 3.8
     - 2.14 to 2.21
     - 67
     - 77
     - 28.5
   * - Diameter 25 um
     - 6,528
     - 5,583
     - 2.0
     - 2.02 to 2.11
     - 87
     - not run
     - not run
   * - Diameter 100 um
     - 2,138
     - 1,729
     - 6.4
     - 2.25 to 2.34
     - 97
     - 61
     - 25.7
   * - Diameter 120 um
     - 2,116
     - 1,681
     - 6.6
     - 2.29 to 2.39
     - 102
     - 61
     - 25.6
   * - 100 um, leaves sg13g2_buf_4
     - 2,113
     - 1,742
     - 6.4
     - 1.91 to 2.01
     - 99
     - 63
     - 24.5
   * - 100 um, slew aim 150 ps
     - 1,982
     - 1,579
     - 7.0
     - 2.60 to 2.70
     - 97
     - 98
     - 22.1
   * - Planned: 100 um, slew aim 150 ps, leaves sg13g2_buf_2, root sg13g2_buf_16
     - 2,435
     - 1,978
     - 5.6
     - 2.09 to 2.19
     - 97
     - 100
     - 22.8

The figures of the last two columns come from the typical corner with every clock net
switching at its clock's rate, so they compare trees and are not the workload's power.
The slew aim is the tree builder's, at the slow corner. Its default of 92.5 ps comes from
the libraries. A slew aim or a leaf cell changed alone, at 50 um, moved the buffer count
by under 2%.

Planned tree
````````````

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Plan
   * - Leaf cluster
     - At most 8 sinks (``CTS_CLUSTER_SIZE``), within a diameter of 100 um
       (``CTS_CLUSTER_DIAMETER``). The fanout limit of 8 counts clock nets too.
   * - Slew aim
     - 150 ps at the slow corner (``-max_slew 0.150``), about 100 ps at typical, where the
       limit is 150 ps.
   * - Cells
     - sg13g2_buf_2 at the leaves (``-sink_clustering_buffer``), sg13g2_buf_2 to
       sg13g2_buf_16 in the tree (``-buf_list``), sg13g2_buf_16 at the root.
   * - Levels
     - 10 to 12 cells from the ``clk`` pin to a register, gates included, and 6 on
       ``pclk``.
   * - Skew
     - Under 150 ps among the core registers of each clock, and the registers on port
       paths within 300 ps of the mean arrival. The route hook evens the routed tree out
       with its 100 ps aim, as in the base.
   * - Gated nets
     - Every gated net gets a tree. A gate that drives more than five registers gets a
       leaf buffer behind it, and a gated net of ten registers or fewer, which the tree
       builder may leave without a tree, gets a buffer inserted on it after the tree
       stage.

The leaf cell follows from the typical Liberty. Eight sg13g2_sdfrbpq_1 clock pins are
23.5 fF. A cluster of eight in 100 um takes about 100 um of leaf wire at the 0.135 fF/um
that R3's routed leaves show, 13.5 fF, so a leaf drives about 37 fF. At typical
sg13g2_buf_1 reaches 150 ps at 35 fF and sg13g2_buf_2 at 69 fF, and at 37 fF
sg13g2_buf_2 gives 86 ps. At the slow corner, where the tree builder aims, sg13g2_buf_2
gives 133 ps at 37 fF, which is why the default aim of 92.5 ps splits its clusters to
four or five sinks and the planned aim of 150 ps lets them grow to six or seven.

A gate cell drives like sg13g2_buf_1. With about 10 um of wire per register,
sg13g2_slgcp_1 gives at typical 98 ps on five registers, 115 ps on six, 149 ps on eight
and 166 ps on nine, so more than five registers take a leaf buffer.

The insertion delay should stay that of the base. The planned tree keeps the base's
levels, and its upper cells are those of the base (sg13g2_buf_8 and sg13g2_buf_16). At
the slow corner a sg13g2_buf_2 leaf with six sinks and 60 um of wire (about 25 fF) takes
182 ps against 164 ps for the base's typical leaf of four sinks and 43 um (17.5 fF), so
the leaf stage adds about 18 ps. The trial gave 2.09 to 2.19 ns against the base's 2.14
to 2.21 ns, the difference lying in where the trunk's cells were placed, and sign-off
should read about the base's 2.30 ns. The skew estimate of 97 ps is 30 ps above the
base's 67 ps. The base's tree came to 142 ps once routed and to 104 ps after the route
hook (S5), so we expect 100 to 120 ps after the route hook, under the 150 ps target. The
trial's worst clock-pin slew at typical is 100 ps, 50 ps inside the limit.

The trial ran on the base's placement with the kit's Liberty. The derivative is placed
with its own netlist and the flow platform's Liberty, so its first tree is held against
these figures: 2,435 ``clk`` buffers, 5.6 sinks per leaf, 2.09 to 2.19 ns, 97 ps and
100 ps at the tree stage.

Held against them, the derivative's layout of runs L2 and L3 has 2,268 ``clk`` buffers,
6.0 sinks per leaf and 1.91 to 2.06 ns at the tree stage, and 101.9 ps of clock-pin slew
at typical in sign-off, as planned, but a skew estimate of 151 ps at the tree stage
against 97 ps. Once routed the tree builder's measure gave 237 ps, and the route hook
brought it to 162 ps, which the project's clock check reads too: over the 150 ps target.
The base's tree settings on the derivative's netlist gave 136 ps at the tree stage and
192 ps after the route hook, so the larger leaves are not the only cause; the gated and
free trees each spread by up to 140 ps, and the small gated trees lie up to
90 ps apart (run L4). On L3 one branch decided the figure: the tree builder clocked the
settings crossing's snapshot gate one stage below its sibling gates, so its 328
registers came last, and some 30 leaves of the free and ``u_gate_rect`` trees came
first. The derivative's flow therefore ends detailed routing with a clock skew stage
(``flow/lp/clock_skew.tcl``):

* The snapshot gate's siblings are the settings crossing's other ``clk`` gates, less
  those on the snapshot gate's own net. The tap is the clock net of most of them, and
  the stage stops on a tie or where there is none.
* The snapshot gate is moved to the tap, through a buffer of its own, only where its
  branch ends after every other register. Otherwise it keeps its net.
* The latest register outside a moved branch sets the window, and every ``clk`` leaf
  that ends more than 130 ps before it gets a buffer behind its driver.

On the derivative as built (run C3) the tree clocks the staged gate from one leaf net
and the two camera gates from another, and the snapshot branch ends at 1.993 ns, 25 ps
before the latest register. The gate keeps its net, 170 leaves get a buffer, and the
skew comes from 194 ps to 131 ps, under the 150 ps target.


B stepping of the derivative (release 1.2)
==========================================

The aging guard band of the B stepping applies to the derivative as to the base, so the
derivative ships in both steppings. The base's ECO revision is a hold and slew repair of
the base's routed database (run C1, final DEF md5 c4650972...), and the derivative's B
stepping, ``sumbawa_rect_lp_eco``, one of the derivative's (run C3, final DEF md5
52e13b48...), at the same limits: 60 ps of hold uncertainty and a 1.0 ns transition
limit. The power goal of 60 mW stays. Each is a metal and placement change of the A
stepping's masks, so the B stepping's stage starts only from that DEF and stops on any
other, and the ECO revision's frozen check compares it with the base's final DEF.

Frozen and allowed
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - B stepping
   * - Clock tree
     - Frozen: the 16 clock gates, the tree builder's buffers and the clock skew stage's
       170 buffers. Every net of type clock (2,641 on C3) and its driver are held.
   * - SRAMs, pins, ports, outline, grid
     - Frozen as routed in the derivative.
   * - Standard cells
     - Buffers may be added and cells resized or moved. At most 4% of the derivative's
       103,857 standard cells (4,154) may move.
   * - Function
     - No change. The derivative's RTL is proved against its synthesized netlist by the
       flow, and that netlist against the B stepping's netlist with registers paired and
       ``scan_en`` at 0. Shift mode is covered by the scan shift simulation on the B
       stepping's layout.

The constraints are the base's with the ECO revision's patches of ``eco/`` applied, the
same files as for the base's ECO revision.

Starting point
--------------

The stage times the derivative's final database at the B stepping's limits in both modes
at the three corners, one mode and one corner a session, with the extraction scaled as
sign-off scales it (``make lp-eco-measure-base``). On the derivative as built (C3) it
reads (run R8):

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 16 16 16

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Nets over 1.0 ns
     - Hold ends short
     - Hold ends within 30 ps
   * - func
     - slow
     - 0.868
     - 0.061
     - 8
     - 0
     - 0
   * - func
     - typ
     - 2.750
     - 0.022
     - 0
     - 0
     - 2
   * - func
     - fast
     - 3.280
     - -0.016
     - 0
     - 2
     - 16
   * - shift
     - slow
     - 6.571
     - 0.061
     - 8
     - 0
     - 0
   * - shift
     - typ
     - 7.462
     - 0.022
     - 0
     - 0
     - 2
   * - shift
     - fast
     - 7.950
     - -0.016
     - 0
     - 2
     - 17

The ends fall into these classes:

* SRAM data inputs, both modes, fast corner. Two pins of the feature store's second
  bank (``A_DIN[56]`` at -15.8 ps and ``[51]`` at -2.6 ps) miss, and 15 more data pins of
  the feature store and the right line buffer lie within 30 ps, 16 in shift mode. At
  40 ps of uncertainty sign-off's worst hold on C3 is +22 ps on SRAM data, where this
  session reads about +4 ps, so it reads these pins some 18 ps lower than sign-off.
* A port register, both modes, fast corner: ``pt_in[10]`` into the pass-through's west
  stage at +29.7 ps.
* Reset removal, shift mode only, fast corner: none within 30 ps on C3. The functional
  constraints make ``rst_n`` a false path for hold, so a repair that reads them alone
  would not see the removal ends of the core reset synchronizer ``u_reset_core``.
* Slew, both modes, slow corner. Eight nets exceed 1.0 ns, from 1.000 to 1.146 ns: one
  long net and seven others.

Setup keeps 0.87 ns, so setup is not at risk from the repair.

Repair by class
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Class
     - Repair at its cause
     - On C3 (runs C4 and R8)
   * - SRAM data inputs and port registers
     - A hold buffer on each data net at the endpoint, behind the driving register's
       fanout, up to a 30 ps margin over the 60 ps uncertainty
     - 19 ends under the margin, 20 hold buffers
   * - Reset removal
     - A hold buffer on the ``rst_n`` branch that feeds only the two synchronizer stages,
       at their side. In functional mode ``rst_n`` has 8.68 ns of recovery budget and over
       8 ns to spare.
     - None needed
   * - Slew
     - Split the net with a buffer near its far loads, or size up the driver, to 10% under
       the limit to allow for the new wires
     - 31 buffers on 31 nets
   * - Clock nets
     - None. No buffer is placed on a clock net and no clock cell is resized.
     - 0

On C3 the stage adds 51 cells and moves none. The B stepping keeps the derivative's
setup slack and its 53.17 mW on the workload (C4), under the 60 mW goal.

The repair session reads both modes' constraints at once, each at the slow and fast
corner (four scenes), so that the removal ends in shift mode take part in the hold
repair. Cells of the derivative are locked while the new cells are placed, so that only
new cells move. After the finishing steps the B stepping's layout is timed again as the
starting point was, and the stage fails unless no setup or hold slack is negative and no
net is over the slew limit in either mode at any corner.

Release run
-----------

A release run builds and signs off four configurations, runs the project's checks on
four layouts and builds four sets of hand-off views. One sign-off run of this design takes
23 to 28 minutes with up to 14.6 GB in its largest process (R8), and its processes have
held up to 27 GB at once (B1), so two of them do not fit in the machine's 47 GB together,
and the four runs go one after another. The layouts build in about 12 minutes, and the
whole run takes about 2.4 hours. The project's checks and
the hand-off views need only the layouts, so the release run makes them beside the
sign-off runs at a lower priority, and checks the views against the runs once these have
ended. It checks its free disk space before it starts, and its record gives its start,
end, peak memory and disk use.
