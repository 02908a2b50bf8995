Clock-path slew limit
=====================

Until commit 50ccb75 the constraints set no slew limit on clock paths, so
the project's clock-slew check held the tree to the Liberty limits (1 ns on
most cell inputs, 0.595 ns on SRAM pins), which sign-off's electrical check
already judges. We gave the constraints the tree's own limit instead and
rebuilt the layout around it. This record gives the trials that set the
value, and one data-path slew miss that the new tree brought out.

The tree as it stood
--------------------

On the signed-off layout of commit cf8d1cf, with sign-off's extraction at
the slow corner, the check read the worst clock-tree pin at 0.183 ns
(``clkbuf_4_1_0__000666_/A``), and 150 of 16,396 pins lay over 0.1 ns. All
of them are inputs of trunk buffers. The leaves, which the tree builder
aims at 0.1 ns, stay below it, and the worst SRAM clock pin read 0.072 ns.
A trunk buffer drives the next level up to about 200 um away, and the far
inputs of such a net are where the slew builds up. For example,
``clkbuf_7_19__f__000666_`` (``sg13g2_buf_16``) drives four leaf buffers
through 164 fF of wire, and the three farthest read 0.21 ns in the 0.2 ns
trial below.

Trials
------

Each trial rebuilt the layout from synthesis with the limit in the
constraints (synthesis gave the same netlist each time) and, where it got
that far, ran ``signoff run signoff/narok_irc.toml --only
slack,electrical,clocks`` and the clock-slew check at the slow corner.

=================================  ====================================  =====================
Trial                              Tree (tree builder's report)          Worst tree pin, slow
=================================  ====================================  =====================
no limit (cf8d1cf, signed off)     latency 1.77 to 2.56 ns               0.183 ns
0.10 ns                            leaves aimed at 90 ps, 26 levels,     not routed
                                   latency 2.48 to 3.71 ns
0.20 ns                            15 levels, latency 1.64 to 2.40 ns    0.210 ns, 3 pins over
0.20 ns, 160 um between cells      75 levels, latency 7.3 to 8.2 ns      not routed
0.20 ns, rule on every trunk net   same tree as 0.20 ns                  0.256 ns, 3 pins over
0.25 ns (kept)                     16 levels, latency 1.89 to 2.82 ns    0.222 ns, passes
=================================  ====================================  =====================

A limit of 0.1 ns, the leaves' own aim, made the tree builder aim the leaves
at 90 ps and build a tree 26 levels deep with over a nanosecond more
latency, so we stopped it after the tree. At 0.2 ns the routed trunk still
had three inputs over the limit. Bounding the distance between tree cells
made the builder chain buffers (75 levels), and a non-default rule on every
trunk net made those same inputs worse, because the wider spacing pushed
the net onto longer detours. At 0.25 ns the tree builder keeps the trunk
with about 0.03 ns to spare, and that is the value in the constraints, with
its derivation in the specification's clock-tree section.

On the kept trial the check passed in both modes at all three corners. The
worst pin read 0.222 ns at slow and 0.172 ns at typical
(``clkbuf_6_7_0__000666_/A``). Sign-off's slack, electrical and clocks
checks passed, with setup +0.386 ns and hold +0.053 ns. The same check with
the limit set to 0.2 ns in a copy of the constraints failed, as it must::

  over  clkbuf_6_6_0__000666_/A 0.221 ns against 0.200 ns (clock-path clk_core)
  over  clkbuf_0_clk_core/A 0.221 ns against 0.200 ns (clock-path clk_core)
  over  ANTENNA_1/A 0.220 ns against 0.200 ns (clock-path clk_core)
  FAIL  clock slew func slow: 4 of 16543 clock-tree pins over their limit

The check also fails now when the constraints set no clock-path limit on a
clock. Note that sign-off's own slew report listed none of the trunk inputs
over 0.2 ns in the two 0.2 ns trials, so the project's check is the only
one that holds the tree to this limit.

An SRAM input over its limit
----------------------------

The first 0.2 ns trial failed sign-off's electrical check on one pin::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_demap.u_banks.g_bank[3].u_bank.u_macro/A_DIN[29] 0.6117 ns (at most 0.5952)

The pin's driver was a ``sg13g2_buf_2`` that timing repair had placed after
global routing 212 um from the pin, with 135 fF of wire. The flow's slew
repair aims 10% under the limit on the global-route estimate, and
extraction read 15% more. ``flow/post_grt.tcl`` now runs the slew repair
once more after global routing, with a 30% margin, before the channels
close. On the kept trial that pass found nine slew and five capacitance
violations, and also buffered the nets that the earlier repair had left
over the fanout limit of eight. It resized 256 cells and added 412 buffers
in 274 nets (0.3% of cell area), and every SRAM input then met its limit
at slow, the worst at 0.534 ns.

Stepping B's ECO on the kept trial added 276 cells (limit 300) and moved
none. What was not run on the trials: the whole sign-off, DRC and LVS,
which the whole run after these changes covers.
