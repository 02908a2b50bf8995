The kit's extra DRC rules
=========================

Sign-off's ``drc`` check runs the kit's main deck in every whole run. The
kit's extra rules (the maximal deck, mostly front-end and latch-up rules)
are left out, because a release of over 10,000 cells leaves them out and
``[decks] extra_rules = false`` does the same for other runs. They had never
run on a final GDS of this block. ``make drc-extra`` now runs sign-off's
``drc`` check with the extra rules on copies of both steppings'
configurations, side by side, on the finished GDS files, and rebuilds
nothing. Sign-off splits the extra rules into six parts, each on one core.

Runs
----

The first run was on the signed-off GDS of commit cf8d1cf, from 12:00 with
three cores a stepping, to see early whether a marker would need a change of
the flow. It was stopped after about two and a half hours, because the
layout had changed by then.

The second run was ``make drc-extra BUILD=... THREADS=3`` on the GDS of the
release layout (the clean clone of e2676ce, whose DEF files are identical to
the release run's), from 14:41. Both first runs were stopped by hand, on a
machine shared with the flow and sign-off runs.

The third run was ``make drc-extra BUILD=... THREADS=3`` at commit dee07af,
on the release run's own build folder (the clean clone of e4e26ba, whose GDS
files the release run signed off), from 18:07 to 22:49, beside equivalence
checks, the scratch probe below and one CI run. From dee07af the target
gives sign-off ``patience = 6`` in its copies of the configurations, so that
parts running for hours get a longer time-out. Each part ran on one core, as before.

=========================================  ========================  ==========================  ==========================
Part (rules)                               cf8d1cf, A and B          Release layout, A and B     Release GDS, A and B
                                           (first run)               (second run)                (third run)
=========================================  ========================  ==========================  ==========================
0 (front end, 194 rules)                   unfinished at 2 h 25 min  unfinished at 2 h 45 min    no marker, no marker
                                                                                                 (10,891 s, 10,886 s)
1 (LU.a)                                   no marker, no marker      no marker, no marker        no marker, no marker
2 (LU.d)                                   not reached, no marker    no marker, no marker        no marker, no marker
3 (LU.d1)                                  no marker, no marker      no marker, no marker        no marker, no marker
4 (LU.c, LU.c1)                            unfinished at 2 h 25 min  unfinished at 2 h 45 min    no marker, no marker
                                                                                                 (16,301 s, 15,872 s)
5 (metal and via extras, fill)             no marker, no marker      no marker, no marker        no marker, no marker
main deck, run again beside them           no marker on A            no marker, no marker        no marker, no marker
=========================================  ========================  ==========================  ==========================

The third run ended with sign-off's ``drc`` check passing on both steppings,
all rules of the main deck and of the extra rules included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 16898 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../drc_extra/narok_irc/drc
   figures: drc_violations=0
   SIGNOFF PARTIAL narok_irc (not signed off): 1 passed; not run: ...

   PASS  drc          3 of 3 items passed, 16456 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../drc_extra/narok_irc-b/drc
   figures: drc_violations=0
   SIGNOFF PARTIAL narok_irc-b (not signed off): 1 passed; not run: ...

``SIGNOFF PARTIAL`` is what ``--only`` gives; the verdicts of both steppings
are the release run's (runs/release_1_0.rst). Both runs noted the kit's
SRAMs as black boxes, not checked inside, and that density was not checked,
as in every run of this block.

Part 0 took 3 h 1 min on each stepping and part 4 4 h 32 min (A) and
4 h 25 min (B), each on one core. The third run's parts 1, 2, 3 and 5 took
1,398, 1,765, 1,956 and 1,072 s on stepping A, and about the same on B. Each part writes the kit's count of
markers ("Number of DRC errors for maximum rule set") to its log in
``drc_extra/NAME/drc/``, and its markers to the report beside it; every
report of the third run holds no item.

