First whole sign-off run
========================

The first ``make signoff`` ran from a clean clone of commit 2960ecb (LANES =
2, the solver loop before its restructuring, the flow settings of commit
af17b2d). The flow reached GDS and the views in about ten minutes. The
sign-off run was stopped after 100 minutes, while the kit's extra DRC rules
were still running on single cores; the checks that had reported by then are
below. The clone had no copy of the locked limits beside it, so ``lock``
printed N/A.

Results
-------

===========  =======  ===============================================================
Check        Verdict  Figure or cause
===========  =======  ===============================================================
design       pass
bench        pass     ``bench_accumulate_cycles`` 2,474
size         pass     74,454 cells against 1.5 x 64,000
coverage     pass     lines and branches over 90%
mutants      pass     29 of 30 and 17 of 20 caught at the later draw
structure    pass     ``smp_tag[5:4]`` listed as unread inputs
crossings    pass     the reset crossing of ``rst_core_n``
equiv        pass
rtl          fail     400 macro inputs and 174 registers paired with the wrong copy
placement    pass
grid         pass
routing      pass     no router violation, no open or short
antenna      pass
power        pass     76 mW at the typical corner on the workload run
ir           pass     0.21% on VDD and 0.20% on VSS, fed at the TopMetal1 pins
parasitics   pass
corners      pass
sdc          pass
constrained  pass
exceptions   pass
slack        fail     setup func slow -0.160 ns, 10 of 21,650 endpoints, all in the
                      solver loop's stage 1 (``select_a`` to ``middle_re_q``); hold,
                      recovery and removal pass
lvs          pass
drc          stopped  main deck (front and back end): 0 markers; extra rules unfinished
gatesim      pass
===========  =======  ===============================================================

``clocks``, ``electrical``, ``goals``, ``faults`` and ``record`` had not
reported when the run was stopped.

Diagnosis and fixes
-------------------

The setup miss is the old loop, which global placement had shown at -0.143 ns
in stage 1. The restructured loop (runs/solver_loop.rst) was committed after
this run's snapshot.

The ``rtl`` failure came from per-copy registers one bit wide declared as
unpacked arrays (``logic pin_write [NUM_ANT]``). The check's RTL reader turns
such an array into a vector with element 0 at the top bit, while synthesis
names each bit by its element, so antenna 0's pin register was paired with
antenna 3's and lane 0's pass register with lane 1's. Those copies hold the
same value from reset on, which is why random simulation could not separate
them but the proof of next states could. Commit ea5c5c9 declares them as
packed vectors. A run of only the ``rtl`` check on a netlist synthesized from
that commit passed with 0 differing points, 2,916 of 2,916 macro inputs
proved and 1,183 points (multipliers) resting on 64 random runs. The same
commit keeps every array index in range, so that the project's equivalence
job no longer depends on unreachable X values.

The IR figures assume ideal supplies at the block's TopMetal1 pins; the
chip's own grid adds its drop to them.
