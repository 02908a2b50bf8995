Recorded sign-off run of release 1.3
====================================

Release 1.3 mends the demapper's handling of a dropped subframe, which
changes stepping A's RTL, so all four levels were laid out again: stepping A
from its RTL, stepping B by its layout ECO on the new A, and A1 and B1 by the
metal-only change on the new A and B. This record gives the faults that the
new layout showed on the way and their fixes, and the run that recorded the
figures (``runs/signoff.csv``).

The demapper fix
----------------

The demapper opened its LLR stage's input when it took a subframe's
``EVT_OPEN`` and learnt of a drop one cycle later, when it took the
``EVT_DROP`` behind it. A combined RE of the next complete subframe that
waited at the lanes' output in that cycle was counted into the dropped
subframe and lost. The LLR stage's input is now held closed while the
demapper waits with an ``EVT_DROP`` at the head of its event queue, and the
cycle model has the same rule. The twelve cases regenerate unchanged. The
demapper's unit bench, the model's self-test and a new top-level case
(``drop_stall``, ``make bench-extra``) each failed on the old RTL or model
and pass on the new one (doc/verification.rst, Cases).

Faults of the new layout
------------------------

Every layout below was built with ``make all THREADS=8`` and judged with
``signoff run --only slack,electrical,clocks`` on each level, and with the
project's clock-slew check where named.

#. Stepping B's ECO stopped with FLW-0962: it finds the accepted-packet
   strobe as the one net shared by the gates in front of ``write_pulse`` and
   ``respond_issue``, and the new synthesis reached them through two
   inverters and one. The search now follows buffer and inverter chains with
   their polarity (commit b3b0dcc).
#. A1's routing stage found no access to the outputs of two output-stage
   spares, which other nets' Metal2 wires covered, the risk that release
   1.2 had listed as open. The mapping now leaves out every cluster spare
   whose output lies under another net's wiring on Metal1 or Metal2 (21 of
   the cluster's spares).
#. With those spares left out, the mapping spread a byte's detector over
   several groups, and ``llr_ready`` to ``llr_data[24]`` missed setup at
   slow by 0.080 ns on A1 and 0.091 ns on B1 (0.199 ns with a pass that also
   followed the loads). Each byte's chain of five cells is now built inside
   one spare group (commit 174db8d).
#. One net of the change climbed to Metal5, so A1 and B1 changed Via4 and
   Metal5 too. The change is now routed on Metal2 to Metal4 (commit
   166705e).
#. The first attempt at this recorded run (commit 174db8d, in a clean
   clone) gave ``SIGNOFF PASS`` for stepping A, but the clock-slew check
   failed at slow on the output of an RE buffer's clock gate, which drove
   243 um of wire to its tree's root at 0.292 ns. The attempt was stopped
   during stepping B's run. Roots more than 100 um from their gate now move
   next to it after the tree is built.
#. The layout after that missed hold at fast by 0.002 ns on ``A_DIN[31]``
   of LLR bank 0. The pin got no delay cell after global routing, yet read
   0.063 ns in the saved database, because the slew repair that follows the
   delay cells had sped up its driver. The hold pass now runs again after
   that repair (452 pins on the first pass, 15 on the second; commit
   66778cc). Raising the pass's margin from 0.2 to 0.3 ns first had not
   helped, which pointed to the order.

==========================  ===============  ===============  ===============  ===============  ==============
Layout                      A setup, hold    B setup          A1 setup         B1 setup         result
==========================  ===============  ===============  ===============  ===============  ==============
b3b0dcc, spares per cell    +0.495, +0.077   +0.495           -0.080           -0.091           A1, B1 setup
spares followed loads       as above         as above         -0.199           -0.202           A1, B1 setup
174db8d, chains in groups   as above         as above         +0.191           +0.189           clock slew
gate roots moved            -0.002 hold      -0.002 hold      -0.002 hold      -0.002 hold      SRAM hold
66778cc, hold re-checked    +0.584, +0.079   +0.582           +0.200           +0.180           all pass
==========================  ===============  ===============  ===============  ===============  ==============

How it ran
----------

A clean clone of commit 66778cc built the four levels with ``make all
THREADS=8``, and each final DEF was equal to the one that the last row above
was judged on. ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` then ran
the four sign-off runs and the project's own checks from 08:58 to 11:08 and
exited 0. Each level's sign-off run took 21 to 25 minutes and its own checks
about ten.

Verdicts
--------

::

  SIGNOFF PASS narok_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS narok_irc-b: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS narok_irc-a1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS narok_irc-b1: 30 passed; not applicable: rebuilt, levels, faults, record

Every goal passed: power at most 60 mW, 62,751 synthesized cells for
stepping A (62,716 for A1's patched RTL) at most 68,000, the die of
4,055,584 um2, 2,476 accumulate cycles, stepping B's 263 ECO cells (added,
none moved) at most 300, and 69 rerouted nets on A1 and B1 at most 72, with
no cell added, removed, resized or moved and the base layers, pins, pin
order, outline, clock tree, TopMetal1 and TopVia1 as in their base stepping.
The equivalence check proved B's, A1's and B1's final netlists equal to
their patched RTL (exit 0 each).

=======================================  =================================  ==========  ============================  ==========
Figure                                   Stepping A                         Stepping B  A1                            B1
=======================================  =================================  ==========  ============================  ==========
setup, func, slow                        +0.584 ns (``smp_valid`` into the  +0.582 ns   +0.200 ns (``llr_data[24]``)  +0.180 ns
                                         input skid buffer)
solver loop, slow (solver_slack.tcl)     +0.597 ns                          +0.595 ns   +0.597 ns                     +0.595 ns
recovery, func, slow                     +4.059 ns                          +4.052 ns   +4.059 ns                     +4.052 ns
hold, func, fast                         +0.079 ns (a spare flop into the   +0.079 ns   +0.079 ns                     +0.079 ns
                                         solver's scan input)
shift, slow recovery and hold            +7.278, +0.186 ns                  +7.273,     +7.278, +0.186 ns             +7.273,
                                                                            +0.185 ns                                 +0.185 ns
power, typical                           57.00 mW                           57.14 mW    57.00 mW                      57.14 mW
clk_core latency and skew, slow          2.779 ns, 0.277 ns                 2.783 ns,   2.779 ns, 0.277 ns            2.783 ns,
                                                                            0.278 ns                                  0.278 ns
clock-tree pins, worst slew at slow      0.204 ns (limit 0.25)              0.205 ns    0.204 ns                      0.205 ns
static IR drop                           0.073% VDD, 0.142% VSS             the same    the same                      the same
=======================================  =================================  ==========  ============================  ==========

The solver loop's slack comes from ``scripts/solver_slack.tcl`` on the final
DEF and sign-off's slow SPEF of each level, which the run left behind.

Own checks
----------

All passed on all four layouts: the floorplan and scan check (96 spare
groups, 21 in use on A1 and B1; core chains of 1,346 or 1,347 flops on A and
A1), the scan shift simulation through all nine chains (4,105 cycles for A
and A1), the four-state simulation and the clock gate enable check (200
gates) on the RTL and the final netlists, TopMetal2 and TM2.bR, the target
check, the clock-tree slew check in both modes at every corner, the spare
comparison (1,824 spares as inserted, 336 tie cells within their fanout,
in every stage of A and the final databases of B, A1 and B1) and the
symmetric difference (27 case pairs, no fault).

Not run here: the kit's extra DRC rules, and the hand-off, which the release
run writes.