While part 4 ran, a scratch probe ran sign-off's parts 0 and 4 on clips of
stepping A's GDS to estimate their time: part 0 took 261 and 1,379 s on the
lower-left sixteenth and quarter of the die, and part 4 466 and 1,710 s.
Part 4 then ran on the four quarters with 30 um of overlap: 1,270 and
1,206 s on the left half, where most SRAMs stand, and 3,182 and 2,703 s on
the right half, the standard-cell half. The whole die took about twice the
quarters' sum. The probe judged nothing: part 0's markers on the clips all
lay on their cut edges, where cells are cut through, and part 4 found none
on any quarter. It is not kept, and the
result above is sign-off's own run.

What was not checked
--------------------

Every part of the kit's extra rules has run to its end on both steppings'
GDS of release 1.0's release layout and of release 1.1's, and on all four
levels of release 1.2 (below), with no marker, so ``signoff/pending`` stays
empty. Density was not checked in
these runs, as in the release runs (``[decks] density`` is not set), and the
kit's SRAMs are black boxes. A new layout needs ``make drc-extra`` again,
for about four hours.

Release 1.1
-----------

Both runs below are on release 1.1's GDS of both steppings, in the clean
clone of commit f2b6af0 brought to 3774310: the same files that the recorded
and release runs signed off and that the hand-off packages hold (equal
MD5 sums, 1fa9f289... for stepping A and 5d32f375... for stepping B).

The first run, ``make drc-extra THREADS=2``, started at 02:42 beside the
recorded and release runs. In that run sign-off ran the extra rules as one
process a stepping, the whole maximal deck on one core. The main deck's
parts that the check runs again (wells, front and back) finished by 03:22
with no marker on either stepping; the extra rules had not finished when the
machine's runs were stopped, after about three hours, and gave no result.

The second run, ``make drc-extra THREADS=6`` at commit 3774310, ran from
05:45 to 09:31 (226 minutes) with nothing else on the machine. With six
threads sign-off split the extra rules into the same six parts as on release
1.0's GDS and ran up to four of them at once a stepping, each on one core.
It ended with sign-off's ``drc`` check passing on both steppings, all rules
of the main deck and of the extra rules included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 13515 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../drc_extra/narok_irc/drc
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0
   SIGNOFF PARTIAL narok_irc (not signed off): 1 passed; not run: ...

   PASS  drc          3 of 3 items passed, 13575 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../drc_extra/narok_irc-b/drc
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0
   SIGNOFF PARTIAL narok_irc-b (not signed off): 1 passed; not run: ...

``SIGNOFF PARTIAL`` is what ``--only`` gives; the verdicts of both steppings
are the release run's (runs/release_1_1.rst). Each part's time, from its
command file to the end of its log, and the kit's count of markers in the
log ("Number of DRC errors for maximum rule set"):

=========================================  ======================  ======================
Part (rules)                               Stepping A              Stepping B
=========================================  ======================  ======================
0 (front end, 194 rules)                   0 markers, 9,298 s      0 markers, 9,231 s
1 (LU.a)                                   0 markers, 1,272 s      0 markers, 1,287 s
2 (LU.d)                                   0 markers, 1,476 s      0 markers, 1,465 s
3 (LU.d1)                                  0 markers, 1,460 s      0 markers, 1,457 s
4 (LU.c, LU.c1)                            0 markers, 12,964 s     0 markers, 13,039 s
5 (metal and via extras, fill)             0 markers, 878 s        0 markers, 879 s
main deck, run again beside them           no marker               no marker
=========================================  ======================  ======================

