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

Every part of the kit's extra rules has now run to its end on both
steppings' GDS of the release layout, with no marker, so ``signoff/pending``
stays empty. Density was not checked in this run, as in the release run
(``[decks] density`` is not set), and the kit's SRAMs are black boxes. The
extra rules have not run on any later layout; a new layout needs
``make drc-extra`` again, for about four and a half hours.

Release 1.1
-----------

``make drc-extra THREADS=2`` started on release 1.1's GDS of both steppings
(the clean clone of commit f2b6af0, the same files that the recorded and
release runs signed off) at 02:42, beside those runs. The main deck's parts
that the check runs again finished by 03:22 with no marker on either
stepping (wells, front and back, as in the whole runs). The extra rules, one
process a stepping, had run for about two and a half hours when this record
was written, with no result yet. They are stopped with the machine's other
runs when the work on this release ends, so the extra rules are unchecked on
release 1.1's layout and must run again, for about 4 h 30 min with three
threads a stepping as on release 1.0's GDS.
