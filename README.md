# Narok-IRC

Narok-IRC is the interference-rejection combiner of a four-antenna LTE-M
PDSCH receiver. It takes the frequency-domain resource elements of one 6-PRB
narrowband, estimates each resource block's channel and interference-plus-noise
covariance from its pilots, averages the covariance over repetitions, solves
for combining weights under a microcoded sequencer, combines the antennas and
writes max-log LLRs accumulated over repetitions. It is one flat block in IHP
SG13G2 with 14 SRAM macros, on a 140 MHz core clock, with the memory
subsystem's 144-bit fabric bus passing through on its own 100 MHz clock.

![Routed layout of stepping A, standard cells coloured by unit (legend on the right), SRAMs outlined, fill left out](doc/layout.png)

**Status: release 1.0, both steppings signed off.** See the release section
below for the runs and the commit that they built.

## Release 1.0

Release 1.0 is the layout built from commit e4e26ba, judged with the
release bars at commit 755dcfa, which adds only the recorded figures. In a
clean clone, `make all THREADS=10` built both steppings, and after the clone
was brought to 755dcfa, `make signoff THREADS=10 SIGNOFF_ARGS=--release`,
`make handoff` and `make handoff-check` ran without rebuilding anything
(runs/release_1_0.rst). The sign-off runs ended:

    SIGNOFF PASS narok_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS narok_irc-b: 31 passed; not applicable: rebuilt, levels, faults

The sign-off command refuses `--record` together with `--release`, so the
figures were first recorded by a run of their own on the same layout
(runs/signoff_5.rst), and the release run's record check found every figure
equal to the record. The project's own checks passed on both layouts in the
release run, and `make handoff` wrote both hand-off packages, which the
new-user check read at every corner without a warning and with every port
budget met.

