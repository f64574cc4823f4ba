=============================================
D1: the kit's extra DRC rules on both layouts
=============================================

The release run leaves the kit's extra DRC rules out, as the sign-off command does for a
release of over 10,000 cells. D1 ran the drc check alone with them on each revision's
final GDS, from copies of the two sign-off configurations that differ only in
``extra_rules = true`` under ``[decks]``. ``make drc-extra`` writes those copies and runs
the check. D1 ran the same commands by hand, both revisions side by side with three
cores each, on the GDS files of release run R1 (final DEFs md5 014fdc98... for the base
and c92e8d64... for the ECO revision, the layouts of S7 and E3):

.. code-block:: text

   sed 's/^extra_rules = false$/extra_rules = true/' signoff/sumbawa_rect.toml > build/drc_extra/sumbawa_rect.toml
   signoff run build/drc_extra/sumbawa_rect.toml --only drc -j 3 --out .../drc_extra_sumbawa_rect
   (the same for sumbawa_rect_eco)

Both runs started at 19:45. The check splits the deck into the main rules (front end,
back end, wells) and six parts of extra rules. Five of the eight parts of each run ended,
and none of them found a marker:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules reported
     - Base (s)
     - ECO revision (s)
     - Markers
   * - main rules, front end
     - all of the part
     - 1,149
     - 1,116
     - 0 on both
   * - main rules, back end
     - all of the part
     - 982
     - 965
     - 0 on both
   * - main rules, wells
     - all of the part
     - 1,376
     - 1,370
     - 0 on both
   * - extra part 1
     - 1 (LU.a)
     - 2,206
     - 2,219
     - 0 on both
   * - extra part 2
     - 1
     - 2,509
     - 2,497
     - 0 on both
   * - extra part 3
     - 1
     - 2,054
     - 2,124
     - 0 on both
   * - extra part 5
     - 88 (first given as 93, see below)
     - 1,129
     - 1,138
     - 0 on both
   * - extra part 0
     - 179 rules in the deck
     - killed, out of memory, after 4 h 21 min
     - not finished after 5 h 30 min
     - not known
   * - extra part 4
     - 2 rules in the deck (LU.c, LU.c1, latch-up tie distance)
     - not finished after 5 h 30 min
     - not finished after 5 h 30 min
     - not known

So the extra rules of parts 1, 2, 3 and 5 and the main rules are clean on both
revisions, and 181 extra rules (parts 0 and 4) gave no result. The count of 93 rules for
part 5, and so the 96 rules and the 277 in all that this record gave, is not borne out
by the decks that the check wrote in D2 on the same kit: part 5 holds 88 rules and the
deck 272, so parts 1, 2, 3 and 5 hold 91 (``d2_extra_rules.rst``). Part 0 of the base
was killed by the kernel when the machine ran out of memory: it ran beside a release run
and CI, and its OOM score had been raised so that the release run would not be the one
killed. The others were still running when the runs were stopped, each on one core with
3 to 5 GB.
The check gave no verdict on either revision, so D1 is not a pass.

Not done
--------

- Parts 0 and 4 have no result on either revision. A run of them needs the machine's
  memory to itself for more than five hours.
- No marker was found, so nothing was fixed in the base's scripts and the layouts are
  unchanged.
