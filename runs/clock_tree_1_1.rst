Clock tree of release 1.1
=========================

Release 1.1 puts 200 clock gates into ``clk_core``: five unit gates, and bank
gates below them or, in the ingest and the demapper, straight off the
ungated clock. On the first layout of that RTL the tree was 18 buffers deep,
with 4,522 clock buffers against release 1.0's 2,822, and the tree's buffers
drew 14.0 mW of the block's 53.9 mW. This record gives the cause, the two
changes that were kept, the trials that were not, and the figures before and
after.

Cause
-----

A walk over the tree on the CTS step alone (the flow's own step on the saved
placement, 15 seconds a trial) grouped the registers' arrivals by unit and by
the gates above them. At the placement estimate every group came out near
3.0 ns at slow, except the solver's register file (unit gate and word gate
in series), at 3.27 ns mean and up to 3.51 ns. That group set the target, and
the rest of the tree was padded to it, for example with three buffers in
series of one load each on the configuration unit's leaves::

  5.392 v clkbuf_8_7_0_clk_core/X (sg13g2_buf_16)     0.011 pF
  5.501 v clkbuf_9_3_0_clk_core/X (sg13g2_buf_8)      0.010 pF
  5.613 v clkbuf_10_3_0_clk_core/X (sg13g2_buf_8)     0.012 pF

The register file's branches were slow because the tree builder keeps its
buffers out of a placement fence that they are not members of. A word gate
of the solver stands inside the solver's fence at the middle of its word,
and the first buffer below it stood on the fence's top edge, 234 um away::

  gate u_solver.u_loop.g_entry[0].u_entry_gate.u_gate at 1166.88 854.28 (solver fence)
    first buffer clkbuf_0__000820_ (sg13g2_buf_4) at 1222.08 1088.64 (outside)

