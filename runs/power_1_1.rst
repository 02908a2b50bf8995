Release 1.1 power
=================

Release 1.1 gates the clock at register banks to bring the block from 83.2 mW
to at most 60 mW at the typical corner on the workload run (the
specification's Release 1.1 section). This record holds the figures that
the changes are judged against. The "before" columns come from release
1.0's release run (runs/release_1_0.rst) on the layout of commit e4e26ba,
both steppings. The "after" columns come from release 1.1's recorded
sign-off run on the layout of commit f2b6af0 (runs/signoff_6.rst), both
steppings, summed by ``scripts/power_summary.py``.

Power by class
--------------

All figures are in mW, from sign-off's power table of each run at the
typical corner with the workload run's activity.

==================================  ==========  ==========  ==========  ==========
Class                               A before    B before    A after     B after
==================================  ==========  ==========  ==========  ==========
flip-flops                          42.28       42.37       24.36       24.46
of it internal (clock pins)         40.48       40.58       22.63       22.72
clock gates                         0.02        0.02        0.36        0.36
clock-tree buffers and inverters    25.58       25.60       12.48       12.51
macros (14 SRAMs)                   6.06        6.06        5.94        5.94
logic                               4.98        4.99        5.22        5.23
data buffers and inverters          4.31        4.32        3.97        3.99
fill, antenna and tie cells         0.00        0.00        0.00        0.00
total                               83.22       83.37       52.33       52.49
flip-flops, count                   10,874      10,890      10,963      10,979
clock gates, count                  5           5           200         200
clock-tree buffers, count           2,822       2,822       4,197       4,197
==================================  ==========  ==========  ==========  ==========

Power by unit
-------------

==============  ==========  ==========  ==========  ==========
Unit            A before    B before    A after     B after
==============  ==========  ==========  ==========  ==========
``u_ingest``    30.07       30.05       16.82       16.82
``u_pilot``     7.00        7.00        4.55        4.55
``u_average``   1.39        1.39        1.06        1.06
``u_solver``    9.26        9.27        6.26        6.27
``u_combine``   12.38       12.39       10.20       10.20
``u_demap``     17.34       17.34       8.53        8.53
``u_fabric``    5.25        5.25        4.40        4.40
``u_config``    0.50        0.65        0.48        0.62
``u_rst_sync``  0.03        0.03        0.03        0.03
top             0.00        0.00        0.00        0.00
total           83.22       83.37       52.33       52.49
==============  ==========  ==========  ==========  ==========

How it was summed
-----------------

``make power-summary`` runs ``scripts/power_summary.py`` on each stepping's
sign-off folder and final DEF. It adds up the per-instance table that
sign-off's power check writes (``power/instances.tsv``) and checks the sum
against the run's ``power_mw``. For these tables it ran with ``BUILD`` set
to the release clone's build folder and took 19 s a stepping.

A buffer or inverter is a clock-tree buffer when it drives a net that the
DEF marks ``USE CLOCK``. On both steppings this gives exactly the 2,822
cells that the tree builder named ``clkbuf_*``, so the two rules agree here.
Flip-flops, clock gates and macros go by their cell, and hold delay cells
count as data buffers.

Cells whose names carry a unit's prefix (``u_ingest.`` and so on) belong to
that unit. These are the flip-flops, clock gates and macros. Every other
cell takes the mean of the unit shares of the cells that it drives, worked
back from the flip-flops and macros, so a clock-tree branch that feeds equal
numbers of ingest and solver leaves counts half to each. A cell that drives
only output ports takes the share of its drivers. Only fill and antenna
cells, which draw nothing, are left for the top row. The summary prints::

  flip-flops 10874, clock gates 5
  clock-tree buffers and inverters (drivers of clock nets) 2822; named by the tree builder 2822; in one set only 0
  report: power 83.22, clock 25.60, sequential 42.28, macro 6.06, combinational 9.29 mW
  here:   power 83.22, clock tree and gates 25.60, flip-flops 42.28, macros 6.06, logic, data buffers and physical 9.29 mW
  PASS .../signoff/narok_irc: 83.22 mW, equal to the report's power_mw

Against the release plan
------------------------

The specification's Release 1.1 section gives 83.2 mW in all, 42.3 mW in
flip-flops (40.5 internal), 25.6 in clock-tree buffers, 6.1 in macros, 5.1
in logic and 4.2 in data buffers. The total, flip-flops, clock tree and
macros are reproduced. Sign-off's clock group (25.60) holds the five clock
gates (0.02) beside the tree's buffers (25.58). The plan put the 226 hold
delay cells (0.08 mW) with the logic, and here they are data buffers, which
moves 0.08 mW between the two rows (4.98 and 4.31 against 5.1 and 4.2). Both
count every inverter, the 0.75 mW of inverters from synthesis included, as
a buffer.

By unit, the plan's figures (ingest 20.2, demapper 8.9, lanes and combiner
6.3, solver 5.6, pilot 3.9) are the sums of the cells that carry a unit's
name, which the summary prints as its "by name" column. They leave out
34.87 mW of unnamed cells, which is exactly the clock tree (25.58), the
logic (4.98) and the data buffers (4.31). Shared out by what they drive,
these cells raise the ingest to 30.1 mW, of which 8.9 mW is its clock tree,
and the demapper to 17.3 mW, of which 7.5 mW is clock tree. The ingest still
draws the most, and 23.5 mW of its 30.1 is flip-flops and their clock.

