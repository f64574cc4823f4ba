======================
Sumbawa-RECT interface
======================

This specification covers what is seen at the ports and registers of ``sumbawa_rect``.
The block takes two ISP luma streams on the west edge and sends two rectified streams on
the east edge, each with one pixel every second core cycle. Matched point records from
the stereo matcher and the APB register port enter on the north edge, and scan on the
south edge. A 96-bit pass-through bus crosses from west to east.

The plan gives the formats, timing and floorplan behind these rules.


Ports
=====

Budgets are the external delays of the port, against the clock named in the table, in
functional mode. The block has the rest of the period less 0.26 ns of uncertainty. Inputs
are driven by a sg13g2_buf_4 and outputs drive 20 fF. In scan shift each scan port has
10 ns in and 10 ns out of a 40 ns period.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 10 46

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Budget and notes
   * - ``clk``
     - in
     - 1
     - south
     -
     - 8.680 ns period.
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - Active low, at least 4 ``clk`` cycles.
   * - ``pclk``
     - in
     - 1
     - north
     -
     - 20.0 ns period, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - north
     - async
     - Active low, at least 4 ``pclk`` cycles.
   * - ``isp_l_tdata``, ``isp_r_tdata``
     - in
     - 8
     - west
     - ``clk``
     - 3.5 ns in.
   * - ``isp_l_tvalid``, ``isp_l_tuser``, ``isp_l_tlast`` and ``isp_r_*``
     - in
     - 1
     - west
     - ``clk``
     - 3.5 ns in.
   * - ``pt_in``
     - in
     - 96
     - west
     - ``clk``
     - 4.3 ns in.
   * - ``rect_l_tdata``, ``rect_r_tdata``
     - out
     - 8
     - east
     - ``clk``
     - 3.9 ns out.
   * - ``rect_l_tvalid``, ``rect_l_tuser``, ``rect_l_tlast`` and ``rect_r_*``
     - out
     - 1
     - east
     - ``clk``
     - 3.9 ns out.
   * - ``pt_out``
     - out
     - 96
     - east
     - ``clk``
     - 4.3 ns out.
   * - ``feat_data``
     - in
     - 64
     - north
     - ``clk``
     - 3.9 ns in.
   * - ``feat_valid``, ``feat_last``
     - in
     - 1
     - north
     - ``clk``
     - 3.9 ns in.
   * - ``feat_ready``
     - out
     - 1
     - north
     - ``clk``
     - 3.9 ns out.
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - north
     - ``pclk``
     - 9.0 ns in.
   * - ``apb_addr``
     - in
     - 12
     - north
     - ``pclk``
     - 9.0 ns in. Byte address, bits [1:0] ignored.
   * - ``apb_wdata``
     - in
     - 32
     - north
     - ``pclk``
     - 9.0 ns in.
   * - ``apb_rdata``
     - out
     - 32
     - north
     - ``pclk``
     - 9.0 ns out, from flops.
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - north
     - ``pclk``
     - 9.0 ns out, from flops.
   * - ``irq``
     - out
     - 1
     - north
     - ``pclk``
     - 9.0 ns out, from a flop. Level, active high.
   * - ``scan_en``
     - in
     - 1
     - south
     - both
     - 0 in functional mode. Test enable of the scan flops and clock gates.
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - 0 in functional mode. 1 makes the reset ports drive the registers directly.
   * - ``scan_in``
     - in
     - 8
     - south
     - both
     - Bits 0 to 6 on ``clk``, bit 7 on ``pclk``.
   * - ``scan_out``
     - out
     - 8
     - south
     - both
     - Bits 0 to 6 on ``clk``, bit 7 on ``pclk``. Defined only in scan shift.


Scan
====

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) chain n shifts from ``scan_in[n]`` to
``scan_out[n]``, chains 0 to 6 on ``clk`` and chain 7 on ``pclk``, at 25 MHz. The chains
are stitched in the layout. The RTL ties ``scan_out`` to 0, and a netlist drives it from
the last flop of each chain whatever ``scan_en`` is, so ``scan_out`` carries no defined
value in functional mode and must not be judged there.


Pass-through bus
================

``pt_out`` is ``pt_in`` delayed by exactly two ``clk`` cycles. The bus has no reset and no
clock gate, and it keeps running through both resets.


