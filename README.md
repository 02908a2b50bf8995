# Narok-IRC

Narok-IRC is the interference-rejection combiner of a four-antenna LTE-M
PDSCH receiver. It takes the frequency-domain resource elements of one 6-PRB
narrowband, estimates each resource block's channel and interference-plus-noise
covariance from its pilots, averages the covariance over repetitions, solves
for combining weights under a microcoded sequencer, combines the antennas and
writes max-log LLRs accumulated over repetitions. It is one flat block in IHP
SG13G2 with 14 SRAM macros, on a 140 MHz core clock, with the memory
subsystem's 144-bit fabric bus passing through on its own 100 MHz clock.

![Routed layout of release 1.1's stepping A, standard cells coloured by unit (legend on the right), SRAMs outlined, fill left out](doc/layout.png)

**Status: release 1.1, both steppings signed off.** The release section
below names the runs and the commits that they built.

## Releases

| Release | Layout built from | Judged at | Verdicts | Record |
|---|---|---|---|---|
| 1.0 | e4e26ba | 755dcfa (adds the recorded figures) | SIGNOFF PASS for `narok_irc` and `narok_irc-b` under the release bars | runs/release_1_0.rst |
| 1.1 | f2b6af0 | 3774310 (adds the recorded figures) | SIGNOFF PASS for `narok_irc` and `narok_irc-b` under the release bars | runs/release_1_1.rst |

Each release builds from its own commit: a clean clone of the "layout built
from" commit and `make all` give its layout, and the layout's inputs do not
change up to the "judged at" commit.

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

What stays open:

- Sign-off's rtl check leaves 1,059 of 36,353 compare points on stepping A
  to 20,000 random cycles, all bits of multiplier pipelines (the averager's
  update multipliers, the lanes, the pilot unit and the demapper's scaling).
  The equivalence step proves the final netlist equal to the RTL at every
  output and macro pin, and each of those modules alone, but a
  register-by-register proof gives no answer (runs/rtl_check_points.rst).
- Mutants 99, 101 and 109 of release 1.1's draw survive. They are argued
  unreachable from the block's inputs, with counts over the twelve
  testbench runs, but not proved; 98 is proved equal (runs/mutants.rst).
- Sign-off times the cells with the flow platform's copy of the kit's
  Liberty, while the flow and the hand-off views read the kit's own, which is
  slower on the solver loop by about 0.1 ns (runs/handoff_check.rst).
- Capture mode (``test_mode`` high, ``scan_en`` low) has no SDC, so the
  new-user check of the hand-off reads the func mode only.
- Entries 20 to 31 of the solver's register file are never written by the
  program, so 384 flops and 12 gates never clock in any run. They stay
  because the architecture fixes the register file at 32 entries, and
  closed gates cost them almost no power.

## Targets

Figures come from the release run of release 1.1 (runs/release_1_1.rst)
unless the row names another run. Release 1.0's figures stand beside the
ones that this release set out to change.

| Target (requirements section 6, release 1.1 goals) | Limit | Stepping A | Stepping B | Release 1.0 (A / B) |
|---|---|---|---|---|
| power, typical corner, workload run (release 1.1 goal) | <= 60 mW | 52.34 mW | 52.49 mW | 83.2 / 83.4 mW |
| synthesized cells (release 1.1 goal, stepping A) | <= 68,000 | 62,678 (61,146 without buffers and ties) | 63,065 (61,511) | 74,233 / 74,468 |
| outline, die area | 3:2 rectangle, <= 4,226,000 um2 | 2,466.45 x 1,644.30 um, 4,055,584 um2 | frozen | 2,517.48 x 1,678.32 um, 4,225,137 um2 |
| recovery of the core reset, slow (release 1.1 item: about +2.666 ns) | >= 0 ns | +3.878 ns | +3.864 ns | +0.386 / +0.382 ns |
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | >= 0 ns at 7.142 ns | +0.476 ns (solver loop) | +0.472 ns (solver loop) | +0.418 / +0.267 ns |
| hold, all modes and corners | >= 0 ns | +0.056 ns (fast corner) | +0.057 ns | +0.053 / +0.053 ns |
| shift mode at 25 MHz, slow | >= 0 ns | +6.957 ns (recovery), +0.295 ns hold | +6.945 ns, +0.297 ns | +3.214 / +3.210 ns |
| solver loop, final slack | >= 0 ns | +0.476 ns (``middle_im_q``, the worst setup path) | +0.472 ns | +0.418 / +0.419 ns |
| port budgets (sample, LLR, pass-through) | as section 6 | met (sign-off `sdc`, `slack`; new-user check) | met | met |
| clock-path slew, every tree pin, every corner and mode | <= 0.25 ns (constraints) | 0.225 ns at slow (own check) | 0.229 ns at slow (own check) | 0.222 ns |
| clock-pin slew at the typical corner | <= 150 ps | 49.9 ps | 56.9 ps | 58.9 / 59.0 ps |
| clk_core insertion delay and skew, slow | none | 2.209 ns, 0.240 ns | 2.224 ns, 0.244 ns | 2.419 ns, 0.392 ns (A) |
| accumulate cycles, worst subframe | <= 2,800 | 2,476 (`+test=workload`) | 2,476 | 2,476 |
| outputs against the reference model | cycle-identical | 12 of 12 runs, every cycle | 12 of 12 runs | 12 of 12 |
| starting utilization | 52% | 52.0% at placement start (floorplan check) | 52.0% | 51.9% |
| pin edges | samples west, LLRs east, fabric north to south | met, same bit order (floorplan check) | frozen | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | met (sign-off `routing`; 0 TopMetal2 shapes) | met | met |
| static IR drop | <= 3% per rail | 0.066% VDD, 0.159% VSS | 0.066%, 0.159% | 0.11%, 0.13% |
| DRC, LVS | clean | clean (main deck); extra rules clean by `make drc-extra` on the same GDS (runs/drc_extra.rst) | clean; extra rules clean | clean |
| ECO (requirements section 8) | <= 300 instances added or moved | | 269 added, none moved; macros, pins and clock tree unchanged (sign-off `frozen`) | 276 |
| clock gates | none | 200 (5 unit, 195 bank) | 200 | 5 |

The block is flat, so sign-off timing is already flat timing. The figures
of the release run equal those of the recorded run (runs/signoff_6.rst)
within the record check's 2%.

The requirements estimated about 32,000 cells. The kit has no full adder or
enable flip-flop, so the first synthesis counted 74,454 cells at LANES = 2,
and the planned size became the measured count by unit (the specification's
section on size). Release 1.1's bank gates took most hold multiplexers out,
and the sign-off size check keeps its locked ceiling of 1.5 x 64,000 =
96,000 synthesized cells.

## Using it

Required tools: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Synthesis,
placement and routing, simulation and equivalence use the tools that
`tools/README.rst` lists, with which tool runs each step.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command (`make ci`): sign-off lock, design, bench, coverage and mutants; stepping B's bench; A1's and B1's benches and their words against A's and B's; model self-test; unit benches; clock gate enables after reset on the RTL; flow through global placement; equivalence of the placed netlist; early sign-off; floorplan and scan checks with the spares; the spare comparison, and its failure on a moved spare |
| `make bench`, `make unit` | the twelve testbench runs, compared cycle by cycle with the reference model's traces; the unit benches |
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
| `make drc-extra` | sign-off's DRC with the kit's extra rules on every level's final GDS (outside the whole run; rebuilds nothing; about 4 hours at `THREADS=6` and up to about 17 GB a level, runs/drc_extra.rst; `DRC_LEVELS` picks levels) |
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
