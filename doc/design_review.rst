==========================
Sumbawa-RECT design review
==========================

The plan was held against the requirements in two reviews before and during the design
work. The first gave DR-1 to DR-12, and the second six more cases, listed here as DR-13 to
DR-18. Each row gives the failing case, its severity,
the fix now in the plan and the interface specification (or the reason for none), and the
test or run that covers it. Testbench runs are named by their plusargs, and layout and
sign-off runs by their names in the run record.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-1
     - high
     - Frame events were timed on the input frame, with the load point at input line 798.
       Output row 767 leaves in input line 775, so the matcher finishes at line 802,
       after that load point, and every correction loaded one frame late.
     - Frame events are timed on the output frame. The load point is input line 6 of the
       next frame (line 806), which leaves the EKF 9,600 cycles.
     - ``test=workload`` and ``test=records``: records of frame N change the right stream
       from row 0 of frame N + 1, DEADLINE_MISS clear.
   * - DR-2
     - high
     - The rectification clock gate closed when the input entered its blanking, while
       output rows 760 to 767 are due in input lines 768 to 775. Those rows were lost, row
       759 lost its end and ``tlast``, and the stopped pipeline spilled into the next
       frame.
     - The gate follows the output frames. It opens one line ahead of output row 0 and
       closes after both cameras' last row has drained.
     - ``test=workload``: every row of both streams, with ``tuser`` and ``tlast``,
       against the model, and the rectification gate's edges in each frame against the
       plan's count (M2).
   * - DR-3
     - high
     - Three macros side by side took 2,353 um of a 2,430 um core, leaving 38 um per gap
       against a 40 um halo, and one feature store closed the right bank channel's east
       mouth to 7 um.
     - Two macro columns in the west part. The feature stores sit back to back with the
       left group's inner row, and the east part has no macros.
     - The floorplan check after placement in ``make place`` (every CI run), and the
       sign-off command's macros, placement and routing checks (S7, R1).
   * - DR-4
     - high
     - With FRAC_BITS in normalized units one LSB was 0.24 pixel at f = 1,000, h00 = 1/f
       rounded from 4.10 to 4 LSB, X ended 24 pixels off after 1,023 steps, and a
       3 degree yaw term rounded to zero.
     - FRAC_BITS counts sub-pixel bits in pixel units. The homography rows carry the focal
       lengths, the distortion coefficients absorb 1/f^2 and 1/f^4, and the accumulators
       carry guard bits.
     - ``python3 model/test_precision.py``.
   * - DR-5
     - high
     - ``presetn`` during a pending commit reset the settings registers while the core
       still held the request, so the core loaded reset values, or a mix when the edge
       fell in the copy cycle.
     - The core copies the settings into staging registers within a few cycles and
       acknowledges. ``presetn`` before the copy cancels the request. DR-17 completes
       this fix.
     - ``test=commit_presetn``.
   * - DR-6
     - high
     - The EKF clock opened only at ``feat_last``. After a commit with the matcher idle no
       record arrived, the shadow registers kept their reset values, and the right
       stream never used the new calibration.
     - A commit loads H_cal at the right load point with theta and P reset, whether or not
       records arrive. The EKF gate also opens on a commit.
     - ``test=commit_only``.
   * - DR-7
     - high
     - An ECO configuration that includes the base limits (1.5 ns slew) and sets 1.0 ns
       stops with a value set twice, so the ECO could not be signed off at its own limits.
     - The ECO has its own locked limits file, equal to the base's except 1.0 ns slew and
       60 ps hold uncertainty, included instead of the base's.
     - Runs E3 (the ECO revision's whole sign-off at the ECO limits) and R1 (release of
       both revisions, each at its own limits).
   * - DR-8
     - medium
     - The 19-cycle EKF loop assumed a 6-cycle reciprocal. Two Newton-Raphson steps are
       four dependent two-stage multiplies, at least 8 cycles plus seed and
       normalization, which made the loop 23 to 24 cycles with no margin.
     - The last Newton-Raphson step is folded into the gain, and s is formed from
       precomputed outer products of the record, for a read-to-write-back interval of 22
       cycles.
     - ``test=workload``: ``ekf_update_cycles`` from EKF_MAX_CYCLES, at most 24.
   * - DR-9
     - medium
     - ``ekf_update_cycles`` as pass cycles over updates was an average. 255 updates of 19
       cycles and one of 30 read 19.02 and passed, a short last list with the Q add and
       rebuild counted read 29 and failed a correct design, and a list of 0 records
       divided by zero.
     - EKF_MAX_CYCLES holds the longest read-to-write-back interval of any update, and the
       workload prints that.
     - ``test=workload``.
   * - DR-10
     - medium
     - The EKF clock gate closed at the load point. A late ``feat_last`` left the pass
       stopped in mid-update until the next ``feat_last``, which swapped the stores, so
       the pass finished on overwritten records or delayed the next one.
     - The gate stays open until the pass and the rebuild finish. A ``feat_last`` during a
       pass aborts and counts it, then starts the new pass.
     - ``test=workload``: the filter gate's edges in each pass against the plan's count
       (M2). ``test=late_last``: a pass still running at a load point sets DEADLINE_MISS and
       ``irq`` and loads one frame later. A ``feat_last`` after the load point leaves
       DEADLINE_MISS clear, and its result loads at the next load point.
   * - DR-11
     - medium
     - One frame timer served both cameras. With the right sensor 4 lines behind, right
       output row 760 read rows 749 to 751 from slots that passed the window test without
       a flag, and a larger skew put the load point inside the right output frame.
     - Each camera has its own frame timer, driven by its stream, and loads at its
       load point.
     - ``test=skew``: right sensor 4 lines behind and 4 lines ahead.
   * - DR-12
     - medium
     - The locked limit of 64,000 cells lets a netlist of 96,000 cells pass the size
       check, three times the planned 32,000.
     - None. The limit is twice the estimate because synthesis settings alone move the
       count by half. The planned size is held by the FRAC_BITS step and the cell count
       reported in the README.
     - Synthesis in the placement run: cell count without buffers and ties. A clean
       build at FRAC_BITS 12 gave 91,813, close to what the limit lets through, so
       FRAC_BITS is set to 10. The plan lists the size as a known risk.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-13
     - high
     - The rebuild applied R(theta)^T to H_cal, whose first two rows are in pixels. A
       1 mrad yaw must shift the right image by 0.8 pixel at f = 800. The product shifted
       it by 0.001 pixel and added up to 0.5 to W at the image edge instead of 0.0006.
     - H_R = S R(theta)^T S^-1 H_cal with S = diag(f, f, 1), using FOCAL and FOCAL_INV.
     - ``python3 model/test_ekf.py``: the rebuilt homography against a camera projection,
       which a rebuild without S misses by 450 px. ``test=records``.
   * - DR-14
     - high
     - A commit reset theta and P at the right load point, but the records of the frame
       before, rectified with the old calibration, arrived afterwards or were still in a
       running pass. They updated the reset filter and their residuals were taken as a
       rotation of the new calibration.
     - At the right load point that takes a commit, theta and P are reset, a running pass
       is aborted without being counted, and a ``feat_last`` before the right camera's
       last row of that frame has left starts no pass.
     - ``test=commit_only``: a pass that finishes before the load point that takes the
       commit, and a list that ends after it.
   * - DR-15
     - medium
     - The left camera loaded set A, a second commit staged set B before the right
       camera's load point of the same frame pair, and the right camera loaded B. One
       pair was rectified with two calibrations.
     - Frame-pair rule. A set is loaded at the load point that opens a pair and by the
       other camera at the one that closes it, and a set staged inside a pair waits. A
       newer commit stays pending until both cameras have loaded. Only the other
       camera's load point within half a frame of the opening one closes a pair. Pairs
       formed by order alone stayed one frame apart for good after an ``rst_n`` that
       ended between the two ``tuser`` beats of a pair.
     - ``test=skew``: commits between the two load points, with the right sensor behind
       and ahead, and an ``rst_n`` that ends between the two ``tuser`` beats of frame 8
       with a commit pending and a second commit inside the pair of frame 9.
   * - DR-16
     - high
     - W with 24 fractional bits at FRAC_BITS 12: 1,024 steps of half an LSB put 2^-15
       into W, which moves x' at 512 pixels from the centre by 2^-6 pixel, 256 times a
       quarter LSB.
     - The W accumulator, its steps and the rebuilt third row carry at least
       FRAC_BITS + 21 fractional bits, and W is rounded only at the reciprocal input. W
       and the rebuilt h20, h21 carry 40 bits. The rebuilt h22 keeps 28, since as a
       constant it moves x' by at most 2^-20 pixel.
     - ``python3 model/test_precision.py``.
   * - DR-17
     - high
     - A ``presetn`` that arrived after the core had seen the commit request but before
       the copy could not cancel it in time. The settings registers cleared under the
       copy, which staged reset values or a mix.
     - ``presetn`` clears the request at once and the settings registers two ``pclk``
       cycles later, so a copy under way completes with the old values. The minimum
       ``presetn`` length of 4 ``pclk`` cycles covers this.
     - ``test=commit_presetn``: ``presetn`` in each cycle of a window around a commit.
   * - DR-18
     - medium
     - A core-only reset cleared the settings in the ``clk`` domain while the APB side
       still showed them, so the streams ran on cleared settings with no sign of it.
     - ``rst_n`` clears the active and staged settings, both streams stay idle until a new
       commit has loaded, and SETTINGS_LOST is set as status and interrupt source.
     - ``test=reset_core``, and ``test=commit_reset`` with ``rst_n`` in each cycle of a
       window around a commit.