ISP streams
===========

Each camera sends an AXI4-Stream of 8-bit pixels without TREADY. The sensor's pixel clock
is ``clk``/2, but at this boundary the streams are synchronous to ``clk``. A cycle in
which ``tvalid`` is high is one beat, and the block accepts every beat. In a cycle with
``tvalid`` low the block ignores ``tdata``, ``tuser`` and ``tlast``.

* ``tvalid`` is never high in two consecutive cycles of one camera. The beats may fall in
  either phase of the block's cycle parity, and the two cameras need no alignment.
* A line is 1,024 beats. ``tlast`` marks beat 1,024.
* ``tuser`` marks the first beat of a frame.
* The frame timer counts line n of a frame from ``LINE_PERIOD`` x n cycles after the
  ``tuser`` beat. The ISP must send every beat of line n within that line, from cycle
  ``LINE_PERIOD`` x n to cycle ``LINE_PERIOD`` x (n + 1) - 1, so ``LINE_PERIOD`` must
  match the sensor's line period.
* Only lines 0 to ACTIVE_ROWS - 1 are used as source rows. A frame lasts FRAME_LINES
  lines, and a ``tuser`` restarts the timer at any time. Without a ``tuser`` the timer
  stops issuing rows after ACTIVE_ROWS rows and idles after FRAME_LINES + 8 lines, with no
  error.

The line writer checks each line:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - ``tlast`` on a beat other than the 1,024th of a line, or a 1,025th beat
       (1,024 beats without ``tlast``) that carries no ``tuser``
     - LINE_ERR of that camera is set. The beat is not written, words completed before it
       were written, and the writer ignores the camera until its next ``tuser``.
   * - ``tuser`` on a beat that is not the first of a line (not the first beat after a
       ``tlast``), the 1,025th beat included
     - FRAME_ERR of that camera is set, and a new frame starts at that beat. If the beat
       also carries ``tlast``, LINE_ERR is set as well.
   * - ``tuser`` on the first beat of a line, at any line count, or while the writer
       ignores the camera (its first ``tuser`` after reset or after a LINE_ERR)
     - A new frame starts, with no error.
   * - Beats before the first ``tuser`` after reset or after a LINE_ERR
     - Ignored, with no error.

The frame timer keeps its timing after a LINE_ERR, so the output frame goes on. Source
rows that were not written in the current frame hold older data, and the output pixels
that read them are not defined here. A ``tuser`` restarts the frame timer at once. An
output frame that it cuts short starts no further rows, and a row that has started runs
on.


Rectified streams
=================

Each camera's rectified stream is an AXI4-Stream master without TREADY, and the receiver
must take every beat.

* A frame has ACTIVE_ROWS rows of 1,024 pixels. Output row r starts at the camera's input
  line r + 8.
* Within a row the beats of one camera are two cycles apart, 1,024 beats in 2,047 cycles,
  which is 57.6 Mpixel/s while the row runs. The first beat of row r leaves a fixed number
  of cycles after the start of input line r + 8, or one cycle more when that line starts
  in the other cycle parity, and always less than 64 cycles after it.
  The core's cycle parity starts anew at each ``rst_n``. With an even LINE_PERIOD every
  row of a frame has the same offset.
* ``tuser`` is high with pixel 0 of row 0. ``tlast`` is high with pixel 1,023 of every row.
* ``tvalid`` is low between rows and frames. The cycle alignment between the left and the
  right stream is free.
* While ``tvalid`` is low, ``tuser`` and ``tlast`` are low and ``tdata`` holds the pixel of
  the stream's last beat. From ``rst_n`` until the first beat ``tdata`` is 0.
* A camera's output frame runs only if that camera's active settings are valid, which
  means that a commit has loaded at its load point since the last ``rst_n``. Until then
  its stream stays idle.

Output pixel value
------------------

The coordinate path maps output pixel (u, v) of row v to a source position (xs, ys) in
source pixels with F = ``FRAC_BITS`` fractional bits, as the plan describes. The block
is built with ``FRAC_BITS`` = 10. With
xi = floor(xs), yi = floor(ys) and the fractions fx, fy (integers 0 to 2^F - 1):

* A pixel whose W is below 2^-4 has no valid projection. Its source position is
  -8,191 in x and y, so it is out of window.
