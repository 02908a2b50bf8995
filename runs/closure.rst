Clock tree and electrical closure
=================================

The first routed layout had a deep, badly balanced ``clk_core`` tree, slow edges
at SRAM input pins and at clock pins in the RE buffer's channels, and too much
load on some SRAM read data pins. This record gives the causes found in the
reports and the layout, the fixes in the flow, and the runs that decided them.
Rows and columns are in ``runs.csv``.

Causes
------

Clock tree. Five clock gates (averager, combining lanes, demapper, pilot unit,
solver) each drive 630 to 2,050 registers, and three of them also SRAMs. The
tree builder built a subtree of up to ten levels behind each gate, then padded
the ungated branch with chains of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` to meet
them, and was free to spend skew on data paths. On this RTL with the old
settings the tree had 11 to 25 levels, register clock arrivals from 2.84 to
3.70 ns at the slow corner, and SRAM clock pins 0.9 ns ahead of the registers.

Channels. The RE buffer's and the LLR banks' channels are exclusive regions.
The legalizer moves every cell that is not a member out of a region, and clock
leaves and repair buffers are never members. So the leaves of the read
registers stood at the channel mouths or beyond the macros, up to 300 um from
their registers (267 ps clock-pin slew at the typical corner); hold buffers of
the SRAM inputs stood across the macro from the pins (a ``sg13g2_buf_1`` at
y = 200 um drove ``A_ADDR[3]`` at y = 327 um, 1.55 ns of slew); and buffers on
read data stood at the far end of a channel, 240 um from ``A_DOUT``. Making the
regions inclusive does not help: the legalizer keeps non-members out of either
type.

Fixes
-----

=================================  ==============================================================
File                               Change
=================================  ==============================================================
``tools/tools.mk``                 The tree builder's options: leaves of six within 60 um, skew
                                   bounded to 0.1 ns, leaf slew 0.1 ns at the slow corner,
                                   ``sg13g2_buf_4`` to ``sg13g2_buf_16`` only, and pin latencies
                                   built as skew. They replace ``CTS_CLUSTER_SIZE`` and the rest.
``flow/clock_tree.tcl``            Before the tree: a latency of -0.5 ns on the 14 SRAM clock
                                   pins, which the tree builds as skew, and the channels opened.
``flow/channels.tcl``              Opens the channels (their boxes kept in a block property),
                                   moves clock leaves that the channels drew away from their
                                   registers back to them, and closes the channels again with
                                   every cell inside as a member.
``flow/post_cts.tcl``              Moves those leaves before the timing repair.
``flow/post_grt.tcl``              Closes the channels after global routing and its repairs.
``flow/plan.tcl``                  ``sram_clock_lead`` of 0.5 ns.
``flow/config.mk``                 The hooks; ``SLEW_MARGIN`` 10 and ``CAP_MARGIN`` 40.
=================================  ==============================================================

The lead is set at 0.5 ns because the tree gives back a little of it: on the
final layout the SRAM pins come 0.45 ns ahead of the registers' mean at the
slow corner (1.78 against 2.23 ns, flow extraction).

Runs
----

Every run starts from ``dbc4e58`` with the RTL then in the work tree, at four
threads. "cts" is after the tree and its timing repair, with placement
parasitics; "grt" after global routing and its repairs; "signoff" is sign-off's
slack, electrical and clocks groups on the routed layout. Arrivals and counts
at cts and grt, and run 5's arrivals, come from a timing session of the flow's
database with the project's SDC in mode func; the rest of the signoff rows are
sign-off's.

===========  ========  ============  =========  ==============  ===============  ============
Run          Stage     Register      SRAM lead  Clock pins      SRAM input       SRAM A_DOUT
                       arrival, ns   at slow    over 150 ps at  slew, worst
                       (slow)                   typical
===========  ========  ============  =========  ==============  ===============  ============
headcheck    signoff   about 2.6     n/a        6 (267 ps)      1.01 ns          78 fF
base         cts       2.84 - 3.70   0.90 ns    103             not reached      not reached
a            cts       2.07 - 2.53   0.37 ns    11              not reached      not reached
c            grt       2.53 - 2.94   0.23 ns    0               1.55 ns          under 64 fF
d            grt       2.27 - 2.93   0.51 ns    96              0.73 ns (typ)    under 64 fF
1            signoff   not measured  not meas.  55 (240 ps)     passes           70.1 fF
4            signoff   not measured  not meas.  1 (173 ps)      0.854 ns         101.8 fF
5 (final)    signoff   2.07 - 2.72   0.45 ns    12 (320 ps)     passes           passes
===========  ========  ============  =========  ==============  ===============  ============

- base: the old clock settings on this RTL.
- a: bounded tree, strong cells and the SRAM lead.
- c: as a, skew bound 0.08 ns, channels closed throughout.
- d: all channels open from the tree to the end of global routing; routing
  overflow fell from 615 tracks to 1.
- 1: as d to GDS. Setup +0.504 ns, hold +0.049 ns, slew passes; two RE read
  data pins over (70.1 and 65.2 fF, after a 20% margin); the demapper's leaves in
  the LLR channels clocked registers on the far side of the banks.
- 4: LLR channels kept closed, ``CAP_MARGIN`` 40. Setup +0.655 ns; 10 LLR bank
  inputs over the slew limit and 20 read data pins over the load limit, with
  1,191 tracks of overflow at global routing. Clock-pin slew nearly passed
  (one pin at 173 ps), which shows the open LLR channels as the cause of the
  slow clock pins and the closed ones as the cause of the slow bank pins.
- 5: all channels open, the demapper's leaves moved back to their registers,
  ``CAP_MARGIN`` 40. Routing overflow 4 tracks, no router violations.

Final run
---------

``make BUILD=build/closure/run5 THREADS=4 gds views``, then
``signoff run signoff/narok_irc.toml -D out=build/closure/run5 --out
build/closure/run5/signoff -j 4 --only slack,electrical,clocks``.

============================================  ================  =================
Figure                                        Run 5             First layout
============================================  ================  =================
setup, func, slow, clk_core                   +0.410 ns         -0.160 ns
setup, func, slow, clk_fab                    +2.287 ns
recovery, func, slow                          +2.575 ns
hold, worst over corners and modes            +0.039 ns         passes
SRAM input slew over the limit                none              1.01 ns
SRAM output load over the limit               none              78 fF
clock latency                                 2.29 ns           2.6 ns
clock skew                                    0.65 ns           2.33 ns (tree)
port register skew                            0.26 ns, passes
clock-pin slew at typical                     320 ps, 12 pins   267 ps, 6 pins
routing overflow after repairs                4 tracks
router violations                             0
cell area                                     2,309,558 um2
============================================  ================  =================

What failed or went unchecked
-----------------------------

- Clock-pin slew still fails at the typical corner on 12 pins, up to 320 ps
  (``u_demap.u_calc.out_llr[30]``). Two leaves of the demapper's gated tree,
  ``sg13g2_buf_4`` each, stand in the north LLR channel at y = 1,489 um and
  clock six registers each below bank 1, at y = 1,200 to 1,280 um. The hook
  moves such leaves back before the timing repair (93 of them); these two were
  back in the channel at the end, by a later repair or by a register moving to
  their net, which was not traced. Moving them again after global routing, or
  keeping the demapper's registers off the rows beside bank 1, is the next try.

- A repair of slew and load after the hold repair in the post-tree hook put
  some 30 buffers in series on the synchronized reset, a recovery miss of
  2.2 ns at cts that no later step repaired. It was dropped; the repairs at
  global routing keep their margins instead.
- Registers that drive the SRAM inputs, fenced into the channels beside the
  read registers, overfilled the mouth of the south LLR channel (642 nets
  against 357 tracks) once the LLR channels stayed closed, and global routing
  stopped. That change was taken back.
- The tree's bound on skew does not hold the latencies to 0.1 ns: with the
  gated subtrees and the SRAM lead the register arrivals still spread over
  some 0.7 ns. The port registers' window is what sign-off judges.
- The channels now hold the clock leaves, hold and repair buffers beside their
  registers and pins, and some logic that the repairs moved in: 420 to 490
  cells each, against about 100 read registers. The floorplan check passes
  them, but other logic is no longer kept out of them after placement.
- The floorplan check's scan items fail on every routed layout (this one, the
  first layout and the first run here alike), since it traces chains only
  through the placed netlist's cells. The chains were not traced here on the
  routed netlist; the scan shift simulation should be run on it.
- Hold, power, IR drop, routing, antenna, DRC, LVS and equivalence were not
  run on the final layout; only slack, electrical and clocks were.
