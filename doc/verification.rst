Narok-IRC verification
======================

The block is checked against a bit-exact reference model, ``model/irc_model.py``,
written in Python from the interface document (Narok-IRC interface) and the
specification (Narok-IRC specification) without reference to the RTL. The
model generates the expected output of every testbench case, and the
self-checking top-level testbench compares the block's output with it word
for word. The model is untimed. It takes the accepted input beats in order
and returns two ordered streams, the LLR and status words and the responses.
The order between the two streams is free, so they are compared separately.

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
so the model has no such parameter. ``IrcModel("b")`` models stepping B, in
which DIAG_LOAD is writable and is added to the diagonal at the load stage.

The model also keeps, per RB, the intermediate values (h, R, R_avg and the
solution) and, per read-out, the group's member subframes and sums. The case
generator uses the read-outs to check LLR signs against the transmitted bits.

Open points and the model's choice
----------------------------------

The documents do not settle the following points. The model makes the choice
below, and the cases depend on it.

=============================================  =================================================
Point                                          Model
=============================================  =================================================
fields of an early-close status word           mode, flags, group and sequence number of the new
                                               subframe, first set, count = words read out
first flag of any status word                  set when the descriptor's first flag (after the OR)
                                               is set or no group was open once the subframe's
                                               first RE was handled, for dropped subframes too
count of a dropped subframe's status word      zero, or the words read out when it has the
                                               read-out flag
RE beats after a truncation by a count         discarded up to the beat with ``last`` or the next
                                               ``first``, and not counted as stray
flags of a subframe truncated by a count       not ORed into the next descriptor (only a ``first``
                                               RE passes them on)
packet bytes with no packet open               counted once in BAD_PACKETS, then discarded up to
                                               the byte with ``last``
address byte 0x10 to 0xFF                      absent: reads zero, writes ignored, error flag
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

``model/gen_cases.py`` writes one folder per case under ``tests/cases``, each
with ``in.hex``, ``out.hex`` and ``rsp.hex``. Every file starts with a ``//``
line saying that it is generated, which ``$readmemh`` skips. The generator
uses fixed seeds, so a rerun gives the same files. The expected words depend
on ``model/solver_program.py``, so the cases must be regenerated after any
change to the microcode. ``python3 model/gen_cases.py`` writes all of them,
and with case names as arguments it writes only those.

``in.hex`` has one 128-bit word a line: ctl in bits 127 to 112, zero in bit
111, ``smp_tag`` in bits 110 to 96 and ``smp_data`` in bits 95 to 0. A ctl
value from 0x0000 to 0xFFEF is the number of idle cycles (``smp_valid``
low) before the beat. The other values carry their arguments in the data
bits, with a zero tag:

======  ====================================================================
ctl     Action
======  ====================================================================
0xFFFF  end of the stream
0xFFFE  core reset: once every earlier beat is accepted, wait data[31:16]
        ``clk_core`` cycles, then hold ``rst_core_n`` low for data[15:0]
        cycles (at least 3)
0xFFFD  fabric reset: as 0xFFFE, in ``clk_fab`` cycles on ``rst_fab_n``.
        The model ignores it.
0xFFFA  both resets together, counted in ``clk_core`` cycles, with
        ``rst_fab_n`` low for at least as long and over at least one
        ``clk_fab`` edge
0xFFFC  hold ``llr_ready`` low for data[15:0] ``clk_core`` cycles from now,
        while beats continue. The model ignores it.
0xFFFB  drain: present no further beat until every expected word listed
        before the matching drain marker has arrived
======  ====================================================================

``out.hex`` holds the expected LLR and status words and ``rsp.hex`` the
expected responses, one 36-bit word a line: a marker flag in bit 35,
``llr_tag`` in bits 34 to 32 (zero in ``rsp.hex``) and the word in bits 31
to 0. Three marker lines appear in both files:

===========  ================================================================
Marker       Meaning
===========  ================================================================
0x800000001  core reset. The words before it are those expected without the
             reset, and the block may have sent only a prefix of them. The
             words after it come from after the reset.
0x800000002  drain point, matching a 0xFFFB input line
0xFFFFFFFFF  end
===========  ================================================================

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

Each case is one testbench run (``+test=<case>``). The testbench adds
random input gaps and ``llr_ready`` back-pressure where the case allows it.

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
                  subframe that change only the next subframe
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
``banks``         126 data REs an RB, three 16QAM repetitions               R2, R10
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
                  read-out while the next subframe arrives
================  ========================================================  =======

The pauses in ``groups`` and ``backpressure`` are placed by input position
and idle cycles, so where they fall in the read-out depends on the block's
timing. The expected words do not.

Model self-test
---------------

``python3 model/test_model.py`` (or pytest on ``model``) checks the model on
its own. It covers the CRC-16/X-25 check value 0x906E, the seed table
against the microcode's, the solver against a floating-point solution of
R w = h, hand-worked values of the pilot unit, averager, lanes and demapper,
the interpreter's hazard check, status-word fields through truncation,
early close and a dropped last repetition, accumulation with the high-water
mark and 8-bit saturation, packets and counters, a core reset, the restart
flag of a dropped first repetition, stepping B's register, and LLR signs on
an ideal channel.

The solver test uses covariances whose Cholesky pivots are at least 1/4 and
whose weights stay below 2, so nothing saturates. The weights must be within
0.2% of the largest weight plus 16 LSB. The seed is within 1.6% of the
inverse square root, so one Newton step leaves about 0.04% and each weight
passes through two inverse roots, and the rounding of the roughly 30 MACs on
the longest path adds less than one LSB each, scaled by at most 2.