Low-power derivative
====================

The low-power derivative (Sumbawa-RECT plan, section Low-power derivative) was held
against the base's bench, flow and sign-off before any run, which gave LP-1 to LP-5.
The covers below name the runs that have been made. The release run R5 (e0bde88) gave
the derivative SIGNOFF PASS with ``--release`` on the layout of L5, whose clock check
passes (128 ps), and the base and ECO revision theirs with their released DEFs; its
derivative part was run again by hand in the same clone after the disk filled.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - LP-1
     - high
     - The bench's clock gate model counts the cells whose instance path holds a base
       gate's name. An added gate named with ``u_gate_filter`` in it, or a copy of
       ``u_gate_rect`` made by the tree builder, counts as a second cell of that gate,
       and every bench run fails.
     - The three base gates stay one cell each and are never copied. Added gates are
       named ``u_clock_gate_*`` and hold none of ``u_gate_rect``, ``u_gate_store`` and
       ``u_gate_filter``.
     - Sign-off's bench (16 of 16) and gate-level runs (24 of 24) on the derivative's
       RTL and final netlist passed in L3, with the clock gate model counting each base
       gate once.
   * - LP-2
     - high
     - With the bank reads and gates put behind parameters of the shared RTL and the
       base's design file unchanged, sign-off's bench, coverage and mutants would run the
       released code. The RTL comparison would then fail at the first read with
       ``xi[2:0]`` other than 7.
     - The derivative has its own design file (``design_lp.json``), with its own RTL
       file list and the base's bench, cases and runs.
     - The sign-off command's whole run on ``sumbawa_rect_lp`` (L3) passed design (14 of
       14), bench (16 of 16) and rtl (7 of 7) on the derivative's own design file.
   * - LP-3
     - high
     - A new sg13g2_slgcp_1 that drives eight flops directly gives a rising edge of about
       150 to 170 ps at typical, over the 150 ps limit on clock-pin slew. A gated net of
       ten registers or fewer may be left without a tree, which sign-off fails.
     - The tree plan holds the clock-pin slew under 150 ps at typical (about 100 ps
       planned). A gate that drives more than five flops gets a leaf buffer, and every
       gated net gets a tree.
     - Sign-off's clocks and electrical checks passed on L1, L2 and L3 (16 of 16 and 19
       of 19 each; clock-pin slew at typical 101.9 ps in L3), and every gated net has a
       tree. The project's clock check on L3 passed fanout (8 at most) and hold buffers
       (0.79%) but failed skew: 162 ps against 150 ps, 151 ps at best in the trials of
       L4. With the clock skew stage after routing (L5) it passes all three: 128 ps of
       ``clk`` skew, 8 loads at most, hold buffers 0.79%; sign-off's clocks and
       electrical checks pass on that layout too.
   * - LP-4
     - high
     - A generate branch or parameter added to ``line_buffer`` for the derivative renames
       registers of the base. The base's final DEF then changes (md5 014fdc98...), and
       the ECO starts from a new database.
     - No file that the base's synthesis reads changes. Each module that the derivative
       changes is the base's file with a patch of the derivative's applied into its
       build folder, and only the derivative's design file lists the patched copies.
     - The base's final DEF, rebuilt twice with the derivative's files and flow variant
       in the tree, kept md5 014fdc98. ``make signoff`` now builds all three
       configurations. Its first run from a clean checkout (R4, ad27452) gave both
       released final DEFs byte for byte (014fdc98 and c92e8d64), and SIGNOFF PASS with
       ``--release`` on the base, the ECO revision and the derivative; R5 (e0bde88) did so
       again with the derivative's layout of L5. With the patches (L6) make prints the
       same commands for the base's targets, and the derivative's RTL, synthesized
       netlist and final DEF (116817a4...) are L5's byte for byte.
   * - LP-5
     - medium
     - Synthesis that infers clock gates picks the cheapest cell, sg13g2_lgcp_1, which
       has no test enable. In shift mode the 1,066 staged flops would see no edge, and
       their chain would shift nothing.
     - Every gate is sg13g2_slgcp_1 with SCE on ``scan_en``. A tied or open SCE fails
       the flow.
     - The clock gate check passes on the derivative's synthesized netlist (16 of 16
       gates take SCE from ``scan_en``) and fails on a copy with one SCE tied low and
       on one with SCE open. It passes on the final netlist of L3 too, and the scan
       shift simulation on that netlist flushed all eight chains (12,593 flops).