So the weak gate drove a long wire out of the fence, and the branch came
back in. The same happened in the demapper's fence. The hook after the tree
(``buffers_into_regions``) then moved most of these buffers back in, which
made those branches fast again, but the padding that the builder had put
everywhere else stayed. On the routed layout this left 0.36 ns of skew and
the demapper's spare-entry gate 349 um from its first buffer, where the
clock-path slew check failed (0.267 ns at the gate's output, 0.272 ns on the
demapper's unit tree, against 0.25 ns).

A second, smaller cause was the sink clusters' diameter of 60 um. Most banks
spread their flops wider than that (the ingest's table entries over 50 to
130 um, the solver's words over 200 to 400 um), so the leaves came out with
3.6 sinks on average, in 2,968 leaf nets.

Changes
-------

``flow/clock_tree.tcl`` opens the four unit fences (solver, demapper, the
two fabric bands) before the tree is built, as it already did for the
channels, and ``flow/post_cts.tcl`` closes them again before the region and
channel hooks. The fences come back with the same boxes, and every core cell
inside a box becomes a member, so the tree's new buffers there join. On the
placed layout, opening and closing without a tree in between gave back every
group with its exact member count.

The tree builder's options in ``tools/tools.mk`` now let a sink cluster span
100 um, drive every leaf with an ``sg13g2_buf_4`` and aim the leaves at
0.12 ns at slow. The leaves still hold six sinks at most.

Trials
------

Each was judged first on the CTS step alone, with the builder's report and
an activity-weighted sum of buffer drive strengths (the gates' open shares
from the workload run). That sum put the three routed layouts below in the
same order as sign-off's clock-tree power, though it overstates the
differences (+31% where sign-off read +19%, -14% where it read -11%).

==========================================  ========  ========  ============  ==============
Trial on the CTS step, clk_core             buffers   levels    latency, ns   weighted drive
==========================================  ========  ========  ============  ==============
as built (60 um clusters)                   4,462     12-19     3.13          6,068
clusters of 100 um                          3,660     12-18     2.97          5,713
clusters of 150 um                          3,456     13-19     3.20          5,809
100 um, leaves aimed at 0.15 ns             3,479     10-15     2.59          8,215
100 um, gates may be copied                 3,660     12-18     2.97          5,713
100 um, fences open                         3,556     9-16      2.32          7,941
60 um, fences open                          4,531     9-16      2.65          7,797
100 um, fences open, leaves sg13g2_buf_4    4,292     8-15      2.38          6,081
same, leaves aimed at 0.12 ns (kept)        4,138     8-13      2.38          5,220
==========================================  ========  ========  ============  ==============

Latency is the mean at the register clock pins at slow, on the placement
estimate with the constraints' derates, so it reads higher than the routed
figures below. Clusters of 150 um made the tree later and left a leaf at
280 ps. Leaves aimed at 0.15 ns took the latency down but made the builder
pick larger cells all through the tree. Copying gates
(``-clone_clock_gates``) changed nothing, probably because the platform keeps
``sg13g2_slgcp_1`` from use. We left it so, because copies would change the
gate count that the enable check and the specification hold. With the
fences open, the builder drove most leaves with ``sg13g2_buf_8``, and the
routed layout of that trial (second column below) drew 2.7 mW more in the
tree for 900 fewer buffers, which is why the leaf cell is fixed.

Figures
-------

Each column is a whole layout from the same netlist (62,692 cells, ``make
gds THREADS=8``), followed by ``signoff run signoff/narok_irc.toml --only
slack,electrical,clocks,power -j 6``. Latency, skew and gating come from
``scripts/tree_report.tcl`` on the final DEF with sign-off's extraction, the
slew from ``scripts/check_clock_slew.tcl`` with the same files (``make
check-clock-slew``). Power is sign-off's on the workload run at typical,
summed by class with ``scripts/power_summary.py``. The first column's
layout was built twice and gave the same tree to the last buffer.

============================================  =================  =================  =================
Figure                                        before             fences open,       kept
                                              (82a904a)          100 um             (174391d)
============================================  =================  =================  =================
clk_core latency mean, slow                   2.895 ns           2.215 ns           2.233 ns
clk_core latency lowest to highest, slow      2.713 to 3.071     2.101 to 2.337     2.099 to 2.345
clk_core skew, slow                           0.358 ns           0.237 ns           0.246 ns
clk_core latency mean, fast                   1.247 ns           0.969 ns           0.989 ns
clk_core skew, fast                           0.171 ns           0.096 ns           0.153 ns
clock buffers (both clocks)                   4,522              3,615              4,197
clk_core buffer levels, at most               18                 15                 12
clock-tree buffers, power                     14.01 mW           16.74 mW           12.48 mW
clock class of the power report               14.36 mW           17.10 mW           12.84 mW
total power, typical, workload                53.93 mW           56.63 mW           52.34 mW
setup, worst (func, slow)                     +0.399 ns          +0.616 ns          +0.476 ns
hold, worst (func, fast)                      +0.021 ns          +0.044 ns          +0.056 ns
gating setup, slow / fast                     +1.538 / +4.850    +1.319 / +4.877    +1.615 / +4.883
gating hold, slow / fast                      +1.004 / +0.363    +0.870 / +0.301    +1.008 / +0.281
clock-path slew, worst pin at slow            0.272 ns, fails    0.171 ns           0.225 ns
register clock-pin slew, typical              53.0 ps            46.7 ps            49.9 ps
port register skew, slow                      0.126 ns           0.088 ns           0.099 ns
configuration leaves, free pins               19, 46             18, 40             18, 41
bank gates from their registers, mean / most  17.9 / 192 um      26.4 / 134 um      24.2 / 191 um
hold buffers (CTS step and global route)      1,745              1,033              1,223
setup at global route                         +0.572 ns          +0.595 ns          +0.521 ns
============================================  =================  =================  =================

Gating slack is at the ``GATE`` pins of the clock gates, with the
constraints' derates. The worst gating setup before was the demapper's unit
gate, and on the kept layout it is a word gate of the solver's register
file, ``u_solver.u_loop.g_entry[4]``. The worst gating hold is
``u_demap.u_group_gate`` at fast. The four sign-off checks passed on all
three layouts. The project's clock-path slew check failed on the first, in
both modes at slow, on three pins::

  over  clkbuf_3_2_0__000672_/A 0.272 ns against 0.250 ns (clock-path clk_core)
  over  clkbuf_0__000687_/A 0.267 ns against 0.250 ns (clock-path clk_core)
  over  u_demap.u_calc.u_spare_gate.u_gate/GCLK 0.267 ns against 0.250 ns (clock-path clk_core)

The layout of clusters of 100 um alone, with the fences closed, passed the
same four checks at 53.22 mW, setup +0.374 ns and hold +0.056 ns. Its
other figures were lost, because the next sign-off run empties the same
folder before they were copied.

Tree report
-----------

``scripts/tree_report.tcl`` now also gives the worst gating setup and hold,
the deepest ``clk_core`` branch in buffers, the free pins on the leaves of
the configuration unit's ungated registers (leaves count eight pins) and how
far each bank gate stands from the middle of its registers. Read with the
flow's extraction rules, it had given the first layout's latency as 1.962 ns
and its skew as 0.716 ns, against 2.895 and 0.358 ns with sign-off's
extraction, so it now reads sign-off's parasitics when they are newer than
the DEF, and names the parasitics it used.

Open
----

- The solver's register-file words spread their 32 flops over 200 to
  400 um, so a word gate at the middle of its word is still up to 191 um
  from it, and the weak gate drives the long wire to the first buffer. The
  worst clock-path pin of the kept layout is such a buffer's input,
  ``clkbuf_0__000817_/A`` at 0.225 ns against 0.25 ns. Copies of the word
  gates near each part of the word would cure it, but they change the netlist
  and the gate count.
- Gating hold at fast fell from +0.363 to +0.281 ns, and the fast corner's
  skew from 0.096 ns in the second column to 0.153 ns in the kept one.
- With sign-off's extraction the reset tree's worst slew reads 0.349 ns at
  slow on the kept layout (0.423 ns before), where the flow's rules read
  0.091 ns. It is under the Liberty limits, and no check holds the reset to
  a tighter one.
- Only four sign-off checks ran on these trial layouts.

Release layout
--------------

The release layout (the clean clone of commit f2b6af0 at 10 threads,
runs/signoff_6.rst) came out with the kept column's tree: the tree report on
its DEF with the release run's extraction read the same figures at slow and
fast (clk_core latency 2.233 ns mean at slow, 2.099 to 2.345 ns, skew
0.246 ns; 4,197 clock buffers in at most 12 levels; gating setup +1.615 ns
and hold +1.008 ns at slow, +4.883 and +0.281 ns at fast; 41 free pins on 18
configuration leaves). The whole sign-off runs of that layout passed every
check on both steppings, the ECO on it added 269 cells with the rebuilt
fences, and the project's clock-slew check read 0.225 ns at worst
(stepping A) and 0.229 ns (stepping B) against 0.25 ns.
