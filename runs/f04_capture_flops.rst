=======================================
F4: capture flops placed at their banks
=======================================

The SRAM read path leaves about 1.0 ns, so the plan puts each ``A_DOUT`` capture flop
within 50 um of its pin. In F2 global placement left 302 of 608 loads of the bank outputs
more than 50 um away (worst 279 um), and placement repair then buffered 172 of those
nets.

Fix: ``flow/capture.tcl`` runs after global placement, before the scan chains are
stitched. It moves each flop that an ``A_DOUT`` pin drives alone to its pin, in two rows
outside the 10 um keep-out, and detailed placement legalizes them. The floorplan check
holds the rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - F2
     - F4
   * - Capture loads beyond 50 um
     - 302 of 608
     - 0 of 512
   * - Worst pin-to-flop distance
     - 279.1 um
     - 34.9 um

The floorplan check failed as it should on a DEF with one capture flop moved 1,000 um
east.
