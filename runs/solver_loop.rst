Solver loop timing
==================

The solver's complex multiply-accumulate loop reads three operands from the
32-entry register file, forms the radix-4 Booth rows of both complex products
with the accumulator and the rounding constant, reduces them in a carry-save
tree, adds, saturates and writes one entry back. It has exactly two register
stages, the stage register inside the tree and the register file itself. The
first version missed 7.142 ns in both stages at the slow corner.

Cause
-----

In the first version's reports the misses came from three places:

* Stage 1 started at one select flip-flop for each entry, which drove all 32
  bits of a read port through two inverters. The 4-input NAND gates near the
  end of the read multiplexer drove long wires across the register file, and
  each operand bit then fanned out to 32 partial-product gates.
* Stage 2 held a final adder that synthesis had built small and slow (about
  4.6 ns from the stage register) because the clock looked loose to it.
* Saturation, the load and seed multiplexers and the write data to 32
  entries followed that adder in series.

Stage 1 and stage 2 of the first version, synthesized at 7.142 ns::

     1    0.054    0.992    0.903    1.816 v _12382_/Y (sg13g2_nand4_1)
     8    0.074    0.268    0.330    3.258 ^ _12648_/Y (sg13g2_inv_2)
                                    -0.862   slack (VIOLATED)

     6    0.037    0.210    0.371    4.962 v _13528_/X (sg13g2_a21o_1)
     8    0.076    0.479    0.435    6.385 ^ _13799_/Y (sg13g2_inv_1)
                                    -0.192   slack (VIOLATED)

A fourth cause lies outside the RTL. Synthesis aims at its own estimate of the
layout, which has no scan flip-flops, no derate and shorter wires than the
placement below. It spends the time it has left on smaller cells, so with a
synthesis clock of 7.142 ns every version placed at -0.1 to -0.9 ns, whatever
its depth. What the RTL can reach only shows with a tighter synthesis clock,
so the table also has a column at 5.0 ns.

Fixes
-----

The restructurings were made in this order. Each keeps the schedule (operands
read in the issue cycle, the result written at the end of the next cycle) and
the value and cycle of every register-file write.

#. The final adder is written out as Kogge-Stone carries over the low 28
   bits. The five top sum bits are formed for both values of the carry into
   bit 28, so overflow and sign are ready one gate after that carry. The
   load word and the seed are chosen from registers before the sum is ready,
   so the late signals only pick between a forced word and the sum.
#. The carry-save tree is split three levels before the stage register and
   three after it, in place of six and none.
#. The one-hot read selects are held in four copies, one for each byte of
   the operands, so each select flip-flop drives eight bits of a read port.
#. The write data is formed in four copies, each for eight entries. Each
   copy has its own registered seed flag, which keeps synthesis from joining
   the copies into one net across the register file.
#. Only stage-register bits that can change get a flip-flop. A function in
   the loop follows which bits of the rows stay constant through the first
   levels, and those enter the second half of the tree as constants (92 of
   396 bits at the three-level split).
#. The reciprocal square root seed moved to stage 2 as a whole, behind a
   16-bit operand register. Its normalization had become the latest stage-1
   path when the split was tried at one level.

Two other splits were tried and not kept. Two levels before the register gave
no more stage-1 slack than three at 5.0 ns (-0.101 and -0.051 ns from two
synthesis seeds, against 0.083 and -0.005 ns) and took 72 more flip-flops. One
level left the seed as the latest path and took 23,000 um2 more.

Results
-------

Each version was synthesized alone with the flow's settings for registers and
cells (registers kept by name, the unscanned flip-flop only). Its flip-flops
were swapped for sg13g2_sdfrbpq_1, and it was placed alone in OpenROAD at 65%
utilization and 0.75 density with repair_design and repair_timing. It was
timed at 7.142 ns at the slow corner with ideal clocks, 0.214 ns setup
uncertainty and derates of 1.05 late and 0.95 early. Inputs arrive 0.5 ns
after the clock and the read ports leave 2.0 ns before it. Stage 1 ends in
the stage register and the seed's operand register, stage 2 in the register
file. Slack is in ns, and each cell gives the figures for synthesis clocks of
7.142, 5.8 and 5.0 ns.

