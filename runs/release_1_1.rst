Release 1.1 run
===============

Release 1.1 ships the bank-gated layout of commit f2b6af0 for both steppings,
whose figures the recorded run wrote (runs/signoff_6.rst). This record gives
the release run, which judged that layout with the release bars, wrote both
hand-off packages and read them as a new user would.

How it ran
----------

The clean clone of commit f2b6af0 that made the recorded run was brought to
commit 3774310, which adds only the recorded figures (``runs/signoff.csv``)
and changes no input of the layout, and in it::

  make signoff THREADS=10 SIGNOFF_ARGS=--release
  make handoff THREADS=10
  make handoff-check THREADS=10

Make rebuilt nothing and went straight to the sign-off runs, from 03:49 to
05:08 (78 minutes, stepping A's sign-off run 27 minutes and stepping B's 29,
beside a CI run of a later commit and the extra DRC rules). ``make handoff``
and ``make handoff-check`` took three minutes more. All three exited 0.

Verdicts
--------

::

  SIGNOFF PASS narok_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS narok_irc-b: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on all 16 items of each stepping: every recorded
figure was measured again and each equals its record, so the release run and
the recorded run measured the same layout. The goals passed as recorded:
power 52.34 and 52.49 mW (at most 60), 62,678 synthesized cells for stepping
A (at most 68,000), die area 4,055,584 um2 (at most 4,226,000), 2,476
accumulate cycles and stepping B's 269 ECO cells (at most 300). The figures
are those of the recorded run's table (runs/signoff_6.rst): setup +0.476
and +0.472 ns on the solver loop, recovery +3.878 and +3.864 ns, hold
+0.056 and +0.057 ns at fast, all at 7.142 ns and 5% OCV.

Own checks
----------

All passed on both layouts: the floorplan and scan check (core chains of
1,334 or 1,335 flops in A and 1,336 or 1,337 in B), the scan shift
simulation through all nine chains (4,069 cycles for A, 4,075 for B), the
four-state simulation and the clock gate enable check (200 gates) on the RTL
and on both final netlists, the TopMetal2 and TM2.bR check, the target
check, and the clock-tree slew check in both modes at every corner against
the clock-path limit of 0.25 ns (0.225 ns at worst in A, 0.229 ns in B, at
slow). The equivalence check proved stepping B's final netlist equal to the
patched RTL (exit 0).

Hand-off
--------

``make handoff`` wrote 37 files for stepping A and 35 for stepping B, and
found stepping B's pin order, supply pins, outline and macros equal to
stepping A's. ``make handoff-check`` read each package at every corner as a
new user and passed all six sessions without a warning. The tightest port
paths were ``llr_ready`` in setup (+1.047 ns at slow in A, +1.052 ns in B,
against +0.881 ns in release 1.0) and ``fab_in_data`` in hold (+0.103 ns at
fast in both, against +0.110 ns)::

  HANDOFF CHECK PASS narok_irc slow_1p08V_125C
  HANDOFF CHECK PASS narok_irc typ_1p20V_25C
  HANDOFF CHECK PASS narok_irc fast_1p32V_m40C
  HANDOFF CHECK PASS narok_irc-b slow_1p08V_125C
  HANDOFF CHECK PASS narok_irc-b typ_1p20V_25C
  HANDOFF CHECK PASS narok_irc-b fast_1p32V_m40C

The package's pin table, macro, supply-pin and outline tables and the plain
SDC files of stepping A are byte for byte those from which the integration
notes took their figures.

What was not run
----------------

The kit's extra DRC rules are not part of a release run of this size. They
were started on the same GDS by ``make drc-extra`` and, in a second run after
this one, passed on both steppings with no marker (runs/drc_extra.rst).
Capture mode (``test_mode`` high, ``scan_en`` low) has no SDC and was not
timed, and the new-user check reads the func mode only.
