Release 1.0 run
===============

Release 1.0 ships the layout of the clock-path limit (runs/clock_path_limit.rst)
for both steppings. This record gives the release run, which judged that
layout with the release bars, wrote both hand-off packages and read them as
a new user would.

How it ran
----------

A clean clone of commit e4e26ba built both steppings with ``make all
THREADS=10``. Its final DEF files are byte for byte those of the clean clone
of e2676ce that made the recorded run (runs/signoff_5.rst), because the
layout's inputs did not change between the two commits and the thread count
was the same. The clone was then brought to commit 755dcfa, which adds only
the recorded figures (``runs/signoff.csv``), and in it::

  make signoff THREADS=10 SIGNOFF_ARGS=--release
  make handoff THREADS=10
  make handoff-check THREADS=10

Make rebuilt nothing, since no input of the layout had changed, and went
straight to the sign-off runs. ``--release`` applies the release bars: no
item may be open, the extra DRC rules are left out for a design of over
10,000 cells, and every figure must lie within 2% of the record.

Verdicts
--------

::

  SIGNOFF PASS narok_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS narok_irc-b: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on every recorded figure, each equal to the recorded
value, so the release run and the recorded run measured the same layout.

The sign-off runs took about 60 and 45 minutes at 10 threads, and the whole call
of ``make signoff`` 120 minutes.

=======================================  ==================================  ==================================
Figure                                   Stepping A                          Stepping B
=======================================  ==================================  ==================================
setup, func, slow                        +0.418 ns (solver loop,             +0.267 ns (load stage with the
                                         ``middle_im_q[16]``)                diagonal adder, ``shifted_re[24]``)
recovery, func, slow                     +0.386 ns                           +0.382 ns
hold, func, fast                         +0.053 ns                           +0.053 ns
shift, slow                              recovery +3.214 ns, hold +0.301 ns  recovery +3.210 ns, hold +0.306 ns
die area (goal at most 4,226,000 um2)    4,225,137 um2                       4,225,137 um2
ECO instances (goal at most 300)                                             276 added, none moved
clock-pin slew, typical                  58.9 ps                             59.0 ps
static IR drop, VDD and VSS              0.106%, 0.133%                      0.106%, 0.133%
power, typical, workload run             83.2 mW                             83.4 mW
=======================================  ==================================  ==================================

Own checks
----------

All passed on both layouts: the floorplan and scan check (stepping B's core
chains 1,325 or 1,326 flops), the scan shift simulation through all nine
chains (4,036 cycles for A, 4,042 for B), the four-state simulations (RTL
and final netlist for A, final netlist for B), the TopMetal2 and TM2.bR check
(no shape, no violation), the target check, and the clock-tree slew check in
both modes at every corner against the clock-path limit of 0.25 ns::

  info  clock slew func slow: largest slew 0.222 ns at clkbuf_6_7_0__000666_/A
  info  clock slew func typ: largest slew 0.172 ns at clkbuf_6_7_0__000666_/A
  info  clock slew func fast: largest slew 0.137 ns at clkbuf_6_7_0__000666_/A
  clock slew check: 0 of 6 runs failed

The shift mode reads the same slews. The equivalence check proved stepping
B's final netlist equal to the patched RTL (exit 0).

Hand-off
--------

``make handoff`` wrote 35 files for stepping A and 34 for stepping B (no
four-state run on B's RTL), in three minutes, and found stepping B's pin
order, supply pins, outline and macros equal to stepping A's.
``make handoff-check`` read each package at every corner as a new user and
passed all six sessions without a warning. The tightest port paths were
``llr_ready`` in setup (+0.881 ns at slow in A, +0.879 ns in B) and
``fab_in_data`` in hold (+0.110 ns at fast in both).

What was not run
----------------

The kit's extra DRC rules are not part of a release run of this size. They
ran on the same layout by ``make drc-extra`` (runs/drc_extra.rst). Capture
mode (``test_mode`` high, ``scan_en`` low) has no SDC and was not timed, and
the new-user check reads the func mode only.
