=====================================================
D2: the kit's extra DRC rules again, with more memory
=====================================================

D2 ran the drc check with the kit's extra rules on each revision's GDS of release run R3
(e039c20; final DEFs equal to S7 and E3), as D1 did on R1's, from the copies of the two
sign-off configurations that differ only in ``extra_rules = true`` under ``[decks]``:

.. code-block:: text

   sed 's/^extra_rules = false$/extra_rules = true/' signoff/NAME.toml > build/drc_extra/NAME.toml
   signoff run build/drc_extra/NAME.toml --only drc -j 3 --out build/signoff/drc_extra_NAME

These are the commands of ``make drc-extra``, run by hand from R3's clone so that they
could start as soon as each GDS was written. Each run was held in a memory group of its
own (18 GB, raised to 24 GB, for the base; 22 GB for the ECO revision) and given the
highest OOM score, so that a shortage would end a DRC process and not the release run.
No process was killed for memory in D2's own runs. The base's run started at 02:32, the
ECO revision's at 04:24, once R3's ECO sign-off run had ended. The check runs three
KLayout processes at a time, each on one core.

Parts that ended
----------------

.. list-table::
   :header-rows: 1

   * - Part
     - Base: KLayout time
     - Base: rule categories, markers
     - ECO revision: KLayout time
     - ECO revision: rule categories, markers
   * - extra part 1 (LU.a)
     - 02:48 to 03:33, 2,712 s
     - 1, 0
     - 04:43 to 05:24, 2,456 s
     - 1, 0
   * - extra part 2
     - 03:33 to 04:13, 2,403 s
     - 1, 0
     - 05:24 to 06:11, 2,826 s
     - 1, 0
   * - extra part 3
     - 04:13 to 04:58, 2,706 s
     - 1, 0
     - 06:11 to 06:57, 2,749 s
     - 1, 0
   * - extra part 5 (metal, via and slit rules)
     - 04:58 to 05:21, 1,359 s
     - 88, 0
     - 06:57 to 07:21, 1,480 s
     - 88, 0
   * - main rules, wells
     - 05:21 to 05:44, 1,355 s
     - 9, 0
     - from 07:21, not ended when D2 was recorded
     - not known (0 markers in R3)
   * - main rules, front end
     - 05:44 to 06:09, 1,487 s
     - 41, 0
     - not started
     - not known (0 markers in R3)
   * - main rules, back end
     - 06:09 to 06:27, 1,071 s
     - 540, 0
     - not started
     - not known (0 markers in R3)

The rule categories are those in each part's KLayout report, and the markers its items.
The check reads those reports only when every part has ended, so no part above has a
verdict of the sign-off command yet; they are read here from the reports that it left in
``drc/*.lyrdb``.

Parts that did not end
----------------------

Extra part 0 (179 rules) and extra part 4 (LU.c and LU.c1) ran from 02:48 on the base
and from 04:43 on the ECO revision, and had not ended at 07:45, when D2 was recorded,
after 4 h 57 min on the base and 3 h 2 min on the ECO revision. They were then stopped.
With ``patience = 3`` the check allows each part of a large die 9 hours (180 minutes in
the sign-off command's source, times the patience). D1 saw the same two parts run for
over 5 h 30 min without an end.

To see where the time goes, copies of the two parts that the check had written
(``drc/extra0.drc``, ``drc/extra4.drc``) were run on the base's checked GDS in the same
way (flat, one core, the same switches) with KLayout's ``verbose(true)`` ahead of them,
from 05:07 until they were stopped at 05:53 (run ``prog``):

- Part 0 spent 21 minutes deriving its layers and then checked 16 rules (NW.a to NBLB.d)
  in 2 minutes. Its 17th rule, Act.c (GatPoly enclosed by Activ, projection metric,
  0.23 um), had not ended after 23 minutes. The check runs flat over every transistor
  of the die, and 162 rules follow it.
- Part 4 had not reached its first rule after 46 minutes. One interaction step of the
  latch-up tie layers (deck line 859) had run for 31 minutes.

Every other part took 18 to 47 minutes. From these figures part 0 needs hours more,
which is an estimate, not a measurement of its end: a run of it to its end did not fit
into one working session on this machine.

Deep mode, tried as a faster way
--------------------------------

The kit's deck also runs in deep (hierarchical) mode with threads, which the sign-off
check does not use for it. It was tried on the base's checked GDS with KLayout's
``verbose(true)``, four threads and the kit's own switches (run ``deep``):

- A first try with every rule, from 03:16, was killed by the kernel at 03:58 with 6 GB,
  when the machine ran short of memory during R3's ECO sign-off run. Its OOM score had
  been raised for that reason. It was still deriving layers.
- A second try with ``latchUpRules=false`` (so without any LU rule) ran from 05:53 under a
  12 GB limit. One derived layer that no remaining rule needs, ``size_Cont`` (each
  contact grown 6 um inside its active in 29 steps of 0.21 um), took about 65 minutes on
  its own. At 07:35, after 1 h 42 min, it had not reached its first rule. It was stopped
  when D2 was recorded.

So deep mode was not faster here, and gives no result either.

Result
------

- Main rules (590) and extra parts 1, 2, 3 and 5 (91 rules): no marker on the base.
- Extra parts 1, 2, 3 and 5 (91 rules): no marker on the ECO revision, whose main rules
  were clean in R3.
- Extra part 0 (179 rules) and part 4 (LU.c, LU.c1): no result on either revision after
  4 h 57 min (base) and 3 h 2 min (ECO). D2, like D1, is no pass, and the item stays open
  in ``signoff/pending``. No marker was found, so the layouts are unchanged.
- The runs were left going when D2 was recorded; what they gave after that is not part
  of this record.

Not done: a run of parts 0 and 4 to their end, which needs a machine's memory and more
than one working session of time, or the rules on the assembled chip.
