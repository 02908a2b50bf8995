Clock gate enables after reset, and gate loads on the workload run
==================================================================

The gated flops of a bank start unknown if its gate's enable is unknown
after reset, and the four-state bench looks only at control outputs. So
``make check-gate-enables`` lists every clock gate and reads its enable in
the same four-state simulation, with a generated monitor as a second top
beside the bench. In the RTL the gates are the ``irc_clock_gate`` instances
of the elaborated hierarchy (Yosys with read_slang, hierarchy kept), and the
monitor reads each one's ``enable``. In a netlist they are the
sg13g2_slgcp_1 cells, and the monitor reads each ``GATE`` pin. The enables
are sampled at both edges of ``clk_core`` from the first rising edge after
``rst_core_n`` falls, each with its value just before the edge, which is
what the gate's latch holds. The check fails on any unknown sample, when it
lists no gate, and when the four-state bench or the simulation fails.
``checks`` runs it on the RTL and the final netlist, ``checks-b`` on stepping
B's final netlist.

Release 1.0
-----------

The check ran on the RTL of commit e397763 and on release 1.0's final
netlists of both steppings::

  GATE ENABLES PASS: 5 gates read at 148 clock edges from 3.571 ns, all known, 1 open at some edge
  pass  gate enables: 5 clock gate enables known after reset on RTL
  pass  gate enables: 5 clock gate enables known after reset on .../final/narok_irc.v
  pass  gate enables: 5 clock gate enables known after reset on .../stepping_b/final/narok_irc.v

Each run takes 2 to 4 s. A scratch copy of the RTL with 300 more gates in a
generate loop under the demapper's gate listed 305 gates and passed in the
same time.

Seen to fail
------------

In a scratch copy of the RTL, the pilot unit's enable was ORed with a new
register that has no reset and loads only when a subframe starts. The
four-state bench still passed, and the check failed and named the gate::

  FOUR STATE PASS: 75 core and 52 fabric samples known
  GATE ENABLE UNKNOWN: u_pilot.u_clock_gate, 148 of 148 samples, first at 3.571 ns
  GATE ENABLES FAIL: 1 of 5 gates unknown after reset
  FAIL  gate enables: unknown clock gate enables on RTL

A copy of stepping A's final netlist with the averager gate's ``GATE`` pin on
an undriven net failed the same way (``u_average.u_clock_gate.u_gate``).

The same register ANDed into the pilot unit's enable passed. In four states
``0 & X`` is 0, and the pilot unit gets no subframe in the four-state run,
so its enable is a known 0 throughout. Only one of the five unit gates opens
in that run, so an unknown qualifier on an enable that is otherwise 0 there
is not seen.

Gate loads on the workload run
------------------------------

``make gate-loads`` builds the top-level testbench as the bench script does,
with a monitor bound into ``narok_irc``, runs ``+test=workload +seed=1``
(which must pass), and counts the ``clk_core`` cycles out of reset in which
each enable is 1, and each gated clock's rising edges. For a gate below a
unit gate the two differ, because its enable can be 1 while the unit's clock
is stopped. On the RTL of commit e397763:

======================  ===============  ============  =======  =================
Gate                    Enable-1 cycles  Total cycles  Percent  Gated clock edges
======================  ===============  ============  =======  =================
u_average.u_clock_gate             4376         23127     18.9               4376
u_combine.u_gate                  11856         23127     51.3              11856
u_demap.u_gate                    22680         23127     98.1              22680
u_pilot.u_clock_gate               6337         23127     27.4               6337
u_solver.u_gate                   10440         23127     45.1              10440
======================  ===============  ============  =======  =================

The build and run take about 21 s at 3 threads.

Release 1.1
-----------

At release 1.1's RTL freeze (commit 84d3327) the check lists 200 gates, and
it passed on the RTL and on the final netlist of a trial layout of that RTL
(``make checks``), each in about 2 s::

  FOUR STATE PASS: 75 core and 52 fabric samples known
  GATE ENABLES PASS: 200 gates read at 148 clock edges from 3.571 ns, all known, 9 open at some edge
  pass  gate enables: 200 clock gate enables known after reset on RTL
  pass  gate enables: 200 clock gate enables known after reset on build/final/narok_irc.v

It was seen to fail on a scratch copy of that RTL with one qualifier's reset
removed: the (symbol, RB) table's ``write_q``, which qualifies all 84 entry
gates, kept its value through reset instead of clearing. The four-state
bench still passed, because no control output depends on the table during
the run, and the check failed on the one entry whose symbol and RB match the
reset values of ``symbol_q`` and ``rb_q``, where the unknown is not masked
by a 0::

  FOUR STATE PASS: 75 core and 52 fabric samples known
  GATE ENABLE UNKNOWN: u_ingest.u_table.g_symbol[0].g_rb[0].u_entry_gate, 11 of 148 samples, first at 3.571 ns
  GATE ENABLES FAIL: 1 of 200 gates unknown after reset
  FAIL  gate enables: unknown clock gate enables on RTL

The other 83 entries compare a known symbol or RB with a different index, so
their enables are a known 0. The check therefore sees an unknown qualifier
only on an enable whose other terms are 1 somewhere in the short run, as the
release 1.0 trial showed too. The rule that every qualifier has a reset is
kept by design, and the check finds the break where the run reaches it.

The check is also a CI step on the RTL since this release. The final
netlists of both steppings are checked by ``make signoff`` (run record of
the release 1.1 sign-off).