* The position is in the window if 0 <= xi <= 1023, 0 <= yi <= ACTIVE_ROWS - 1 and
  r - 7 <= yi <= r + 7, where r = v is the output row. Otherwise the output pixel is 0 and
  the camera's OOW counter increments.
* In the window, p00 is source pixel (xi, yi), p01 is (xi + 1, yi), p10 is (xi, yi + 1)
  and p11 is (xi + 1, yi + 1). A neighbour at x = 1024, at y = ACTIVE_ROWS or at
  y = r + 8 reads as 0.
* The output is
  (p00 (2^F - fx)(2^F - fy) + p01 fx (2^F - fy) + p10 (2^F - fx) fy + p11 fx fy
  + 2^(2F - 1)) >> 2F, rounded half up. It never exceeds 255.

The source rows are the input rows of the camera's current input frame.


Feature records
===============

Records use a valid and ready handshake. A record transfers in a ``clk`` cycle with
``feat_valid`` and ``feat_ready`` both high. The matcher holds ``feat_data`` and
``feat_last`` until the transfer. While ``feat_valid`` is low the block ignores
``feat_data`` and ``feat_last``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``feat_data`` bits
     - Field (unsigned, 4 fractional bits, rectified pixel coordinates)
   * - [15:0]
     - left u
   * - [31:16]
     - left v
   * - [47:32]
     - right u
   * - [63:48]
     - right v

* ``feat_ready`` is 1 except while ``rst_n`` is low and for one cycle after the core reset
  is released. It rises at the third rising ``clk`` edge after ``rst_n`` rises, so the
  first record can transfer at the fourth.
* ``feat_last`` is high with the last record of a frame's list. That beat carries a record
  too. A frame with no records has no transfer and starts no pass.
* The first 256 records of a list are stored. The 257th and later records of the same
  list are accepted, dropped and counted in RECORD_DROPS, and they set RECORD_DROP. A
  ``feat_last`` on a dropped record still ends the list.
* At ``feat_last`` the two stores swap, RECORD_COUNT takes the number of stored records,
  and the EKF starts a pass over them. Records after ``feat_last`` go into the other store
  while the pass runs.
* A finished pass writes THETA0 to THETA2, withdraws a result that the right camera has
  not yet taken, and rebuilds the right homography. When the rebuild has finished,
  EKF_DONE is set and the new homography waits in the shadow registers for the next right
  load point.


APB port
========

The port follows the APB protocol with one wait state and no write strobes.

* In the setup phase ``apb_sel`` is 1 and ``apb_enable`` is 0. In the access phase both
  are 1, and the master holds address, control and write data until ``apb_ready``.
* ``apb_ready`` is 1 in the second cycle of the access phase. ``apb_rdata`` and
  ``apb_slverr`` are valid in that cycle. A write takes effect at the clock edge that
  raises ``apb_ready``, and a read returns the value before that edge.
* Writes are 32 bits wide. Bits of a register that have no field read 0 and ignore
  writes.
* A read of an unmapped address returns 0, and a write to an unmapped address or a
  read-only register is ignored. Neither sets ``apb_slverr``.
