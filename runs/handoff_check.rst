Hand-off packages and the new-user timing check
===============================================

``make handoff`` and ``make handoff-check`` ran on the finished build of
commit cf8d1cf, the whole sign-off run of runs/signoff_4.rst. ``BUILD``
pointed at a folder of links to that build's ``final``, ``orfs``,
``signoff``, ``checks``, ``stepping_b`` and ``synth`` folders, and ``SDC``
at the constraints file of cf8d1cf, because the hand-off refuses a
constraints file other than the one that the sign-off run read. The hand-off
took 3 min 19 s at 4 threads for both steppings and rebuilt nothing. The check
took 15 s for both steppings at three corners::

  make handoff BUILD=LINKS SDC=CONSTRAINTS_OF_CF8D1CF THREADS=4
  make handoff-check BUILD=LINKS THREADS=4

What the check does
-------------------

For each stepping and corner, ``scripts/handoff/check.tcl`` starts a fresh
OpenROAD session and reads only the kit's technology and cell LEF, the kit's
cell Liberty (for the drivers that the SDC names), and the package's LEF,
Liberty and func SDC for that corner. It writes a wrapper top from the
Liberty cell, with each of the 462 ports on a top port of the same name, links
it and reads the SDC at the top. It then compares the SDC with the
specification's targets (periods, 3% setup and 50 ps hold uncertainty, 5%
derates, and each interface's budget as the max delay less the min delay),
and times every port. A budget port without a setup or hold path fails it,
and so does any negative slack, any warning or error in the session's log,
and a LEF whose pins differ from the Liberty cell's.

Result
------

Every session loaded without a warning and passed::

  HANDOFF CHECK PASS narok_irc slow_1p08V_125C
  HANDOFF CHECK PASS narok_irc typ_1p20V_25C
  HANDOFF CHECK PASS narok_irc fast_1p32V_m40C
  HANDOFF CHECK PASS narok_irc-b slow_1p08V_125C
  HANDOFF CHECK PASS narok_irc-b typ_1p20V_25C
  HANDOFF CHECK PASS narok_irc-b fast_1p32V_m40C

Worst slack of each interface in ns, stepping A. Stepping B's figures lie
within 3 ps of these.

=================  ======  ============  ===========  ============  ===========
Interface          Ports   Setup, slow   Hold, slow   Setup, fast   Hold, fast
=================  ======  ============  ===========  ============  ===========
sample inputs      112     +1.091        +0.440       +2.845        +0.123
``smp_ready``      1       +2.925        +0.667       +3.570        +0.226
LLR outputs        36      +2.321        +0.556       +3.174        +0.186
``llr_ready``      1       +1.099        +0.667       +2.441        +0.193
``fab_in_data``    144     +3.773        +0.370       +4.349        +0.097
``fab_out_data``   144     +3.097        +0.404       +3.793        +0.127
``rst_fab_n``      1       +2.069        +0.556       +3.643        +0.171
``scan_out[0]``    1       +2.281        +1.735       +3.931        +0.522
=================  ======  ============  ===========  ============  ===========

At the typical corner the worst is +1.959 ns setup (``llr_ready``) and
+0.198 ns hold (``fab_in_data``). ``smp_tag[4]`` and ``smp_tag[5]`` have no
arc in the view, because the block never reads them, and the check requires
exactly those two. ``scan_en`` and ``test_mode`` are held by case analysis in
the func mode and have no path.

Against sign-off
----------------

Flat timing of stepping A's final netlist with the package's slow SPEF and
slow func SDC in OpenSTA, with the cell and SRAM Liberty that sign-off read,
gave +0.27 ns setup and +0.16 ns hold at slow, sign-off's +0.272 and +0.161.
The plain SDC therefore constrains the block's own paths exactly as sign-off
did. With the kit's cell Liberty (revision 0.1.4), which the flow and the
hand-off views use, the same session reads +0.10 ns on the solver loop:
sign-off reads the flow platform's copy (revision 0.1.3).

At the ports the plain SDC counts from the mean register clock arrival
(2.244 ns for ``clk_core`` at slow). Sign-off's timer counted from one
register's derated arrival, about 0.11 ns later, so with sign-off's own
effective constraints the sample inputs read +1.08 ns against +1.19 ns with
the plain SDC, and its output paths read as much better. OpenSTA alone
misreads output delays with a reference pin (arrivals near 49 ns), so only the
inputs could be compared this way.

The check on the views is more pessimistic than sign-off at the outputs:
+2.281 ns setup at slow against sign-off's +2.439 ns (both ``scan_out[0]``),
and +0.127 ns hold at fast against +0.136 ns (``fab_out_data``). Besides the
0.11 ns above, the SDC's 5% derate applies once more to the view's arcs,
which were written with it, and the views use the kit's cell Liberty.

Seen failing
------------

A copy of stepping A's package with the LLR output delay of the slow func
SDC raised from 0.956 to 3.356 ns (a 5.6 ns budget) failed::

  FAIL  llr_output: the SDC gives 5.6 ns, the specification 3.2 ns
  llr_output        36       -0.079       +0.556
  FAIL  llr_output: setup slack -0.078593 ns
  HANDOFF CHECK FAIL narok_irc slow_1p08V_125C: 2 failed

With a ``set_load`` on a port that does not exist added to the typical SDC,
the session passed its own checks but printed
``[WARNING STA-0366] port 'no_such_port' not found.``, and make failed on
the warning. ``make handoff`` with one corner's SPEF missing stopped before
writing anything and named the file.

Not checked
-----------

The check reads the func mode only. The shift mode's SDC is written but not
timed here, and the Liberty views are of the func mode. In this run the
TopMetal2, clock-tree slew, target and floorplan checks printed only to the
run's log and were not in the package. They write their results under
``build/checks`` since, and the release packages carry them.

Release run
-----------

In the release run (runs/release_1_0.rst) both targets ran on the release
layout from its own sign-off runs at 10 threads, ``make handoff`` in about
three minutes and the check in 16 s. Stepping A's package holds 35 files and
stepping B's 34, and all six sessions passed without a warning::

  HANDOFF CHECK PASS narok_irc slow_1p08V_125C
  HANDOFF CHECK PASS narok_irc typ_1p20V_25C
  HANDOFF CHECK PASS narok_irc fast_1p32V_m40C
  HANDOFF CHECK PASS narok_irc-b slow_1p08V_125C
  HANDOFF CHECK PASS narok_irc-b typ_1p20V_25C
  HANDOFF CHECK PASS narok_irc-b fast_1p32V_m40C

The tightest paths were ``llr_ready`` in setup (+0.881 ns at slow in A,
+0.879 ns in B) and ``fab_in_data`` in hold (+0.110 ns at fast in both).
The mean ``clk_core`` arrival at slow, which the plain SDC adds to its port
delays, is 2.419 ns in A and 2.424 ns in B.
