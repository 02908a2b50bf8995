Recorded sign-off run of the clock-path limit layout
====================================================

This run wrote ``runs/signoff.csv`` for the layout that release 1.0 ships,
the first one built with the clock-path slew limit and the second slew
repair after global routing (runs/clock_path_limit.rst). The release run
(runs/release_1_0.rst) then compared its figures with this record.

How it ran
----------

A clean clone of commit e2676ce built both steppings to GDS at 10 threads
(``make signoff THREADS=10 SIGNOFF_ARGS="--record --release"``). Both
sign-off runs of that call stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record needs a run of its own, ahead of the release run. The call was
stopped during its own checks, and the layout kept. In the same clone, the
two sign-off runs with ``--record`` then ran on that layout at 14 threads,
stepping A from 14:07 to 14:42 and stepping B to 15:23. They were started
from the Makefile's ``signoff`` recipe under ``make -n``. Make runs a recipe
that calls make itself even under ``-n``, so both sign-off runs and both
floorplan and scan checks ran, but the recipe's sub-makes were only printed.
The scan shift, four-state, TopMetal2, clock-slew and target checks and
stepping B's equivalence check therefore did not run in this run. They ran
in the release run on the same layout. The console log went to a pipe and
was lost, and the figures below come from each run's ``report.json`` and
timing reports.

Verdicts
--------

Both runs ended ``SIGNOFF PASS`` (``report.json``), with ``frozen`` not
applicable to stepping A and ``record`` not applicable to both, since they
wrote it. Both goals on ``die_area_um2`` passed (4,225,137 um2, at most
4,226,000), and stepping B's ``eco_instances`` was 276 (at most 300).

=======================================  ==================================  ==================================
Figure                                   Stepping A                          Stepping B
=======================================  ==================================  ==================================
setup, func, slow                        +0.418 ns (``middle_im_q[16]``,     +0.267 ns (load stage,
                                         solver loop)                        ``shifted_re[24]``)
recovery, func, slow                     +0.386 ns                           +0.382 ns
hold, func, fast                         +0.053 ns (an SRAM ``A_BM`` pin)    +0.053 ns
shift, slow                              recovery +3.214 ns, hold +0.301 ns  recovery +3.210 ns, hold +0.306 ns
shift, fast hold                         +0.104 ns                           +0.106 ns
solver loop, final slack                 +0.418 ns                           +0.419 ns
load stage                               +2.439 ns                           +0.267 ns
clock-pin slew, typical                  58.9 ps                             59.0 ps
port register skew, ``clk_core``, slow   0.143 ns                            0.142 ns
static IR drop                           0.106% VDD, 0.133% VSS              0.106% VDD, 0.133% VSS
power, typical, workload run             83.2 mW                             83.4 mW
cells (buffers and ties aside)           74,233 (71,380)                     74,468 (71,386)
coverage                                 98.5% lines, 96.0% branches         not judged
mutants                                  29 of 30, 17 of 20 in control       not judged
floorplan and scan check                 passes                              passes, core chains 1,325 or
                                                                             1,326 flops
=======================================  ==================================  ==================================

Against the signed-off layout of commit cf8d1cf (runs/signoff_4.rst), setup
gained 0.146 ns, because the worst loop paths now run on a tree built for
the clock-path limit. Recovery fell from +2.666 ns to +0.386 ns. The worst
recovery path runs from the reset synchronizer to the LLR banks' pin
registers through 28 buffers in series, 21 of them slew-repair buffers and
many of drive strength one or two. The 0.2 ns trial without the second slew
repair after global routing had +2.228 ns of recovery, so we take that pass,
which also buffers the nets over the fanout limit, for the cause. Recovery
passes at every corner, but the pass should leave the reset net alone in a
later change.