* ``apb_slverr`` is 1 only for a write to a settings register (LINE_PERIOD to INIT_COV)
  while COMMIT is pending. The write has no effect.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 13 16 10 14 47

   * - Address
     - Name
     - Access
     - Reset
     - Fields and format
   * - 0x000
     - ID
     - RO
     - 0x5245_4354
     - Block identifier.
   * - 0x004
     - CTRL
     - RW
     - 0x0
     - [0] COMMIT: write 1 to request a commit, reads 1 while the request is pending.
       [1] CLEAR_STATS: write 1 to clear OOW_L, OOW_R, RECORD_DROPS, EKF_ABORTS,
       EKF_MAX_CYCLES and FRAME_COUNT, reads 0.
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x0
     - Bits in the status table below.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0x0
     - [10:2] enable of the STATUS bit at the same position.
   * - 0x010
     - LINE_PERIOD
     - RW, settings
     - 0x0000_0960
     - [11:0] input line period in ``clk`` cycles (2,400).
   * - 0x014
     - FRAME_SIZE
     - RW, settings
     - 0x0300_0320
     - [9:0] FRAME_LINES (800), [25:16] ACTIVE_ROWS (768).
   * - 0x020 to 0x040
     - HL0 to HL8
     - RW, settings
     - HL0, HL4, HL8 0x1000_0000, others 0
     - Left homography h00 h01 h02 h10 h11 h12 h20 h21 h22 at 0x020 + 4i.
   * - 0x044, 0x048
     - KL1, KL2
     - RW, settings
     - 0x0
     - Left distortion k1, k2.
   * - 0x04C, 0x050
     - CXL, CYL
     - RW, settings
     - 0x0
     - Left principal point.
   * - 0x060 to 0x080
     - HR0 to HR8
     - RW, settings
     - HR0, HR4, HR8 0x1000_0000, others 0
     - Calibrated right homography H_cal, same order.
   * - 0x084, 0x088
     - KR1, KR2
     - RW, settings
     - 0x0
     - Right distortion k1, k2.
   * - 0x08C, 0x090
     - CXR, CYR
     - RW, settings
     - 0x0
     - Right principal point.
   * - 0x0A0
     - FOCAL
     - RW, settings
     - 0x0320_0000
     - Rectified focal length f (800.0).
   * - 0x0A4
     - FOCAL_INV
     - RW, settings
     - 0x51EB_851F
     - 1/f (1/800).
   * - 0x0A8, 0x0AC
     - RCX, RCY
     - RW, settings
     - 0x0200_0000, 0x0180_0000
     - Rectified principal point (512.0, 384.0).
   * - 0x0B0
     - MEAS_NOISE
     - RW, settings
     - 0x0
     - R.
   * - 0x0B4
     - PROC_NOISE
     - RW, settings
     - 0x0
     - Q, added to each diagonal term of P once a frame.
   * - 0x0B8
     - INIT_COV
     - RW, settings
     - 0x0
     - P0 diagonal after a commit.
   * - 0x100, 0x104
     - OOW_L, OOW_R
     - RO
     - 0x0
     - Out-of-window pixels, saturating.
   * - 0x108
     - RECORD_DROPS
     - RO
     - 0x0
     - Records dropped as the 257th or later of a list, saturating.
   * - 0x10C
     - EKF_ABORTS
     - RO
     - 0x0
     - Passes aborted by a ``feat_last``, saturating.
   * - 0x110
     - EKF_MAX_CYCLES
     - RO
     - 0x0
     - Longest read-to-write-back interval of any update since CLEAR_STATS, in cycles.
   * - 0x114 to 0x11C
     - THETA0 to THETA2
     - RO
     - 0x0
     - Angles about x, y and z of the newest result, signed.
   * - 0x120
     - FRAME_COUNT
     - RO
     - 0x0
     - [15:0] left output frames, [31:16] right output frames, wrapping. A frame is
       counted when the last beat of its last row leaves, also when a ``tuser`` arrived
       while that row was running.
   * - 0x124
     - RECORD_COUNT
     - RO
     - 0x0
     - [8:0] records in the newest full store.

The value of each register is the register times 2^-N, with N from this table.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Registers
     - N
     - Type
   * - h00 h01 h10 h11 h22 of HL and HR
     - 28
     - signed
   * - h02 h12
     - 18
     - signed, pixels
   * - h20 h21
     - 40
     - signed, per pixel
   * - KL1, KR1
     - 50
     - signed, per pixel^2 (k1/f^2)
   * - KL2, KR2
     - 70
     - signed, per pixel^4 (k2/f^4)
   * - CXL, CYL, CXR, CYR, FOCAL, RCX, RCY
     - 16
     - unsigned, pixels
   * - FOCAL_INV
     - 40
     - unsigned, per pixel
   * - MEAS_NOISE
     - 44
     - unsigned, normalized units squared
   * - PROC_NOISE, INIT_COV
     - 44
     - unsigned, rad^2
   * - THETA0 to THETA2
     - 31
     - signed, rad

The homographies map output pixel (u, v) to X = h00 u + h01 v + h02,
Y = h10 u + h11 v + h12 and W = h20 u + h21 v + h22. The undistorted source offset is
x' = X/W, y' = Y/W from the principal point, and with r2 = x'^2 + y'^2 the source position
is xs = x' (1 + k1 r2 + k2 r2^2) + cx and ys = y' (1 + k1 r2 + k2 r2^2) + cy.
The bit-exact model of the coordinate path gives xs and ys to the last bit. It stays
within 1 LSB (2^-FRAC_BITS pixel) of these formulas wherever W >= 2^-4, \|x'\| and
\|y'\| are below 1,024 pixels and \|k1 r2\| + \|k2 r2^2\| <= 1/2.

