Core reset tree and clock gate placement
========================================

The core reset leaves the synchronizer (``u_rst_sync``) through its
test-mode bypass and reaches 10,200 register reset pins. Until now the flow
left that net to the repairs, and on release 1.0's layout the second slew
repair after global routing put up to 28 buffers in series on it, so that
sign-off read recovery at +0.386 ns (runs/signoff_5.rst). The flow now
builds the net as a planned tree and keeps every repair off it. This record
gives the runs on the release 1.0 RTL that decided the step, and a first
look at where the clock gates stand.

Reset tree
----------

``flow/reset_tree.tcl`` runs on the global placement, before the first
repair (``PRE_RESIZE_TCL``). It finds the bypass cell from the
synchronizer's last stage, removes the buffers that placement had put on the
net, and builds the tree from the registers up. Each level is cut into
clusters of at most eight loads by halving the set along its longer side, so
that the clusters come out full and compact. Leaves are cut region by region
and join their registers' region, since the legalizer keeps other cells out
of it. A buffer stands at the centre of its cluster: ``sg13g2_buf_4`` at the
leaves, ``sg13g2_buf_8`` one level up and ``sg13g2_buf_16`` above. The top
buffer stands in the middle of the registers, so a trunk buffer beside the
bypass cell drives the 550 um to it. Every tree buffer and net is then
marked with ``set_dont_touch``.

::

  Reset tree: _003001_ from _066346_ has 10200 loads
  Reset tree: level 1 has 1276 sg13g2_buf_4
  Reset tree: level 2 has 160 sg13g2_buf_8
  Reset tree: level 3 has 20 sg13g2_buf_16
  Reset tree: level 4 has 3 sg13g2_buf_16
  Reset tree: level 5 has 1 sg13g2_buf_16
  Reset tree: trunk of 550 um to the top buffer
  Reset tree: 1461 buffers in 6 levels, nets kept as built

The first run failed in one respect. ``set_dont_touch`` was given names, and
a name that fits an instance is taken as one, so with nets named like their
buffers only the buffers were marked. The repairs then added 463 buffers to
the tree (depth 17, recovery +4.069 ns). With the nets passed as objects and
named apart, the tree came through every later step as built, and the same
mark stops a later ``connect`` to a tree net (ODB-0373). Stepping B's ECO
joins its new registers to the leaf of ``u_config.latched_alpha[0]``, so its
script now clears the mark on that one net first.

Clock gates
-----------

``flow/clock_gates.tcl`` runs at the end of global placement
(``POST_GLOBAL_PLACE_TCL``) and moves each ``sg13g2_slgcp_1`` with at most
64 sinks to the centre of the clock pins on its output, before the
legalizer and the tree. A gate whose registers lie mostly in one region
joins it, since the legalizer would push it to the region's edge. On this
RTL there are only the five unit gates, and the placer had left them 143 to
325 um from the centre of their registers::

  Clock gates: 5 moved to their sinks, 220.4 um on average, the farthest 325.3 um
  Clock gates: u_solver.u_gate.u_gate                                       2163 sinks,   325.3 um
  Clock gates: u_demap.u_gate.u_gate                                        1326 sinks,   257.9 um

A trial moved all five (third column below). The tree builder places a
gated branch's first buffer itself, and for the solver's and the demapper's
gates it stood at the edge of their regions, 261 and 193 um from the moved
gates. The solver gate's output then read 0.34 ns at global route, over the
clock-path limit of 0.25 ns. Unit gates therefore stay where placement puts
them, and the step moves only bank gates, of which this RTL has none. Its
layout is the same as the reset tree's. How the tree builder balances
through several hundred bank gates can only be seen on the gated netlist.

Figures
-------

Each column is a whole layout from the same netlist (``make route
THREADS=6``). The figures come from ``scripts/tree_report.tcl`` on the
routed database written as DEF (``LAYOUT_DEF=route.def openroad -exit
scripts/tree_report.tcl``), with the flow's extraction rules and the
constraints in func mode. The script stops with a failure where it gets no
figures, as it did on a missing DEF. Clock latency is the rising edge at the
registers' clock pins at the slow corner, without derates, and skew is the
spread of those arrivals. Setup is the flow's worst slack at global route.

==================================  ===========  ===========  ================
Figure                              release 1.0  reset tree   unit gates moved
==================================  ===========  ===========  ================
reset buffers                       3,207        1,461        1,461
buffers in series, at most          29           6            6
largest reset tree fanout           not read     8            8
largest reset tree slew, slow       not read     0.091 ns     0.091 ns
recovery, slow                      +2.431 ns    +4.899 ns    +5.116 ns
removal, slow                       +0.915 ns    +0.953 ns    +0.996 ns
recovery, fast                      +4.998 ns    +6.068 ns    +6.164 ns
removal, fast                       +0.347 ns    +0.368 ns    +0.388 ns
``clk_core`` latency mean, slow     1.540 ns     1.486 ns     1.402 ns
``clk_core`` latency lowest, slow   1.218 ns     1.318 ns     1.171 ns
``clk_core`` latency highest, slow  1.838 ns     1.811 ns     1.581 ns
``clk_core`` skew, slow             0.620 ns     0.493 ns     0.410 ns
clock buffers (both clocks)         2,822        2,873        2,838
setup, global route                 +0.12 ns     +0.61 ns     +0.50 ns
router violations                   0            0            0
==================================  ===========  ===========  ================

The worst recovery path of the reset tree's layout runs from the
synchronizer through the bypass, the trunk and five tree buffers, 0.81 ns
in all at the slow corner::

  2.25 ^ _066346_/X (sg13g2_mux2_2)
  2.38 ^ reset_tree_trunk/X (sg13g2_buf_16)
  2.49 ^ reset_tree_5_0/X (sg13g2_buf_16)
  2.62 ^ reset_tree_4_2/X (sg13g2_buf_16)
  2.76 ^ reset_tree_3_13/X (sg13g2_buf_16)
  2.88 ^ reset_tree_2_107/X (sg13g2_buf_8)
  3.06 ^ reset_tree_1_1101/X (sg13g2_buf_4)
  3.06 ^ u_demap.u_calc.head[12]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_2)
  4.90   slack (MET)

Recovery on this build's release 1.0 layout read +2.431 ns, not the +0.386
ns that sign-off read on commit e2676ce's. That chain was the same kind of
path, but most of its buffers here came out at ``sg13g2_buf_8`` and
``sg13g2_buf_16``, so the figure depends on what the repairs happen to pick.
The tree takes that out of their hands. The clock figures and the setup
slack move between the three layouts by more than either change explains,
so we read them as the spread between layouts, not as a gain.

What did not run
----------------

The figures come from the flow's own extraction, not from sign-off's. No
sign-off check, DRC, LVS, GDS or stepping B's ECO ran on these layouts, so
the change in the ECO script is untested. The clock-slew check needs the
final layout and did not run either. The report reads the cell limit
on capacitance only through the flow's global-route report, which lists no
reset net. The gated RTL of release 1.1 was not yet available, so the clock
gate step and the tree builder's options are unproven on bank gates.
