=================================================
L6: the derivative's RTL as patches of the base's
=================================================

Up to L5 the derivative's eight changed modules (``apb_regs``, ``bank_fetch``,
``coord_gen``, ``ekf``, ``feature_store``, ``line_buffer``, ``settings_sync`` and
``sumbawa_rect``) were whole copies of the base's files under ``rtl/lp``. The filter's
copy held 861 lines for 23 changed ones, so a fix to the base had to be made twice, and
nothing showed whether it had been. L6 replaces each copy by a unified diff against the
base's file, ``rtl/lp/NAME.patch``, whose first line says what the change is for. make
applies each patch with ``patch --fuzz=0`` to the base's file and writes the result to
``build/lp/rtl/NAME.sv``, which ``design_lp.json`` now lists in place of the copy. The
build folder is never committed, so the generated files are not either.

Without fuzz a hunk must find its three lines of context unchanged on each side. A base
edit within those lines, or to a line that the derivative changes, stops the build of
the derivative until its patch is mended, and an edit anywhere else in the file is
carried into the derivative, with the hunks below it moved. We kept the patches rather
than parameters in the base's files because a parameter or generate branch renames
registers of the base (the design review's item LP-4).

Every target that reads the derivative's RTL gets the copies made first: synthesis,
and with ``FLOW_VARIANT=lp`` the equivalence proofs, the four-state check and the
function and early sign-off runs, and ``make power-by-unit POWER_LAYOUT=lp``. A sign-off
run of the derivative started by hand needs ``make lp-rtl`` before it. To change a
derivative module, its copy is edited and ``make lp-patches`` writes the patch again.
make records the md5 of each copy that it writes, and stops on a copy edited and not
written back, so that no make target builds a hand edit that is in no patch.

Byte equality
-------------

The base was left as it was. ``design.json``, ``rtl/*.sv``, the constraints and the flow
settings are unchanged, and ``make -n`` printed the same commands at 38d507c and at
c961899 for ``synth``, ``final``, the equivalence proofs, ``checks``, ``eco``,
``handoff``, ``signoff-function``, ``unit-sizes``, ``mutant-proofs`` and
``power-by-unit``, once the clone's path was masked. The base's and the ECO's layouts were therefore not rebuilt.

For the derivative we compared each step with the files of 38d507c, on 25 December, in
one clone:

.. list-table::
   :header-rows: 1

   * - What
     - From the copies (38d507c)
     - From the patches (c961899)
   * - ``apb_regs``
     - 3ff36456...
     - 3ff36456...
   * - ``bank_fetch``
     - 97be86a7...
     - 97be86a7...
   * - ``coord_gen``
     - 1e9c42f9...
     - 1e9c42f9...
   * - ``ekf``
     - 82424087...
     - 82424087...
   * - ``feature_store``
     - 9ed3c396...
     - 9ed3c396...
   * - ``line_buffer``
     - 3aaaa41a...
     - 3aaaa41a...
   * - ``settings_sync``
     - 5ea7e8ad...
     - 5ea7e8ad...
   * - ``sumbawa_rect``
     - fb10fc05...
     - fb10fc05...
   * - synthesized netlist
     - dc8db1fc...
     - dc8db1fc...
   * - final DEF
     - 116817a4... (L5)
     - 116817a400e330d043ae51b045049f3f

The first eight rows are md5 sums of the RTL files. The synthesis script writes the
netlist without attributes, and neither the netlist nor the stage netlists that the
equivalence proof reads hold a source file name, so the new paths of the eight files
could not reach the layout. The stage netlists were equal file for file as well, and
only the run time in the synthesis report differed. ``make lp-final`` then built the
derivative from an empty ``build/lp`` at the flow's four threads (374 s for the layout
stages) to a final DEF equal to L5's (GDS md5 1a10f679...).

The check seen to fail
----------------------

With the copies in place, we edited the base's ``rtl/ekf.sv`` at line 135 and wrote the
reset of ``ekf_aborts`` as ``'0``. That line is one that the derivative moves into its
gated statistics block. ``make lp-synth`` stopped before synthesis and left no copy of
``ekf.sv``:

.. code-block:: text

   make FLOW_VARIANT=lp synth
   patching file .../build/lp/rtl/ekf.sv.new (read from .../rtl/ekf.sv)
   Hunk #2 FAILED at 134.
   1 out of 3 hunks FAILED
   FAIL: rtl/lp/ekf.patch does not apply to rtl/ekf.sv
   make[1]: *** [flow/flow.mk:63: .../build/lp/rtl/ekf.sv] Error 1
   make: *** [Makefile:42: lp-synth] Error 2

A second edit of the base, a comment after line 84 of ``rtl/ekf.sv`` made two lines,
was carried over. ``make lp-rtl`` printed ``Hunk #2 succeeded at 135 (offset 1 line)``
and the same for hunk 3, and the new copy differed from the former derivative file in
that comment alone. A comment added by hand to the copy itself stopped ``make lp-synth``
with ``FAIL: .../build/lp/rtl/ekf.sv differs from what its patch gave; make lp-patches
writes the patch from it``, and ``make lp-patches`` then wrote ``rtl/lp/ekf.patch`` with
that one line more. With the copy edited again and a full stop added to line 84 of the
base, ``make lp-patches`` wrote nothing and stopped with ``FAIL: rtl/ekf.sv changed
since .../build/lp/rtl/ekf.sv was written; carry the edit over by hand``. A ninth patch, which ``design_lp.json`` does not list, stopped
``make -n FLOW_VARIANT=lp synth`` with ``design_lp.json and the patches in rtl/lp name
different modules``. Every edit was taken back before the clean build above.

Sign-off on the generated files
-------------------------------

``signoff run signoff/sumbawa_rect_lp.toml --only lock,design`` passed design (14 of 14,
``0 named files do not exist``), and its report lists the eight files under
``build/lp/rtl`` with sha256 sums equal to those of the former copies. The lock check
gave N/A, as the clone that ran it had no locked files to compare with. L6 changes no
file under ``signoff``, ``tb`` or ``tests``. ``--only bench`` passed 16 of 16, with
57.6 Mpixel/s and 22 cycles for the Kalman update, as in L5.

The project's checks
--------------------

``make lp-checks`` on the rebuilt layout passed every check, with L5's figures. Its
equivalence proof and four-state simulation read the eight files from ``build/lp/rtl``.

* clock gate check on the synthesized and the final netlist: 16 of 16 gates take SCE
  from ``scan_en``, and every GATE net is driven;
* the flow's two equivalence proofs: EQUIVALENT;
* scan shift simulation: eight chains, 12,593 flops, each shifts its pattern unchanged;
* four-state simulation: control outputs known in 729 ``clk`` and 316 ``pclk`` samples;
* clock check: ``clk`` skew 128 ps, ``pclk`` 51 ps, at most 8 loads a driver, hold
  buffers 0.79% (1,053 cells).

Not run
-------

* The whole sign-off run of the derivative, and its coverage, mutants and gate-level
  checks, which read the same files as the runs above.
* The base's and the ECO's flows, whose inputs are unchanged.
* The derivative's power split (``make power-by-unit POWER_LAYOUT=lp``), which reads a
  whole sign-off run.
