Stepping B layout ECO
=====================

Stepping B's change (the specification's Stepping B section) is built into
stepping A's routed database by ``flow/eco/stepping_b.tcl``. This record gives
the three trials that shaped the script, on the routed layout of the
clock-region fix (runs/clock_regions.rst), and what each sign-off run on the
result showed. Every trial starts from the same database and takes about 45 s
at four threads, finishing stages and GDS included.

Method
------

No tool computes a functional patch, so the change is written twice. The RTL
patch (``eco/stepping_b.patch``) states it for the reference netlist, and
``eco/irc_stepping_b_delta.sv`` states the same function as logic beside
stepping A's netlist: its inputs are stepping A's register outputs and the
nets at the D pins of the 18 parser registers whose next state changes, its
outputs the new D values and the loaded diagonal. It is synthesized alone,
and the script builds its cells into the database, moves the 69 loads of the
solver's staged real part (scan excepted) to the loaded diagonal, and puts the
16 new flops on ungated ``clk_core`` leaves with room and into a scan chain.

Stepping A's netlist keeps no net for the parser's accept strobe. The script
takes the one input shared by the logic in front of ``write_pulse`` and of
``respond_issue``, traced back through buffers, and proves from the cells'
functions that it forces both registers to 0, so that the net is the strobe's
complement (``_042094_`` on this layout). A wrong choice would have failed
the equivalence run below.

Trials
------

========================================  ==================  ==================  ==================
Figure                                    Trial 1             Trial 2             Trial 3 (final)
========================================  ==================  ==================  ==================
added logic synthesized for               3.1 ns, 224 cells   2.1 ns, 236 cells   2.1 ns, 236 cells
repair of the new logic                   none                yes                 yes, start locked
cells added, sign-off ``frozen``          224                 246                 246
start cells moved                         0                   85                  0
setup, func, slow                         -3.473 ns           passes              passes
pins over the fanout limit                2                   0                   0
nets without full parasitics              43                  49                  0
========================================  ==================  ==================  ==================

Trial 1 failed setup on 56 endpoints of the load stage
(``u_solver.staged_entry[3]`` to ``u_solver.scale[0]``, -3.473 ns). The path
ran through 14 added cells of the smallest size, each driving 20 to 73 fF;
the gate that masks the addend stood at x = 1,394 um, halfway to the
configuration registers, and drove 73 fF with 0.95 ns of slew. The cells had
been placed at the middle of the existing pins they touch, and the solver's
region, 86% full, had scattered them by up to 88 um. The fanout misses were
``u_ingest.desc_latch`` (10 loads, with the eight new descriptor flops) and
the reset buffer of the configuration registers (24).

Trial 2 placed each cell at the middle of all its pins, old and new, over
twenty rounds, synthesized the added logic for 2.1 ns, and ran a repair with
every start cell and every untouched net held (``setDoNotTouch``): 10
buffers, 15 cells resized. Setup and fanout then passed, but the repair made
room for its buffers by moving 85 start cells, clock buffers among them,
which the frozen placement and clock tree reject.

Both trials also left 43 and 49 nets without full parasitics, all of them on
the new flops. The new flops had been named without the escaped brackets
that the database uses for every bit-blasted name, so the extracted
parasitics did not find their pins.

Trial 3 keeps the start cells locked through the repair and names the flops
as the database does. Sign-off on it (``--only frozen,timing``, which also
ran coverage and the bench): frozen, parasitics, electrical, slack, corners,
clocks, sdc and the bench pass, with 246 cells added and none moved or
resized. Setup is +0.272 ns (the solver loop, as in stepping A) and hold
+0.047 ns at the fast corner; the load stage no longer holds the worst path. The equivalence check proved
trial 1's final netlist equal to the patched RTL in 32 s.

Scan chains
-----------

The whole sign-off run of commit cdfe994 (runs/signoff_3.rst) passed
sign-off on trial 3, but the project's floorplan and scan check found the
core chains 1,323 to 1,339 flops long: trial 3 put all 16 new flops in one
chain. The chains are stitched by location, so the final script traces each
core chain from its ``scan_in`` and puts two new flops in front of the
nearest register of each chain. Only one chain has a register near the new
flops; the others are reached over 0.5 to 2.1 mm of scan wire, which the
repair buffers (35 buffers in place of 10). The trial added 271 cells and
moved none, and the chains are 1,325 or 1,326 flops long.

What failed or went unchecked
-----------------------------

