Recorded sign-off run of release 1.1
====================================

This run wrote ``runs/signoff.csv`` for the layout that release 1.1 ships,
the first whole run on the bank-gated RTL (frozen at commit 84d3327) with
the planned reset tree and the clock tree built through the gates. The
release run (runs/release_1_1.rst) then compared its figures with this
record.

How it ran
----------

A clean clone of commit f2b6af0 built both steppings to GDS and their views
with ``make all THREADS=10`` in 3 minutes, and ``make signoff THREADS=10
SIGNOFF_ARGS=--record`` then ran the two sign-off runs and the project's
own checks in 73 minutes (02:37 to 03:48), stepping A's sign-off run taking
23 minutes and stepping B's 24. Nothing else ran on the machine but the
kit's extra DRC rules at two threads a stepping (``make drc-extra``, from
02:42). The record was committed as 3774310, which changes no input of the
layout.

Verdicts
--------

::

  SIGNOFF PASS narok_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS narok_irc-b: 30 passed; not applicable: rebuilt, levels, faults, record

Every goal passed: power 52.34 and 52.49 mW (at most 60), 62,678
synthesized cells for stepping A (at most 68,000), die area 4,055,584 um2
(at most 4,226,000), 2,476 accumulate cycles (at most 2,800) and stepping B's
269 ECO cells (at most 300). The project's own checks passed on both
layouts: scan shift through the nine chains, four-state simulation on the
RTL and the final netlists, clock gate enables after reset (200 gates), the
TopMetal2 and TM2.bR check, clock-tree slew at every corner and mode, the
outline and pin edges, and the floorplan and scan check. The equivalence
check proved stepping B's final netlist equal to the patched RTL (exit 0).

=======================================  ==================================  ==================================
Figure                                   Stepping A                          Stepping B
=======================================  ==================================  ==================================
setup, func, slow                        +0.476 ns (``middle_im_q[81]``,     +0.472 ns (the same path)
                                         solver loop)
recovery, func, slow                     +3.878 ns                           +3.864 ns
removal, func, fast                      +0.696 ns                           +0.693 ns
hold, func, fast                         +0.056 ns                           +0.057 ns
setup and hold, func, typical            +1.924 ns, +0.110 ns                +1.922 ns, +0.111 ns
shift, slow                              recovery +6.957 ns, hold +0.295 ns  recovery +6.945 ns, hold +0.297 ns
shift, fast hold                         +0.101 ns                           +0.102 ns
solver loop, final slack                 +0.476 ns                           +0.472 ns
load stage                               +2.614 ns                           +0.857 ns (with the diagonal adder)
clk_core latency and skew, slow          2.209 ns, 0.240 ns                  2.224 ns, 0.244 ns
clock-pin slew, typical                  49.9 ps                             56.9 ps
clock-tree pins, worst slew at slow      0.225 ns (limit 0.25)               0.229 ns
port register skew, ``clk_core``, slow   0.099 ns                            0.101 ns
static IR drop                           0.066% VDD, 0.159% VSS              0.066% VDD, 0.159% VSS
power, typical, workload run             52.34 mW                            52.49 mW
synthesized cells (buffers and ties      62,678 (61,146)                     63,065 (61,511)
aside)
coverage                                 98.6% lines, 96.1% branches         98.6% lines, 96.0% branches
mutants                                  30 of 30, 16 of 20 in control       30 of 30, 16 of 20 in control
scan chains (core, fabric)               1,334 or 1,335 flops, 288           1,336 or 1,337 flops, 288
=======================================  ==================================  ==================================

Against release 1.0's recorded run (runs/signoff_5.rst), setup gained
0.058 ns on the solver loop, whose register file lost its hold multiplexers
on the write-back path, and recovery is back from +0.386 ns to +3.878 ns
behind the planned reset tree, above release 1.0's first margin of
+2.666 ns. Hold at the fast corner is +0.056 ns, against +0.053 ns, on an
RE-buffer macro's data input (``A_DIN``) from its write-data pin register. Power fell from 83.2 to 52.3 mW (runs/power_1_1.rst).

Sign-off's rtl check still leaves compare points to random cycles, 1,059 of
36,353 on stepping A and 1,048 of 36,401 on stepping B, all in multiplier
pipelines (runs/rtl_check_points.rst).

What did not run
----------------

The kit's extra DRC rules are not part of the whole run; ``make drc-extra``
was started beside it and, in a later run on the same GDS, passed on both
steppings (runs/drc_extra.rst). Capture mode has no SDC and was
not timed. Density was not checked, as in every run of this block.
