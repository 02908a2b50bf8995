Whole sign-off run of both steppings, signed off
================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran from a clean clone of
commit cf8d1cf, which carries the two fixes that the previous whole run
(runs/signoff_3.rst) called for: the floorplan check counts the solver
region's clock buffers apart, and stepping B's ECO puts two new flops on
each core chain. Stepping A's layout is the same as in that run. The flow
took both steppings to GDS and views in about seven minutes; stepping A's
sign-off took about 35 minutes and stepping B's about 50, with the kit's extra DRC rules
left out as a release of this size runs them. The run wrote
``runs/signoff.csv`` for both names.

Verdicts::

  SIGNOFF PASS narok_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS narok_irc-b: 30 passed; not applicable: rebuilt, levels, faults, record

==================  ===================================  ===================================
Check               Stepping A                           Stepping B
==================  ===================================  ===================================
bench               12 runs cycle-identical, 2,476       12 runs cycle-identical, 2,476
                    accumulate cycles                    accumulate cycles
size                74,233 cells, 71,380 without          74,468 cells, 71,386 without
                    buffers and ties                     buffers and ties
coverage            98.5% lines, 96.0% branches          pass
mutants             29 of 30, 17 of 20 in control        pass
equiv, rtl          pass (scan_en held at 0)             pass, against the patched RTL
frozen              not applicable                       271 cells added, none moved,
                                                         removed or resized; 461 nets rerouted
slack, func, slow   setup +0.272 ns (solver loop),       setup +0.265 ns (load stage,
                    recovery +2.666 ns                   ``staged_entry`` to ``shifted_re``),
                                                         recovery +2.657 ns
hold, fast          +0.047 ns                            +0.047 ns
shift               setup +4.966 ns, hold +0.071 ns      setup +4.965 ns, hold +0.071 ns
clocks              clock-pin slew 57 ps at typical,     57 ps
                    port skew 0.23 ns
power               82.4 mW (typical, workload run)      82.6 mW
ir                  0.10% VDD, 0.11% VSS                 0.10% VDD, 0.11% VSS
drc, lvs            clean (main deck)                    clean (main deck)
goals               accumulate cycles 2,476 (<= 2,800)   also ``eco_instances`` 271 (<= 300)
==================  ===================================  ===================================

In stepping B the worst setup path runs through the diagonal adder into the
shifter (+0.265 ns); the solver loop is as in stepping A (+0.272 ns). The
load stage, which had about 3.8 ns on stepping A's layout, keeps 0.265 ns
with the adder, the saturation and the wires to the free sites of a region
86% full.

Own checks
----------

On stepping A the floorplan and scan check (solver region 84% without its
475 clock buffers, 86% with them), the scan shift simulation through all
nine chains, the four-state simulations on the RTL and the final netlist, the
TopMetal2 and TM2.bR check, the clock-tree slew check at every corner and
mode and the target check passed. The equivalence check proved stepping B's
final netlist equal to the patched RTL. On stepping B the floorplan and scan check (core
chains 1,325 1,325 1,325 1,326 1,325 1,325 1,325 1,326; solver region 84%
without its clock buffers, 87% with them), the scan shift simulation through
all nine chains (4,042 cycles), the four-state simulation on its final
netlist, the TopMetal2 check, the clock-tree slew check and the target check
passed. ``make signoff`` ended without an error after 134 minutes.
