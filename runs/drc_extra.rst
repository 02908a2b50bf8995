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
the release run's), from 14:41.

=========================================  ========================  ==========================
Part (rules)                               cf8d1cf, A and B          Release layout, A and B
=========================================  ========================  ==========================
1 (LU.a)                                   no marker, no marker      no marker, no marker
2 (LU.d)                                   not reached, no marker    no marker, no marker
3 (LU.d1)                                  no marker, no marker      no marker, no marker
5 (metal and via extras, fill)             no marker, no marker      no marker, no marker
0 (front end, 181 rules)                   unfinished at 2 h 25 min  unfinished at 2 h 45 min
4 (LU.c, LU.c1)                            unfinished at 2 h 25 min  unfinished at 2 h 45 min
main deck, run again beside them           no marker on A            no marker, no marker
=========================================  ========================  ==========================

Every part that finished found no marker on either stepping, so no change
of the flow or of the layout was needed for them. The front-end part (0)
and the latch-up part LU.c and LU.c1 (4) each ran on one core for 2 h 45 min
on the release layout, and about 2 h 25 min on the earlier one, without
finishing. The main deck that ``make drc-extra`` runs again beside them
found no marker either, as in the release run.

What was not checked
--------------------

Parts 0 and 4 of the extra rules have not finished on any GDS of this
block, so the front-end extras (well, Activ, gate and thick-oxide rules
beyond the main deck) and the latch-up rules LU.c and LU.c1 are unchecked.
They need a run of some four hours or more on an otherwise idle machine.
The table's earlier runs were on a machine shared with the flow and
sign-off runs, which slowed each part.
