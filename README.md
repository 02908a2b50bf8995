# Narok-IRC

Narok-IRC is the interference-rejection combiner of a four-antenna LTE-M
PDSCH receiver. It takes the frequency-domain resource elements of one 6-PRB
narrowband, estimates each resource block's channel and interference-plus-noise
covariance from its pilots, averages the covariance over repetitions, solves
for combining weights under a microcoded sequencer, combines the antennas and
writes max-log LLRs accumulated over repetitions. It is one flat block in IHP
SG13G2 with 14 SRAM macros, on a 140 MHz core clock, with the memory
subsystem's 144-bit fabric bus passing through on its own 100 MHz clock.

![Routed layout, stepping A](doc/layout.png)

**Status: signed off, both steppings.** One `make signoff` run from a clean
checkout at commit cf8d1cf (runs/signoff_4.rst) ended `SIGNOFF PASS` for
stepping A (29 checks passed) and for stepping B, the diagonal-load ECO built
into stepping A's routed database (30 checks passed), with none open. RTL
freeze is declared at commit ea5c5c9. The one item still listed in
`signoff/pending` is the size: 74,247 cells against the requirements'
estimate of about 32,000.

## Targets

Figures come from the whole sign-off run of commit cf8d1cf (runs/signoff_4.rst)
unless the row names another run.

| Target (requirements section 6) | Limit | Stepping A | Stepping B |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | >= 0 ns at 7.142 ns | +0.272 ns | +0.265 ns |
| hold, all modes and corners | >= 0 ns | +0.047 ns (fast corner) | +0.047 ns |
| recovery of the core reset | >= 0 ns | +2.666 ns | +2.657 ns |
| shift mode at 25 MHz | >= 0 ns | +4.966 ns setup, +0.071 ns hold | +4.965 ns, +0.071 ns |
| solver loop, final slack | >= 0 ns | +0.272 ns (the block's worst path) | +0.272 ns |
| port budgets (sample, LLR, pass-through) | as section 6 | met (sign-off `sdc`, `slack`) | met |
| clock-pin slew at the typical corner | <= 150 ps | 57 ps | 57 ps |
| accumulate cycles, worst subframe | <= 2,800 | 2,476 (`+test=workload`) | 2,476 |
| outputs against the reference model | cycle-identical | 12 of 12 runs, every cycle | 12 of 12 runs |
| starting utilization | 52% | 51.9% at placement start | same cells |
| outline | 3:2 rectangle | 2,517.48 x 1,678.32 um | frozen |
| pin edges | samples west, LLRs east, fabric north to south | met (floorplan check) | frozen |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | met (sign-off `routing`; 0 TopMetal2 shapes) | met |
| static IR drop | <= 3% per rail | 0.10% VDD, 0.11% VSS | 0.10%, 0.11% |
| DRC, LVS | clean | clean (main deck; extra rules not run) | clean |
| ECO (requirements section 8) | <= 300 instances added or moved | | 271 added, none moved; macros, pins and clock tree unchanged (sign-off `frozen`) |
| cells | about 32,000 (estimate) | 74,247 at synthesis, LANES = 2 (runs/first_synthesis.rst) | 74,482 |

The power figure at the typical corner on the workload run is 82.4 mW for
stepping A (82.6 mW for stepping B). In stepping B the worst setup path runs
through the diagonal adder (+0.265 ns). The block is flat, so sign-off timing is
already flat timing.

The project's own checks passed on both steppings in the same run: the scan
shift simulation through all nine chains, the four-state simulation (every
control output known after reset, on the RTL and on the final netlist), the
TopMetal2 and TM2.bR check, the outline and pin-edge check, the clock-tree
slew check at every corner and mode (against the Liberty limits, since the
SDC sets no clock-path limit), and the floorplan and scan check. eqcheck
proved stepping B's final netlist equal to the patched RTL, and the same
own checks passed on stepping B's layout, its chains at 1,325 or 1,326
flops. `make signoff` ended without an error (134 minutes at 12 threads).

The first whole run of both steppings (runs/signoff_3.rst) also ended
`SIGNOFF PASS` twice, but failed two of the project's own floorplan checks:
the solver region's fill counted the clock buffers that the tree hook now
puts in it, and stepping B's new flops all went into one scan chain. Both
are fixed, as that record describes.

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
| `make views` | hand-off views in `build/views/`: netlist, SPEF, SDC, LEF and Liberty per corner, with the GDS in `build/final/` |
| `make eco`, `make views-b` | stepping B: the patched RTL's synthesis, the layout ECO on stepping A's routed database, its GDS and views in `build/stepping_b/` |
| `make signoff` | both steppings from a clean checkout to GDS, then `signoff run` for each and the project's own checks (`SIGNOFF_ARGS=--record` records the figures) |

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
