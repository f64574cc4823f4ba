=============================
F12: equivalence in two steps
=============================

At f1b410e the one equivalence job of CI, the RTL against the placed and stitched
netlist, ended with no answer after its 1,200 s budget: 494 compare points open, all in
multiplier products of the reciprocal and distortion stages, and 258 golden registers
without partner (bits that synthesis drops as unread).

Diagnosis: the same job against the synthesized netlist proved in 30 s, and the
synthesized netlist against the placed one, registers paired, proved in 2.5 s. The
timing repair of the floorplan stage removes and inserts buffers and rewires inverter
chains, which the synthesis stage hints no longer describe. Without the hints the
multiplier cones can't be decided.

Fix: ``make eqcheck`` proves the RTL against the synthesized netlist with the stage
hints, then the synthesized netlist against the placed one register by register. Together
they prove the placed netlist against the RTL, and the second step is the stricter one.

.. list-table::
   :header-rows: 1

   * - Equivalence on f1b410e
     - Before
     - After
   * - Verdict
     - no answer (budget spent)
     - equivalent, equivalent
   * - Wall time
     - 1,200 s
     - 27.5 s

The layout step found a placed netlist with one ``nand2_1`` changed to ``nor2_1``
not equivalent, and named the cell.