Every report of the second run (``drc_extra/NAME/drc/*.lyrdb``, the main
deck's three and the six parts') holds no item. Part 4 took 3 h 36 min, 56
minutes less than on release 1.0's GDS, whose die was 4% larger and whose
run shared the machine with other runs.

Release 1.2
-----------

Release 1.2 has four levels, and ``make drc-extra`` now covers all four
(``DRC_LEVELS`` picks some of them). Each level needs up to about 13 GB
while three of its parts run (the largest part's peak was 5.1 GB on release
1.1, and each level's sign-off process holds about 3.6 GB more).

A first run from 13:51, ``make drc-extra DRC_LEVELS=narok_irc:build/final
THREADS=6`` on a build of commit cc2fb6e whose final DEF files equal the
recorded ones, finished stepping A's main deck and parts 0, 1, 2, 3 and 5
with no marker; its latch-up part (4) was still running when the machine's
runs were stopped, and it gave no verdict.

The runs below are on the release run's own build folder (the clean clone
of cc2fb6e brought to 1b75fae), so they read the GDS files that the release
run signed off and the hand-off packages hold (SHA-256 74060fdb... for
stepping A, 982e6dd8... for B, a239c211... for A1 and 81d61021... for B1).
Stepping A's ran from 17:50 beside the release run, at low priority::

  make drc-extra DRC_LEVELS="narok_irc:build/final narok_irc-b:build/stepping_b/final" THREADS=3

Sign-off stopped stepping B's half of it at once with ``SIGNOFF ERROR: -D
out: [vars] has no such entry``: the target gave ``-D out`` to every level,
and only stepping A's configuration has that entry. The target now gives it
to stepping A alone (commit 87531d9), and B, A1 and B1 ran from that
commit's Makefile on the same build folder, each with three threads::

  make drc-extra BUILD=<release build> DRC_LEVELS=narok_irc-b:<release build>/stepping_b/final THREADS=3

B's first start used two threads, with which sign-off ran the extra rules
as one process; it was stopped after 50 minutes and started again at 19:10
with three, with which the rules run in their six parts. A1 started at
20:43 and B1 at 20:46, after the release run and the hand-off.

Stepping A ended with sign-off's ``drc`` check passing, all rules of the
main deck and of the extra rules included::

   PASS  drc          3 of 3 items passed, 13209 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../drc_extra/narok_irc/drc
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0
   SIGNOFF PARTIAL narok_irc (not signed off): 1 passed; not run: ...

Each part's time, from its command file to the end of its log, and the
kit's count of markers in the log ("Number of DRC errors for maximum rule
set"); every report (``drc_extra/NAME/drc/*.lyrdb``) of a finished part
holds no item:

=========================================  ======================  ======================  ======================  ======================
Part (rules)                               Stepping A              Stepping B              A1                      B1
=========================================  ======================  ======================  ======================  ======================
0 (front end, 194 rules)                   0 markers, 9,541 s      0 markers, 9,171 s      0 markers, 9,798 s      0 markers, 9,576 s
1 (LU.a)                                   0 markers, 1,331 s      0 markers, 1,312 s      0 markers, 1,308 s      0 markers, 1,312 s
2 (LU.d)                                   0 markers, 1,535 s      0 markers, 1,600 s      0 markers, 1,472 s      0 markers, 1,453 s
3 (LU.d1)                                  0 markers, 1,459 s      0 markers, 1,438 s      0 markers, 1,461 s      0 markers, 1,493 s
4 (LU.c, LU.c1)                            0 markers, 12,645 s     0 markers, 12,615 s     0 markers, 14,339 s     0 markers, 13,951 s
5 (metal and via extras, fill)             0 markers, 922 s        0 markers, 969 s        0 markers, 926 s        0 markers, 965 s
main deck, run again beside them           no marker               no marker               no marker               no marker
=========================================  ======================  ======================  ======================  ======================

Stepping B ended the same way, with ``PASS  drc  3 of 3 items passed,
13190 s`` and ``drc_violations=0``. Both runs noted the kit's SRAMs as black
boxes, not checked inside, and that density was not checked, as in every run
of this block. So the extra rules pass on both of release 1.2's base
steppings, whose base layers the metal-only change keeps.

A1 and B1 ended the same way, at 00:50 and 00:48, beside each other::

   PASS  drc          3 of 3 items passed, 14870 s      (A1)
   PASS  drc          3 of 3 items passed, 14484 s      (B1)
   figures: drc_violations=0

Every report of all four levels holds no item. Part 5 holds the extra
metal and via rules, for the layers that the change redraws. Part 4 took 22
to 28 minutes longer on A1 and B1 than on A and B. So the kit's extra rules pass on all four of
release 1.2's released GDS files.
