======================================================
H4: hand-off views of the derivative's B stepping (B1)
======================================================

H4 built the B stepping's hand-off views on B1's layout with the rules that H3 made
ready (``make handoff-lp_eco``, 25 December, in the build folder that holds B1's layout,
at a9b3a5a, and its notes again at 7c9fd9f) and checked them against B1's sign-off run with ``--record``
(``make handoff-check-lp_eco HANDOFF_SIGNOFF_lp_eco=build/signoff/lp_eco/record`` and
``make handoff-arcs-lp_eco``). The views read the ECO revision's patched constraints, so
their SDC files carry 60 ps of hold uncertainty and the 1.0 ns transition limit.

Two rules were added for it. The hand-off rules now make the B stepping's final files
with ``make lp-eco`` where they are missing, as they make the derivative's with
``make lp-final``, so ``make handoff`` no longer stops on them. The B stepping's notes end
with a paragraph of its own (``flow/handoff_notes_lp_eco.rst``), since its arcs are read
on its own views.

Check against sign-off
----------------------

Every slack of the hand-off SDC files, read in fresh sessions with the hand-off netlist
and SPEF, lies within 0.5 ps of B1's sign-off run, and the SPEF files equal sign-off's
parasitics apart from the date:

.. code-block:: text

   mode   corner           check          start    end       hand-off  sign-off    diff
   func   slow_1p08V_125C  worst max                           0.8608    0.8608 +0.0000
   func   fast_1p32V_m40C  worst min                           0.0297    0.0297 +0.0000
   shift  slow_1p08V_125C  removal        port     register    0.1531    0.1526 +0.0005
   shift  fast_1p32V_m40C  worst min                           0.0297    0.0297 +0.0000
   PASS: 6 sessions, no warning, every slack within 0.003 ns of sign-off, parasitics equal to sign-off's

Liberty arcs against flat timing
--------------------------------

At the slow and fast corners every compared arc lies within 3.1 ps of OpenROAD's flat
timing of the same netlist, SPEF and view SDC, apart from the known ``feat_valid`` hold
arc, which asks 31 ps (slow) and 14 ps (fast) more, as on the derivative (32 and 14 ps in
H3):

.. code-block:: text

   port               arc                              liberty      flat     diff  judged
   feat_valid         hold                              1.2010    1.1696  -0.0314  known
   apb_sel            setup                             6.0608    6.0577  -0.0031  checked
   clk                latency max, most sink            2.1314    2.1309  -0.0005  checked
   pclk               latency max, most sink            1.2963    1.2962  -0.0001  checked

The clock latencies are the derivative's to within a picosecond, since the clock tree is
frozen.

Not run
-------

* The typical corner's arcs were not compared (the rule compares slow and fast).
* The views were checked against B1's record run, not yet against a release run.
