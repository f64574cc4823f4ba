=====================================
R2: release run of 0b4b28a, stopped
=====================================

R2 ran ``make signoff SIGNOFF_CORES=10`` on a clean clone of 0b4b28a, with an empty home
folder and an empty build folder, to release the bench's clock gate checks (M2), the
nominal hand-off views (H2) and the renewed power record as 1.0.1. It started at 22:15
and stopped at 23:03 with exit code 2. It is no release.

What ran:

- The base was built again from the RTL, and its final DEF equals that of S7 and R1
  byte for byte (md5 014fdc98...). The ECO stage ran on it.
- The base's sign-off run passed lock, design, size, bench, coverage, structure,
  crossings, equiv, grid, antenna, placement, parasitics, electrical, slack and corners.
  The ECO revision's passed lock, design, bench, size, coverage and structure.
- Both sign-off runs were then killed by the kernel for lack of memory, and gave no
  verdict and no report:

  .. code-block:: text

     PASS  corners      12 of 12 items passed, 857 s
     Killed
     Out of memory: Killed process 2285 (python3) ... anon-rss:9614704kB
     Out of memory: Killed process 10340 (python3) ... anon-rss:6410532kB

- The project's scan, four-state and clock checks passed on both layouts (eight chains,
  12,587 flops; skew 104 ps on ``clk`` and 24 ps on ``pclk``; hold buffers 0.89% on both).
- The hand-off views of both revisions were built. ``handoff-check`` stopped on the
  missing sign-off report of the base, so ``handoff-arcs`` did not run in R2.

Cause: R2 ran beside the extra-rules DRC runs of D1 (up to six KLayout processes of 3 to
5 GB each, and two sign-off processes of 4.4 GB) and a CI run, on a machine with 48 GB
and no swap. A release run must have the machine's memory to itself. The runs of the
function checks (M2), the hand-off views (H2) and the power record were made on the
layouts of R1, which R2 reproduced, but the whole release with ``--release`` on both
revisions has not been run on this commit.
