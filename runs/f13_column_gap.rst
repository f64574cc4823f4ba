==============================
F13: gap between macro columns
==============================

On the routed cf472e8 layout the sign-off electrical check failed with ten pins over
the 1.5 ns slew limit at the slow corner:

.. code-block:: text

   slew/func/slow_1p08V_125C: 10 pins over; worst _094637_/A1 3.936 ns (at most 1.5)

The net from ``_094636_`` (a ``nand4_1`` of the right bank channel's pixel select at
x 815, y 318 um) to ``_094637_`` (in the central band at y 548 um) was routed 1,806 um
for 230 um of distance, round the east end of the south macro row. Global routing did
the same, while repair buffered by straight Steiner trees. The 10 um gap between the two
macro columns carried no usable north-south track.

Fix: the gap between the columns is 30 um (``flow/stack.tcl``). The plan gave about
10 um.

.. list-table::
   :header-rows: 1

   * - Same RTL (cf472e8)
     - 10 um gap
     - 30 um gap
   * - Nets over 500 um and over 3x their half perimeter
     - 104 (worst 1,762 um)
     - 28 (worst 1,697 um)
   * - Sign-off electrical
     - FAIL 15 of 19
     - PASS 19 of 19
   * - Sign-off setup slack
     - 0.153 ns
     - 0.799 ns
   * - Sign-off hold slack
     - 0.035 ns
     - 0.019 ns
   * - Floorplan to GDS
     - 4 min
     - 3 min 10 s

The floorplan check reads the column slots from ``flow/stack.tcl`` and passes with the
new gap.