B stepping of the derivative
============================

The plan's section B stepping of the derivative (release 1.2) was held against the
derivative's released layout, the base's ECO and the release run before the B stepping's
stage was written, which gave BS-1 to BS-4. The covers name the runs that cover them.
The release run R6 (60f1a18) gave all four configurations SIGNOFF PASS with
``--release`` with their final DEFs byte-equal to S7, E3, L5 and B1.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - BS-1
     - high
     - The derivative's worst hold is the shift-mode removal of ``rst_n`` into the core
       reset synchronizer (+20 ps at 40 ps of uncertainty on L5, about 0 at 60 ps). A
       repair that reads only the functional constraints, where ``rst_n`` is a false
       path for hold, never sees it, and sign-off's slack check fails. The first
       estimate of misses up to 40 ps was also wrong: +20 and +24 ps go to about 0 and
       +4 ps.
     - The repair reads both modes' constraints at once, at the slow and fast corner
       each, and the stage fails unless its own measurement after the repair shows no
       negative hold, removal or slew in either mode at any corner. Figures corrected
       in the plan.
     - B1: the repair found 17 hold ends (15 SRAM data pins, the two removal ends in
       shift mode) and put one buffer on the ``rst_n`` branch to the synchronizer. The
       measurement after repair reads +31 ps of hold in both modes, no slew miss, and
       the measurement before it was seen to fail the same test on L5. Sign-off's
       slack check of ``sumbawa_rect_lp_eco`` passes, the removal at +49 ps.
   * - BS-2
     - high
     - A proof of the B stepping's netlist against the derivative's RTL in both modes
       fails in shift mode, since the RTL does not shift its chains, and gives no answer
       on the multipliers when taken in one step, which counts as a failure.
     - Two steps as for the base's ECO: the RTL against the synthesized netlist, then
       that netlist against the B stepping's netlist with registers paired and
       ``scan_en`` at 0. Shift mode is covered by the scan shift simulation on the B
       stepping's layout.
     - B1: both proofs of ``make lp-eco-eqcheck`` EQUIVALENT; the scan shift simulation
       flushed all eight chains (12,593 flops); sign-off's equiv and frozen checks pass.
   * - BS-3
     - high
     - Finding the skew stage's tap by rule or turning ``rtl/lp`` into patches may move
       the derivative's DEF, and the B stepping would then start from a layout that is
       not the A stepping's masks.
     - The B stepping's stage checks that the derivative's final DEF has md5
       116817a4... before it starts. The two changes land in 1.2 only if the rebuild is
       byte-equal.
     - The stage stopped on the base's final DEF (md5 014fdc98...) in place of the
       derivative's. The derivative rebuilt from empty build folders with the patches
       (L6) and with the tap found in the tree (L8) gave 116817a4... each, and so did the
       release run R6, whose B stepping then passed its start check.
   * - BS-4
     - medium
     - Four builds, four sign-off runs and four sets of hand-off views and checks in
       series take about 4 h 30 min (5 h 50 min at R5's pace). One failed step pushes the
       release past a working session, and R5 filled the disk with no figure of its
       own use.
     - The release run builds the hand-off views and runs the project's checks beside
       the sign-off runs, at a lower priority, checks its free disk space before it
       starts and writes its times, peak memory and disk use. Two sign-off runs at once
       do not fit: one run of the B stepping held up to 27.1 GB in its processes (B1).
     - R6 (60f1a18), one make call from a clean checkout: builds in about 20 minutes,
       four sign-off runs of 44 to 58 minutes one after another, checks and views beside
       them, 4.69 hours from 10:35 to 15:17, 28.7 GB of memory in use at most and
       25.7 GB of build folder.

Respin
======

The six repairs of release 1.3 and the layout changes that they brought were held
against the released flows and the rules for changing a released configuration, which
gave RS-1 to RS-5.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - RS-1
     - high
     - The commit repair raises the held flag with the acknowledge, but the two cross in
       separate synchronizer flops, which can resolve at different ``pclk`` edges. A
       request retired on the acknowledge alone would still be lost to an ``rst_n`` that
       clears the flag before it has crossed.
     - The APB side retires the request only at an edge that sees both. If the held flag
       crosses first, SETTINGS_LOST may be set while the request stays pending, which
       the interface allows.
     - ``commit_reset +commit_rounds`` passes on C1 and C3 and fails on the released RTL.
       ``make commit-metastable-check`` runs the rounds with either flag, or drawn bits,
       one ``pclk`` edge late, and fails a repair that retires on the acknowledge alone
       (C5).
   * - RS-2
     - high
     - The clear toggle's synchronizer, the core flags' synchronizer and the status
       snapshot lose their reset. A register without reset starts unknown, and the
       kit's scan flop needs a tied reset pin.
     - Each of them is written before it is read after power-up: the toggle is cleared
       while both resets are applied, the flags' synchronizer follows the core within
       two ``pclk`` edges, and only a capture writes the snapshot, which the APB side
       takes after the acknowledge.
     - The four-state check passes on all four layouts, scan flushes all eight chains,
       and the snapshot check passes on C1 and C3. ``make snapshot-proof`` proves that
       the snapshot changes only at a capture, and ``make snapshot-reset-check`` finds
       no reset on its 328 flops (C5).
   * - RS-3
     - medium
     - The respin base's 111 more flops give a die 2.88 um wider by the outline rule,
       which moves the block's pins and edge in the chip, while the derivative keeps
       the released die.
     - The respin keeps the outline of 1.2 in every configuration; the base fills 52.05%
       of its core.
     - C1 routes with +0.703 ns of setup slack in the flow, better than on the wider
       die (+0.475 ns).
   * - RS-4
     - medium
     - The derivative's clock skew stage stops where the snapshot gate's siblings sit
       on two nets, and re-tapping a gate whose branch does not end last makes the skew
       worse (206 ps on the respin).
     - The tap is the net of most siblings, a tie stops the stage, and a gate is moved
       only where its branch ends after every other register.
     - C3 reads 131 ps, and L5 rebuilds byte-equal.
   * - RS-5
     - high
     - Changing the released RTL or flows in place would leave the released
       configurations without a signed-off build until the respin signs off.
     - The repairs are patches that only ``make RESPIN=1`` applies, in a build folder
       and sign-off configurations of its own.
     - The four released layouts, rebuilt after every flow change of the respin, kept
       their final DEFs byte-equal to S7, E3, L5 and B1. After the release run R7 of the
       variant, the repairs were folded into ``rtl/``, the build gave C1 to C4's final
       DEFs byte for byte, and R8 signed the folded tree off.

Figures and items without a fault
=================================

The first review corrected two figures without a fault. The SRAM read path leaves about
1.0 ns rather than 1.2 ns once the scan flop's 0.32 ns setup is counted. Hold into the SRAM
inputs is about 1 ns at the slow corner and 0.4 ns at the fast one, about one delay cell
per pin or 2% of cell area, inside the 10% limit on hold buffers.

It found these sound: the pixel rate, the bank mapping and the 2x2 fetch across word and
row-slot wraps, the read and write split by cycle parity, row lifetimes in the 16-line
window, the port budgets, pin counts per edge, macro area and core arithmetic, layer
directions, the kit's fanout limit against the tree plan, and the limits file against the
requirements.

The reset runs ``test=reset_core``, ``test=reset_apb`` and ``test=reset_both`` cover each
reset alone and both together in mid-traffic at their minimum lengths, with an access in
the first cycle after each reset, and ``test=stream_errors`` covers the line and frame
errors of the ISP streams.
