Narok-IRC verification
======================

The block is checked against a reference model in two parts. The bit-exact
model, ``model/irc_model.py``, was written in Python from the interface
document (Narok-IRC interface) and the specification (Narok-IRC
specification) without reference to the RTL. It is untimed: it takes the
accepted input beats in order and returns the LLR and status words and the
responses as two ordered streams. The cycle model, ``model/irc_cycle.py``,
runs the same datapath functions under the port timing of the
specification and gives every port value in every ``clk_core`` cycle. The
case generator runs each case on the cycle model and writes the exact
stimulus and the expected trace, and the self-checking top-level testbench
compares the block with that trace in every cycle.

Reference model
---------------

``IrcModel`` takes beats with ``beat(tag, data)``, core resets with
``core_reset()`` and drain points with ``drain()``, and ``finish()`` returns
both streams with their markers. ``run(items)`` does the same for a list.
Each unit is also a function that the unit benches can call:

===================  ==========================================================
Function             Result
===================  ==========================================================
``pilot_rb``         h and the ten R entries of one RB from its pilots
``average_rb``       the RB's new R_avg from R, the old R_avg, ALPHA and restart
``solve_rb``         weights, gain (g.re) and exponent s of one RB
``combine_re``       the full-precision combined symbol of one data RE
``llr_word``         the 32-bit LLR word of one combined symbol
``crc16_x25``        the frame check of a packet's bytes
===================  ==========================================================

The solver is an interpreter of the microcode in ``model/solver_program.py``.
It issues one instruction a cycle and writes each result two cycles later,
as the hardware does, and it stops with an error when an instruction reads
the register written by the one before it, or a register that was neither
loaded nor written for the current RB. ``LANES`` does not change any value,
so the untimed model has no such parameter. ``IrcModel("b")`` models stepping B, in
which DIAG_LOAD is writable and is added to the diagonal at the load stage.

The model also keeps, per RB, the intermediate values (h, R, R_avg and the
solution) and, per read-out, the group's member subframes and sums. The case
generator uses the read-outs to check LLR signs against the transmitted bits.

Cycle model
-----------

``CycleModel(stepping, lanes)`` holds one object per unit (ingest with the
input buffer, parser, RE buffer and event queue, pilot unit, averager,
solver, lanes, demapper and output buffer). ``outputs(rst_core_n)`` gives
``smp_ready``, ``llr_valid``, ``llr_tag`` and ``llr_data`` as the next edge
samples them, and ``edge(...)`` applies that edge with the inputs it samples.
In each cycle every unit first shows its registered hand-off signals, then
all units take the edge, and a gated unit only while its gate is open. The
control of each unit follows the Port timing section of the specification,
and the values come from ``pilot_rb``, ``average_rb``, ``solve_rb``,
``combine_re``, ``llr_values`` and the accumulation functions of the
untimed model, taken per RB or per RE where the unit produces them.
``LANES`` is a parameter, 2 as in the design. The testbench runs only the
design's value, and a copy of it built once with ``LANES`` at 3 (``workload``
and ``banks``) and at 4 (six of the cases) agreed with the model in every
cycle too. ``FabricPipe`` models the two ``clk_fab`` stages, which the
testbench checks on every ``clk_fab`` edge with its own copy of them.

The specification left most of this timing open, because the untimed model
did not need it. Those points were settled from the RTL and written into the
Port timing section, and the cycle model follows that section. The cycle
comparison therefore catches any change of the schedule, and a fault that
the RTL and that section share is left to the untimed model, which checks
every word of every case, and to the port checks below.

A core reset returns the cycle model to its reset state at the assertion,
with the memories kept, as the block does. The design's state before its
first reset is random in the netlist runs, so the testbench compares from
the third edge of the power-on reset, which is when the asynchronous clear
has reached both ports. A reset in mid-traffic needs no such exception: the
model follows the block up to the assertion and from the reset state after
it.

Points settled for the model
----------------------------

These points were open when the model was written. They are now settled in
the interface document, and the model and the RTL follow it.

=============================================  =================================================
Point                                          Rule
=============================================  =================================================
fields of an early-close status word           mode and group of the closed group, first and last
                                               zero, the closing subframe's sequence number,
                                               count = words read out
first flag of a status word                    set when the subframe started a group; zero for a
                                               dropped subframe
