Clock buffers and placement regions
===================================

The whole sign-off run of commit bcd4154 left one item open: clock-pin slew at
the typical corner, 320 ps on 12 pins against 150 ps. This record gives the
cause found in the routed database, the fix in the flow and the two runs that
decided it.

Cause
-----

The two slow leaves, ``clkbuf_leaf_64`` and ``clkbuf_leaf_65``
(``sg13g2_buf_4``), stood at y = 1,489 um in the north LLR channel and clocked
six registers each at y = 1,202 to 1,259 um, 250 um away. A walk over every
clock net of the final database showed that they were not alone. All leaves
of the demapper stood at x = 2,078 um, just west of the demapper's region
(x = 2,090 to 2,507 um), and drove registers up to 400 um away; the solver's
leaves stood on its region's edges in the same way. The tree builder had put
them among their registers, and the legalizer, which keeps a cell out of
every region that it is not a member of, pushed them to the nearest free site
outside. For leaves near bank 1 that site was above the bank, in the
channel. The hook that moved leaves back to their registers could not help,
because the next legalization pushed them out again.

The same walk showed a second, smaller fault. Repair buffers that placement
had put on SRAM read data while the channels were still exclusive stood
outside the channels, up to 250 um from the pin (``A_DOUT[26]`` of antenna 0,
half 1: 68.2 fF against 64 fF in the first run below).

Fix
---

``flow/channels.tcl`` and ``flow/post_cts.tcl``, after the tree and before the
timing repair:

- a clock buffer whose loads all belong to one region joins that region, at
  the middle of its loads, in passes up the tree until none joins (896
  buffers);
- a buffer that is the only load of an SRAM output and stands over 50 um from
  the pin goes back to the pin while the channels are open (131 buffers).

Runs
----

Both runs rebuild the layout from the floorplan at commit 196fa20 with the
change in the work tree, then run ``signoff run signoff/narok_irc.toml
--only clocks,timing`` on the routed layout.

==========================================  =================  =================  =================
Figure                                      Commit bcd4154     Leaves only        Final (cf9a5ef)
==========================================  =================  =================  =================
buffers that joined a region                none               738 leaves         896 buffers
clock-pin slew at typical, worst            320 ps, 12 pins    passes             57 ps, passes
SRAM read data load, worst                  passes             68.2 fF, fails     61.1 fF, passes
setup, func, slow                           +0.410 ns          +0.278 ns          +0.272 ns
hold, worst (fast)                          +0.039 ns          +0.063 ns          +0.047 ns
recovery, func, slow                        +2.575 ns                             +2.666 ns
port register skew, clk_core, slow          0.26 ns                               0.23 ns
global routing overflow after repairs       4 tracks           1 track            0
router violations                           0                  0                  0
design area                                 2,309,558 um2      2,315,638 um2      2,313,336 um2
==========================================  =================  =================  =================

The worst setup path is now inside the solver loop
(``u_solver.u_loop.select_a[0][1]`` to ``middle_im_q[8]``, +0.272 ns). The
solver's clock buffers now stand at the middle of their registers rather than
on the region's edge, which changed the arrivals that the loop's two stages
see; the loop still meets timing with margin at the slow corner.

What failed or went unchecked
-----------------------------

- The leaves-only run failed the SRAM read data load, which the second part
  of the fix cured.
- Neither run checked DRC, LVS, antennas or IR drop; the next whole sign-off
  run does.
