=================================
F10: port buffers and slew margin
=================================

F8 ran the sign-off slack and electrical checks on the routed F7 layout. Slack passed
(setup 0.495 ns, hold 0.018 ns), electrical failed:

.. code-block:: text

   slew func and shift slow: load_slew13613/A 1.512 ns (at most 1.5)
   port_buffers: scan_in[3] and scan_out[1] meet logic with no buffer

The long net came from ``u_line_buffer_r.candidates[27]`` and also carried a scan hop.
The scan ports had no buffer because port buffers go in before the chains exist.

Fix: the stitch puts a ``sg13g2_buf_2`` between every scan port and its chain and
connects its supplies, and the flow repairs with 20% slew and capacitance margins.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - F8
     - F10
   * - electrical
     - FAIL 16 of 19
     - PASS 19 of 19
   * - setup slack
     - 0.495 ns
     - 0.021 ns
   * - hold slack
     - 0.018 ns
     - 0.038 ns

The setup margin fell to 21 ps in this placement. Its cause was not looked into, and F13
later showed a larger effect from the macro column gap.
