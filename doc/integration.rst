Integration notes
=================

Narok-IRC is delivered as one flat hard block of 2,466.45 x 1,644.30 um in
IHP SG13G2, with 14 SRAM macros inside, signal pins on all four edges, supply
pins on TopMetal1 and nothing drawn on TopMetal2. Four levels are delivered:
stepping A; stepping B, which adds the diagonal load as a layout ECO on
stepping A's routed database; and A1 and B1, which give the LLR words a
symmetric range as a metal-only change of A and of B. All four have the same
outline, pins, macros and clock tree, so any one drops into the same place on
the chip's floorplan.

Figures that come from the layout change with every layout, so this page
does not copy them. Each level's hand-off package gives its clock arrivals
and port delays at the slow, typical and fast corners (the SDC files) and its
scan chains (``scan_chains.csv``). The Targets table of the README gives the
delivered release's power, setup slack, hold and static IR drop for all four
levels. The sections below say which file holds what.

Changes against release 1.2
---------------------------

Release 1.3 mends the demapper: a subframe that is dropped between two
complete ones no longer takes the next subframe's first combined RE (the
specification's Demapper section). Before the fix, a consumer that took LLR
words at about half rate during a long read-out could see the next
subframe's status count one short and its read-out end one word early, with
the last flag on the word before. Nothing else of the function, the
registers or the cycle timing at the ports changes, and the twelve cases of
the testbench give the same words in the same cycles.

The fix changes stepping A's RTL, so all four levels are laid out again from
it. The outline, the pins and their order, the supply pins and the macros
and their places come from release 1.2's floorplan scripts, unchanged, so
the block still drops into the same place on the chip's floorplan. Every layer of every level's GDS is new,
so a chip that has taped out with a release 1.2 level needs a full mask set
for release 1.3. The clock tree is new as well, so the chip's tree must be
balanced to the insertion delay in the new packages' SDC files. A1 and B1
are again metal-only changes of the new A and B, and change only Via1 to
Metal4 of them.

Changes against release 1.1
---------------------------

Release 1.2 puts spare cells into stepping A's base layers and delivers the
first metal-only change on them, as two more levels: A1 (stepping A with the
symmetric LLR range) and B1 (stepping B with it). The RTL of stepping A, the
outline, the pins and their order, the macros and their places are those of
release 1.1, so the block drops into the same place on the chip's floorplan
and the chip's pin routing stays. The pin table equals release 1.1's. A1 and
B1 keep their base stepping's LEF, pins, outline, macros, clock tree and
grid, and change only Metal1 to Metal5 and their vias.