====================================  ========================  ========================  ===========================  ================
Version                               Stage 1                   Stage 2                   Placed area (um2)            Synthesis at 5.0
====================================  ========================  ========================  ===========================  ================
first version, six levels in stage 1  -0.862 / -0.146 / -0.219  -0.192 / -0.097 / -0.039  188,409 / 186,509 / 191,530  missed by 0.45
1 prefix adder, saturation beside it  -0.425 / -0.124 / -0.106  -0.565 / -0.109 / -0.067  188,324 / 187,502 / 191,082  missed by 0.40
2 tree split three and three          -0.166 / -0.179 / 0.110   -0.295 / -0.038 / 0.033   204,370 / 203,766 / 205,653  met
3 select copies by byte               -0.472 / -0.096 / 0.635   -0.918 / -0.136 / -0.432  219,274 / 216,915 / 220,056  met
4 write data copies by eight entries  -0.123 / -0.089 / 0.044   -0.336 / -0.178 / 0.410   220,517 / 219,288 / 221,437  met
5 constant stage bits without flops   -0.200 / -0.274 / 0.083   -0.287 / -0.113 / 0.720   211,140 / 212,771 / 211,702  met
6 seed wholly in stage 2              -0.155 / -0.076 / 0.260   -0.348 / -0.434 / 0.152   211,759 / 210,140 / 211,824  met
====================================  ========================  ========================  ===========================  ================

The last version was then synthesized for more speed. The first version is
shown beside it at the tightest clock, where synthesis misses by 0.78 ns.

======================================================  ====  =======  =======  =============  ==========
Synthesis                                               Seed  Stage 1  Stage 2  Stage 2 (MAC)  Area (um2)
======================================================  ====  =======  =======  =============  ==========
clock 4.6 ns                                            0     0.900    0.672    1.192          213,776
clock 4.6 ns                                            1     0.773    0.979    1.048          217,472
clock 7.142 ns, 2.54 ns path margin into registers      0     0.597    0.485    0.691          216,300
clock 7.142 ns, 2.54 ns path margin into registers      1     0.434    1.051    1.305          216,574
clock 7.142 ns, late derate 1.10, uncertainty 0.424 ns  0     -0.045   -0.135   -0.135         210,743
first version, clock 4.6 ns                             0     -0.072   -0.012   -0.012         190,866
======================================================  ====  =======  =======  =============  ==========

"Stage 2 (MAC)" is the worst path from the stage register. Where it is above
the stage-2 figure, the worst stage-2 path is the load write, from
``load_index`` through the entry decode and the enable fan-out. The
line with the late derate also had the synthesis estimate's wire figures for
OpenROAD.

The restructured loop meets 5.0 ns and nearly 4.6 ns in synthesis. Built for
4.6 ns it places with both stages at 0.67 ns or more with two seeds, and built
for 5.0 ns at 0.260 and 0.152 ns with one. The first version cannot be built
for 5.0 ns and stays near zero however tight the target.

The latest stage-1 path still runs through the read port. In the build with
the path margin, a NOR gate of the read multiplexer drives 0.067 pF in
0.99 ns, so that is where a placement region for the register file would help
first::

     1    0.067    0.891    0.988    2.408 ^ _11000_/Y (sg13g2_nor2_1)
     5    0.116    0.394    0.781    3.189 ^ _11011_/X (sg13g2_and3_2)
                                     0.597   slack (MET)

Results of one placement scatter by a few tenths of a ns for small changes of
the netlist. The same RTL gave 0.083 and -0.005 ns in stage 1, and 0.720 and
0.607 ns in stage 2, with two synthesis seeds at 5.0 ns. Step 3 did not touch
stage 2 and still moved it by -0.47 ns. The steps are therefore judged by the
clock that synthesis reaches and by the last rows, not by one figure each.

Block level
-----------

``make loop-slack`` synthesizes the whole block with the flow's settings at
7.142 ns, places it to global placement in the solver region, maps the scan
flip-flops and times both loop stages at the slow corner. It was run on the
first version and on the last one, with nothing else changed:

=====================  =======  =======  ======================  ==========================
Version                Stage 1  Stage 2  Solver region (um)      Block cell area (um2)
=====================  =======  =======  ======================  ==========================
first version          -0.143   0.664    515.5 x 517.9           1,967,636
after the six steps    0.458    0.607    549.1 x 551.9           1,984,763
=====================  =======  =======  ======================  ==========================

The covariance load stage, outside the loop, failed its 2 ns in both runs
(1.273 and 1.541 ns). These figures stop at global placement, so the clock
tree, routing and the derate on real wires are still to be taken off them.

What synthesis needs
--------------------

Placed alone in OpenROAD, the loop synthesized at the flow's 7.142 ns lands
at -0.155 and -0.348 ns. Allowances for the derate and the scan flip-flops
alone are not enough there (-0.045 and -0.135 ns). A path margin of 2.54 ns
on the paths into the loop's registers, in the synthesis constraints only,
gave 0.43 to 0.60 ns in stage 1 and 0.49 to 1.05 ns in stage 2 with two
seeds, for about 2% more area than a build at 5.0 ns. The block-level run
above closed without such a margin, so the margin is needed only if the
routed block loses more than about 0.3 ns on the loop.

Not measured
------------

* The accumulator operand was not moved to stage 2. Without it the tree
  still has 18 rows and needs six levels, and a 3:2 level in front of the
  final adder would lengthen stage 2.
* No placement region of its own was made for the register file.
* Hold at the fast corner was not looked at for the loop alone; the whole
  block's hold passes (below).
