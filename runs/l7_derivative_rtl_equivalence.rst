=================================================================
L7: the derivative's clock-gated units proved equal to the base's
=================================================================

L7 is the first run of ``make lp-rtl-eqcheck``, made on 25 December at commit 76391dd
from an empty build folder. Its summary was written again at 00af29b, which only adds
the count of registers that keep their name. Five units of the derivative differ from
the base only by clock gates: the settings crossing (``settings_sync``), the APB
registers (``apb_regs``), the coordinate generator (``coord_gen``), the feature store
(``feature_store``) and the filter (``ekf``). Until L7 their function was checked by the
bench and by the flow's proof of the derivative's netlist against its own RTL, not
against the base's RTL.

How each unit is proved
-----------------------

The target takes both versions of a unit by module name from ``design.json`` and
``design_lp.json``. Each version is wrapped in a module with the derivative's ports, so
the base's unit gains ``scan_en`` as an open input and every register has the same
instance path in both. Both wrappers are synthesized with the flow's synthesis script and
the unit constraints. The equivalence tool then proves three steps per unit:

* the derivative's RTL against its own netlist, clock gates compared as cells;
* the base's RTL against its own netlist;
* the base's netlist against the derivative's, register by register, with every
  sg13g2_slgcp_1 read as the enable of the flip-flops that it clocks.

Together the three steps prove the derivative's unit equal to the base's. make fails
unless all fifteen proofs end EQUIVALENT with the claim of their step. A proof that
ends with no answer, is refused or leaves no report fails.

``scan_en`` is held at 0 in every proof, so SCE of each gate is 0 and the shift mode is
not covered. The tool's control rule is off in every proof, as in the flow's proofs, so
glitches and clock crossings are not judged.

The equivalence tool reads the library clock gate as an enable itself, under a job
setting of its own, so no model of the gate was written. Without that setting the
feature store's netlist proof ended with no answer (exit 2), because the gated
registers then have no partner. The synthesis tool's clock-gating hints describe only
gates that synthesis inserts, and these gates are instantiated in the RTL.

The reading is exact for this cell. Its Liberty function is a latch that follows
GATE or SCE while CLK is low and holds while CLK is high, and GCLK is CLK and the
latch. GCLK is therefore low for the whole low phase, whatever the enable does, and in
the high phase it copies CLK from a latch that no longer moves. It rises exactly at
the CLK edges before which the enable was 1 and never between them, so a flip-flop on
GCLK loads D at those edges and holds at the others, as a flip-flop on CLK with that
enable does. This needs the enable to meet the gate's setup and hold at the rising
edge of CLK, which sign-off times as clock gating checks, and it does not cover a
pulse that a late enable would cut. The proofs do not look for glitches on clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clocks
     - Gates
     - Registers paired (RTL proofs, derivative and base)
     - Netlist proof: paired, of them with the same name
     - Wall time of the three proofs (s)
   * - ``settings_sync``
     - ``clk``, ``pclk``
     - 6
     - 2,805 and 2,799
     - 2,799, 1,901
     - 2.5, 3.3, 7.2
   * - ``apb_regs``
     - ``pclk``
     - 1
     - 1,144 and 1,143
     - 1,143, 1,143
     - 1.8, 1.9, 1.1
   * - ``coord_gen``
     - ``clk``
     - 4
     - 879 and 875
     - 875, 875
     - 1.6, 1.1, 0.4
   * - ``feature_store``
     - ``clk``, ``gclk``
     - 1
     - 122 and 121
     - 121, 121
     - 0.5, 0.5, 0.2
   * - ``ekf``
     - ``clk``, ``gclk``
     - 1
     - free, from the reset
     - 2,637, 2,637
     - 18.1, 21.7, 2.2

All fifteen proofs ended EQUIVALENT. The whole target, with the ten syntheses, took
2 min 1 s. In the derivative's RTL proofs each gate's latch pairs with its own, which
is why those counts exceed the base's by the number of gates. In the netlist proofs no
register is left without a partner on either side. Only the 13 gate latches of the
derivative stand alone there, read as enables.

Excerpts of the tool's verdicts (settings crossing, netlists; filter, derivative RTL):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
   register by register, assuming inputs held at constants: scan_en=0; control_rule: off
   (glitches on clocks and resets that the candidate adds are not looked for);
   clock_gates: as_enables (a library clock gate may stand for the enable of its
   flip-flops); polarity: either (a register may hold the complement of its partner, from
   power-up on); the controls of both designs are plain [...]

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants:
   scan_en=0; the run starts from a reset, no tick of any clock counted: rst_n=0; [...]
   golden_x: dont_care (an x in the golden may be any value); [...]

What was not proved
-------------------

* The line buffer and the fetch (``line_buffer``, ``bank_fetch``). Their bank reads by
  need change the SRAM inputs by design, so they are not equivalent to the base's, and
  the bench alone covers them. The top ``sumbawa_rect`` only wires and was not proved.
* The shift mode (``scan_en`` at 1) and the pulses on the gated clocks. Their timing is
  left to sign-off.
* 898 of the settings crossing's registers pair only by behaviour. The derivative's RTL
  renamed the active sets (``camera_settings``, ``frame_active`` and ``settings_valid``
  became ``left_``/``right_settings``, ``_frame`` and ``_valid``), and the tool paired
  them one to one without a common name. Every other register of the five units
  pairs by name.
* The filter's two RTL proofs leave registers free. The tool names the bits of a
  register by offset and not by the declared index, so the filter's ``record``, declared
  ``[63:16]``, meets the netlist's bit 16 at its own bit 0. Paired, both proofs ended with
  no answer (exit 2) on registers that no name pairs. They are proved as the flow's proof is, from 4
  ticks of ``rst_n`` at 0, with the values that the RTL leaves open (two
  ``parallel_case`` statements) free to take any value. The filter's netlist proof is
  paired.
* Paired registers may hold the complement of their partner, because a register that
  resets to 1 is built as an inverted flip-flop. The paired proofs also require plain
  controls, and they do not cover clock crossings, which are the same synchronizers in
  both versions.

Checks seen to fail
-------------------

In a scratch clone that was not committed, two gates of the derivative were given a
wrong enable. The feature store's drop counter gate lost ``clear_stats`` and the right
camera's gate of the settings crossing lost ``shadow_taken``. ``make lp-rtl-eqcheck``
failed (exit 2 from make). The derivative's RTL still proved equal to its netlist, but
both netlist proofs ended NOT-EQUIVALENT (exit 1), each naming its gate:

.. code-block:: text

   FAIL: settings_sync, base netlist to derivative netlist: NOT-EQUIVALENT (exit 1) the
   designs differ at camera_settings[546] in frame 12; suspect cell
   u_unit.u_clock_gate_camera_r.u_cell (sg13g2_slgcp_1); registers do not pair one to one
   FAIL: feature_store, base netlist to derivative netlist: NOT-EQUIVALENT (exit 1) the
   designs differ at record_drops[0] in frame 706; suspect cell
   u_unit.u_clock_gate_drops.u_cell (sg13g2_slgcp_1); registers do not pair one to one

While the check was being written, the same summary failed the target on refused jobs
(exit 4) and on proofs without an answer (exit 2). The wrapper script stopped with
``FAIL: port scan_en of the unit is missing`` when the port lists were swapped.

The released layouts were not rebuilt. The target reads only RTL and writes only under
``build/lp/rtl_equivalence``, so the flow's netlists and DEFs are untouched.
