Spare cells in stepping A's base
================================

Release 1.2 puts spare cells into stepping A's layout (the specification's
section on spare cells). This record gives the builds that placed them, the
two faults that the first builds had, and the checks on the recorded layout.

Placement
---------

``flow/spares.tcl`` runs in the hook after global placement. On the recorded
layout (commit cc2fb6e, ``make all THREADS=8`` in a clean clone) it placed::

  Spares: cluster out, 8 groups round 36 registers at (2204.2, 1134.6) um
  Spares: cluster cfg, 4 groups round 183 registers at (1830.4, 1013.5) um
  Spares: cluster dem, 4 groups round 1413 registers at (2227.8, 845.3) um
  Spares: 80 grid groups at a 200.0 um pitch, 16 grid points without free rows
  Spares: 1824 cells, 21192 um2, listed in .../base/spares.tsv
  Spares: 96 flip-flops on the tree, 2 moved off configuration leaves, all held

The 16 grid points without a group lie on the RE column's macros and
channels and in the fabric bands. The chains were stitched again after the
spares went in and stay balanced (1,346 or 1,347 flops on each core chain,
11,059 scan flops in all). The legalizer that follows moved the placed cells
4.8 um on average, as in release 1.1, because the spares take 0.5% of the
core.

First build: the spare flip-flops on the scan_en port
-----------------------------------------------------

The first build joined every spare flip-flop's scan enable to the ``scan_en``
port's net, after the flow had already built that net's buffer tree. The
floorplan and scan check on the placed layout failed::

  FAIL  scan_en reaches 11259 of 11259 scan and clock gate enables, at most 96 on a net

Each spare flip-flop now joins the nearest leaf of the ``scan_en`` tree that
has fewer than eight loads. The leaves of the placed layout held 1 to 8 loads
(1,831 leaves, 529 of them full), so every spare flip-flop found a leaf with
room, and the check passed with at most eight on a net.

Second build: a shared buffer taken by the second stitch
--------------------------------------------------------

The scan chains are stitched twice, after the first global placement and
again after the spares are placed. Sign-off's equivalence check on A1, run on
that build, failed on a macro input that the change does not touch::

  FAIL  equiv        5 of 6 items passed, 275 s
          fail macros: 1 of 2916 macro inputs differ from the synthesised netlist: u_demap.u_banks.g_bank[1].u_bank.u_macro/A_DIN[29]

In stepping A's own final netlist that pin was driven, through the repair's
buffers, by ``u_demap.u_banks.bank_data[0][31]`` instead of
``g_bank[1].din[29]``. The first stitch had ended a chain on ``din[29]``, and
the flow had then buffered that register's Q net, which feeds both the
macro and the ``scan_out`` port, through one buffer. The second stitch walks
back from ``scan_out`` through buffers to find the old chain end, and it
moved that shared buffer's input onto the new chain end, taking the macro
pin with it. The walk now follows only buffers that serve the port alone and
moves the last of those, so the logic keeps its driver. With the fix, both
stepping A and A1 passed the check (6 of 6 items, 57 s and 109 s). The
stepping A of that build would not have passed sign-off either, but the
whole run had not reached it yet.

Checks on the recorded layout
-----------------------------

``make spares-check`` compared every stage's database from global placement
to the final one, stepping B's, A1's and B1's with the list taken at
insertion, 1,824 spares each time, and found every name, cell, place and
orientation as inserted and every tie cell within eight loads (336 tie
cells). ``make spares-fault`` moved one spare up a row in a copy of the
placed layout, and the check failed as it must::

  FAIL  spares: spare_out0_tie_0 is sg13g2_tielo 2221920 1130220 MX, inserted as sg13g2_tielo 2221920 1126440 MX
  FAIL  spares: 1 spares differ from the list in moved.odb

The floorplan and scan check found every group with the plan's cells, each
input tied in its group, the ``out`` cluster within 23 um of the output
registers, ``cfg`` within 61 um and ``dem`` within 46 um of theirs, and every
spare flip-flop on ``clk_core``, the core reset and a chain.