Legal frame settings are LINE_PERIOD >= 2,100, ACTIVE_ROWS >= 16 and
FRAME_LINES >= ACTIVE_ROWS + 16. Other values are not specified.

Registers 0x100 to 0x124 are snapshots of the core, carried across the clock crossing by
a handshake that repeats about every 9 ``pclk`` cycles. Their read value follows the core
within a few microseconds. They read 0 from 2 to 3 ``pclk`` cycles after ``rst_n`` falls
until the core is out of reset.

Status and interrupt
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 58

   * - Bit
     - Name
     - Access
     - Set when
   * - 0
     - COMMIT_PENDING
     - RO
     - The commit request is pending, as CTRL.COMMIT.
   * - 1
     - SETTINGS_VALID
     - RO
     - Both cameras have active settings.
   * - 2
     - SETTINGS_LOST
     - W1C
     - ``rst_n`` has cleared staged or active settings that the core held.
   * - 3
     - DEADLINE_MISS
     - W1C
     - A pass or its rebuild was still running at a right load point that took no
       commit.
   * - 4
     - EKF_ABORT
     - W1C
     - A ``feat_last`` aborted a running pass.
   * - 5
     - RECORD_DROP
     - W1C
     - A record was dropped as the 257th or later of a list.
   * - 6, 7
     - LINE_ERR_L, LINE_ERR_R
     - W1C
     - The line writer found a wrong line length.
   * - 8, 9
     - FRAME_ERR_L, FRAME_ERR_R
     - W1C
     - A ``tuser`` came in the middle of a line.
   * - 10
     - EKF_DONE
     - W1C
     - A pass and its rebuild finished.

Bits 2 to 10 stay set until software writes 1 to them. Events from the core are collected
until the next snapshot and reach STATUS with it within a few microseconds. None is lost
except at a reset (see Resets).
``irq`` is the registered OR of the bits of STATUS[10:2] AND IRQ_ENABLE[10:2], and stays
high until the enabled bits are cleared.


Settings and commit
===================

Settings registers (LINE_PERIOD to INIT_COV) act only after a commit. Their reset values
never reach the core.

1. Software writes the settings registers and then writes CTRL.COMMIT = 1.
2. The core copies all settings registers into its staging registers and acknowledges.
   COMMIT reads 1 from the write until the handshake has completed, and writes to the
   settings registers get ``apb_slverr`` during that time.
3. Each camera loads the staged set into its active registers at its load point, the
   start of its input line 6.
4. The right camera's load point that loads a commit also loads H_cal (HR0 to HR8) as the
   right homography and resets the EKF (theta = 0, P = INIT_COV on the diagonal).

The two cameras load one set for one pair of frames. Load points form frame pairs by
their time. The pair window is half a frame of the staged geometry,
W = floor(FRAME_LINES / 2) x LINE_PERIOD cycles, taken from the reset values until the
first commit after ``rst_n`` has been copied.

* A pair opens at a load point of either camera when no pair is open. A pair stays open
  for at most W cycles after its opening load point. A second load point of the camera
  that opened the pair also opens a new pair.
* The other camera's load point while the pair is open closes it. When no pair is open,
  load points of both cameras in one cycle form a pair by themselves.
* A staged set is loaded at the load point that opens a pair, and the other camera then
  owes it. A camera loads a set it owes at its next load point, whether that point closes
  the pair or comes too late and opens the next one. A set that is staged while a pair
  is open waits for the next pair.
* The core takes a new commit only when no staged set is waiting and no camera still has
  to load the current one. Until then COMMIT reads 1.

The pairs follow the sensors' frames when both sensors run at the frame period
FRAME_LINES x LINE_PERIOD and their ``tuser`` times differ by at most W cycles. The other
camera's load point of the next frame then comes more than W cycles after the opening one,
so a pair never joins one camera's frame with the other camera's next frame.

