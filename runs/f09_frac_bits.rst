=====================================
F9: cell count and the FRAC_BITS step
=====================================

F9 placed a clean clone of e8d494f at FRAC_BITS 12 in 1 min 18 s.

.. list-table::
   :header-rows: 1

   * - FRAC_BITS
     - Cells without buffers and ties
     - Flops
     - Run
   * - 12
     - 91,813
     - 12,770
     - F9, e8d494f
   * - 10
     - 88,143
     - 12,565
     - F12, f1b410e

The plan's estimate is about 32,000 cells. The coordinate path alone synthesizes to
30,564 cells at FRAC_BITS 10 and 33,424 at 12, because every product in it takes
operands of about FRAC_BITS + 12 bits to hold the 1 LSB error bound. The filter and
rebuild take about 37,000 cells with their 40-bit covariance format. FRAC_BITS was set to
10, the legal value nearest the plan, and the bench's expected files were generated again.
The size check of the sign-off command (at most 1.5 times the locked 64,000) passes. The
planned 32,000 is missed by a factor of 2.75, and the README lists it as open.
