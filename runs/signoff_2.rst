Whole sign-off run at RTL freeze
================================

``make signoff`` ran from a clean clone of commit bcd4154 (RTL of commit
ea5c5c9, the closure flow of commit 48c438c), with eight threads. The flow
took the design from RTL to GDS and the views in about six minutes, and the
sign-off run took 42 minutes with the kit's extra DRC rules left out, as a
release of this size runs it.

Verdict: ``SIGNOFF FAIL narok_irc (not signed off): 28 passed; failed:
record; open: clocks``.

=============  =======  ===========================================================
Check          Verdict  Figure
=============  =======  ===========================================================
lock           pass
design, bench  pass     ``bench_accumulate_cycles`` 2,476
size           pass     74,247 cells, 10,874 registers
coverage       pass
mutants        pass     three survivors, each argued in the verification plan
gatesim        pass     synthesized and final netlists, four starts each
equiv, rtl     pass     rtl: every macro input proved; multipliers rest on random runs
structure      pass
crossings      pass
placement      pass     utilization 52% at placement start, 55.9% as placed
macros, grid   pass
routing        pass     no router violation
antenna        pass
power          pass     84.5 mW at the typical corner on the workload run
ir             pass     0.52% on VDD, 0.32% on VSS, fed at the TopMetal1 pins
drc            pass     main deck; extra rules not run
lvs            pass
corners        pass
parasitics     pass
slack          pass     setup: clk_core +0.410 ns, clk_fab +2.287 ns, recovery
                        +2.575 ns (func, slow); hold +0.039 ns (fast)
electrical     pass
clocks         open     clock-pin slew 320 ps at the typical corner on 12 of
                        10,874 pins (at most 150 ps), in both modes
sdc            pass
constrained    pass
exceptions     pass
goals          pass
record         fail     no ``runs/signoff.csv`` had been recorded yet
=============  =======  ===========================================================

Slack by mode and corner (worst of setup and hold over all path groups):

======  =================  ==========  ==========
Mode    Corner             Setup (ns)  Hold (ns)
======  =================  ==========  ==========
func    slow_1p08V_125C    +0.410      +0.127
func    typ_1p20V_25C      +1.923      +0.084
func    fast_1p32V_m40C    +2.434      +0.039
shift   slow_1p08V_125C    +4.893      +0.127
shift   typ_1p20V_25C      +6.860      +0.084
shift   fast_1p32V_m40C    +7.915      +0.039
======  =================  ==========  ==========

The solver loop has +0.578 ns in stage 1 and +0.805 ns in stage 2 on this
layout, and the covariance load stage +3.796 ns (runs/solver_loop.rst).

What stays open
---------------

The 12 slow clock pins hang off two ``sg13g2_buf_4`` leaves of the
demapper's gated tree, which stand in the north LLR channel while their
registers lie on the far side of bank 1 (runs/closure.rst, run 5). Keeping
the LLR channels closed to other cells cures the clock pins but breaks the
banks' pin slew and load, so the next attempt is to move those leaves back
after global routing.

The project's own checks ran after the sign-off command. The floorplan check
of this clone stopped at the first hold delay cell on seven of the nine scan
chains; with the tracer of commit e8ff107, which follows delay cells, the same
final DEF passes every item. The scan shift simulation, the four-state
simulation, the TopMetal2 check, the clock-slew check and the target check
are listed with their results in the README.

A second whole run on the same layout and configuration, with ``--record``,
wrote ``runs/signoff.csv`` and ended ``SIGNOFF OPEN narok_irc (not signed
off): 28 passed; open: clocks``, with the same figures.