* The loop alone grew from 188,000 to about 212,000 um2 placed (162,000 to
  183,000 um2 in synthesis at 7.142 ns). The solver region grew from 515 to
  549 um a side, beyond the plan's 450 um.

Final slack
-----------

On the routed layout at RTL freeze (commit 15856e8 and the flow of commit
48c438c), with the sign-off command's own extraction at the slow corner, the
5% derate, 0.214 ns of setup uncertainty and the propagated clock
(``scripts/solver_slack.tcl``):

=====================  ==========================
Stage                  Slack
=====================  ==========================
loop stage 1           +0.578 ns
loop stage 2           +0.805 ns
covariance load stage  +3.796 ns (2 ns kept for stepping B)
=====================  ==========================

The covariance load stage was moved one register further from the memory
(commit dbc4e58): a second capture register near the solver and a registered
shift ahead of the rounding, which took its slack from 1.54 to 3.95 ns at
global placement. The load gains two cycles of latency an RB, which the
solver's budget of 220 cycles absorbs.

Register-file clock gates
-------------------------

In release 1.1 each of the 32 register-file entries has its own clock gate
below the solver's unit gate. The gate of entry i is enabled by the write
select ``load_en ? load_index == i : destination_q[i]``, one level of decode
after registers with a reset, and the write data goes straight to the
entries' D pins. The hold multiplexer, an a22oi gate in front of each of the
1,024 flip-flops, has therefore left the end of stage 2. The loop keeps its
two stages, and every write keeps its value and cycle. The diagonal OR, the
exponent and the RB's index and covariance base got gates of their own in
the same change (commit 3a57022), outside the loop.

``make loop-slack`` was run on the RTL before the change (commit e397763) and
after it. Both netlists were also taken through the flow's resizing and
detailed placement (``3_place``), which ``make loop-slack`` stops short of,
and timed there with the same script. Slack is in ns at the slow corner with
ideal clocks:

=========================================  =======  =======  =====================
Netlist and timing                         Stage 1  Stage 2  Covariance load stage
=========================================  =======  =======  =====================
before, synthesized, scan flip-flops       2.392    2.176    4.569
after, synthesized, scan flip-flops        2.390    2.025    4.570
before, global placement                   0.284    0.778    4.040
after, global placement                    0.841    0.593    4.111
before, detailed placement                 0.510    0.866    4.026
after, detailed placement                  0.846    0.755    4.078
=========================================  =======  =======  =====================

Stage 2 lost 0.11 to 0.19 ns. Without the multiplexers, each bit of a
write-data copy drives the D pins of its eight entries by itself. Synthesis
left the last saturation gate at the smallest drive, which its estimate
without wires allows. At global placement that gate drives 0.068 pF with a
1.04 ns slew, and the slow edge also raises the scan flip-flop's setup time
from 0.39 to 0.58 ns::

     4    0.017    0.079    0.264    4.880 v _117841_/X (sg13g2_a21o_2)
     8    0.068    1.041    0.854    5.734 ^ _117870_/Y (sg13g2_o21ai_1)
                   1.042    0.023    5.756 ^ u_solver.u_loop.g_entry[0].word[30]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                           -0.578    6.350   library setup time

The flow's repair after global placement splits that net with a buffer, which
brings the stage to 0.755 ns, still 0.11 ns below its figure before the
change.

Stage 1 has the same logic as before and gained 0.34 to 0.56 ns. The register
file lost about 2,000 cells of multiplexers and decode, so the read port
spans shorter wires. The NAND4 and OR4 gates at the end of the read
multiplexer drive 0.026 and 0.007 pF after the change, against 0.052 and
0.067 pF before. Stage 1 was the worse stage before and stage 2 is now, so the
loop's worst stage gained 0.309 ns at global placement (0.284 to 0.593) and
0.245 ns at detailed placement (0.510 to 0.755).

The gates' enables end in clock-gating checks, which the loop script does not
report. At detailed placement the latest enable among the solver's gates (the
RB gate, from the averager's ``rb_valid``) has 4.134 ns of slack, and the
latest register-file entry gate 4.786 ns, both with ideal clocks. The gate
takes the clock about 0.45 to 0.6 ns ahead of its flip-flops once the tree is
built, which these margins cover. Synthesis gives 72,136 cells after the
change against 74,247 before, with 40 clock gates in place of 5 and the same
10,874 registers.

The clock tree, routing and the derate on real wires were not applied to
these figures. Eight write-data copies of four entries each would halve the
fan-out at the end of stage 2, at the cost of four more copies of the
saturation logic, and were not tried.

On release 1.1's signed-off layout (the release run of the layout of commit
f2b6af0) the loop is still the worst setup path, with a final slack of
+0.476 ns at slow in stepping A (``middle_im_q[81]`` from ``select_a``) and
+0.472 ns in stepping B, against +0.418 and +0.419 ns in release 1.0.