What this release closes: the die-area goal (4,225,137 um2 against at most
4,226,000), the clock-path slew limit of 0.25 ns held at every corner and
mode by the project's own check, the size stated against the plan by unit
(the specification's Size section), the hand-off packages of both steppings, and an empty
pending list. What it leaves open:

- Mutants 26, 101 and 103 of the default draw survive. The equivalence check
  proved mutant 100 equal to the original. It found the other three
  different at LLR bank pins, and mutant 26 also at the demapper's ports
  under an input that the rest of the block never sends, but gave no answer
  over the whole block, nor with the banks' model in runs of over 6,000 s
  (runs/mutants.rst).
- The second slew repair after global routing put up to 21 small buffers in series
  on the core reset net, so recovery fell from +2.666 ns to +0.386 ns. It
  passes, but the pass should leave the reset net alone in a later change
  (runs/signoff_5.rst).
- Sign-off times the cells with the flow platform's copy of the kit's Liberty,
  while the flow and the hand-off views read the kit's own, which is slower
  on the solver loop by about 0.1 ns (runs/handoff_check.rst).

## Targets

Figures come from the release run (runs/release_1_0.rst), on the same layout
as the recorded run (runs/signoff_5.rst), unless the row names another run.

| Target (requirements section 6) | Limit | Stepping A | Stepping B |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | >= 0 ns at 7.142 ns | +0.418 ns (solver loop) | +0.267 ns (load stage with the diagonal adder) |
| recovery of the core reset, slow | >= 0 ns | +0.386 ns | +0.382 ns |
| hold, all modes and corners | >= 0 ns | +0.053 ns (fast corner) | +0.053 ns |
| shift mode at 25 MHz, slow | >= 0 ns | +3.214 ns (recovery), +0.301 ns hold | +3.210 ns, +0.306 ns |
| solver loop, final slack | >= 0 ns | +0.418 ns (``middle_im_q``, the worst setup path) | +0.419 ns |
| port budgets (sample, LLR, pass-through) | as section 6 | met (sign-off `sdc`, `slack`; new-user check) | met |
| clock-path slew, every tree pin, every corner and mode | <= 0.25 ns (constraints) | 0.222 ns at slow (own check) | 0.222 ns at slow (own check) |
| clock-pin slew at the typical corner | <= 150 ps | 58.9 ps | 59.0 ps |
| accumulate cycles, worst subframe | <= 2,800 | 2,476 (`+test=workload`) | 2,476 |
| outputs against the reference model | cycle-identical | 12 of 12 runs, every cycle | 12 of 12 runs |
| starting utilization | 52% | 51.9% at placement start (floorplan check) | 52.0% with the ECO cells |
| outline, die area | 3:2 rectangle, <= 4,226,000 um2 | 2,517.48 x 1,678.32 um, 4,225,137 um2 | frozen |
| pin edges | samples west, LLRs east, fabric north to south | met (floorplan check) | frozen |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | met (sign-off `routing`; 0 TopMetal2 shapes) | met |
| static IR drop | <= 3% per rail | 0.11% VDD, 0.13% VSS | 0.11%, 0.13% |
| DRC, LVS | clean | clean (main deck; extra rules by `make drc-extra`) | clean |
| ECO (requirements section 8) | <= 300 instances added or moved | | 276 added, none moved; macros, pins and clock tree unchanged (sign-off `frozen`) |
| cells | 64,000 planned, at most 96,000 | 74,233 (71,380 without buffers and ties) | 74,468 (71,386) |

Power at the typical corner on the workload run is 83.2 mW for stepping A
(83.4 mW for stepping B). The block is flat, so sign-off timing is already
flat timing.

The requirements estimated about 32,000 cells, but the first synthesis at
LANES = 2 counted 71,349 logic cells and 74,454 in all (runs/first_synthesis.rst).
The kit has no full adder or enable flip-flop, and the pilot unit's output
buffer and the ingest's per (symbol, RB) table sit in flops, so every unit
but the pass-through came out larger than planned. These counts are now the
planned size, given by unit in the specification's section on size, and the
sign-off size check keeps the locked ceiling of 1.5 x 64,000 = 96,000
synthesized cells.

The project's own checks passed on both steppings in the release run: the
scan shift simulation through all nine chains, the four-state simulation
(every control output known after reset, on the RTL and on the final
netlist), the TopMetal2 and TM2.bR check, the outline and pin-edge check,
the clock-tree slew check at every corner and mode against the constraints'
clock-path limit, and the floorplan and scan check. The equivalence check
proved stepping B's final netlist equal to the patched RTL.

The kit's extra DRC rules ran on both steppings' final GDS of this layout by
`make drc-extra`, outside the whole run, which uses the main deck only.
Sign-off's `drc` check passed there on both steppings with all 862 rules of
the main deck and the extra rules, 0 markers, in 4 h 42 min (A) and 4 h 34 min
(B); its longest parts, the front-end rules and the latch-up rules LU.c and
LU.c1, ran 3 h and about 4 h 30 min on one core each (runs/drc_extra.rst).

## Using it

Required tools: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Synthesis,
placement and routing, simulation and equivalence use the tools that
`tools/README.rst` lists, with which tool runs each step.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command (`make ci`): sign-off lock, design, bench, coverage and mutants; stepping B's bench; model self-test; unit benches; flow through global placement; equivalence of the placed netlist; early sign-off; floorplan and scan checks |
| `make bench`, `make unit` | the twelve testbench runs, compared cycle by cycle with the reference model's traces; the unit benches |
| `make synth`, `gplace`, `place`, `cts`, `route`, `gds` | the layout flow by stage; a stage reruns when its inputs' content changes |
| `make views` | early views from the flow's own extraction in `build/views/`; the hand-off is `make handoff` |
| `make eco`, `make views-b` | stepping B: the patched RTL's synthesis, the layout ECO on stepping A's routed database, its GDS and views in `build/stepping_b/` |
| `make signoff` | both steppings from a clean checkout to GDS, then `signoff run` for each and the project's own checks (`SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_ARGS=--release` applies the release bars and compares them with the record) |
| `make handoff`, `make handoff-check` | hand-off packages of both steppings in `build/handoff/` from the finished layouts and sign-off runs (rebuilds nothing, and stops on a missing input or on constraints other than the signed-off ones; stepping B's pin order, supply pins, outline and macros must equal A's); the check reads each package's LEF, Liberty and SDC as a new user at every corner against the port budgets |
| `make drc-extra` | sign-off's DRC with the kit's extra rules on both steppings' final GDS (outside the whole run; rebuilds nothing) |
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
| `flow/` | layout settings and hooks: outline, pins, macros, power grid, scan, clock tree, channels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both steppings, locked limits, pending list |
| `eco/` | stepping B: the RTL patch, the added logic as its own module, its design file |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and settings |
