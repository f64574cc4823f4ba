====================================================
L1 and L2: first layouts of the low-power derivative
====================================================

L1 is the first layout of the derivative, ``make lp-final`` on the RTL of 86272fc and the
flow variant of 6183422, with the base's tree settings. L2 is the same RTL and flow with
the planned clock tree of the plan (section Low-power derivative, Clock tree) in
``flow/lp/config.mk``. Each was judged by a sign-off run with
``--only power,ir,slack,clocks,electrical`` on its routed layout, in its own output folder.
Nothing of the base or ECO revision changed: the base's final DEF, rebuilt twice on the
edited flow, stays 014fdc98.

Netlist
-------

The derivative's RTL has 16 clock gates, the base's three and 13 added, and reads the line
buffer banks by need. Synthesis gives 82,814 cells without buffers and ties (base 88,313),
because the gated registers lose their load multiplexers, and 12,593 flops. The clock gate
check passes on the synthesized netlist (16 of 16 gates take SCE from ``scan_en``), and
the flow's two equivalence proofs of the derivative passed on the L1 flow's placed
netlist before the outline was fixed. The bench passes on the RTL (16 of 16 items,
throughput 57.6 Mpixel/s, longest Kalman update 22 cycles).

A first build sized the outline from this smaller netlist (2,999.04 x 1,886.22 um). The
derivative keeps the base's die and core, so ``flow/lp/config.mk`` now sets them, and L1
and L2 have the base's outline.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (S7, W1)
     - L1
     - L2
   * - ``clk`` tree buffers (tree stage)
     - 3,541
     - 3,799
     - 2,268
   * - ``clk`` leaf buffers, sinks per leaf
     - 2,902, 3.8
     - 3,117, 3.6
     - 1,867, 6.0
   * - ``pclk`` tree buffers
     - 430
     - 495
     - 305
   * - Hold buffers inserted after the tree
     - 1,230 (final)
     - 705
     - 823
   * - Setup and hold, all modes and corners (slack)
     - pass, +0.534 ns setup, +0.036 ns hold
     - 42 of 42 pass, +1.044 ns setup, +0.004 ns hold (fast corner)
     - 42 of 42 pass
   * - Slew, capacitance, fanout (electrical)
     - pass
     - 19 of 19 pass
     - 19 of 19 pass
   * - Power on the workload (power_mw)
     - 84.05 mW
     - 54.12 mW
     - 52.39 mW
   * - of which clock group
     - 17.02 mW
     - 8.74 mW
     - not read
   * - of which SRAMs
     - 16.22 mW
     - 9.54 mW
     - 9.54 mW

L1's figures come from the report of its sign-off run, which also passed clocks (16 of
16) and ir (0.049%, 0.59 mV). L2's power is the sum of its run's ``power/instances.tsv``,
read before that run had ended. Its clocks check passed later (16 of 16), and its ir
check has no result here. Both
meet the goal of 60 mW. The SRAMs came to 9.54 mW against the plan's estimate of 9.4 mW
for reads by need, and the planned tree took 1.73 mW more off L1 with 1,531 fewer
``clk`` tree buffers, near the plan's 1.85 mW. L1's hold slack at the fast corner,
+4 ps, is the thinnest figure and is watched in the next runs.

Not done
--------

* Neither layout has had a whole sign-off run, the project's scan, four-state and clock
  checks, or the power split by unit. Those come with the derivative's release run.
* L2's tree was judged by buffer counts, the power figure and sign-off's slack,
  electrical and clocks checks. Its insertion delay and skew figures were not read.
