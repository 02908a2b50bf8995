Recorded sign-off run of release 1.2
====================================

This run wrote ``runs/signoff.csv`` for the four levels of release 1.2:
stepping A with spare cells, stepping B on it, and the metal-only changes A1
and B1. Two earlier attempts stopped on a fault each, and both faults were
fixed in the flow before this run.

Earlier attempts
----------------

The first attempt (commit 0457dd1, layout at 12 threads) failed stepping A's
slack on four mask pins of one RE buffer macro, which sign-off read below the
flow's hold margin, and nothing else of stepping A::

  FAIL  slack        36 of 39 items passed, 413 s
          fail hold/func/slow_1p08V_125C: -0.026835 ns (at least 0), u_ingest.u_buffer.g_antenna[1].upper_pin$_DFF_PP0_/Q to u_ingest.u_buffer.g_antenna[1].g_half[0].u_sram.u_macro/A_BM[0]; 4 of 23203 endpoints miss, by 0.1061 ns in all

At the fast corner 103 of the 105 endpoints under 0.1 ns of hold were SRAM
inputs, which have over 2 ns of setup slack. The flow now puts a delay cell
in front of every SRAM input pin under 0.2 ns of hold after global routing,
ahead of the slew repair (commit e37c465, the specification's section on the
clock tree). CI on the same commit also found the spare cells' supply pins
unconnected in the placed layout (3,648 pins), because the grid's connection
rules had run before the spares were placed; the spare insertion now applies
them.

The second attempt (commit 4e95835, layout at 8 threads) gave SIGNOFF PASS
for stepping A, but the project's clock-slew check failed on one pin::

  over  clkbuf_0_clk_core/A 0.250 ns against 0.250 ns (clock-path clk_core)
  FAIL  clock slew func slow: 1 of 20316 clock-tree pins over their limit

The tree builder had put the root buffer at the middle of the sinks, 1.2 mm
east of the ``clk_core`` pin, so the port's driver reached it through 190 fF
of wire at 0.2502 ns. An ``sg13g2_buf_16`` next to the pin now drives that
wire (commit cc2fb6e), and the worst clock-tree pin reads 0.239 ns at slow.
Stepping B's run of that attempt had passed every check that it reached,
frozen included, when the attempt was stopped.

How it ran
----------

A clean clone of commit cc2fb6e built the four levels to GDS and their views
with ``make all THREADS=8``, and each final DEF was equal to the one that the
checks above were made on. ``make signoff THREADS=14 SIGNOFF_ARGS=--record``
then ran the four sign-off runs and the project's own checks.

Verdicts
--------

::

  SIGNOFF PASS narok_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS narok_irc-b: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS narok_irc-a1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS narok_irc-b1: 30 passed; not applicable: rebuilt, levels, faults, record

