# Narok-IRC

Narok-IRC is the interference-rejection combiner of a four-antenna LTE-M
PDSCH receiver. It takes the frequency-domain resource elements of one 6-PRB
narrowband, estimates each resource block's channel and interference-plus-noise
covariance from its pilots, averages the covariance over repetitions, solves
for combining weights under a microcoded sequencer, combines the antennas and
writes max-log LLRs accumulated over repetitions. It is one flat block in IHP
SG13G2 with 14 SRAM macros, on a 140 MHz core clock, with the memory
subsystem's 144-bit fabric bus passing through on its own 100 MHz clock.

![Placed layout](doc/layout.png)

**Status: not signed off.** Stepping A has reached a routed layout and GDS;
the misses stand in `signoff/pending` with their figures. Stepping B (the
diagonal-load ECO) has not been started.

## Targets

| Target (requirements section 6) | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, OCV | >= 0 ns at 7.142 ns | see the table in `runs/` | |
| clk_fab setup | >= 0 ns at 10 ns | | |
| hold, fast corner | >= 0 ns | | |
| accumulate cycles, worst subframe | <= 2,800 | 2,474 | `+test=workload`, commit 2960ecb |
| starting utilization | 52% | 52.0% | global placement, `runs/` |
| outline | 3:2 rectangle | 3:2 | floorplan check |
| static IR drop | <= 3% per rail | not measured yet | |
| cells | about 32,000 (plan) | 74,454 (71,349 logic) | `runs/first_synthesis.rst` |

## Using it

Required tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, KLayout, Python 3 and
the IHP SG13G2 kit in `$PDK_ROOT`. Synthesis, placement and routing,
simulation and equivalence use the tools listed in `tools/README.rst`, which
also says which tool runs each step.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: checks, bench, coverage, mutants, unit benches, flow through global placement, equivalence, early sign-off, floorplan checks |
| `make bench` | the twelve testbench runs against the reference model's vectors |
| `make unit` | the unit benches |
| `make synth`, `gplace`, `place`, `cts`, `route`, `gds` | the layout flow by stage; each stage reruns when its inputs' content changes |
| `make views` | hand-off views: netlist, SPEF, SDC, LEF and Liberty per corner |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks |

The build folder is `build/`. Generated vectors in `tests/cases/` come from
`model/gen_cases.py`, and the solver ROM from `model/solver_program.py`.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, top `narok_irc` |
| `tb/`, `tests/` | top-level testbench, unit benches, scan and four-state benches, vectors |
| `model/` | bit-exact reference model, case generator, solver program |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout settings and hooks: outline, pins, macros, power grid, scan, clock tree |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and settings |

The block is flat, so sign-off timing is already flat timing.