- The repair places its buffers only in free sites, so the solver region's
  fill (86%) limits how close the new cells come to their loads.
- The trials did not run DRC, LVS, antennas, power or IR drop; the whole
  sign-off run of stepping B does.

Release 1.1
-----------

We redid stepping B on release 1.1's routed stepping A, with its bank clock
gates, its planned core reset tree and the same ECO limits. The patch to the
RTL has the same content as before, and only its solver hunks moved to the
new line numbers, so it still applies with no fuzz.

The first run stopped in the script with ``FLW-0965``, because the layout now
buffers ``u_solver.staged[31]``, which drives both the sign bit and its
extension. The script now treats such a buffer's input as one more load and
moves it to the loaded diagonal, so the adder's output drives the root of the
existing buffer tree. The buffers stay as they were sized, and nothing is
added or moved for them. Taking the loads out from behind the buffers would
have left dead buffers, which the frozen placement counts, and longer new
wires. A scan input behind such a buffer would go back onto the register's own
Q net. On this layout one staged bit is buffered and no scan input sits
behind it.

Three more changes to the script came out of the first complete runs:

- The new flops join only the ungated ``clk_core`` leaves that clock
  configuration registers, found by query. Stepping A has 19 such leaves with
  46 free pins under the fanout limit of 8, against the 16 needed, and the
  script stops if there are fewer. The descriptor copies pick their leaves
  first, because they start the new paths of the load stage.
- The repair now reads the constraints as they are read after the clock tree,
  in the functional mode. Read as before the tree, every port seemed to miss by
  its insertion delay (``llr_data`` by 0.7 ns and hold at the inputs by
  2.2 ns), and the repair took back each of its setup fixes for the hold it
  seemed to cost. The load stage then missed by 0.04 ns in the final report.
- The repair can rebuild new logic, so the new cells are collected again after
  it. The reset tree's held nets and cells stay held, and the reset leaf that
  the new registers join is held again once it is buffered.

=========================================  ==================  ==================
Figure                                     Stepping A          Stepping B
=========================================  ==================  ==================
cells added, sign-off ``frozen``           none                282 (236 + 46)
cells moved, removed or resized            none                0
load stage slack, func, slow               +2.52 ns            +0.712 ns
worst setup slack, func                    +0.35 ns            +0.401 ns
worst hold slack                           +0.03 ns            +0.021 ns
power, typical, workload run               not run here        54.094 mW
=========================================  ==================  ==================

Of the 282 added cells, 236 come from the synthesized added logic and 46 from
the repairs, most of them on the scan wires to the eight chains (0.4 to 2.0 mm
long) and on the reset leaf. The load-stage figure for stepping B is from the
sign-off run (``u_solver.shifted_re[8]``, with ``u_solver.scale[0]`` at
+0.745 ns). The figures for stepping A come from a timing session of our own on
its routed database and SPEF with the same constraints, which read stepping B
within 0.06 ns of sign-off.

The equivalence check proved the final netlist equal to the patched RTL
(exit 0, with ``scan_en`` held at 0). The sign-off run of the checks that judge
the ECO and timing gave these lines::

    PASS  placement    3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    ERROR goals        3 of 4 items passed
            error bench_accumulate_cycles: this run measured no figure bench_accumulate_cycles
    figures: ... power_mw=54.094 period_ns=7.142 setup_slack_ns=0.40077 hold_slack_ns=0.020744 eco_instances=282

Goals ``eco_instances`` (282, at most 300), ``power_mw`` (54.094, at most 60)
and ``die_area_um2`` passed. The fourth goal, the workload's accumulation
cycles, fails only because that run left out the bench. The bench run of
stepping B on its own passed its 16 items and measured 2,476 cycles.

Open points of this trial. The antenna, IR-drop, DRC, LVS, crossing and
gate-level checks were not run on this stepping here, and the lock check had
no locked limits to compare in this checkout. All of them ran in the recorded
run of release 1.1 (runs/signoff_6.rst), which passed stepping B whole. That
run's ECO, on the clean clone's layout at 10 threads, added 269 cells and
moved none, leaving 31 of the 300.

The check on free leaf pins was seen to fail once: a scratch copy of the ECO
script with the leaf limit set to 6 instead of the kit's 8, run on a trial
layout of the same RTL, stopped with::

  ECO: 19 ungated clk_core leaves of the configuration registers, 8 free pins
  [ERROR FLW-0969] The configuration registers' leaves have 8 free pins for 16 new flops
