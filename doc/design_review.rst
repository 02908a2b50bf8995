Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and again later by reading. Each row gives
the failing case they showed, its severity, what changed, and the test or run
that covers it. Tests are testbench runs (``+test=NAME``), unit benches
(``tests/unit/NAME.sh``) or flow checks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SRAM array supply VDDARRAY! lies from 45.465 um to the macro top,
       so Metal5 straps only in the lowest 39 um leave all 14 arrays
       floating; Metal5 over the logic only touches the rails under it.
     - high
     - Macro grid with Metal5 straps in both power bands, mirrored on MX
       macros; VDDARRAY! joined to VDD; Metal1 rails via-stacked to
       TopMetal1; no Metal5 over the logic.
     - Power-grid step with ``check_power_grid`` on VDD and VSS; floorplan
       check; sign-off ``macros`` and ``grid``.
   * - R2
     - LLR sums addressed by RE-buffer slot shift by four positions when a
       repetition has four more unused REs in one RB, and read out in RB
       order rather than codeword order.
     - high
     - Accumulator addressed by codeword position from the per (symbol, RB)
       data-RE table; read-out in codeword order; a cycle's stall on a bank
       conflict.
     - ``+test=codeword`` (extra unused REs, ideal-channel signs in order);
       ``+test=banks`` (126 data REs an RB); bank assertion in the demapper.
   * - R3
     - (a) A subframe that loses its last RE leaves ``smp_ready`` low for
       ever. (b) The next subframe's configuration, latched early, was
       applied to REs of the previous one still in the combiner.
     - high
     - Descriptor latched at the first RE and carried to the status word; a
       first RE while a subframe is open truncates it; a count overflow
       truncates too.
     - ``+test=truncate``; ``+test=groups`` (QPSK to 16QAM, last to first,
       with a long ``llr_ready`` pause).
   * - R4
     - The solver loop was budgeted with plain flops; with scan flops and the
       register file's write fan-out it has no margin.
     - medium
     - Budget restated with scan flops and fan-out: 5.25 ns of logic and
       wire a stage.
     - First synthesis with scan flops: both loop stages reported at the slow
       corner with derate and uncertainty (runs/).
   * - R5
     - A 300 x 300 um solver region holds 90,000 um2 against about
       137,000 um2 of register file, read ports and multipliers.
     - medium
     - Region of about 450 x 450 um, from the solver's cell area at 80%.
     - Solver cell area against the region after synthesis; loop registers'
       bounding box after global placement (floorplan check).
   * - R6
     - A 100 um pass-through band holds 7,900 um2 of rows against 10,500 um2
       of stage flops and port buffers (132%).
     - medium
     - Bands 250 um deep at the north and south of the corridor (about 45%);
       the unit planned at about 1,000 cells.
     - Floorplan check of each band's fill (at most 70%); global placement
       without overflow; ``clk_fab`` port budgets at sign-off.
   * - R7
     - Gating the ingest or the output stage loses or repeats handshakes.
     - medium
     - Only the pilot unit, averager, solver, lanes and the demapper's
       accumulation are gated, each only while idle with an empty output
       hand-off; port-facing logic stays on ungated clocks.
     - ``+test=gate_idle`` on RTL and netlists.
   * - R8
     - A group replaced after two repetitions was overwritten without a word;
       a new redundancy version without the first flag mixed sums.
     - medium
     - An open group closes early on a first flag or another group
       identifier, is read out, and its status word says so.
     - ``+test=groups``.
   * - R9
     - A synchronized ``rst_fab_n`` replaced the first beat after release
       with zero.
     - medium
     - ``rst_fab_n`` is synchronous to ``clk_fab`` and used directly; both
       stages hold zero in reset and the first beat after release passes.
     - ``+test=reset_fab`` and ``+test=reset_both`` (counting pattern, every
       cycle checked).
   * - R10
     - The averager needs 10 reads and 10 writes on one port, shared with the
       solver's loads; LLR banks conflict at run boundaries.
     - low
     - 22 cycles an RB with the averager first; accumulator stalls a cycle on
       a conflict.
     - ``FIGURE accumulate_cycles`` of ``+test=workload``; ``+test=banks``;
       bank assertion; ``tests/unit/average.sh`` (concurrent solver reads).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With one PRB of data in RB 5 and two lanes, an early read-out that
       starts at the last RB's first symbol reads about 97 of 120 words
       before their last update.
     - high
     - The read-out starts only after the accumulation pass ends. The early
       start is not used, since 2,800 cycles are met without it.
     - ``+test=codeword`` (one-PRB allocation in RB 5).
   * - S2
     - A dropped first repetition lets the next subframe add to an old
       group's sums and blend an old covariance; a dropped last repetition
       leaves its group unread.
     - high
     - A subframe that finds no group open starts one; a dropped subframe's
       first and restart flags are ORed into the next descriptor; a dropped
       subframe with the last flag reads out the open group.
     - ``+test=truncate``.
   * - S3
     - Averaging restarted at every redundancy-version change, so four
       repetitions with versions 0, 2, 3, 1 were never averaged.
     - medium
     - A separate covariance-restart flag in the descriptor; the averager
       ignores the LLR group's first flag.
     - ``+test=groups`` (four group identifiers, one restart).
   * - S4
     - A read-out held back by ``llr_ready`` for 2,000 cycles had its sums
       overwritten by the next subframe's accumulation.
     - medium
     - The demapper accepts no RE of the next subframe before a pending
       read-out has read its last word; the lanes and, through the hold-off,
       the sample input wait.
     - ``+test=backpressure``.

Release 1.1 review
------------------

Register-bank clock gating changed the clock structure, so the plan for it
was reviewed in the same way before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - With a gate on every configuration register, a configuration leaf
       clocks only when a packet writes that register, so stepping B's 16
       new flops on such a leaf never see the diagonal-load write and the
       ECO netlist differs from the patched RTL. Gates of their own would
       change the frozen clock tree.
     - high
     - The configuration registers and the configuration unit's descriptor
       latch stay ungated with hold multiplexers; stepping A keeps at least
       16 free leaf pins on their leaves; stepping B's patch writes the new
       field and its copy as hold-multiplexer registers.
     - Stepping B's equivalence proof against the patched RTL and its cases
       (a diagonal-load write, then a subframe that uses it); the ECO's
       instance count and the frozen clock tree at sign-off. The ECO counts
       the free pins on the configuration unit's ungated leaves and stops
       below 16: 41 on 18 leaves in the recorded run of release 1.1.
   * - R12
     - An enable decoded from a register without reset is unknown after
       reset, so its bank's gated clock and flops are unknown; the
       four-state bench passes when that bank reaches no control output in
       its short run.
     - medium
     - Every enable comes from registers with a reset, or is ANDed with one.
       A check beside the four-state bench reads every gate's enable.
     - ``make check-gate-enables`` on the RTL and on both steppings' final
       netlists, part of ``make signoff``; seen failing on a copy with an
       unreset term in one enable (runs/gate_enables.rst).
   * - R13
     - A descriptor copy gated by the parser's write strobe reloads
       subframe n's descriptor when a packet changes the modulation in the
       middle of n, so n's later RBs use the new modulation.
     - medium
     - A descriptor copy is gated by the handshake that loads it (the
       subframe's open event or its first RB), never by a register write.
     - ``+test=packets`` (a configuration write in the middle of a subframe),
       cycle-identical with the reference model.