A camera's frame timer uses the loaded LINE_PERIOD and FRAME_SIZE from its load point on,
so line 6 of that frame already has the new period. Until its first load after ``rst_n``
the timer runs on the staged LINE_PERIOD and FRAME_SIZE, which hold their reset values
until a commit has been copied. The first load point after a commit therefore falls at
the committed line period.

At a right load point that takes no commit, the right camera loads the shadow homography
if the EKF has a result that was not yet loaded, the right camera has valid settings, and
no newer set is waiting in staging. Otherwise it keeps its homography.

EKF passes and load points
--------------------------

* A ``feat_last`` while a pass or its rebuild runs aborts it, increments EKF_ABORTS, sets
  EKF_ABORT, and starts a pass on the records just stored. A pass aborted before it has
  written its angles leaves P as it found it. One aborted during the rebuild keeps its
  angles and P and loses only the rebuild.
* A pass or rebuild that is still running at a right load point that takes no commit
  runs on. DEADLINE_MISS is set, and the result loads at the next right load point.
* A ``feat_last`` that arrives after the right load point, when no pass is running at that
  load point, is not a deadline miss. DEADLINE_MISS stays clear, and the result of the pass
  that it starts loads at the next right load point.
* At the right load point that loads a commit, a running pass or rebuild stops without
  being counted, DEADLINE_MISS and EKF_ABORT stay clear, and the result of a finished
  pass is not loaded.
* From that load point no pass starts up to cycle 65 of the right camera's input line
  ACTIVE_ROWS + 8 of that frame, or of the first later frame that reaches that cycle if a
  ``tuser`` cuts that frame short, because the records that end in this window were
  rectified with the old calibration.
* The filter and the rebuild read MEAS_NOISE, PROC_NOISE, FOCAL, FOCAL_INV, RCX, RCY and
  HR0 to HR8 from the newest copied set. THETA of a pass that runs while a set is copied
  is not defined, and its result is never loaded.
* The innovation of a record uses theta_used, the angles of the homography with which the
  right camera rectified the frame of the records. It becomes theta when the right camera
  takes a result and 0 at a commit. A pass forms theta with the theta_used of its start.
* The rebuild holds for angles up to about 0.12 rad. Larger angles saturate terms of the
  rebuilt homography.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Minimum length
     - 4 ``clk`` cycles.
     - 4 ``pclk`` cycles.
   * - Cleared at assertion
     - All ``clk`` registers with a reset: staged and active settings, frame timers, line
       writers, stores, EKF state, counters, the commit acknowledge.
     - The commit request, STATUS bits 2 to 10, IRQ_ENABLE, ``irq``, ``apb_ready``,
       ``apb_slverr``, ``apb_rdata`` and the snapshots.
   * - Cleared later
     - Nothing.
     - The settings registers take their reset values two ``pclk`` cycles after the first
       edge that samples ``presetn`` low, at the third rising edge after it falls.
   * - While low
     - ``feat_ready`` = 0, rectified streams idle, ISP beats ignored. The APB port works.
       Registers 0x100 to 0x124 and SETTINGS_VALID read 0, and a pending commit stays
       pending.
     - The core keeps its active and staged settings and runs. Frames, records and EKF
       passes go on. The APB port accepts no transfer (``apb_ready`` = 0).
   * - Status
     - SETTINGS_LOST is set (``irq`` if enabled) when the core held staged or active
       settings. Core events that no snapshot has carried yet are lost.
     - Core events during the reset appear in STATUS after the release. The events of a
       snapshot that was in flight when ``presetn`` asserted can be lost.
   * - After release
     - The reset synchronizer releases at the second rising ``clk`` edge after ``rst_n``
       rises, and ``feat_ready`` rises at the third. Line writers and frame timers wait for the next ``tuser``. Both
       streams stay idle until a commit has loaded at each camera's load point. A commit
       request still pending is copied from the unchanged settings registers.
     - The APB slave leaves reset at the second rising ``pclk`` edge after ``presetn``
       rises. An access whose setup phase falls in the first two ``pclk`` cycles gets
       extra wait states until then and completes normally, with a write taking effect.
       A setup phase sampled at the first edge gives two wait states, one sampled at the
       second edge the usual one. The settings
       registers read their reset values while the core keeps the committed set, so
       software must write them again before the next commit.

With both resets low together all registers of both domains is cleared, both streams
stay idle until a new commit has loaded, and SETTINGS_LOST stays clear.

