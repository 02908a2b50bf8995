Release 1.2 run
===============

Release 1.2 ships four levels: stepping A with the spare cells in its base
layers, stepping B redone on it, and A1 and B1, the metal-only change of the
LLR range on A's and on B's routed databases. The recorded run wrote their
figures (run record "Recorded sign-off run of release 1.2", runs/signoff_7.rst).
This record gives the release run, which judged the same layouts under the
release bars, with the project's own checks, and wrote and read the four
hand-off packages.

How it ran
----------

The clean clone of commit cc2fb6e that made the recorded run was brought to
commit 1b75fae, which adds the recorded figures (``runs/signoff.csv``), the
two mended own checks (the floorplan check that counts spares in use, and the
routing stage of the metal-only change that sets dont_touch on the spares
again before it writes its database), records and the hand-off's LEF
comparison. In it::

  make all THREADS=8
  make signoff THREADS=9 SIGNOFF_ARGS=--release
  make handoff THREADS=9
  make handoff-check THREADS=9

``make all`` took three minutes (17:46 to 17:49): it reran only A1's and B1's
routing stage of the metal-only change, whose script had changed, and what
follows it. The final DEF of all four levels is byte for byte the DEF of the
recorded run. Stepping A's and B's GDS are the recorded run's files; A1's and
B1's were written again and differ from the recorded ones only in the date
stamps of their cell records (1,304 bytes in 117,778,330, all in the
structure headers).

``make signoff`` ran from 17:49 to 20:37 (2 h 48 min) with exit 0, beside
the kit's extra DRC rules on stepping A's and B's GDS (runs/drc_extra.rst).
Each level's sign-off run took about half an hour (stepping A's 29 minutes)
and its own checks about ten minutes.
``make handoff`` and ``make handoff-check`` took six minutes more; both
exited 0.

Verdicts
--------

::

  SIGNOFF PASS narok_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS narok_irc-b: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS narok_irc-a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS narok_irc-b1: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on every item (16, 17, 16 and 17): every recorded
figure was measured again and lies within its bound of the record, so the
release run and the recorded run judged the same layouts. Every figure
that sign-off prints equals the recorded run's:

=============================  ===========  ===========  ===========  ===========
Figure                         A            B            A1           B1
=============================  ===========  ===========  ===========  ===========
setup slack (ns)               +0.388       +0.386       +0.166       +0.166
hold slack (ns)                +0.041       +0.041       +0.041       +0.041
power, typical (mW)            56.255       56.397       56.257       56.399
synthesized cells              62,678       63,065       62,789       62,758
cell area (um2)                1,408,600    1,411,900    1,408,600    1,411,900
wire length (um)               4,742,300    4,792,400    4,743,900    4,794,000
stepping B's ECO cells                      268
=============================  ===========  ===========  ===========  ===========

The goals passed on every level: power at most 60 mW, stepping A's 62,678
synthesized cells at most 68,000, the die of 4,055,584 um2 at most
4,056,000, 2,476 accumulate cycles, stepping B's 268 ECO cells at most 300,
and A1's and B1's 72 rerouted nets at most 72. Sign-off's ``frozen`` check
passed on B, A1 and B1 (7 items each): A1 and B1 keep their base stepping's
cells, places, base layers, pins, pin order, outline, clock tree, TopMetal1
and TopVia1.

Own checks
----------

All passed on all four layouts, in one whole run, for the first time with
the two mended checks:

- The floorplan and scan check: 96 spare groups of the plan's cells, 0 in
  use on A and B and 21 on A1 and B1, every unused one tied within its
  fanout; the three clusters within their distance of their registers (the
  farthest 23, 61 and 46 um); core chains of 1,346 or 1,347 flops on A and
  A1 and 1,348 or 1,349 on B and B1.
- The scan shift simulation through all nine chains (4,105 cycles for A and
  A1, 4,111 for B and B1), the four-state simulation and the clock gate
  enable check (200 gates) on the RTL and the final netlists, the TopMetal2
  and TM2.bR check, the target check, and the clock-tree slew check in both
  modes at every corner (0.239 ns at worst in A and A1 and 0.235 ns in B and
  B1, at slow, against the clock-path limit of 0.25 ns).
- The spare comparison: 1,824 spares as inserted, with 336 tie cells within
  their fanout, in every stage's database of stepping A and in the final
  databases of B, A1 and B1.
- The equivalence check proved B's, A1's and B1's final netlists equal to
  their patched RTL (exit 0 each).
- The symmetric-difference check: 26 case pairs and no fault; A and A1, and
  B and B1, differ in 156 LLR bytes in QPSK and 4,180 in 16QAM subframes,
  all of them bytes of 0x80, and 21 responses and 3 status words keep their
  0x80 bytes.

Hand-off
--------

``make handoff`` wrote 38 files for stepping A and 35 for each of B, A1 and
B1, and found the pin table, supply pins, outline and macros of B and of A1
equal to A's, and B1's equal to B's. A1's and B1's LEF list the same 464
pins as their base stepping's and are otherwise equal to it. The package's
GDS files are those the release run judged (SHA-256 74060fdb... for A,
982e6dd8... for B, a239c211... for A1 and 81d61021... for B1).

``make handoff-check`` read each package at every corner as a new user and
passed all twelve sessions without a warning::

  HANDOFF CHECK PASS narok_irc slow_1p08V_125C        (and typ, fast)
  HANDOFF CHECK PASS narok_irc-b slow_1p08V_125C      (and typ, fast)
  HANDOFF CHECK PASS narok_irc-a1 slow_1p08V_125C     (and typ, fast)
  HANDOFF CHECK PASS narok_irc-b1 slow_1p08V_125C     (and typ, fast)

The tightest port paths:

=========================================  =========  =========  =========  =========
Port path                                  A          B          A1         B1
=========================================  =========  =========  =========  =========
``llr_ready`` setup at slow (ns)           +0.914     +0.914     +0.197     +0.196
``sample_input`` setup at slow (ns)        +1.019     +1.017     +1.019     +1.017
``fabric_input`` hold at fast (ns)         +0.110     +0.110     +0.110     +0.110
=========================================  =========  =========  =========  =========

Release 1.1 had +1.047 ns on ``llr_ready`` and +0.103 ns of hold on the
fabric inputs. In A1 and B1, ``llr_ready`` selects the output register's
next word, and the change's three gate levels now stand between that
selection and the register's D pins, so the port keeps 0.72 ns less
margin; it stays within its budget at every corner.

What was not run
----------------

The kit's extra DRC rules are not part of a release run of this size. They
were started on the same GDS files by ``make drc-extra``; their state is in
runs/drc_extra.rst. Capture mode (``test_mode`` high, ``scan_en`` low) has
no SDC and was not timed, and the new-user check reads the func mode only.
