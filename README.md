# Narok-IRC

Narok-IRC is the interference-rejection combiner of a four-antenna LTE-M
PDSCH receiver. It takes the frequency-domain resource elements of one 6-PRB
narrowband, estimates each resource block's channel and interference-plus-noise
covariance from its pilots, averages the covariance over repetitions, solves
for combining weights under a microcoded sequencer, combines the antennas and
writes max-log LLRs accumulated over repetitions. It is one flat block in IHP
SG13G2 with 14 SRAM macros, on a 140 MHz core clock, with the memory
subsystem's 144-bit fabric bus passing through on its own 100 MHz clock.

![Routed layout of release 1.3's stepping A, standard cells coloured by unit (legend on the right), SRAMs outlined, spare groups marked, fill left out](doc/layout.png)

**Status: release 1.3 released under the release bars.** Release 1.3 mends
the demapper and lays all four levels out again. Its release run gave
SIGNOFF PASS at all four levels with every own check passing, and its four
hand-off packages passed the new-user check (runs/release_1_3.rst). The
kit's extra DRC rules have not been run on its GDS.
The release section below names the runs and the commits that they built.

## Releases

| Release | Layout built from | Judged at | Verdicts | Record |
|---|---|---|---|---|
| 1.0 | e4e26ba | 755dcfa (adds the recorded figures) | SIGNOFF PASS for `narok_irc` and `narok_irc-b` under the release bars | runs/release_1_0.rst |
| 1.1 | f2b6af0 | 3774310 (adds the recorded figures) | SIGNOFF PASS for `narok_irc` and `narok_irc-b` under the release bars | runs/release_1_1.rst |
| 1.2 | cc2fb6e; A1's and B1's routing stage from 0beefdb, to the same DEF | 1b75fae (adds the recorded figures and the mended own checks) | SIGNOFF PASS for `narok_irc`, `narok_irc-b`, `narok_irc-a1` and `narok_irc-b1` under the release bars | runs/release_1_2.rst, runs/signoff_7.rst |
| 1.3 | 66778cc | 8ab5675 (adds the recorded figures) | SIGNOFF PASS for `narok_irc`, `narok_irc-b`, `narok_irc-a1` and `narok_irc-b1` under the release bars | runs/release_1_3.rst, runs/signoff_8.rst |

Each release builds from its own commit: a clean clone of the "layout built
from" commit and `make all` give its layout, and the layout's inputs do not
change up to the "judged at" commit. The layouts of releases 1.2 and 1.3 are
built with `make all THREADS=8`, since the layout repeats exactly only at a
fixed thread count. Release 1.2's ECO scripts, which no longer fit release
1.3's netlist, run at release 1.2's commits.

## Release 1.3

Release 1.3 mends the demapper. A subframe that was dropped between two
complete ones could take the next subframe's first combined RE, because the
demapper opened its LLR stage's input when it took the dropped subframe's
open event and learnt of the drop a cycle later. The next subframe then
counted one data RE fewer, and its read-out ended a word early with the
last flag on the word before. The LLR stage's input now stays closed while a
drop event heads the demapper's event queue (the specification's Demapper
section). Input outside that case keeps every output word and cycle, and the
twelve testbench cases are unchanged. The demapper's unit bench, the model's
self-test and a top-level case outside the twelve sign-off runs,
`drop_stall` (`make bench-extra`), each failed on the old RTL or model and
pass on the new one. The interface, the specification and the integration
notes were also corrected and completed in this release (the integration
notes' section on changes against release 1.2).

The fix changes stepping A's RTL, so the four levels were laid out again
with release 1.2's floorplan: stepping A from its RTL, stepping B by its
layout ECO on the new A, and A1 and B1 by the metal-only change on the new A
and B. The new layout needed these changes to the flow and the ECO scripts,
each found by a check that failed on it (runs/signoff_8.rst):

- Stepping B's ECO finds the accepted-packet strobe through inverters as
  well as buffers.
- The metal-only change takes no spare whose output lies under another
  net's wiring (21 of the output cluster's spares), builds each byte's chain
  of five cells inside one spare group, and routes on Metal2 to Metal4 only.
  A1 and B1 therefore still change only Via1 to Metal4 of their base
  stepping (runs/masks_a1.rst, runs/masks_b1.rst).