count of a dropped subframe's status word      zero, or the words read out when it has the
                                               read-out flag
RE beats after a truncation by a count         discarded up to the beat with ``last`` or the next
                                               ``first``, and not counted as stray
flags of a dropped subframe                    ORed into the next descriptor however the subframe
                                               was truncated
packet bytes with no packet open               counted once in BAD_PACKETS, then discarded up to
                                               the byte with ``last``
address byte 0x07 and 0x0D to 0xFF             absent: reads zero, writes ignored, error flag
read of DIAG_LOAD (0x06)                       zero without the error flag (a write sets it)
write that fails with P clear                  no response
QPSK subframe added to 16QAM sums              bytes 2 and 3 add zero, and read-out words are
                                               sent as stored
data REs out of symbol or subcarrier order     the model stops with an error, because the position
                                               from the (symbol, RB) table and the arrival rank
                                               then differ
=============================================  =================================================

Test vectors
------------

``model/gen_cases.py`` writes one folder per case under ``tests/cases``.
The generator builds each case as a program of beats, resets, pauses and
drain points, feeds the beats to the untimed model, and then runs the
program on the cycle model one edge at a time, in the testbench's order of
waits. A pause or drain point is thereby turned into exact ``llr_ready``
values and idle counts. The timed run must hand over the untimed model's
words in order, with at most a prefix of them before each core reset, or
the generator stops. Random input gaps and ``llr_ready`` back-pressure are
drawn here from the case's seed, so a rerun gives the same files. The
expected words depend on ``model/solver_program.py``, so the cases must be
regenerated after any change to the microcode. ``python3 model/gen_cases.py``
writes all of them, and with case names as arguments it writes only those.
Every file starts with a ``//`` line saying that it is generated, which
``$readmemh`` skips.

=============  =========================================================================
File           Content
=============  =========================================================================
``in.hex``     the program, one 128-bit word a line (below)
``ready.hex``  ``llr_ready`` in each cycle, 32 cycles a 32-bit word, cycle 32i + j in
               bit j of line i
``smp.hex``    the cycles where ``smp_ready`` changes: the new value in bit 31 and the
               cycle in bits 30 to 0
``out.hex``    one 104-bit line per word presented on the LLR port: its first cycle in
               bits 103 to 72, its last cycle in bits 71 to 40, bit 39 set when it is
               taken in its last cycle (clear when a core reset removes it),
               ``llr_tag`` in bits 34 to 32 and ``llr_data`` in bits 31 to 0. A line
               with bit 38 marks a core reset at its first cycle, and the last line,
               with bit 37, gives the trace's last cycle
=============  =========================================================================

``in.hex`` has ctl in bits 127 to 112, zero in bit 111, ``smp_tag`` in bits
110 to 96 and ``smp_data`` in bits 95 to 0. A ctl value from 0x0000 to
0xFFEF is the number of idle cycles (``smp_valid`` low) after the previous
beat is taken, or after the previous reset, before the beat is presented;
the beat is then held until it is taken. The other values carry their
arguments in the data bits, with a zero tag:

======  ====================================================================
ctl     Action
======  ====================================================================
0xFFFF  end of the program
0xFFFE  core reset: wait data[31:16] ``clk_core`` cycles, then hold
        ``rst_core_n`` low for data[15:0] cycles (at least 3)
0xFFFD  fabric reset: as 0xFFFE, in ``clk_fab`` cycles on ``rst_fab_n``,
        beside the sample stream. The model ignores it
0xFFFA  both resets together, counted in ``clk_core`` cycles, with
        ``rst_fab_n`` low for at least as long and over at least one
        ``clk_fab`` edge
======  ====================================================================

Cycle k is the k-th ``clk_core`` edge of the run. ``rst_core_n`` is low at
edges 0 to 5, and the first beat can be taken at edge 9.

Stepping B's cases are in ``tests/cases/stepping_b``, written by the same
generator from ``IrcModel("b")`` and ``CycleModel("b")``, and a run selects
them with ``+cases=tests/cases/stepping_b/``. Stepping B has the same port
timing, so its programs and ``llr_ready`` values are those of stepping A.
The generator then leaves out its ``in.hex`` and ``ready.hex``, and the
testbench reads them from the stepping A folder of the same case.

Signals
-------