Check seen failing
------------------

The summary was run on three bad inputs. Each ended with exit 1 (make
power-summary with exit 2)::

  FAIL build/signoff/narok_irc/power/instances.tsv: no such table
  FAIL build/power_bad/malformed/power/instances.tsv:1000: 5 fields, not 6
  FAIL build/power_bad/total: the classes add up to 84.2241 mW, the report says 83.2241 mW

The first is ``make power-summary`` on a build with no sign-off run, the
second a copy of the table with one row cut short, and the third a copy in
which one flip-flop draws 1 mW more.

What is weak
------------

The share of an unnamed cell is a mean over the pins that it drives, not
over the leaves behind them or their load. A buffer that drives one ingest
flop and a solver buffer with eight leaves counts half to each. The per-unit
clock-tree figures are therefore a guide for choosing banks and not a
measurement. The unit rows cover the power at the typical corner with the
workload run's activity only, as sign-off measures it.

After
-----

Release 1.1 draws 52.33 mW (stepping A) and 52.49 mW (stepping B) on the
workload run, against the goal of 60 mW, down 30.9 mW from release 1.0. The
flip-flops' clock pins give 17.9 mW of it (40.48 to 22.63 mW internal) and
the clock tree 13.1 mW (25.58 to 12.48 mW), although the tree has 4,197
buffers against 2,822: the buffers below a bank gate switch only in the
cycles where it opens. The 200 gates draw 0.36 mW. By unit the ingest fell
most (30.1 to 16.8 mW, its table, RE-buffer read registers and event queue
behind gates) and the demapper next (17.3 to 8.5 mW), after its unit gate
was made to follow its data and its bank read registers were gated. The
lanes fell least (12.4 to 10.2 mW), because their pipeline advances in every
cycle of the unit and keeps its hold multiplexers.

The first layout of the gated RTL drew 63.33 mW. Gating the RE-buffer and
LLR-bank read registers for the edge after a read, and letting the
demapper's gate follow its data (open in 57.5% of the cycles instead of
98.1%), brought it to 55.63 mW. The planned reset tree took 1.7 mW more out
of the repair buffers on the reset net (53.93 mW), and the clock tree built
with the unit fences open and 100 um leaves another 1.6 mW (52.34 mW,
runs/clock_tree_1_1.rst). The rows of these layouts are in the run table.