- A gated clock tree's root more than 100 um from its gate moves next to the
  gate, so that an RE buffer's gate no longer drives 243 um of wire at
  0.292 ns, over the clock-path limit of 0.25 ns.
- The SRAM inputs' hold pass runs again after the last slew repair, which
  had sped up the driver of an LLR bank's data pin to -0.002 ns of hold.

A clean clone of commit 66778cc built the four levels (`make all
THREADS=8`), and `make signoff THREADS=14 SIGNOFF_ARGS=--record` judged them
(runs/signoff_8.rst):

    SIGNOFF PASS narok_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS narok_irc-b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS narok_irc-a1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS narok_irc-b1: 30 passed; not applicable: rebuilt, levels, faults, record

Every goal passed: power at most 60 mW on every level (57.00 mW for A and
A1, 57.14 mW for B and B1), 62,751 synthesized cells for stepping A at most
68,000, the die of 4,055,584 um2, 2,476 accumulate cycles, stepping B's 263
ECO cells (added, none moved) at most 300, and 69 rerouted nets on A1 and B1
at most 72, with their base stepping's cells, places, base layers, pins,
outline, clock tree, TopMetal1 and TopVia1 kept. Every own check passed on
all four layouts: floorplan and scan, scan shift through all nine chains,
four-state and clock gate enables on the RTL and the final netlists,
TopMetal2, clock-tree slew at every corner and mode, targets, the spare
comparison and the symmetric difference (27 case pairs). The equivalence
check proved B's, A1's and B1's final netlists equal to their patched RTL,
and `make signoff` exited 0.

The release run, in the same clone brought to commit 8ab5675, rebuilt
nothing, and `make signoff THREADS=14 SIGNOFF_ARGS=--release`, `make
handoff` and `make handoff-check` all exited 0 (runs/release_1_3.rst):

    SIGNOFF PASS narok_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS narok_irc-b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS narok_irc-a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS narok_irc-b1: 31 passed; not applicable: rebuilt, levels, faults

Every figure that sign-off prints equals the recorded run's, and the
new-user check read the four packages at every corner without a warning.

Against release 1.2, setup at slow improves from +0.388 to +0.584 ns on A
and B, whose worst path is now a sample input into the input skid buffer
(the solver loop reads +0.597 ns), and from +0.166 to
+0.200 and +0.180 ns on A1 and B1. Hold improves from +0.041 to +0.079 ns,
with 271 delay cells in front of 467 SRAM input pins. Power rises from 56.25 to
57.00 mW, insertion delay from 2.668 to 2.779 ns and skew from 0.240 to
0.277 ns at slow.

What stays open:

