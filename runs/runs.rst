==========
Run record
==========

One line per layout run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C). Flow figures come from the layout tool's own reports, sign-off figures
from the sign-off command with extracted parasitics. Runs F1 to F14 and S1 were made on
22 and 23 December 2026 from the commit named, or from a working-tree copy where the
commit column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 10 10 10 10 8 12 10

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Global route overflow
     - DRC
     - Cells (no buffers, ties)
     - Record
   * - F2
     - tree copy 22:22
     - placement
     - -4.94 (flow)
     - -1,586.6 (flow)
     - -0.66 (before repair)
     - not routed
     - not run
     - 137,708
     - :doc:`f02_first_rtl`
   * - F3
     - tree copy 22:22
     - GDS
     - -0.01 (flow)
     - -0.01 (flow)
     - +0.10 (flow)
     - 0 after extra iterations
     - 0 router markers
     - 137,708
     - :doc:`f02_first_rtl`
   * - F4
     - tree copy 22:30
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - 100,824
     - :doc:`f04_capture_flops`
   * - F9
     - e8d494f
     - placement
     - synthesis estimate +0.11
     - not recorded
     - not recorded
     - not routed
     - not run
     - 91,813 (FRAC_BITS 12)
     - :doc:`f09_frac_bits`
   * - F10
     - tree copy 22:34
     - GDS, sign-off slack
     - +0.021 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 0 after extra iterations
     - 0 router markers
     - 100,824
     - :doc:`f10_port_buffers`
   * - F12
     - f1b410e
     - placement, equivalence
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - 88,143 (FRAC_BITS 10)
     - :doc:`f12_equivalence`
   * - F13a
     - cf472e8
     - GDS, sign-off slack
     - +0.153 (sign-off)
     - 0
     - +0.035 (sign-off)
     - 0 after extra iterations
     - 0 router markers
     - 88,143
     - :doc:`f13_column_gap`
   * - F13b
     - cf472e8 with 30 um gap
     - GDS, sign-off slack
     - +0.799 (sign-off)
     - 0
     - +0.019 (sign-off)
     - 0 after extra iterations
     - 0 router markers
     - 88,143
     - :doc:`f13_column_gap`
   * - S1
     - ef1079b
     - whole sign-off
     - see record
     - see record
     - see record
     - 0 after extra iterations
     - see record
     - 88,143
     - :doc:`s1_first_signoff`