The minimum lengths cover the two synchronizer stages of each domain, the three
``pclk`` edges that clear the settings registers, and the return of the commit acknowledge
to 0 in the core, which takes at most three ``clk`` cycles after the request falls.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A bank read and a bank write in one cycle
     - Cannot happen. A camera's banks are read only in its own cycles and written only in
       the other camera's cycles. A finished word waits at most two cycles.
   * - Left and right rectified beats
     - Independent. Their cycle alignment is free.
   * - APB write to a settings register while COMMIT is pending
     - ``apb_slverr`` = 1, and the register keeps its value.
   * - CTRL.COMMIT = 1 while COMMIT is pending
     - Ignored, without error. One request stays pending.
   * - COMMIT and CLEAR_STATS in one write
     - Both take effect.
   * - STATUS write of 1 and a new event for the same bit in one cycle
     - The bit stays set.
   * - CLEAR_STATS and a counter event in one cycle
     - The counter reads 0 afterwards. The event is lost.
   * - A commit and an EKF result at one right load point
     - The commit wins. H_cal is loaded, the EKF is reset, and the result is dropped.
   * - A commit staged between the two cameras' load points of one frame pair
     - It waits for the next pair (frame-pair rule). Both cameras then load it at the two
       load points of that pair.
   * - A second COMMIT before both cameras have loaded the first set
     - It stays pending (COMMIT reads 1) until both have loaded, then it is copied.
   * - A commit while one camera has no frames
     - That camera never reaches its load point, so a set it still has to load keeps
       later commits pending.
   * - ``feat_last`` during a running pass
     - The pass is aborted and counted, and a new pass starts on the new store.
   * - ``feat_last`` whose pass starts in the last cycle of a running pass, the cycle in
       which its rebuild finishes
     - The running pass has finished. EKF_DONE is set, EKF_ABORT is not, and EKF_ABORTS
       does not count the pass. The new pass starts on the new store.
   * - A pass still running at the right load point
     - It runs on, DEADLINE_MISS is set, and its result loads at the next right load
       point.
   * - ``feat_last`` after the right load point, with no pass running at that load point
     - DEADLINE_MISS stays clear. The pass runs, and its result loads at the next right
       load point.
   * - A 257th record in one list
     - Accepted and dropped. RECORD_DROPS increments and RECORD_DROP is set.
   * - ``feat_last`` whose pass would start in the window after a commit's right load
       point (EKF passes and load points)
     - No pass starts, and a running pass is not counted as aborted.
   * - ``presetn`` during a commit
     - The request clears at once. A copy that the core has already started completes
       with the old register values before the settings registers clear. The staged set
       is the old one or the new one, never reset values or a mix.
   * - ``presetn`` right after a CLEAR_STATS write
     - The counters are cleared. ``presetn`` does not withdraw a CLEAR_STATS write that
       has completed, and it never clears the counters itself.
   * - ``rst_n`` during a commit
     - A request that the core has not acknowledged stays pending and is copied after the
       release. A set that the core had already copied is cleared with the other core
       settings. If the request was still pending and the set is copied again after the
       release, SETTINGS_LOST may be set or not.
   * - Both cameras' load points in one cycle
     - With no pair open, both load a waiting set. With a pair open, the load point of the
       camera that did not open it closes the pair, and the other load point opens the
       next one.
   * - ``rst_n`` ends between the two ``tuser`` beats of a frame pair
     - The earlier camera's frame is ignored, so the later camera's load point opens a pair
       that no load point closes. A set staged by then, such as a commit that was pending
       across the reset, is loaded by the later camera alone and only its frame is
       rectified. The earlier camera loads that set at its next load point, which opens
       the next pair, and the two cameras load every later set in the same frame pair.
   * - APB access when ``presetn`` asserts
     - The access is abandoned (``apb_ready`` = 0). A write has no effect unless the edge
       that raises ``apb_ready`` came before ``presetn`` fell.
   * - Record presented while ``rst_n`` is low
     - Not accepted (``feat_ready`` = 0). It transfers once ``feat_ready`` rises.
   * - ISP beats while ``rst_n`` is low or in the two cycles of its synchronizer
     - Ignored, ``tuser`` included. The camera's frame starts at its next ``tuser``.
