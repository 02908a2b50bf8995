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

Release 1.2 review
------------------

Spare cells in stepping A's base and the first metal-only change (steppings
A1 and B1) were reviewed in the same way before the layout changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Each LLR byte needs an 8-input AND (word kind, bit 7, not bits 6 to
       1) and an OR into bit 0, about eight two-input cells a byte and 33 a
       word. A grid group gives at most three NOR-type gates, and a 200 um
       grid puts about 1.6 groups within 200 um of a point on the east edge,
       so the detector would hop 200 to 300 um between groups, and nothing
       can be added once the base masks are cut.
     - high
     - A cluster of eight groups within 60 um of the output registers, with
       3- and 4-input NAND, NOR and AND cells; the change is cut in at the
       output registers' D pins; A1 is built and signed off on the candidate
       stepping A before its base is released.
     - The A1 ECO's mapping table (21 spares, 7.6 to 24.3 um from the output
       registers in release 1.3), its sign-off run and the cluster cells
       left (the run records of release 1.2's metal-only change and of
       release 1.3).
   * - R15
     - A new net of 200 to 300 um on one layer to a small gate input breaks
       the antenna ratio, and the usual repair adds a diode, an added cell
       that frozen base layers forbid.
     - medium
     - Two antenna diodes in every spare group and two more in each cluster
       group; the change's nets stay within the cluster; the routing stage
       cures antennas with metal only and stops on any antenna violation
       left, naming the net for a spare diode.
     - Sign-off's antenna check and frozen base layers on A1 and B1; the
       routing stage's own antenna check (no violation on the changed nets).
   * - R16
     - A dont_touch spare flip-flop stops the tree builder; an unclocked one
       would, once used, add a sink to a fixed tree, possibly over the leaf
       fanout of eight, on no chain, so full scan breaks.
     - medium
     - Spare flip-flops join ``clk_core``, the core reset and a ``scan_en``
       leaf when placed and are stitched into the chains with D tied; after
       the tree any on a configuration leaf moves to another leaf; they are
       held (dont_touch) only from then on. Every spare is compared by name,
       cell and place with the insertion's list after each stage.
     - The floorplan and scan check (every flop on a chain, chains balanced,
       spare groups complete and tied); the scan shift simulation through
       every chain with the spare flip-flops; ``make spares-check`` on every
       stage and level, and ``make spares-fault`` failing on a moved spare;
       the clock tree's figures and the spares' power in the recorded run.
   * - R17
     - An incremental global and detailed route also reroutes neighbouring
       nets and clock trunks, and sign-off's frozen clock tree compares
       cells, places and sinks, not wires. A rerouted leaf at the output
       registers could break fast-corner hold, port-register skew or the
       0.25 ns clock slew limit, with no delay cell nearby.
     - high
     - The routing stage turns every other net's wires into special wires,
       which the router leaves, routes the changed nets alone and splices
       only their wiring back; it stops if any held net's wiring differs.
       The clusters hold delay cells.
     - Sign-off's ``nets_rerouted`` goal (at most 72, the most that the
       change connects) and frozen clock tree on A1 and B1, and their timing
       at every corner and mode; the slack into the output registers before
       and after (``make changed-paths``).
   * - R18
     - A group ties 23 to 27 inputs, and one tie-low cell driving over 20
       of them breaks the fanout limit of eight; spares may not be repaired,
       so the electrical check fails on about 100 nets.
     - medium
     - At most eight inputs on a tie cell: three tie cells in a grid group
       (23 inputs), six in a cluster group (45).
     - Sign-off's electrical check on stepping A; the floorplan check and
       the spare comparison count every tie cell's loads (336 tie cells, at
       most eight each).