The block now holds 96 groups of spare cells (1,824 cells, 21,192 um2): 80
on a 200 um grid and clusters of 8, 4 and 4 groups beside the output stage,
the configuration unit and packet parser, and the demapper (the
specification's section on spare cells). They are tied off, their outputs
open, and their 96 flip-flops are clocked, reset and on the scan chains, so
each core chain is 12 flops longer. The clock tree that reaches the spare
flip-flops at the grid points is larger and later than release 1.1's, and
most of the power that the spares add is in their clock pins and that tree.
The chip's clock tree must therefore be balanced to the new insertion
delay, and every port delay in the plain SDC files changes with the arrival
at its corner, while the budgets stay the same. Delay cells now stand in
front of the SRAM inputs that have little hold margin.

Masks of the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make masks`` compares the final GDS of A with A1's and of B with B1's,
layer by layer, and writes each layer's shape counts and the area of the
difference into the run records ``masks_a1`` and ``masks_b1``. In releases
1.2 and 1.3, A1 and B1 change Via1, Metal2, Via2, Metal3, Via3 and Metal4 of their
base stepping's GDS. Every other layer, the base layers below Metal1, Metal5,
Via4, TopVia1, TopMetal1, every pin and text layer and the cell boundaries,
is the same shape for shape. Metal1 gains only shapes that lie inside
existing Metal1 (the router's access patches at the spare pins), so its
merged data is the same. A chip that has taped out with stepping A or B
therefore needs new Via1, Metal2, Via2, Metal3, Via3 and Metal4 masks for A1
or B1.

Changes against release 1.0
---------------------------

Release 1.1 gates the clock at register banks to save power and cells. The
outline was recomputed from the smaller netlist at the same 52% starting
utilization, so the die is 4% smaller. Function, registers, port budgets and
the settings of the constraints are those of release 1.0, and so are the files
and formats of the hand-off package. The figures that the chip has to take
over are these:

=======================================  ==========================  ==========================
Figure                                   Release 1.0                 Release 1.1
=======================================  ==========================  ==========================
die                                      2,517.48 x 1,678.32 um      2,466.45 x 1,644.30 um
core, upper right corner                 2,507.04, 1,666.98 um       2,456.16, 1,632.96 um
west pins, y                             734.16 to 944.16 um         717.36 to 927.36 um
east pins, y                             801.36 to 876.96 um         784.56 to 860.16 um
north and south pins, x                  1,986.24 to 2,064.48 um     1,935.36 to 2,013.60 um
fabric corridor, x                       1,980.4 to 2,080.4 um       1,929.5 to 2,029.5 um
TopMetal1 straps, VDD and VSS            33 and 33                   33 and 32
LLR banks, x                             2,090.40 um                 2,039.52 um
=======================================  ==========================  ==========================

The core keeps its lower left corner at (10.08, 11.34) um. Every signal pin
keeps its edge, layer and place in the order. The west and east pins lie
16.80 um lower than in release 1.0 and the north and south pins 50.88 um
further west, so the pin tables and the chip's routing to the block must be
taken from the new ``pins.csv``. The macros keep their orientation. The RE
buffers lie 17.01 um lower, the covariance memory and the two north LLR banks
34.02 um lower, the four LLR banks 50.88 um further west, and the weights
memory stays where it was.

The clock tree is new, and ``clk_core`` now runs through 200 clock gates
instead of five. The chip's clock tree must therefore be balanced to the new
insertion delay, and every port delay in the plain SDC files changes with the
arrival at its corner, while the budgets stay the same.

The last VDD strap (x = 2,441.78 um) has no VSS strap east of it inside the
narrower core, so VSS has one pin fewer than VDD.

Hand-off package
----------------

``make handoff`` writes one folder for each level, ``build/handoff/narok_irc``,
``build/handoff/narok_irc-b``, ``build/handoff/narok_irc-a1`` and
``build/handoff/narok_irc-b1``. It copies and converts the finished layout
and the results of that stepping's sign-off run, and rebuilds nothing. If the
final database, the sign-off report or one of the sign-off run's parasitics
files is missing, it stops and names the file. It also stops when the
constraints file differs from the one that the sign-off run read.

==============================  ==================================================================
File                            Content and source
==============================  ==================================================================
``narok_irc.gds``               layout with the kit's cells and SRAMs merged, from the flow's
                                final stage
``narok_irc.lef``               abstract: outline, signal pins, TopMetal1 supply pins, and the
                                whole outline obstructed on Metal1 to TopMetal1, written from
                                the final database
``narok_irc.def``               the final layout, exported from the final database
``narok_irc.v``                 final netlist with the scan chains stitched and the clock tree
                                in place
``narok_irc.synth.v``           synthesized netlist before scan insertion and layout (for
                                stepping B, the synthesis of the patched RTL)
``spef/narok_irc_CORNER.spef``  parasitics of each corner from sign-off's own extraction: slow
                                with maximum RC, typical, fast with minimum RC
``lib/narok_irc_CORNER.lib``    timing view of each corner, func mode, written from the final
                                database with that corner's SPEF, in a session of its own
``sdc/``                        plain SDC of the func and shift modes at each corner
                                (``narok_irc_MODE_CORNER.sdc``)
``pins.csv``                    pin order, one row a signal port
``floorplan/``                  outline, macros, placement regions and channels, keep-outs,
                                supply pins, and a picture of the layout
``scan_chains.csv``             the nine chains with their ports, clock, length and inversion
``signoff/``                    sign-off report (``report.json``), and its verdict with the main
                                figures and each check's result (``verdict.txt``)
``checks/``                     the project's own checks of that layout: scan shift, four-state,
                                clock gate enables, TopMetal2, clock-tree slew, targets,
                                floorplan and scan
``manifest.csv``                size and SHA-256 of every file in the folder
==============================  ==================================================================

A timing view is written in a session of its own for each corner, because
with several corners loaded the fast view gets the slow corner's
clock-to-output delays. The views are written from constraints without port
drivers, since a driver would be counted into every arc of the view. They use
the kit's cell Liberty, as the layout flow does.

``make handoff-check`` reads each package as a new user would. For each
stepping and corner it starts a fresh timing session with only the kit's
files and the package's LEF, Liberty and func SDC, instantiates the block in a
wrapper top with every port on a top port, applies the SDC at the top and
checks every port path against the budgets below. Any warning fails it. It
prints the worst setup and hold slack of each port group at each level and
corner, which is the margin left against each port budget. In release 1.3's
release run it passed all twelve sessions (four levels, three corners)
without a warning (run record "Release 1.3 run").

``make views`` and ``make views-b`` still write an early set of views from the
flow's own extraction into ``build/views`` and ``build/stepping_b/views``. That
set is for the block's own work and is not the hand-off.

Constraints
-----------

Each mode has one SDC for each corner. The files are plain SDC, generated by
``scripts/handoff/sdc.tcl`` from the block's own constraints, and each says so
in its first line. They need no mode variable and no helper script, and every
timing exception keeps its reason as a comment.

===========================  =====================  =====================
Setting                      func                   shift
===========================  =====================  =====================
``clk_core``                 7.142 ns (140 MHz)     40 ns (25 MHz)
``clk_fab``                  10 ns (100 MHz)        40 ns (25 MHz)
setup uncertainty            3% of the period       3% of the period
hold uncertainty             50 ps                  50 ps
derate                       0.95 early, 1.05 late  0.95 early, 1.05 late
``scan_en``                  0                      1
``test_mode``                0                      1
``rst_fab_n``                timed on ``clk_fab``   1
===========================  =====================  =====================

The two clocks are asynchronous and no path crosses between them.
``rst_core_n`` is bounded by a 10 ns maximum delay without a clock and has no
hold check, because it is released through the block's synchronizer.

The port budgets of the specification count from the mean arrival of the
clock at the block's registers. A plain SDC can only count from the clock
edge at the pin, so each port delay in the files includes the mean arrival
that sign-off measured at that corner, and the header of each file gives the
arrivals of ``clk_core`` and ``clk_fab`` that it used. An input's max delay is
its budget plus the arrival, an output's is its budget less the arrival, and
the min delays are the arrival and its negative. For example, if the header
of ``narok_irc_func_slow_1p08V_125C.sdc`` gives a ``clk_core`` arrival of L
ns, the sample inputs get a max input delay of 2.9 + L ns and a min input
delay of L ns, and ``smp_ready`` a max output delay of 2.9 - L ns.

The arrivals differ between corners, modes and levels, so each level's SDC
files come from its own package: ``sdc/narok_irc_MODE_CORNER.sdc`` for the
modes ``func`` and ``shift`` and the corners ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``, in ``narok_irc``,
``narok_irc-b``, ``narok_irc-a1`` and ``narok_irc-b1``.

=========================================  ===========  ==========  ========================
Ports                                      Clock        Budget      Direction
=========================================  ===========  ==========  ========================
``smp_valid``, ``smp_data``, ``smp_tag``   clk_core     2.9 ns      input delay
``smp_ready``                              clk_core     2.9 ns      output delay
``llr_valid``, ``llr_data``, ``llr_tag``   clk_core     3.2 ns      output delay
``llr_ready``                              clk_core     3.6 ns      input delay
``fab_in_data``, ``rst_fab_n``             clk_fab      5.0 ns      input delay
``fab_out_data``                           clk_fab      5.5 ns      output delay
``scan_en``, ``test_mode``, ``scan_in``,   own clock    30% of      input or output delay
``scan_out``                                            the period
=========================================  ===========  ==========  ========================

``scan_in[8]`` and ``scan_out[8]`` belong to ``clk_fab`` and the other scan
ports to ``clk_core``.

Around the block
----------------

The Liberty views carry the block's clock insertion delay in their arcs. The
chip's clock tree should treat each clock pin as a sink with that delay (the
arrival of that clock in the header of the package's SDC file for the
corner), so that the chip's registers next to the block see the edge
together with the block's registers. The port budgets then hold for the
chip's logic as the specification gives them.

Every input was timed as driven by an ``sg13g2_buf_4`` and each clock by an
``sg13g2_buf_8``, and every output with a 10 fF load. Each switching port has
a buffer of its own next to its pin. Drivers or loads that differ are timed
correctly through the Liberty tables, but the budgets assume these.

``rst_core_n`` may be asserted at any time, without a clock, and must stay low
for at least 3 ``clk_core`` cycles. Its release is synchronized inside, so
``smp_ready`` and ``llr_valid`` stay low until two ``clk_core`` edges after
the release. ``smp_ready`` rises at the third edge after the release, so the
first beat can be taken at the fourth. ``rst_fab_n`` must change only with
``clk_fab``, as from a ``clk_fab`` register, and stay low for at least one
``clk_fab`` edge. Each reset leaves the other clock domain alone, so the two
need no order.

In functional operation ``scan_en`` and ``test_mode`` must be held low. For
scan shift both clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are
high, and ``rst_fab_n`` is held high. ``test_mode`` takes the core reset past
its synchronizer, so in test mode ``rst_core_n`` reaches every core register
directly. Sign-off timed the func and shift modes only, and capture with
``test_mode`` high and ``scan_en`` low has no SDC of its own.

Pins
----

All signal pins are 0.2 um wide along the edge and 0.72 um deep. Positions in
``pins.csv`` are those of the pin centres, counted from the lower end of the
west and east edges and from the left end of the north and south edges.

======  ======  ===========  ======================================================================
Edge    Pins    Layer        Order, from the lower or left end
======  ======  ===========  ======================================================================
west    126     Metal3       ``smp_data[95:48]``, ``scan_in[8:0]``, ``test_mode``, ``scan_en``,
                             ``rst_core_n``, ``clk_core``, ``smp_tag[14:0]``, ``smp_ready``,
                             ``smp_valid``, ``smp_data[47:0]``, at 1.68 um pitch from y = 717.36
                             to 927.36 um
north   146     Metal2,      ``rst_fab_n`` at x = 1,935.36 um, ``clk_fab`` at 1,940.16 um, then
                Metal4       ``fab_in_data[0:143]`` at 0.48 um pitch from 1,944.96 to 2,013.60 um
east    46      Metal3       ``scan_out[8:0]``, ``llr_data[31:0]``, ``llr_tag[2:0]``, ``llr_ready``,
                             ``llr_valid``, at 1.68 um pitch from y = 784.56 to 860.16 um
south   144     Metal2,      ``fab_out_data[0:143]``, each bit at the x of its ``fab_in_data`` bit
                Metal4
======  ======  ===========  ======================================================================

The fabric bits alternate between Metal2 (even bits) and Metal4 (odd bits),
and each ``fab_out_data`` bit leaves at the x of its ``fab_in_data`` bit. The
chip's bus therefore meets the block in one straight line across it, through
the block's fabric corridor (x = 1,929.5 to 2,029.5 um), which holds the two
pipeline stages and no macro.

Power
-----

VDD and VSS are TopMetal1 straps over the whole height of the core, 2.2 um
wide, 33 for VDD and 32 for VSS. The VDD straps start at x = 22.58 um and
repeat every 75.6 um up to x = 2,441.78 um. Each VSS strap lies 37.8 um east
of a VDD strap, except beside the last VDD strap, where that place is outside
the core. These straps are the block's supply pins, and
``floorplan/supply_pins.csv`` lists them. The SRAM array supply VDDARRAY! is
joined to VDD inside the block.

TopMetal2 is left to the chip. The block draws nothing on it, and the chip
connects to the TopMetal1 straps from its own TopMetal2 grid through TopVia2.
The abstract obstructs every layer up to TopMetal1 over the whole outline, so
TopMetal2 is the only layer on which the chip routes over the block.
The chip's straps must keep the kit's TM2.bR spacing.

The Targets table of the README gives each level's power on the workload
run at the typical corner (1.20 V) and the static IR drop of each rail. The
mean current on each rail is that power over the supply voltage. Sign-off
computes the drop with ideal supplies on the TopMetal1 pins of each rail (33
for VDD, 32 for VSS). The specification's 3% per rail is shared between the
block and the chip's grid, because the drops add.

Floorplan
---------

``floorplan/macros.csv`` gives each SRAM's instance, master, box and
orientation, all fixed. The eight RE-buffer macros stand in a column at
x = 130.08 um, the covariance memory on the north edge and the weights memory
on the south edge at x = 740.16 um, and the four LLR banks in the east
corners at x = 2,039.52 um. Every macro has a placement blockage that reaches
4 um beyond it on every side within the core (``floorplan/keepouts.csv``).
There are no halos and no routing obstructions.
``floorplan/regions.csv`` lists the placement regions (solver, demapper and
the two fabric bands) and the six channels between facing macros, which are
fenced regions of about 62 um height holding the SRAM read registers.
``floorplan/layout.png`` is a picture of the final layout.

Scan chains
-----------

=======  ================  =================  ==========
Chain    Input             Output             Clock
=======  ================  =================  ==========
0 to 7   ``scan_in[i]``    ``scan_out[i]``    clk_core
8        ``scan_in[8]``    ``scan_out[8]``    clk_fab
=======  ================  =================  ==========

Each level's ``scan_chains.csv`` gives every chain's length and whether it
inverts. The eight core chains are within one flop of each other, and
stepping B puts two more flops into each of them. While ``scan_en`` is high
the SRAMs are deselected, and their BIST ports are tied off inside.

Sign-off
--------

Each package holds its level's sign-off report and verdict in ``signoff/``
(the worst setup and hold slack of each mode and corner, power and IR drop,
and each check's result) and the logs of the project's own checks in
``checks/`` (scan shift, four-state and clock gate enable simulations,
TopMetal2 and TM2.bR, clock-tree slew at every corner and mode, outline and
pin edges, floorplan and scan). The Targets table of the README sets the
delivered release's figures of all four levels against their limits. In
release 1.3 all four levels ended ``SIGNOFF PASS`` under the release bars,
and every own check passed on all four layouts (run record "Release 1.3
run").

Stepping B
----------

Stepping B's netlist, GDS, DEF, SPEF and Liberty differ from stepping A's.
The ECO adds cells, moves none and takes no spare cell (the README's Targets
table gives the count against the limit of 300). Its LEF, pin order, supply
pins, outline and macros are stepping A's, and ``make handoff`` stops if
they are not. Its clock tree is stepping A's with the new flops on its
leaves, so the arrivals that sign-off measures differ slightly, and stepping
B's SDC files are taken from its own package.

The register DIAG_LOAD at address 0x06 works only in stepping B. In stepping A
a write to it is ignored and flagged as an error, and it reads as zero; in
stepping B it holds the diagonal load, and at zero, its reset value, the
block behaves as stepping A (Narok-IRC interface, Stepping B). Software that
writes 0x06 must therefore know the stepping.

Steppings A1 and B1
-------------------

A1 and B1 are the metal-only change of the LLR range on stepping A's and on
stepping B's routed layout (Narok-IRC interface, Steppings A1 and B1). They
use spare cells of the output-stage cluster and reroute only the change's
nets, and no cell is added, moved or resized (the README's Targets table
gives both counts). Their LEF lists the same 464 pins as their base
stepping's and is otherwise equal to it, and their pin order, supply pins,
outline, macros and clock tree are their base stepping's (``make handoff``
compares the first four, sign-off's ``frozen`` check the clock tree). Their
SDC files equal their base stepping's file for file, since the clock tree is
unchanged. Their netlists, GDS, DEF, SPEF and Liberty differ,
``narok_irc.synth.v`` in their packages is the synthesis of the patched RTL,
and the equivalence check proves the final netlist equal to the patched RTL.
In A1 and B1, ``llr_ready`` selects the output register's next word and the
change's gates stand between that selection and the register, so the
``llr_ready`` setup arcs of their Liberty views are longer than their base
stepping's, and the port keeps less setup margin. It still meets its
unchanged budget at every corner. Other arcs can change a little with the
rerouted nets, so a chip timed with A's or B's views must be timed again
with A1's or B1's. No register changes, so software
needs to know the stepping only to expect 0x81 where A and B send 0x80 in an
LLR byte.
