Release 1.3 run
===============

Release 1.3 ships the four levels laid out again after the demapper fix:
stepping A, stepping B by its layout ECO on the new A, and A1 and B1 by the
metal-only change on the new A and B. The recorded run wrote their figures
(run record "Recorded sign-off run of release 1.3", runs/signoff_8.rst).
This record gives the release run, which judged the same layouts under the
release bars, with the project's own checks, and wrote and read the four
hand-off packages.

How it ran
----------

The clean clone of commit 66778cc that made the recorded run was brought to
commit 8ab5675, which adds the recorded figures (``runs/signoff.csv``) and
run table rows and changes no input of the layout. In it::

  make all THREADS=8
  make signoff THREADS=14 SIGNOFF_ARGS=--release
  make handoff THREADS=14
  make handoff-check THREADS=14

``make all`` rebuilt nothing, and every final DEF stayed byte for byte the
recorded run's. ``make signoff`` ran from 11:09 to 13:16 with exit 0.
CI (``.ci/run`` on a clean clone of commit 2c3366c, with an empty
environment) ran beside it at a lower priority and passed 13 steps of 13.

Verdicts
--------

::

  SIGNOFF PASS narok_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS narok_irc-b: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS narok_irc-a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS narok_irc-b1: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on every item (16, 17, 16 and 17). All 58 figures
of ``runs/signoff.csv`` were measured again and each equals the recorded
value, so the release run and the recorded run judged the same layouts:
setup at slow +0.584, +0.582, +0.200 and +0.180 ns, hold +0.079 ns, and
power 57.00, 57.14, 57.00 and 57.14 mW. The goals passed on every level, and
sign-off's ``frozen`` check passed on B, A1 and B1.

Own checks
----------

All passed on all four layouts, as in the recorded run: the floorplan and
scan check, the scan shift simulation through all nine chains, the
four-state simulation and the clock gate enable check on the RTL and the
final netlists, TopMetal2 and TM2.bR, the target check, the clock-tree slew
check at every corner and mode (0.204 ns at worst on A and A1 and 0.205 ns
on B and B1, at slow), the equivalence of B's, A1's and B1's final netlists
with their patched RTL, the spare comparison and the symmetric difference
(27 case pairs, no fault).

Hand-off
--------

``make handoff`` wrote 37 files for stepping A and 35 for each of B, A1 and
B1, and found the pin table, supply pins, outline and macros of B and of A1
equal to A's, and B1's equal to B's. A1's and B1's LEF list the same 464
pins as their base stepping's and are otherwise equal to it. The packages'
GDS files are those the release run judged (SHA-256 b3fdf714... for A,
352ef247... for B, c2b5f552... for A1 and 90703548... for B1).
``make handoff-check`` read each package at every corner as a new user and
passed all twelve sessions without a warning, from 13:16 to 13:20.

Not run: the kit's extra DRC rules on the released GDS (about four hours a
level, ``make drc-extra``).