- The spare flip-flops cost more than planned: the tree that reaches them at
  the grid points has about 225 more buffers and about 3.3 mW more power,
  besides their own 0.59 mW (release 1.2's figures). A later release could
  keep them on leaves near other registers.
- Another net's wiring lies over the outputs of 21 of the output cluster's
  spares, so a next change can't take them, and a change of A1's size no
  longer fits the cluster as four NOR4 detectors (the specification's
  section on spares left for a next change).
- The `drop_stall` case runs on stepping A's RTL only. Steppings B, A1 and
  B1 share the demapper, but no bench runs that case on them.
- The reference model reports an early-closed group with the mode of the
  group's first subframe, where the RTL, the cycle model and the interface
  give the latest subframe's. No case mixes modes in a group, so no test
  sees the difference.
- Sign-off's rtl check leaves 1,111 of 36,353 compare points on stepping A
  to 20,000 random cycles, all bits of multiplier pipelines (the averager's
  update multipliers, the lanes, the pilot unit and the demapper's scaling).
  The equivalence step proves the final netlist equal to the RTL at every
  output and macro pin, and each of those modules alone, but a
  register-by-register proof gives no answer (runs/rtl_check_points.rst).
- Mutants 99, 101 and 109 of release 1.1's draw survive, as in every level
  since. They are argued unreachable from the block's inputs, with counts
  over the twelve testbench runs, but not proved; 98 is proved equal
  (runs/mutants.rst).
- Sign-off times the cells with the flow platform's copy of the kit's
  Liberty, while the flow and the hand-off views read the kit's own, which is
  slower on the solver loop by about 0.1 ns (runs/handoff_check.rst).
- Capture mode (``test_mode`` high, ``scan_en`` low) has no SDC, so the
  new-user check of the hand-off reads the func mode only.
- Entries 20 to 31 of the solver's register file are never written by the
  program, so 384 flops and 12 gates never clock in any run. They stay
  because the architecture fixes the register file at 32 entries, and
  closed gates cost them almost no power.
- The kit's extra DRC rules have not been run on release 1.3's GDS. They
  take about four hours a level and passed on every earlier release's
  layouts (runs/drc_extra.rst).

## Release 1.2

Release 1.2 puts spare cells into stepping A's base layers and makes the
first metal-only change with them. Stepping A keeps release 1.1's RTL
(frozen at 84d3327), outline, pins and macros, and gains 96 groups of spare
cells placed after global placement: 80 on a 200 um grid and clusters of 8,
4 and 4 groups beside the output stage, the configuration unit and packet
parser, and the demapper, 1,824 cells in all, tied off, with their 96
flip-flops on the clock tree, the reset tree and the scan chains. Stepping B
is redone on the new stepping A and takes no spare. Steppings A1 and B1 give
the LLR words a symmetric range (an LLR byte of 0x80 leaves as 0x81), built
from 21 spares of the output-stage cluster into the routed databases of A
and of B with only the change's 72 nets routed and every other net held
(runs/metal_eco_1_2.rst, runs/spare_cells.rst). They change Metal2 to
Metal4 and Via1 to Via3 of the base stepping's GDS and nothing below Metal1
(runs/masks_a1.rst, runs/masks_b1.rst).

A clean clone of commit cc2fb6e built the four levels (`make all
THREADS=8`), and `make signoff THREADS=14 SIGNOFF_ARGS=--record` judged them
(runs/signoff_7.rst):

    SIGNOFF PASS narok_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS narok_irc-b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS narok_irc-a1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS narok_irc-b1: 30 passed; not applicable: rebuilt, levels, faults, record

Every goal passed on every level, and A1 and B1 kept their base stepping's
cells, places, fill, pins, outline, clock tree, TopMetal1 and TopVia1 with 72
rerouted nets (at most 72). The project's own checks passed on all four
layouts except two that were wrong for A1 and B1 and have since been mended:
the floorplan check required every spare to be tied, though the change uses
21, and the spare comparison found the spares of A1's and B1's final
databases without dont_touch, which the routing stage's DEF had dropped
(runs/signoff_7.rst). The recorded `make signoff` therefore exited 1. The
equivalence check proved B's, A1's and B1's final netlists equal to their
patched RTL, and A's and A1's expected words differ in exactly the LLR bytes
of 0x80 (156 in QPSK and 4,180 in 16QAM subframes over the thirteen cases,
with 21 responses and 3 status words that keep a 0x80 byte).

The release run, in the same clone brought to commit 1b75fae, rebuilt only
A1's and B1's routing stage (to the same DEF), and `make signoff THREADS=9
SIGNOFF_ARGS=--release`, `make handoff` and `make handoff-check` all exited
0 (runs/release_1_2.rst):

    SIGNOFF PASS narok_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS narok_irc-b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS narok_irc-a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS narok_irc-b1: 31 passed; not applicable: rebuilt, levels, faults

Every figure that sign-off prints equals the recorded run's, every own check
passed on all four layouts, and the new-user check read the four packages at
every corner without a warning. In A1 and B1 the `llr_ready` port keeps
+0.197 ns of setup at slow against +0.914 ns in A, because the change's
gates stand between the word select and the output register.

The first two attempts at the recorded run stopped on faults that the flow now
avoids: hold into an RE buffer's mask pins read -0.027 ns at slow, and the
clock port's wire to the tree's root read 0.2502 ns against the clock-path
limit of 0.25 ns. Every SRAM input under 0.2 ns of hold at global routing now
gets a delay cell, and a strong buffer next to the ``clk_core`` pin drives
the root.

Against release 1.1, stepping A draws 56.25 mW instead of 52.34 mW: the
spares draw 0.59 mW, almost all in their flip-flops' clock pins, and the
clock tree that reaches the spare flip-flops at the grid points has 225 more
buffers, 0.46 ns more insertion delay (the new buffer at the clock pin
included) and about 3.3 mW more power. The
96 spare flip-flops were planned at about 3.7 uW each of clock power, which
the flip-flops alone meet; the tree's growth was not foreseen.

## Release 1.1

Release 1.1 recovers power and area with register-bank clock gating. Every
group of flops that shares one load enable and is wide enough to pay for a
gate now has its own `irc_clock_gate`, and its hold multiplexers are gone:
200 gates in all, five unit gates and 195 bank gates below them (the
specification's clock-gating section has the table by unit). The
configuration registers and the configuration unit's descriptor latch stay
ungated, so that stepping B's new flops can join their leaves. The RTL is
frozen at commit 84d3327. The core reset now reaches its 10,300 registers
through a planned buffer tree that later repairs leave alone, and the clock
tree is built through the gates with the unit fences open.

A clean clone of commit f2b6af0 built both steppings (`make all
THREADS=10`, 3 minutes), and `make signoff THREADS=10 SIGNOFF_ARGS=--record`
judged them in 73 minutes (runs/signoff_6.rst):

    SIGNOFF PASS narok_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS narok_irc-b: 30 passed; not applicable: rebuilt, levels, faults, record

Every goal passed, the project's own checks passed on both layouts (scan
shift through all nine chains, four-state simulation and clock gate enables
after reset on the RTL and the final netlists, TopMetal2 and TM2.bR,
clock-tree slew at every corner and mode, outline and pin edges, floorplan
and scan), and the equivalence check proved stepping B's final netlist equal
to the patched RTL. The clone was then brought to commit 3774310, which adds
only the recorded figures, and `make signoff THREADS=10
SIGNOFF_ARGS=--release`, `make handoff` and `make handoff-check` ran there
without rebuilding anything, all three exiting 0 (runs/release_1_1.rst):

    SIGNOFF PASS narok_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS narok_irc-b: 31 passed; not applicable: rebuilt, levels, faults

The record check found every figure equal to the record, and the new-user
check read both hand-off packages at every corner without a warning and
with every port budget met.

Against release 1.0 the block draws 52.3 mW instead of 83.2 mW at the
typical corner on the workload run, synthesizes to 62,678 cells instead of
74,233, and its die is 4% smaller (4,055,584 um2). Function and cycle timing
at the ports are unchanged: the locked top-level testbench, its vectors and
the scan and four-state benches pass as in release 1.0.

The records behind these figures: power by class and by unit before and
after, with each step from the first gated layout's 63.3 mW (runs/power_1_1.rst);
the gate enable check and each gate's loads on the workload run
(runs/gate_enables.rst); the solver loop's slack before and after the
register file's gates (its worse stage from +0.284 to +0.593 ns at global
placement, and a final slack of +0.476 ns against release 1.0's +0.418 ns,
runs/solver_loop.rst); the reset tree (runs/reset_tree.rst); the
clock tree's insertion delay, skew, buffers and clock power before and after,
and the gate enables' setup and hold at slow and fast (runs/clock_tree_1_1.rst);
stepping B's ECO on the new layout (runs/stepping_b_eco.rst); the new
mutant draw (runs/mutants.rst); and the kit's extra DRC rules on both
steppings' released GDS, run to their end with no marker (runs/drc_extra.rst).

## Targets

Figures come from the recorded run of release 1.3 (runs/signoff_8.rst)
unless the row names another run. Release 1.2's figures for stepping A
stand beside them.

| Target (requirements section 6, release 1.1 goals, release 1.2 limits) | Limit | Stepping A | Stepping B | A1 | B1 | Release 1.2 A |
|---|---|---|---|---|---|---|
| power, typical corner, workload run (release 1.1 goal) | <= 60 mW | 57.00 mW | 57.14 mW | 57.00 mW | 57.14 mW | 56.25 mW |
| synthesized cells (release 1.1 goal) | <= 68,000 | 62,751 | 62,857 | 62,716 | 63,004 | 62,678 |
| outline, die area | 3:2 rectangle, <= 4,056,000 um2 | 2,466.45 x 1,644.30 um, 4,055,584 um2 | frozen | frozen | frozen | the same |
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | >= 0 ns at 7.142 ns | +0.584 ns (`smp_valid` into the input skid) | +0.582 ns | +0.200 ns (the change, `llr_data[24]`) | +0.180 ns (the change) | +0.388 ns |
| hold, all modes and corners | >= 0 ns | +0.079 ns (fast, a spare flop into the solver's scan input) | +0.079 ns | +0.079 ns | +0.079 ns | +0.041 ns |
| recovery of the core reset, slow | >= 0 ns | +4.059 ns | +4.052 ns | +4.059 ns | +4.052 ns | +3.886 ns |
| shift mode at 25 MHz, slow | >= 0 ns | +7.278 ns (recovery), +0.186 ns hold | +7.273 ns, +0.185 ns | +7.278 ns, +0.186 ns | +7.273 ns, +0.185 ns | +7.016 ns, +0.286 ns |
| solver loop, final slack | >= 0 ns | +0.597 ns (scripts/solver_slack.tcl on sign-off's slow SPEF) | +0.595 ns | +0.597 ns | +0.595 ns | +0.388 ns |
| port budgets (sample, LLR, pass-through) | as section 6 | met (sign-off `sdc`, `slack`) | met | met | met | met |
| clock-path slew, every tree pin, every corner and mode | <= 0.25 ns (constraints) | 0.204 ns at slow (own check) | 0.205 ns | 0.204 ns | 0.205 ns | 0.239 ns |
| clock-pin slew at the typical corner | <= 150 ps | 51.8 ps | 51.8 ps | 51.8 ps | 51.8 ps | 53.0 ps |
| clk_core insertion delay and skew, slow | none | 2.779 ns, 0.277 ns | 2.783 ns, 0.278 ns | 2.779 ns, 0.277 ns | 2.783 ns, 0.278 ns | 2.668 ns, 0.240 ns |
| accumulate cycles, worst subframe | <= 2,800 | 2,476 (`+test=workload`) | 2,476 | 2,476 | 2,476 | 2,476 |
| outputs against the reference model | cycle-identical | 12 of 12 runs, and `drop_stall` | 12 of 12 | 12 of 12 (A1's cases) | 12 of 12 (B1's) | 12 of 12 |
| starting utilization | 52% | 52.0% at placement start (floorplan check) | 52.0% | 52.0% | 52.0% | 52.0% |
| pin edges, layers | samples west, LLRs east, fabric north to south; signals Metal1 to Metal5, no TopMetal2 | met (floorplan check, sign-off `routing`, TopMetal2 check) | met | met | met | met |
| static IR drop | <= 3% per rail | 0.073% VDD, 0.142% VSS | 0.073%, 0.142% | 0.073%, 0.142% | 0.073%, 0.142% | 0.072%, 0.130% |
| DRC, LVS | clean | clean; extra rules not run | clean; extra rules not run | clean; extra rules not run | clean; extra rules not run | clean, extra rules clean (runs/drc_extra.rst) |
| ECO (requirements section 8) | <= 300 instances added or moved | | 263 added, none moved | | | 268 (B) |
| metal-only change (release 1.2) | no cell added, moved or resized; base layers, pins, outline, clock tree, TopMetal1 and TopVia1 held; rerouted nets <= 72 | | | none added or moved, all held, 69 nets rerouted (sign-off `frozen`) | none added or moved, all held, 69 nets rerouted | 72 (A1) |
| spare cells | about 100 groups, clusters of 8, 4, 4 | 96 groups, 1,824 cells (floorplan check) | unchanged | 21 in use | 21 in use | the same |

The block is flat, so sign-off timing is already flat timing. Release 1.3's
release run measured every figure again under the release bars and found
each equal to the record (runs/release_1_3.rst).

The requirements estimated about 32,000 cells. The kit has no full adder or
enable flip-flop, so the first synthesis counted 74,454 cells at LANES = 2,
and the planned size became the measured count by unit (the specification's
section on size). Release 1.1's bank gates took most hold multiplexers out,
and the sign-off size check keeps its locked ceiling of 1.5 x 64,000 =
96,000 synthesized cells. The spares are not synthesized cells and do not
count there.

## Using it

Required tools: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Synthesis,
placement and routing, simulation and equivalence use the tools that
`tools/README.rst` lists, with which tool runs each step.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command (`make ci`): sign-off lock, design, bench, coverage and mutants; stepping B's bench; A1's and B1's benches and their words against A's and B's; model self-test; unit benches; the testbench on `drop_stall`; clock gate enables after reset on the RTL; flow through global placement; equivalence of the placed netlist; early sign-off; floorplan and scan checks with the spares; the spare comparison, and its failure on a moved spare |
| `make bench`, `make bench-extra`, `make unit` | the twelve testbench runs, compared cycle by cycle with the reference model's traces; the same testbench on `drop_stall`, the case outside the sign-off runs; the unit benches |
| `make synth`, `gplace`, `place`, `cts`, `route`, `gds` | the layout flow by stage; a stage reruns when its inputs' content changes |
| `make views` | early views from the flow's own extraction in `build/views/`; the hand-off is `make handoff` |
| `make eco`, `make views-b` | stepping B: the patched RTL's synthesis, the layout ECO on stepping A's routed database, its GDS and views in `build/stepping_b/` |
| `make eco-a1`, `make eco-b1`, `make views-a1`, `make views-b1` | steppings A1 and B1: the patch applied to copies of A and B, their synthesis, the metal-only ECO on A's and B's routed databases, GDS and views in `build/stepping_a1/` and `build/stepping_b1/` |
| `make spares-check`, `make spares-fault` | every stage's and level's spare cells against the list taken at insertion; the same check on a copy with one spare moved, which must fail |
| `make symmetric-difference`, `make changed-paths`, `make masks` | A's and B's expected words against A1's and B1's; slack into the output registers before and after each change; the layer-by-layer comparison of each base stepping's GDS with its change's (writes `runs/masks_a1.rst`, `runs/masks_b1.rst`) |
| `make signoff` | all four levels from a clean checkout to GDS, then `signoff run` for each and the project's own checks (`SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_ARGS=--release` applies the release bars and compares them with the record) |
| `make handoff`, `make handoff-check` | hand-off packages of all four levels in `build/handoff/` from the finished layouts and sign-off runs (rebuilds nothing, and stops on a missing input or on constraints other than the signed-off ones; B's, A1's and B1's pin order, supply pins, outline and macros must equal their base stepping's, and A1's and B1's LEF too); the check reads each package's LEF, Liberty and SDC as a new user at every corner against the port budgets |
| `make checks`, `make checks-b`, `make checks-a1`, `make checks-b1` | the project's own checks on a final layout (part of `make signoff`): scan shift through every chain, four-state simulation, clock gate enables after reset, TopMetal2 and TM2.bR, clock-tree slew at every corner and mode, outline and pin edges |
| `make gate-loads`, `make power-summary` | each clock gate's enable-1 cycles on the workload run; sign-off's power by cell class and by unit for every level, and the spares' share |
| `make unit-equivalence` | the multiplier units synthesized alone and proved equal to their RTL, for the points that sign-off's rtl check leaves to random cycles |
| `make drc-extra` | sign-off's DRC with the kit's extra rules on every level's final GDS (outside the whole run; rebuilds nothing; about 4 hours a level at `THREADS=3` or more, up to about 13 GB a level at 3 and 17 GB at 6; with fewer than 3 threads sign-off runs the extra rules as one process, for much longer; runs/drc_extra.rst; `DRC_LEVELS` picks levels) |
| `make mutant-equivalence` | the equivalence check of the surviving mutants against the original RTL (outside CI, about 45 minutes) |

`build/` holds every result. The per-cycle stimulus and expected traces in
`tests/cases/` are generated by `model/gen_cases.py` from the cycle model,
and the solver ROM by `model/solver_program.py`.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, top `narok_irc` |
| `tb/`, `tests/` | top-level testbench, unit benches, scan and four-state benches, vectors |
| `model/` | bit-exact reference model, cycle model at the ports, case generator, solver program |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout settings and hooks: outline, pins, macros, power grid, scan, spare cells, clock tree, channels; the ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the four levels, locked limits, pending list |
| `eco/` | stepping B and steppings A1 and B1: the patches (A1's changes RTL, model and cases together), the added logic as modules of its own, the design files |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and settings |