Each subframe is a full 14 x 72 grid. Pilots sit on subcarriers 0, 3, 6 and
9 of every RB in symbols 0, 1, 4, 7, 8 and 11 (24 an RB), the rest of
symbols 0 and 1 and four REs an RB in symbols 12 and 13 are unused (24 an
RB), and the remaining 120 REs an RB carry data. The coded bits of a group
are random bits scrambled with the LTE Gold sequence, mapped to QPSK or
16QAM as in LTE, with codeword position p carrying bits 2p and 2p+1 (QPSK)
or 4p to 4p+3 (16QAM), so repetitions with fewer data REs carry a prefix of
the same codeword.

The wanted signal and one QPSK interferer each have their own random
complex gain per RB and antenna, and complex Gaussian noise is added. The
wanted signal has an RMS amplitude of 512 per antenna, the noise is 6 dB
below it (3 dB in ``qpsk_stalls``) and the interferer 6 dB above the noise,
and samples are rounded and clipped to 12 bits. Pilots carry the channel,
the interference and the noise. The interference is kept this weak because
the solver saturates when a Cholesky pivot falls below 1/16 in Q2.13, which
happens for a few RBs of these cases (6 of the workload's 48 solves). The
ideal-channel case has unit-magnitude gains, no interferer and noise 18 dB
down.

Cases
-----

Each case is one testbench run (``+test=<case>``). Every case but
``workload`` and ``groups`` has random input gaps, and every case but
``workload`` has random ``llr_ready`` back-pressure.

================  ========================================================  =======
Case              Content                                                   Review
================  ========================================================  =======
``workload``      two 16QAM groups of four repetitions, 720 data REs,       R10
                  packets before each subframe, no gaps; the testbench
                  prints ``FIGURE accumulate_cycles``
``qpsk_stalls``   QPSK groups of one to three repetitions with random
                  input gaps
``packets``       reads of every address, writes with and without poll,
                  read-only, reserved and absent addresses, bad frame
                  checks, wrong lengths, unnumbered frames, a first byte
                  in an open packet, bytes with no packet open, overlong
                  packets, stray RE beats, and writes between the REs of a
                  subframe that change only the next subframe. Then
                  DIAG_LOAD is written with poll, read back, changed
                  inside a subframe and cleared, over a group of three
                  subframes. Stepping A must ignore and flag the writes,
                  and stepping B must apply them (its generator checks
                  that the load changes the solutions)
``truncate``      700 REs then a full subframe, a 25th pilot in RB 3, a     R3
                  dropped first repetition whose restart reaches the next
                  subframe, a dropped last repetition that reads out its
                  group
``groups``        a group cut after two by a first flag, one cut by a       R3, R8
                  group change alone, QPSK last to gapless 16QAM first
                  with a 1,000-cycle ``llr_ready`` pause as the hold-off
                  releases, four repetitions under four identifiers with
                  one covariance restart
``codeword``      a second repetition with four more unused REs in RB 0 at  R2
                  symbol 5, an ideal channel whose LLR signs the generator
                  checks against the coded bits, and a one-PRB allocation
                  in RB 5
``banks``         126 data REs an RB, three 16QAM repetitions, with 0, 1,   R2, R10
                  2, 3, 5, 7, 8, 9, 13, 16, 17, 23 and 24 pilots in
                  different RBs; RB 0 of the first repetition has one
                  pilot, so its covariance is zero and every Cholesky
                  pivot is zero while h is not
``reset_core``    core resets of 3 cycles in mid-subframe, in
                  mid-processing and in mid-read-out, each followed at
                  once by a packet or a first RE
``reset_fab``     nine fabric resets at different waits and lengths during  R9
                  core traffic, which must not change
``reset_both``    both resets at minimum length, in mid-subframe and in
                  mid-processing, twice in a row each time
``gate_idle``     a subframe, a drain, an ``llr_ready`` pause across the    R7
                  clock gates closing, then a read and a write with poll;
                  the write applies from the next subframe
``backpressure``  a 2,000-cycle ``llr_ready`` pause about 100 words into a
                  read-out while the next subframe arrives, with reads and
                  a polled write among its REs whose responses must go
                  ahead of the waiting read-out words
================  ========================================================  =======

The pauses in ``groups`` and ``backpressure`` are placed by input position
and idle cycles. The generator fixes the cycles where they fall, and the
trace checks that the block agrees.

One more case, ``drop_stall``, runs outside the twelve sign-off runs
(``make bench-extra``, in CI), because the sign-off bench allows twelve runs
at most. ``model/gen_extra_cases.py`` writes it into ``tests/cases``. A
subframe of 900 data REs (10 pilots and 150 data REs in every RB) is read
out with its group, the next subframe sends only its first RE, and the
first RE of a complete subframe of 720 data REs truncates it at once, with
``llr_ready`` low in 60% of cycles. The third subframe's first combined RE
then waits at the lanes' output while the dropped subframe's drop event
heads the demapper's queue, and the generator fails unless that happens.
The third subframe must read out all 720 positions with its last flag on
position 719, and its status word must count 720 data REs.

The demapper's unit bench has the same sequence with the events and
combined REs driven directly: a subframe's REs are offered as soon as its
open event is queued, and ``llr_ready`` is low in 60% and then 30% of
cycles. It checks each subframe's word count, every position's value
against the model and against the read-out before (a stale word), the last
flag and the status word.

Port checks
-----------

In every cycle from the third edge on, the testbench compares
``smp_ready`` and ``llr_valid`` with the trace, and ``llr_tag`` and
``llr_data`` whenever a word is expected. It prints the first mismatch with
its cycle, the expected and the seen value, and a run passes only if every
cycle agrees, every input line has been used and every expected word has
been taken by the trace's last cycle. Each run has two watchdogs: the trace's
last cycle plus 1,000, and 20,000 cycles without a transfer.

Besides the trace, the testbench checks the port rules of the interface
document in every run. These checks take only which subframes complete from
the expected status words, and nothing else from the model. Where the
interface gives no latency they allow the bound in the table below.

=============================  ==============================================================
Check                          Rule and the bound it allows
=============================  ==============================================================
``smp_ready`` low              Only a full input buffer may hold it low. The buffer then holds
                               the last two beats taken, and the older one must be one that
                               may wait: a first RE whose previous subframe's status word has
                               not been taken more than 4 cycles ago (not the first subframe
                               after a core reset), or a packet's last byte with at least two
                               earlier responses outstanding within the last 4 cycles. So
                               ``smp_ready`` returns at most 4 cycles after the status word
                               that ends the hold-off has been taken
held first RE                  At most two beats are taken after a first RE that is certainly
                               held, which is one taken within 300 cycles of a complete
                               subframe's last RE. The lanes cannot finish sooner, because the
                               solver runs its 69-word program for each of the six RBs first
response order                 Once a response waits, at most the word being presented is taken
                               before it. A response counts as waiting 12 cycles after its
                               packet's last byte is taken, or 3 cycles after the previous
                               response is taken, whichever is later. The testbench works out
                               from each packet's length, format and frame check whether it
                               owes a response
stalled words                  ``llr_data`` and ``llr_tag`` hold while ``llr_valid`` is high and
                               ``llr_ready`` low. Every run must stall a presented word at least
                               once. For the run without random back-pressure (``workload``)
                               the generator holds ``llr_ready`` low for two cycles at the
                               first response and the first status word without a read-out,
                               which leaves the throughput figure unchanged
=============================  ==============================================================

Surviving mutants
-----------------

The sign-off mutant check draws mutants of the RTL and requires the
testbenches to catch most of them. A survivor that some input can expose is
answered with a better case. The seed of a non-positive pivot and the read
requests for RBs with 7 or 8 pilots, for example, are now checked by the
varied pilot counts of ``banks``.

The default draw of release 1.1's RTL (no ``--seed``) leaves four
survivors, all in control logic. The testbenches catch all 30 mutants drawn
over all modules and 16 of the 20 drawn in control logic, against the
limits of 26 and 14 (run record Surviving mutants, Release 1.1). We found no input of the block that
exposes any of the four, for the reasons given below, so no testbench case
was added for them. Each was given to the equivalence check as a patched
copy of the RTL against the original (``make mutant-equivalence``). Only
mutant 98 was proved equal, so 99, 101 and 109 remain survivors.

======  ==============================================  ==================================
Mutant  Change                                          Outcome
======  ==============================================  ==================================
98      ``parser_bad_packets != 2'd0`` stuck at 1 as    proved equal to the original
        the condition of the ``bad_packets`` update     (ingest unit, exit 0 in 5 s)
        (``rtl/irc_ingest.sv``, line 468)
99      ``~we`` stuck at 1 at ``A_REN`` of LLR bank 1   survivor, not proved (exit 1 at
        (``rtl/irc_sram_256x32.sv``, line 21)           the macro's pins)
101     the LLR banks' ``pin_we`` never reset           survivor, not proved (exit 1 at
        (``rtl/irc_llr_banks.sv``, line 102)            the macro's pins)
109     ``state == IDLE`` stuck at 0 in the logic of    survivor, not proved (exit 1 for
        the solver's ``capture_entry``                  the solver alone)
        (``rtl/irc_solver.sv``, line 166)
======  ==============================================  ==================================

The check compares every macro at its pins, and mutants 99 and 101 each
change a pin of an LLR bank. For the solver alone, ``cov_rd_valid`` is a
free input that the check raises in IDLE, which the averager never does.
We gave the three the top-level testbench with counters in a scratch copy
of the RTL instead. None of its 12 runs read and wrote bank 1 in one cycle
or raised ``cov_rd_valid`` in IDLE, and the core resets of ``reset_core``
and ``reset_both`` each caught a bank write, which mutant 101 passed with
every word correct.

Mutant 98, the bad-packet counter
  The counter is then written in every cycle. When no packet is dropped the
  value written is ``bad_packets + 0``, and the saturation test
  ``bad_packets > 16'hFFFF - 0`` is false, so it keeps its value. The
  equivalence check proved the mutated ingest unit equal to the original
  from reset, with ``scan_en`` held at 0.

Mutant 99, LLR bank 1 reading during its writes
  The macro then reads during each write, which is a write-through: the
  array is written exactly as before and only ``A_DOUT`` takes the written
  word. Since release 1.1 the bank's read register ``bank_data`` is clocked
  only at the edge after a read, which ``read_load`` marks from ``step2``:
  an added RE or a read-out word of that bank. At the edge before, the
  pins held that access with ``pin_we`` low, unless the same cycle also
  chose the bank for a write. Only then does the mutant change the word
  captured, and that is the one-access rule of the banks, which the RTL
  asserts. An added RE stalls on a bank that is being written, and a
  read-out starts only after the end marker has left the banks, behind the
  subframe's last write. The demapper enters READOUT with writes in flight
  only after a drop that arrives while the subframe's REs are still in the
  LLR stages, and the ingest sends a drop only for a subframe that is still
  arriving, before the lanes have sent any RE of it.

Mutant 101, ``pin_we`` without reset
  Only ``pin_en`` selects a bank (``A_MEN``, ``A_WEN`` and ``A_REN`` are all
  gated by it), and ``pin_en`` is still reset. A ``pin_we`` left high by a
  core reset in the middle of a write therefore reaches no macro. Its only
  other reader is the banks' ``busy``, which then holds the demapper's
  clock gate open until an edge loads ``pin_we`` with ``write_sel``, which
  is zero while the bank stages are empty. That edge comes during the reset
  or in the first cycle after it. Every other register in that clock's
  domain is reset, so during the reset the extra edges change nothing, and
  after it they find every register at its reset value with no RE, end
  marker or read-out coming. It reloads only data fields of empty stages (the LLR stages'
  subtract flags, for example), which are loaded again together with their
  valid bit before anything reads them.

Mutant 109, the solver's ``capture_entry`` in IDLE
  The mutant lies in the logic of ``capture_entry`` alone, which then loads
  ``response_count`` whenever ``cov_rd_valid`` is high, also in IDLE.
  ``cov_rd_valid`` is the averager's grant delayed by two cycles, and a
  grant needs ``cov_rd_req``. The solver raises that only as it leaves
  IDLE and drops it at its fourteenth grant, and ``load_last``, which ends
  LOAD, follows the fourteenth response by three cycles. IDLE is entered
  only from DONE, and a core reset clears the averager's grant stages with
  the solver, so ``cov_rd_valid`` is never high in IDLE and
  ``capture_entry`` takes the same values.

Release 1.0's default draw left mutant 26 (``scan_en`` stuck at 1 at the
test enable of the demapper's clock gate) as a fourth survivor, besides the
three above under other numbers. Its run on the equivalence check found a
real difference at the demapper's ports, after a drop taken in the same
cycle as its subframe's end marker, and no answer over the whole block
(run record Surviving mutants, Release 1.0). It is not in release 1.1's draw, where the gate's
enable follows the data, and was not run again.

A survivor of an earlier run of the check, ``read_go`` stuck at 1 in
``rtl/irc_llr_banks.sv``, is not in the present draw either and was not
looked at again.

Model self-test
---------------

``python3 model/test_model.py`` (or pytest on ``model``) checks the models on
their own. It covers the CRC-16/X-25 check value 0x906E, the seed table
against the microcode's, the solver against a floating-point solution of
R w = h, hand-worked values of the pilot unit, averager, lanes and demapper,
the interpreter's hazard check, status-word fields through truncation,
early close and a dropped last repetition, accumulation with the high-water
mark and 8-bit saturation, packets and counters, a core reset, the restart
flag of a dropped first repetition, stepping B's register, and LLR signs on
an ideal channel. For the cycle model it checks the release of a core reset,
the demapper's words when a dropped subframe's events meet the next
subframe's first combined RE,
the latency of a read and of a polled write to the port, the words against
the untimed model with and without gaps and back-pressure and across a
reset, the same words at four lanes as at two, and the fabric stages. It
also regenerates every case and fails if a file in ``tests/cases`` differs.

The solver test uses covariances whose Cholesky pivots are at least 1/4 and
whose weights stay below 2, so nothing saturates. The weights must be within
0.2% of the largest weight plus 16 LSB. The seed is within 1.6% of the
inverse square root, so one Newton step leaves about 0.04% and each weight
passes through two inverse roots, and the rounding of the roughly 30 MACs on
the longest path adds less than one LSB each, scaled by at most 2.

Clock gate enables
------------------

A bank's flops start unknown when its gate's enable is unknown after reset,
and the four-state bench looks only at control outputs, so a bank that
reaches no control output in its short run would go unseen. The gate enable
check lists every clock gate (the ``irc_clock_gate`` instances of the
elaborated RTL, or the sg13g2_slgcp_1 cells of a netlist) and reads each
enable in the same four-state simulation, at both edges of ``clk_core``
from the first rising edge after ``rst_core_n`` falls. It fails on any
unknown sample, on a list without gates, and when the four-state bench
fails. It runs on the RTL in CI, and on the RTL and both steppings' final
netlists in ``make signoff``. On a scratch copy with the reset of one
qualifier removed (the (symbol, RB) table's ``write_q``) it failed on the
one entry gate whose other terms were 1, while the four-state bench passed
(run record of clock gate enables, Release 1.1).

Netlist against the RTL
-----------------------

Sign-off's rtl check compares the final netlist with the RTL register by
register. It proves every output, clock, reset and macro input, but leaves
some compare points to 20,000 random cycles, which find no difference: on
release 1.0, 1,191 of 36,086 on stepping A (1,228 on stepping B), and on
release 1.1, 1,059 of 36,353 on stepping A (1,048 of 36,401 on stepping B,
the recorded run of release 1.1). All of them
are bits of multiplier pipelines: the averager's update multipliers
(``u_update_re``, ``u_update_im``), the lanes' products, the pilot unit's
MACs, normalizer and result registers, and the demapper's LLR scaling. We
close the gap at the ports instead. The equivalence step proves stepping A's
final netlist equal to the RTL at every output and macro pin with the
registers free, and ``make unit-equivalence`` proves each of these modules,
synthesized alone with the block's parameters, equal to its RTL from reset.
A claim register by register gives no answer there, because synthesis
drops register bits that nothing reads, so the rtl check's note stays as it
is (runs/rtl_check_points.rst).

Stepping B
----------

Stepping B runs the same testbench on the patched RTL with its own cases
(``signoff/narok_irc-b.toml``, and in CI ``make ci-stepping-b``). Its layout
ECO is checked three ways: sign-off's ``frozen`` check holds the ports, pins,
pin order, outline, placement and clock tree to stepping A's routed layout
(the 16 new flops excepted), the equivalence check proves the ECO's final
netlist equal to the patched RTL with ``scan_en`` held at 0
(``make eco-equivalence``), and
sign-off's ``equiv`` and ``rtl`` checks compare it with the resynthesized
patched RTL and with the patched RTL. The scan shift simulation runs through
all nine chains of stepping B's netlist, which shows that the new flops sit
in a chain without breaking it.

The unit benches of the solver (``tests/unit``) run only on stepping A's RTL.
Their vector generator still forms stepping A's unsaturated 33-bit sum, so
they are not run on the patched copy; the top-level runs cover the load
stage there, including a diagonal load that changes the solution.

Steppings A1 and B1
-------------------

The symmetric-range change (Narok-IRC interface, Steppings A1 and B1) is one
patch that changes the RTL, the reference model and the cases together.
``make stepping-a1-rtl`` applies it to a copy of stepping A's RTL, model and
cases, and ``make stepping-b1-rtl`` to a copy that holds stepping B's patched
RTL instead. Both models take a ``symmetric`` option
(``IrcModel(stepping, symmetric)`` and ``CycleModel(stepping, lanes,
symmetric)``), which raises LLR bytes of 0x80 as the cycle model loads the
output register. The patched generator turns it on, writes A1's cases into
the copy's ``tests/cases`` and B1's into its ``stepping_b``, and its
``--check`` works in the copy. The model self-test gains a test of the
option, in which only LLR words change and the sums keep -128.

The twelve cases of stepping A already reach 0x80 in LLR bytes through the
8-bit saturation, but only seven times in QPSK read-outs and never in a
status word. We therefore added one case, ``symmetric_range``. The testbench
takes at most twelve runs, so this case also stands for ``gate_idle``. It
runs ``gate_idle``'s program unchanged, and the generator checks that every
word of that part keeps its cycles. Once ``gate_idle``'s trace has ended, it
sends a polled write of GROUP 0x80 and LLR_SCALE 0xFF and a read of the
absent address 0x80 (response 0x80010000). Then follow one QPSK subframe and
a 16QAM group of two repetitions, each with 128 data REs in RB 2 on the
ideal channel, so that their status words hold 0x80 in the count and the
group bytes. The last of every four REs carries all-one bits, which saturate
to -128 on every LLR. Seventeen reads with 0x80 bytes in their responses
arrive during the last read-out and go ahead of its waiting words. The A1
and B1 runs use ``symmetric_range`` in place of ``gate_idle``, and the case
takes 18,843 cycles against ``gate_idle``'s 9,632.

``make symmetric-difference`` compares, case by case, stepping A's expected
files with A1's and stepping B's with B1's. For a case that stepping A does
not have, the base files come from the copy's generator with the option
off. It fails unless the stimulus and ``smp.hex`` are equal, ``out.hex``
has the same lines with the same cycles, flags and tags, every LLR byte of
0x80 has become 0x81 and nothing else has changed. It also fails unless,
over all cases, both QPSK LLR bytes and all four 16QAM LLR bytes are raised
somewhere, and some response and some status word keep a 0x80 byte. The
run on the present copies passes, with these counts of raised LLR bytes
(lanes 0 to 3) and of kept words with a 0x80 byte, equal for A/A1 and B/B1:

=====================  ======================  ==========================  =========  ======
Cases                  QPSK                    16QAM                       Responses  Status
=====================  ======================  ==========================  =========  ======
the twelve of A        7 (2, 5)                3,865 (1,401, 1,369,        2          0
                                               548, 547)
``symmetric_range``    149 (71, 78)            315 (75, 85, 75, 80)        19         3
=====================  ======================  ==========================  =========  ======

On a corrupted copy the comparison failed three times, as it should: a raised
byte set back to 0x80 in ``workload``, a status byte of 0x80 raised in
``symmetric_range``, and B1's ``in.hex`` of ``symmetric_range`` left out, as
for a case that stepping A holds.

With sign-off's design and bench checks, A1 and B1 passed all twelve runs on
their copies. Stepping A's unchanged RTL failed eleven of them against A1's
cases at the first raised byte (``reset_both`` has no LLR byte of 0x80).
Sign-off's mutant check on A1, with the default draw, caught 30 of 30 mutants
over all modules, one of them in the new byte detector, and 16 of 20 in
control logic. The four survivors are release 1.1's mutants 98, 99, 101 and
109 (Surviving mutants). Coverage and the gate-level runs were not run on
either copy, nor the mutant check on B1.