Every goal passed: power at most 60 mW on every level, 62,678 synthesized
cells for stepping A (62,789 for A1's patched RTL, at most 68,000), die area
4,055,584 um2 (at most 4,056,000), 2,476 accumulate cycles (at most 2,800),
stepping B's 268 ECO cells (added, none moved; at most 300), and 72 rerouted
nets on A1 and B1 (at most 72), with no cell added, removed, resized or
moved and the base layers, pins, pin order, outline, clock tree, TopMetal1
and TopVia1 as in their base stepping. The equivalence check proved stepping
B's, A1's and B1's final netlists equal to their patched RTL (exit 0).

=======================================  ==============================  ==========================  ===========================  =========================
Figure                                   Stepping A                      Stepping B                  A1                           B1
=======================================  ==============================  ==========================  ===========================  =========================
setup, func, slow                        +0.388 ns (solver loop)         +0.386 ns (the same path)   +0.166 ns (``llr_data[8]``)  +0.166 ns (the same path)
output registers' D pins, setup at slow  +0.911 ns                       +0.912 ns                   +0.166 ns                    +0.166 ns
recovery, func, slow                     +3.886 ns                       +3.884 ns                   +3.886 ns                    +3.884 ns
hold, func, fast                         +0.041 ns (RE buffer ``A_BM``)  +0.041 ns                   +0.041 ns                    +0.041 ns
shift, slow recovery and hold            +7.016, +0.286 ns               +7.015, +0.283 ns           +7.016, +0.286 ns            +7.015, +0.283 ns
solver loop, final slack                 +0.388 ns                       +0.386 ns                   +0.388 ns                    +0.386 ns
load stage                               +4.028 ns                       +0.653 ns (with the adder)  as A                         as B
clk_core latency and skew, slow          2.668 ns, 0.240 ns              2.672 ns, 0.240 ns          2.668 ns, 0.240 ns           2.672 ns, 0.240 ns
clock-tree pins, worst slew at slow      0.239 ns (limit 0.25)           0.235 ns                    0.239 ns                     0.235 ns
static IR drop                           0.072% VDD, 0.130% VSS          the same                    the same                     the same
power, typical, workload run             56.25 mW                        56.40 mW                    56.26 mW                     56.40 mW
synthesized cells                        62,678                          63,065                      62,789                       62,758
coverage, lines                          98.6%                           98.6%                       98.7%                        98.7%
scan chains (core, fabric)               1,346 or 1,347, 288             1,348 or 1,349, 288         as A                         as B
=======================================  ==============================  ==========================  ===========================  =========================

The worst setup path of A1 and B1 is now the change's own, into the D pin of
``llr_data[8]``: the spares' three gate levels and their short nets cost
about 0.75 ns against stepping A's +0.911 ns on those pins. The
project's own script times the same pins with the kit's Liberty, as the
flow does, and gives the change about 0.8 ns there too, +0.075 ns left on
A1 (``make changed-paths``, the run record of the metal-only change). Hold
into the output registers at fast stays at +0.15 ns, since the change only
adds delay.

Against release 1.1's recorded run, setup fell from +0.476 to +0.388 ns on
the solver loop, hold at fast from +0.056 to +0.041 ns, still on RE-buffer
macro pins, and power rose from 52.34 to 56.25 mW, of which 0.59 mW is the
spares' own and about 3.3 mW the larger clock tree (power summary, 4,422
clock-tree buffers against 4,197, insertion delay 2.668 against 2.209 ns).

Own checks
----------

The project's own checks passed on all four layouts but one, the floorplan
and scan check on A1 and B1::

  FAIL  spare groups: 80 on the grid, 96 in all, 1824 cells, each with the plan's cells and tied within its fanout {spare_out0_inv_1_0/A is not tied in its group} ...

The check required every spare input to be on its group's tie cell, which
the 21 spares that the change uses no longer are. It now takes a logic spare
whose output drives a net as in use and checks only the unused ones (commit
14a200c), and run again on the recorded A1 and B1 layouts it passes with 21
spares in use. ``make spares-check`` found every spare of stepping A's
stages from global placement to the final database, and of stepping B's
final one, as inserted, but failed on A1's and B1's final databases::

  FAIL  spares: spare_out0_nand4_1_0 is not held (dont_touch)
  FAIL  spares: 1824 spares differ from the list in 6_final.odb

Names, cells and places were as inserted there. The routing stage of the
metal-only change writes its database from a DEF, which holds no
dont_touch, so the flag was lost on every spare. The stage now sets it again
on the spares and their tie nets before it writes the database (commit
0beefdb). A1 and B1 rebuilt with it gave the same final DEF files as the
recorded ones, and the comparison passed on both. So the recorded ``make signoff`` exited 1 on these
two own checks, and on nothing else. Both passed on all four levels in the
whole release run of release 1.2 (runs/release_1_2.rst).

The rest passed on every level: the scan shift simulation through all nine
chains (4,105 cycles for A and A1, 4,111 for B and B1), the four-state
simulation and the clock gate enable check (200 gates) on the RTL and on
every final netlist, the TopMetal2 and TM2.bR check, the target check, and
the clock-tree slew check in both modes at every corner (0.239 ns at worst
in A and A1, 0.235 ns in B and B1, at slow). The equivalence check proved
stepping B's, A1's and B1's final netlists equal to their patched RTL (exit
0). ``make symmetric-difference`` passed on all 26 case pairs: over the
thirteen cases, 156 QPSK and 4,180 16QAM LLR bytes of 0x80 are raised to
0x81 in A1 and in B1, and 21 responses and 3 status words with a 0x80 byte
leave unchanged.

What did not run
----------------

The kit's extra DRC rules are not part of the whole run. ``make drc-extra``
was started beside it at low priority on a build of the same commit whose
final DEF files equal the recorded ones (runs/drc_extra.rst). Capture mode
has no SDC and was not timed. Density was not checked, as in every run of
this block.
