Narok-IRC specification
=======================

Narok-IRC is the interference-rejection combiner of an LTE-M PDSCH receiver.
For each of the six resource blocks (RBs) of a narrowband it estimates the
channel and the interference-plus-noise covariance from the pilots, averages
the covariance over repetitions, solves for combining weights, combines the
four antennas and writes max-log LLRs that are accumulated over the
repetitions of a group. It is one flat block in IHP SG13G2 on a 140 MHz core
clock, with a 144-bit fabric bus passing through on its own 100 MHz clock.
What the ports and registers show is in the interface document (Narok-IRC
interface); this document describes how the block produces it.

Notation
--------

All arithmetic is on two's complement integers.

* ``sat_n(x)`` clamps x to -2^(n-1) .. 2^(n-1)-1.
* ``rsh(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for s > 0 and x for s = 0
  (round half up, then an arithmetic shift).
* ``msb(x)`` is the index of the highest set bit of x > 0, and -1 for x = 0.
* A complex value has a real and an imaginary part of the same width. In a
  packed word the real part is in the low half.

Clocks and resets
-----------------

=============  ========  =====================================================
Clock          Period    Drives
=============  ========  =====================================================
``clk_core``   7.142 ns  everything but the fabric pipe
``clk_fab``    10 ns     the two fabric stages
shift mode     40 ns     both clocks during scan shift
=============  ========  =====================================================

The clocks are asynchronous and no signal crosses between them.
``rst_core_n`` goes through ``irc_reset_sync`` (two stages, bypassed by
``test_mode``); every ``clk_core`` register resets asynchronously from its
output. ``rst_fab_n`` is synchronous to ``clk_fab`` and used directly as a
synchronous clear, so it is timed for setup and hold like data.

Units and data flow
-------------------

=======================  =========================================================
Module                   Job
=======================  =========================================================
``irc_ingest``           input skid buffer, subframe framing, RE buffer (eight
                         macros) and its read arbitration, per (symbol, RB) table,
                         packet parser with CRC-16, counters, response queue,
                         events to the demapper
``irc_config``           configuration registers and the descriptor register
``irc_pilot``            per RB: channel estimate h and covariance R from the pilots
``irc_average``          per RB: R_avg update in the covariance memory
``irc_solver``           per RB: Cholesky factor, substitutions and gain under
                         microcode, weights memory
``irc_combine``          RB sequencing, weight loading, codeword positions, sum
                         over antennas; holds ``LANES`` ``irc_lane`` multipliers
``irc_demap``            LLRs, accumulation in four LLR banks, read-out, status
                         words, output arbitration and skid buffer
``irc_fabric_pipe``      two ``clk_fab`` register stages of the fabric bus
=======================  =========================================================

A subframe is written to the RE buffer as it arrives. When it closes complete
the pilot unit takes it and works RB by RB. Each RB then passes from unit to
unit through a valid/ready hand-off, so the solver works on RB b+1 while the
lanes apply RB b. The descriptor register in ``irc_config`` is stable from a
subframe's first RE until the next subframe's first RE, which the hold-off
keeps back until the lanes are done; the pilot unit, averager and solver read
it directly. The demapper, which is still busy with subframe n when n+1
opens, gets its own copy through the event queue.

Ingest
------

Input buffer and framing
~~~~~~~~~~~~~~~~~~~~~~~~

``smp_ready`` is the registered "not full" flag of a two-entry skid buffer.
Beats leave the buffer in order. An RE beat with ``first`` leaves only when
the hold-off allows it and the event queue has room; every other beat leaves
at once. Framing, truncation and counting follow the interface document.

RE buffer
~~~~~~~~~

Each antenna has two RM_IHPSG13_1P_256x48 macros (``irc_sram_256x48``),
holding 1,024 RE slots of 24 bits (I low, Q high). An RE of RB b goes to slot
``k = 168*b + j``: data REs count j upward from 0 in arrival order, pilots
count j downward from 167. Slot k lies in macro ``2a + k[9]`` of antenna a,
word ``k[8:1]``, half ``k[0]`` (bits 23 to 0 for an even slot). A write is a
half word under the bit mask, to the four antennas' macros at once.

Both read ports (pilot unit and lanes) ask for a word index ``w = k[9:1]``
(9 bits) and get the 48-bit word of every antenna, antenna a in bits
48a+47 to 48a of ``rd_data``. Protocol: the requester holds ``rd_req`` and
``rd_addr``; in a cycle where ``rd_gnt`` is high the request is taken;
``rd_valid`` is high exactly three cycles later with the data. The request
reaches each antenna pair's macros through a register of its own at the
macro pins, and the 384 read registers capture the macro outputs without a
hold multiplexer or a reset, because their contents are used only in the
cycle that ``rd_valid`` marks. Each macro's 48 read registers sit behind a
gate that opens only for the edge after that macro's read. The lanes win
over the pilot unit. Writes happen only while both readers are idle, because
the hold-off keeps the next subframe out until the lanes are done and the
pilot unit only starts on a closed subframe.

Per (symbol, RB) table
~~~~~~~~~~~~~~~~~~~~~~

For each symbol s and RB b the ingest keeps ``count`` (data REs of (s, b), 4
bits) and ``start`` (the codeword position of the first data RE of (s, b),
10 bits), cleared at a subframe's first RE. It answers ``cnt_count`` and
``cnt_start`` for ``cnt_symbol`` and ``cnt_rb`` in the same cycle
(combinational read of registers).

Subframe hand-off
~~~~~~~~~~~~~~~~~

When a subframe closes complete the ingest raises ``sf_valid`` with
``sf_pilots`` (RB b's pilot count in bits 5b+4 to 5b), ``sf_data_res`` (RB
b's data-RE count in bits 8b+7 to 8b) and ``sf_data_total``, until the pilot
unit takes it with ``sf_ready``. These stay stable until the next subframe's
first RE leaves the input buffer. ``lanes_sf_done`` is a one-cycle pulse from
the lanes when they have read the last data RE of the subframe; it releases
the hold-off.

Events
~~~~~~

The event queue (four entries) carries to the demapper, in order:

* ``EVT_OPEN`` with the new descriptor (``evt_desc``, with the flags ORed as
  the interface document says) and the sequence number, when a first RE
  leaves the input buffer;
* ``EVT_DROP`` when the open subframe is truncated (pushed before the
  ``EVT_OPEN`` of the beat that truncated it, in the same or an earlier
  cycle).

Packet parser
~~~~~~~~~~~~~

The parser checks a packet as the interface document says and writes the
configuration over the register port (``reg_wr_en``, ``reg_addr``,
``reg_wdata``; ``reg_rdata`` answers ``reg_addr`` combinationally). The
counters at 0x08 to 0x0C are in the ingest. Responses go into a two-entry
queue to the demapper (``rsp_valid``, ``rsp_ready``, ``rsp_data``); when it is
full, the packet's last byte waits in the input buffer.

Configuration
-------------

``irc_config`` holds MODE, REPETITION, GROUP, ALPHA, LLR_SCALE and the
descriptor register ``desc`` (``desc_t`` in ``irc_pkg``). On ``desc_latch``
it loads the registers into ``desc``; if ``desc_truncate`` is high in the same
cycle, the old ``rep_first`` and ``cov_restart`` are ORed into the new ones.
In stepping A ``desc.diag_load`` is zero and DIAG_LOAD reads zero. Stepping B
adds the register and its descriptor copy (see Stepping B).

Pilot unit
----------

For RB b with P pilots (slots 167 down to 168-P), per antenna a:

#. ``sum_a = sum over k of p_ka`` (complex).
#. ``h_a = sat_16(rsh(sum_a * RECIP[P], 15))`` per part, with
   ``RECIP[P] = floor(32768 / P + 0.5)`` for P = 1 to 24.
#. ``e_ka = p_ka - h_a``.
#. For the ten pairs (i, j) with i >= j, in the order (0,0), (1,1), (2,2),
   (3,3), (1,0), (2,0), (3,0), (2,1), (3,1), (3,2), numbered 0 to 9:
   ``acc_ij = sum over k of e_ki * conj(e_kj)`` (exact; 32 bits suffice), and
   ``R_ij = sat_32(rsh(acc_ij * RECIP[P], 15))`` per part. Diagonal entries
   have a zero imaginary part.

With P = 0, h and R are zero. The unit reads the pilots twice (one pass for
the sums, one for the residuals), with two complex multiply-accumulates a
cycle in the second pass. Budget: 150 cycles an RB.

Hand-off to the averager: ``rb_valid`` with ``rb_index``, ``rb_h`` (antenna a
in bits 32a+31 to 32a, real low) and the ten R entries, read by the averager
through ``r_sel`` (0 to 9) and ``r_data`` (combinational, real in bits 31 to
0). The unit keeps them stable until ``rb_ready``, and may meanwhile work on
the next RB into its accumulators.

Averager
--------

The averaged covariance lives in one RM_IHPSG13_1P_64x64 (``irc_sram_64x64``)
at address ``10*b + n`` for entry n of RB b, real part in bits 31 to 0.

At the first RB of a subframe the averager sets ``restart = desc.cov_restart
or not valid``; ``valid`` is cleared by reset and set after RB 5 of a
subframe. Per entry and part, with ``alpha = desc.alpha``:

* restart: ``R_avg = R``;
* otherwise: ``R_avg = sat_32(R_avg + rsh((R - R_avg) * (256 - alpha), 8))``.

Budget: 10 reads and 10 writes, 22 cycles an RB. The solver reads the same
memory through ``cov_rd_*`` (the RE buffer's handshake with ``cov_rd_valid`` two cycles after the grant,
averager first). The averager then passes the RB to the solver with
``rb_valid``, ``rb_index`` and ``rb_h`` (h unchanged), held until
``rb_ready``.

Solver
------

Load stage
~~~~~~~~~~

Outside the loop, for RB b: the four diagonal entries are read, with
``d_j = sat_32(R_avg_jj.re + desc.diag_load)`` held as a 33-bit two's
complement word (the addition is stepping B's; in stepping A diag_load is
zero and d_j is the entry itself), then
``s = max(0, msb(d_0 | d_1 | d_2 | d_3) - 13)`` with the OR over those 33-bit
words. A negative diagonal cannot come from the averager, and would give
s = 19. Each of the ten entries is then written to the register file as
``(sat_16(rsh(re, s)), sat_16(rsh(im, s)))``, using d_j as the real part of
the diagonal. h_a goes in unchanged. The register file also receives the
constants 1.5 and -0.5. The register allocation is the program's (see
``model/solver_program.py``).

Register file and operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file has 32 entries of one complex 16-bit value, read as Q2.13.
One instruction issues a cycle. Its result is written two cycles after issue
and can be read by an instruction issued two cycles after it; the program
never reads a register in the cycle after the instruction that writes it
(the assembler inserts NOPs).

=======  ===============================================================
Op       Result written to ``rf[d]``
=======  ===============================================================
NOP      none
MAC      per part ``sat_16(rsh(c * 2^13 + sign * (a * B), 13))``, where
         ``B = rf[b]`` or ``conj(rf[b])`` (``cj``), ``sign`` is -1 when
         ``neg``, and ``c = rf[c]`` or 0 when ``acc`` is clear
RSQ      ``(seed(rf[a].re), 0)``
END      none; the program ends
=======  ===============================================================

The complex product is ``(ar*Br - ai*Bi, ar*Bi + ai*Br)`` at full precision,
added with the accumulator and the rounding constant in one sum before the
shift.

``seed(x)``: for x <= 0 the result is 32767. Otherwise ``z`` is the number of
leading zeros of x as a 15-bit value, ``e = z - (z mod 2)``, ``n = x * 2^e``
(so 8192 <= n < 32768), ``i = floor(n / 512)`` (16 to 63) and the result is
``sat_16(T[i] * 2^(e/2))`` with ``T[i] = floor(8192 * sqrt(8192 / ((i +
0.5) * 512)) + 0.5)``. The microcode refines it with one Newton step,
computed as ``t = (-0.5 * d) * y``, ``t = t * y + 1.5``, ``y = t * y`` so
that no intermediate saturates while d is at least 1/16.

Because s never scales up, a covariance whose largest diagonal is below
about 512 (with s = 0) saturates the seed and gives poor weights. Sample
levels are set by the automatic gain control ahead of the FFT, and the
covariance of noise at its usual level is well above that.

With the wanted signal 20 dB over the noise on every antenna and one
interferer, the LLR signs match those of a floating-point IRC on the same
samples up to 18 dB of interference over the noise in QPSK, and up to 12 dB
in 16QAM but for at most 11 bits in 46,080 (the run record "Interference
sweep against a floating-point solver").

Program
~~~~~~~

Per RB: Cholesky ``R = L L^H`` with ``inv_j = 1 / sqrt(d_j)``, where
``d_j = R_jj - sum_{k<j} l_jk conj(l_jk)`` and ``l_ij = (R_ij - sum_{k<j}
l_ik conj(l_jk)) * inv_j``; forward substitution ``z_i = (h_i - sum_{k<i} l_ik
z_k) * inv_i``; back substitution ``w_i = (z_i - sum_{k>i} conj(l_ki) w_k) *
inv_i``; gain ``g = sum_i w_i conj(h_i)``. The instruction sequence, its
registers and its NOPs are fixed by ``model/solver_program.py``, which writes
the ROM package ``rtl/irc_solver_rom_pkg.sv``. Budget: 220 cycles an RB with
load and store.

Store and hand-off
~~~~~~~~~~~~~~~~~~

The weights memory (``irc_sram_64x64``) holds per RB b: word ``8b`` = w_0 in
bits 31 to 0 and w_1 in bits 63 to 32, word ``8b+1`` = w_2 and w_3, word
``8b+2`` = ``g.re`` in bits 15 to 0 and s in bits 20 to 16 (other bits zero).
Each weight is packed real low. The solver then raises ``rb_valid`` with
``rb_index`` until the lanes take it (``rb_ready``). The lanes read the
weights through ``wgt_rd_*`` (the same handshake, two cycles, solver writes first). The
solver may start the next RB at once.

The loop
~~~~~~~~

The MAC path from the register file through operand select, the complex
multiply with accumulator and rounding in one carry-save tree, the final
adder, saturation and the write decode back to the register file has
exactly two register stages. This schedule is the reference model's and
cannot gain a stage; it is closed by restructuring within the stages and by
placement (see the plan's solver loop section).

Lanes and combining
-------------------

``irc_combine`` takes RBs from the solver in order 0 to 5. For RB b it reads
the three weight words, then walks the data slots j = 0 to n_b - 1 (n_b from
``sf_data_res``), reading the RE buffer a word (two slots) at a time. For each
data RE it forms

``z = sum over a of conj(w_a) * y_a``, that is
``z.re = sum (w.re*y.re + w.im*y.im)``, ``z.im = sum (w.re*y.im - w.im*y.re)``

at full precision (32 bits), and the codeword position from the table: the
slots of RB b are ordered by symbol, so slot j lies in the first symbol s
whose running sum of ``count(s, b)`` exceeds j, and its position is
``start(s, b)`` plus its rank within (s, b). ``LANES`` lanes each do one
complex product a cycle, so an RE takes ``ceil(4 / LANES)`` cycles.

After the last data RE of RB 5 the unit pulses ``lanes_sf_done`` and sends an
end marker (``out_end``). Each RE goes out as ``out_re``, ``out_im``,
``out_pos``, ``out_gain`` (g.re) and ``out_exp`` (s) under
``out_valid``/``out_ready``; the unit stalls when ``out_ready`` is low.

Demapper
--------

LLRs
~~~~

With ``x = out_re``, ``y = out_im``, gain g and exponent s of the RE's RB:

* QPSK: ``l0 = x``, ``l1 = y``;
* 16QAM: ``l0 = x``, ``l1 = y``, ``l2 = T - |x|``, ``l3 = T - |y|``, with
  ``T = g * 5181`` (2 / sqrt(10) in Q13);
* ``LLR_k = sat_8(rsh(l_k * desc.llr_scale, 18 + s))``.

Accumulation
~~~~~~~~~~~~

Four RM_IHPSG13_1P_256x32 banks (``irc_sram_256x32``) hold one word a
codeword position p: bank ``p mod 4``, address ``p / 4``, LLR k in byte k.
A write-only position stores the LLRs; an added one stores
``sat_8(old_k + LLR_k)`` per byte. Each RE is a read of its bank, which
reaches the bank's own pin registers one cycle after the RE is taken, and a
write three cycles after the read; when the next RE's read would meet a write
on the same bank, the accumulation stalls a cycle. The read-out keeps four
words in flight so that it sends one word a cycle.

Groups, read-out and status words follow the interface document. The
demapper processes events in order: an ``EVT_OPEN`` may start an early
read-out at once, then the demapper waits for either the subframe's REs and
end marker or an ``EVT_DROP``. The LLR stage takes a subframe's REs, up to
its end marker, from the cycle after the demapper takes its ``EVT_OPEN``
(after an early read-out, from the cycle after that read-out's status word
is taken). It takes none in a cycle where an ``EVT_DROP`` is at the head of
the event queue, because a dropped subframe sends no RE, so an RE offered
then belongs to the next subframe and waits for its ``EVT_OPEN``. After the
end marker the demapper emits the status word, after a read-out if the
subframe is last. Read-out reads position 0 to hw-1 in order, one word a
cycle while the output skid buffer has room.

Output
~~~~~~

A two-entry skid buffer drives ``llr_valid``, ``llr_data`` and ``llr_tag``
from registers; ``llr_ready`` only loads it. When a response and an
LLR or status word are both waiting, the response goes first.

Clock gating
------------

Most registers of the block load a few times a subframe, and the kit has no
enable flip-flop. A register that holds its value therefore carries a hold
multiplexer and still takes every clock edge, and in release 1.0 the clock
pins of such registers drew most of the block's power. The clock is now
gated at two levels. A unit gate stops a whole unit between subframes, and a
bank gate gives each group of flops that shares one load enable a clock of
its own, which rises only in the cycles where the group loads. A register on
a bank gate takes its D input at every edge of that clock and has no hold
multiplexer. There are 200 gates: 5 unit gates and 195 bank gates.

Every gate is an ``irc_clock_gate``, which wraps sg13g2_slgcp_1 (a latch that
takes the enable while the clock is low, and an AND). Its test enable is on
``scan_en``, so shift mode clocks every flop.

The pilot unit, averager, solver, lanes and the demapper's accumulation and
read-out logic each have a unit gate that is open while the unit has work:
its input hand-off is valid, it is busy, or its output hand-off is not empty.
The demapper's gate follows its data rather than the subframe: it is open
while combined REs arrive or are in its stages, and for the read-out and the
status word, but not while it only waits for the rest of a subframe.
The bank gates in these units take the unit's gated clock, so such a bank
has two gates in series on its clock path. The demapper's descriptor copy
and open group are the exception, because they sit with its event and status
logic on the ungated clock. The ingest has no unit gate, and its bank gates
take ``clk_core`` directly.

Port-facing logic
~~~~~~~~~~~~~~~~~

The input skid buffer, parser, configuration registers, response queue,
output skid buffer and reset synchronizer are on ungated leaves, because
they answer the ports at any time. A gate that stopped them could leave
``smp_ready`` high while no register captures the beat, or present the same
output word again in every cycle once ``llr_ready`` rises. The ingest's bank
gates do not touch this logic. They clock only its storage (the (symbol, RB)
table, the RE buffer's write data pins and read registers, the event queue
entries and the subframe counter), and the framing, pointers and flags around it keep the
ungated clock.

Configuration registers and descriptor copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers and the descriptor register in ``irc_config`` are
not gated, although their width and load rate would pay for a gate. They
keep their hold multiplexers on ungated ``clk_core`` leaves, as in release
1.0, because stepping B's 16 new flops (DIAG_LOAD and its descriptor copy)
must join existing ungated leaves there while the clock tree stays fixed,
and a write to DIAG_LOAD must reach them. On a leaf behind a gate that opens
only for another register's write, they would never see that write. Stepping
A keeps at least 16 free leaf pins on the leaves of these registers.

A descriptor copy inside a unit is loaded by the handshake that brings its
subframe or RB, never by the parser's write strobe, so a packet in the middle
of subframe n changes only later subframes. The event queue entry takes the
descriptor at its push, two cycles after the opening beat. The demapper's
copy loads when it takes the subframe's open event, and the averager's
restart flag and factor load at the RB's start. The pilot unit and solver
read the descriptor register itself, which is stable from a subframe's first
RE until the next subframe's first RE.

Smallest bank worth a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~

Area. A gate is 30.84 um2 (one cell). The hold multiplexer of one bit comes
out of synthesis as 1.5 to 2 simple cells (nand2 7.26, o21ai 9.07, a22oi 10.85,
inv 5.44 um2), or about 11 to 18 um2. A gate therefore saves area from 3 bits
on and cells from 1 bit on.

Power. The figures are internal energies from the typical Liberty at a clock
slew of 0.1 ns (the leaves are built for 0.1 ns) and about 0.04 pF on the
gated net. A scan flip-flop (sg13g2_sdfrbpq_1) spends 0.0105 + 0.0107 =
0.0212 pJ on its CLK pin in every cycle, whether it loads or not. The gate
spends 0.0073 + 0.0072 = 0.0145 pJ on its own CLK pin in every cycle, and
0.0090 + 0.0059 = 0.0149 pJ more in a cycle where it opens. For a bank of N
flops that loads in a fraction f of its clock's cycles, the gate pays for
itself when

  N x 0.0212 x (1 - f) > 0.0145 + 0.0149 x f

=========  ==================================
f          Smallest N that gains
=========  ==================================
0.1        1
0.5        3
0.7        4
0.8        7
0.9        14
=========  ==================================

This leaves out the leaf buffers and wire of the gated net, which stop with
their flops and make a closed gate worth more in the layout (the clock-tree
buffers drew 25.6 mW of release 1.0's 83.2 mW). It also leaves out the gate's
CLK pin on its parent net (0.005 pF, about two flop clock pins).

The rule is therefore that a group of flops sharing one load enable gets a
gate when it has at least 4 bits and loads in fewer of its clock's cycles
than the table allows for its width: under about 70% at 4 bits, 84% at 8
bits and 95% at 32 bits. Groups of 3 bits or fewer keep their hold
multiplexers, and so do pipelines that advance in every cycle, whatever their
width (the lanes, the demapper's stages, the solver loop). The enable must
also meet the rules below, and a group whose only enable is a deep function
keeps its multiplexers. The smallest gated bank is the solver's 5-bit
exponent, and the busiest are the pilot unit's MAC rings (248 bits, 76% of
the unit's cycles).

Enables and their timing
~~~~~~~~~~~~~~~~~~~~~~~~

A bank's enable comes from registers or from one level of decode after them
(for example ``rd_valid & (write_slot == w)``), never from a long data path.
The gate's latch takes the enable while the clock is low, so the enable must
settle before the clock rises at the gate. The gate sits above its bank's
leaf buffer and gets the clock 0.45 to 0.6 ns before the bank's flops at the
slow corner, so the enable path has that much less than a flop-to-flop path.
At detailed placement the latest enable among the solver's gates (the RB
gate, from the averager's ``rb_valid``) keeps 4.134 ns of slack with ideal
clocks (the run record of the solver loop).

Three ways keep a late enable off a gate without changing any output cycle:

* the enable is registered one cycle early where nothing reads the register
  in that cycle (the pilot unit clears its sums one cycle after the RB opens,
  and the subframe counter counts on ``desc_latch``, one edge after the
  opening beat);
* the group loads on a wider, registered condition where the extra loads are
  never read (the demapper's spare entry loads on every beat that meets a
  full head, and is read only while ``spare_valid`` is set);
* a staging register loads in every cycle, and only the cycle that its strobe
  marks uses it (the RE buffer's write stage and the (symbol, RB) table's
  update stage).

Every enable is qualified by a register with a reset, so it is 0 or 1 from
the first clock after reset in a four-state simulation, and the bank's flops
never take an unknown clock. ``make check-gate-enables`` reads every
``irc_clock_gate`` enable in the four-state simulation and fails on one that
is not known. It passes on the RTL of this release with all 200 gates.

Register groups by unit
~~~~~~~~~~~~~~~~~~~~~~~

The tables list every register group of each unit. Loads are the edges at
which the group takes a new value in the workload run of the top-level
testbench (``+test=workload +seed=1``, 23,127 ``clk_core`` cycles out of
reset, eight subframes of six RBs). For gated banks they are the gated clock
edges from ``make gate-loads``. For ungated groups with a load enable they
come from ``scripts/enable_loads.sh``, which counts the edges of the group's
clock with its enable high in the same run. "Every edge" means a register
without a load enable. The unit gates were open for 6,337 cycles (pilot),
4,376 (averager), 10,440 (solver), 11,856 (lanes) and 13,298 (demapper).

.. table:: Ingest (ungated clock, 23,127 edges)

   ==============================  =========  ======================================  ===============  ====================================================
   Group                           Bits       Load enable                             Loads            Gate, or reason for none
   ==============================  =========  ======================================  ===============  ====================================================
   (symbol, RB) table entries      84 x 14    update strobe and its symbol and RB     0 to 96 each,    ``u_entry_gate`` in each entry
                                              (registered)                            5,760 in all
   table written flags             84 x 1     entry write, or clear at an opening     5,760 and 8      1 bit each
   table update stage              23         none                                    every edge       used only in the cycle its strobe marks
   RE buffer write data pins       4 x 25     ``write_pending``                       6,912 each       ``u_data_gate`` in each antenna pair
   RE buffer write stage           107        none                                    every edge       used only in the cycle ``write_pending`` marks
   RE buffer address, read timing  56         none                                    every edge       drive the macros in every cycle
   RE buffer read registers        8 x 48     read sent to this macro (registered)    1,984 or         ``u_read_gate`` in each macro, open for the edge
                                                                                      2,048 each       after the macro's read
   event queue entries             4 x 45     push and its write index                2 each           ``u_entry_gate`` in each entry
   event queue pointers and fill   7          push or pop                             8 and 8          too narrow, and beside the port logic
   subframe counter                16         ``desc_latch``                          8                ``u_subframes_gate``
   RB data and pilot counts        6 x 13     opening, or an RE stored in the RB      1,152 REs each   enable goes through the RB fullness check and the
                                                                                      and 8 openings   event-room sum of the head beat
   data total                      10         opening or a stored RE                  6,912            same
   table run                       22         stored data RE                          5,760            same
   error counters                  4 x 16     error pulse below saturation            0                read through the register port at any time, and
                                                                                                       the enable goes through a 16-bit compare
   framing and event stages        35         several                                 8 to 6,912       narrow flags, or loaded by the opening beat, whose
                                                                                                       enable goes through the event-room sum
   input skid buffer               225        input handshake                         8,142 beats      port-facing
   parser and response queue       136        packet byte                             78 bytes         port-facing
   ==============================  =========  ======================================  ===============  ====================================================

.. table:: Configuration (ungated clock)

   ==============================  =========  ======================================  ===============  ====================================================
   Group                           Bits       Load enable                             Loads            Gate, or reason for none
   ==============================  =========  ======================================  ===============  ====================================================
   MODE to LLR_SCALE               28         parser write to the register's address  13 writes        kept ungated for stepping B's flops
                                                                                      in all
   descriptor register             28         ``desc_latch``                          8                kept ungated for stepping B's flops
   ==============================  =========  ======================================  ===============  ====================================================

.. table:: Pilot unit (below the unit gate, 6,337 edges)

   ==============================  =========  ======================================  ===============  ====================================================
   Group                           Bits       Load enable                             Loads            Gate, or reason for none
   ==============================  =========  ======================================  ===============  ====================================================
   word register                   192        ``rd_valid``                            1,152            ``u_word_gate``
   pilot sums                      136        sum clear (a cycle after the RB opens)  624              ``u_sums_gate``
                                              or summed word
   channel estimate                8 x 12     multiplier result tag for part i        48 each          ``u_estimate_gate`` in each part
   residuals                       104        word load or MAC step 3                 1,152            ``u_residual_gate``
   next residuals                  104        word load                               576              ``u_next_residual_gate``
   drained h and RB index          99         drain start                             48               ``u_drain_gate``
   output buffer                   16 x 26    multiplier result tag for entry i       48 each          ``u_entry_gate`` in each entry
   MAC products                    2 x 105    MAC issue                               4,608 each       ``u_product_gate`` in each MAC
   MAC accumulator rings           2 x 248    MAC busy or drain                       4,800 each       ``u_ring_gate`` in each MAC
   scaling multiplier partials     145        multiplier issue                        1,152            ``u_issue_gate``
   RB count, words and index       13         RB start                                48               enable goes through the pass-done compare of two
                                                                                                       counters
   accumulator RB and count        8          pass done                               48               same
   sequencing counters and flags   46         several                                 up to every      counters and flags that change in most cycles of an
                                                                                      edge             RB, each under 10 bits
   ==============================  =========  ======================================  ===============  ====================================================

.. table:: Averager (below the unit gate, 4,376 edges)

   ==============================  =========  ======================================  ===============  ====================================================
   Group                           Bits       Load enable                             Loads            Gate, or reason for none
   ==============================  =========  ======================================  ===============  ====================================================
   hand-off, RB index and h        131        hand-off to the solver                  48               ``u_hand_off_gate``
   RB base, factor and restart     16         RB start                                48               ``u_start_gate``, the descriptor's restart flag and
                                                                                                       alpha taken at the RB's handshake
   update pipelines                418        none                                    every edge       advance in every cycle of the unit
   memory read capture and port    71         none                                    every edge       take the macro outputs in every cycle
   sequencing                      9          several                                 up to every      narrow
                                                                                      edge
   ==============================  =========  ======================================  ===============  ====================================================

.. table:: Solver (below the unit gate, 10,440 edges)

   ==============================  =========  ======================================  ===============  ====================================================
   Group                           Bits       Load enable                             Loads            Gate, or reason for none
   ==============================  =========  ======================================  ===============  ====================================================
   register file entries           32 x 32    write select of entry i (registered     0 to 432 each,   ``u_entry_gate`` in each entry
                                              load index or destination)              3,648 in all
   diagonal OR                     33         idle, or a diagonal in the first pass   2,792            ``u_diagonal_gate``
   exponent                        5          a diagonal in the first pass            192              ``u_scale_gate``
   RB index and covariance base    9          RB start                                48               ``u_rb_gate``
   loop stages and issue           733        none                                    every edge       the loop's two stages load in every cycle
   load stage, store, weight read  315        none                                    every edge       a pipeline that advances in every cycle
   seed operand                    16         none                                    every edge       same
   sequencing and load counters    41         several                                 up to every      counters that change in most cycles of an RB,
                                                                                      edge             each under 8 bits
   ==============================  =========  ======================================  ===============  ====================================================

Entries 20 to 31 of the register file never load, because the program uses
entries 0 to 19 only.

.. table:: Lanes and combiner (below the unit gate, 11,856 edges)

   ==============================  =========  ======================================  ===============  ====================================================
   Group                           Bits       Load enable                             Loads            Gate, or reason for none
   ==============================  =========  ======================================  ===============  ====================================================
   word buffer entries             3 x 192    read data and its write slot            960 each         ``u_word_gate`` in each entry
   weight pairs                    2 x 64     weight read data and its count          48 each          ``u_pair_gate`` in each pair
   gain and exponent               21         third weight word                       48               ``u_gain_gate``
   RB index and data slots         11         RB taken from the solver                48               ``u_rb_gate``
   partial sums                    64         a pass that is read back                5,760            ``u_partial_gate`` (only for ``LANES`` below 4)
   lane pipelines                  2 x 284    ``advance``                             11,856 each      advance in every cycle of the unit
   output register and side band   202        ``advance``                             11,856           same
   issue position                  10         first pass of an RE                     5,760            enable is the issue decision, two levels after
                                                                                                       registers, for a small gain at half the cycles
   walk, fetch and lane counters   73         several                                 up to every      counters that change in most cycles, and the walk
                                                                                      edge             steps through the table lookup
   ==============================  =========  ======================================  ===============  ====================================================

.. table:: Demapper (accumulation and read-out below the unit gate, 13,298 edges)

   ==============================  =========  ======================================  ===============  ====================================================
   Group                           Bits       Load enable                             Loads            Gate, or reason for none
   ==============================  =========  ======================================  ===============  ====================================================
   descriptor copy                 27         open event taken (ungated clock)        8                ``u_desc_gate``, at the subframe's own handshake
   open group                      9          end marker while waiting                8                ``u_group_gate``
                                              (ungated clock)
   read-out queue entries          4 x 33     read data and its write index           360 each         ``u_entry_gate`` in each entry
   bank write data                 4 x 32     write select of bank b                  1,440 each       ``u_din_gate`` in each bank
   input spare entry               96         a beat that meets a full head           8                ``u_spare_gate``
   LLR stages                      544        no stall from the banks                 13,298           advance in every cycle, and the stall goes through
                                                                                                       the banks' 10-bit position compare
   input head                      97         no stall and a beat or the spare        5,768 beats      same stall
   bank read registers             4 x 32     read of bank b in the second stage      1,440 each       ``u_read_gate`` in each bank, open for the edge
                                                                                                       after the bank's read
   bank pins and stages            178        none                                    every edge       drive the macros in every cycle of the unit
   status and read-out control     62         several                                 up to every      narrow, or cleared in every cycle outside the
                                                                                      edge             read-out
   output skid buffer              105        output handshake                        23,125           port-facing, and loads in almost every cycle
   ==============================  =========  ======================================  ===============  ====================================================

The pass-through's two stages (288 flops on ``clk_fab``) and the reset
synchronizer (2 flops) load in every cycle and are not gated.

Throughput
----------

=======================================  ==========================
Step (per RB unless noted)               Cycles
=======================================  ==========================
pilot unit, 24 pilots                    150
averager                                 22
solver with load and store               220 or less
lanes, 120 data REs, LANES = 4           120
whole subframe, LANES = 4                150 + 22 + 6 x 220 + 120 + 40 = 1,652
read-out, 720 words with stalls          810
last repetition                          about 2,460
=======================================  ==========================

The target is 2,800 cycles from the handshake of a subframe's last RE to the
handshake of its status word. The read-out starts only after the
accumulation pass, so it never overtakes it.

Port timing
-----------

The ports follow a fixed schedule, so that the testbench can compare every
cycle with the cycle model (``model/irc_cycle.py``). Cycle k is the k-th
``clk_core`` edge. The rules below are those that decide when a beat is
taken and when an output word appears. Everything not listed, such as the
lanes' internal stages, only delays a result by a fixed number of cycles.

Resets and gates
~~~~~~~~~~~~~~~~

After ``rst_core_n`` is released the synchronizer holds the block in reset
for two more edges, and the registers first change at the third. The
synchronizer's output (through the ``test_mode`` bypass) reaches about 10,300
register reset pins through a buffer tree that the flow plans after global
placement: clusters of at most eight loads, cut by halving each set along
its longer side, ``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` one level
up and ``sg13g2_buf_16`` above, each at its cluster's centre, six levels in
all. Its nets are held against every later repair, because release 1.0's
slew repair after global routing had strung up to 28 buffers in series on
the reset net and cut recovery at the slow corner from +2.7 to +0.4 ns. A gated
unit takes an edge only in a cycle where its gate enable (see Clock gating)
is high, and a register behind a closed gate keeps its value. This is
visible once: the pilot unit's ready is low after a reset and rises only
when ``sf_valid`` opens its gate, so the first subframe after a core reset
starts one cycle later than the ones after it.

Input buffer and framing
~~~~~~~~~~~~~~~~~~~~~~~~

Outside reset, ``smp_ready`` is low in a cycle exactly when the edge before it
left two beats in the input buffer. The beat at the head of the buffer leaves
it in the same cycle, except in the cases below.

=======================  ==========================================================
Head beat                Waits while
=======================  ==========================================================
packet's last byte       the response queue, counted with the responses that the
                         parser has decided but not yet queued, holds two
RE with ``first``        a subframe is open (the beat truncates it in this cycle and
                         can leave in the next), the lanes have not finished the
                         last complete subframe (the hold-off ends in the cycle after
                         ``lanes_sf_done``), or the event queue and its two request
                         stages hold more than two events
=======================  ==========================================================

===========================================  =========================================
In cycle t                                   Effect
===========================================  =========================================
a first RE leaves the buffer                 descriptor latched at edge t+1
a first RE leaves the buffer, or the open    event pushed at edge t+2, with the
subframe is dropped (by a first RE at the    descriptor as it stands in cycle t+2
head or by an RE that overflows its RB)
the last RE of a complete subframe leaves    ``sf_valid`` from cycle t+1
a good read's last byte leaves               response queued at edge t+1, with the
                                             register or counter as it is in cycle t+1
a good write's last byte leaves              register written at edge t+1, and with P
                                             set the response queued at edge t+2 with
                                             the value as it is in cycle t+2 (at t+1
                                             for a write that fails)
===========================================  =========================================

Units
~~~~~

Reads of the RE buffer are granted to the lanes first, then the pilot unit,
and to neither in the cycle after an RE is stored. Data return three cycles after
the grant, and two cycles after a grant on the covariance and weights
memories. The per-RB schedule of each unit, for an RB with P pilots in W =
ceil(P/2) words and n data REs:

=============  =====================================================================
Unit           Schedule
=============  =====================================================================
pilot unit     Sum pass: W reads from the RB's top word down, one a granted cycle.
               h: eight values through the scaling multiplier, one a cycle, from the
               second cycle after the last word arrives, but not before the previous
               RB's accumulators have drained. MAC pass: the words again, the first
               fetched during h and each next one as a word enters the MACs, eight
               MAC steps a word. The next RB's sum pass follows as soon as the last
               word has entered the MACs. Drain: once the MACs are idle and the
               output buffer is empty, 16 values through the multiplier, one a
               cycle, and the RB is offered two cycles after the last
averager       Starts in a cycle where it is idle and the pilot unit offers an RB,
               uses the memory port in the next 20 cycles, then hands the RB on (and
               frees the pilot unit's buffer) in the first cycle after them where
               its own output register is empty. A solver read is granted in a cycle
               after one in which the averager was neither starting nor in its first
               19 busy cycles
solver         Idle for at least one cycle between RBs. Load: 14 reads, one a
               granted cycle, and the program's first word issues six cycles after
               the last grant. Run: the program's 69 words, one a cycle. Store:
               three cycles. The RB is then offered from the next cycle, or once the
               lanes have taken the one before. A weights read is refused in the
               three cycles after the store cycles
lanes          Take an RB in a cycle where they are idle. With n = 0 the RB is
               skipped (after RB 5 the end marker follows at once). Otherwise the
               three weight words are read one a cycle and the RB starts once the
               third has arrived, while its RE words (two data REs each) are
               fetched, at most three buffered or in flight, and the positions are
               walked at most one ahead, one step a cycle: a step for each data RE
               and one for each symbol without data REs before the RB's last. An RE
               issues ceil(4 / LANES) passes, one a cycle, once its word and
               position are ready, and is in the output register four cycles after
               its last pass. The whole pipeline halts while the output register is
               refused. After RB 5 the end marker is issued and ``lanes_sf_done``
               pulses one cycle later
demapper       Events are taken while idle, and a drop also while the subframe it
               ends is still accepting REs. REs pass a two-entry input buffer and
               five stages and reach the banks in the sixth cycle after they are
               accepted. An added RE stalls the stages for a cycle when the RE three
               bank steps ahead writes the same bank in that cycle. The end marker
               completes three cycles after it reaches the banks, and the status
               word or the read-out follows. The read-out reads one word a cycle
               while the words in flight and in its four-entry queue leave room, and
               data return three cycles after each read
output         The output register loads in a cycle where it is empty or taken, with
               a waiting response first, then the spare entry, then the demapper's
               stream. A response queued at edge q is in the holding register from
               cycle q+2 and on the port from cycle q+3 at the earliest, so a read
               whose last byte is taken into an empty input buffer at edge h is
               presented from cycle h+5
=============  =====================================================================

Timing budgets
--------------

The targets hold at the slow corner (1.08 V, 125 C) with 5% derate on cells
and nets, 3% setup uncertainty (0.214 ns on ``clk_core``, 0.3 ns on
``clk_fab``) and 50 ps hold uncertainty, and hold also at the fast corner.
Port delays count from the mean clock arrival at the registers. The table
gives what is left inside the block for each boundary, before the flop's
clock-to-output (about 0.5 ns for a scan flop) and setup (0.35 to 0.5 ns).

===========================  ==========  ======  ============================================
Path                         External    Left    Consequence
===========================  ==========  ======  ============================================
``smp_*`` in                 2.9 ns      4.0 ns  into the skid buffer near the west pins
``smp_ready`` out            2.9 ns      4.0 ns  from a register near the west pins
``llr_*`` out                3.2 ns      3.7 ns  from the output skid buffer near the east pins
``llr_ready`` in             3.6 ns      3.3 ns  loads only the output skid buffer
``fab_in_data`` in           5.0 ns      4.7 ns  into stage 1 in the north band
``fab_out_data`` out         5.5 ns      4.2 ns  from stage 2 in the south band
SRAM read to register        5.15-5.4    1.3 ns  SRAM clocks about 0.4 ns early, register at
                             ns                  the macro pins with no logic in front
===========================  ==========  ======  ============================================

Solver loop
~~~~~~~~~~~

A stage has 7.142 - 0.214 - 0.5 - 0.45 = 5.98 ns after uncertainty,
clock-to-output and setup of scan flops, or 5.7 ns of logic and wire after
the 5% derate, and the loop 11.4 ns. Its logic (operand select, two 16 x 16
products with the accumulator and rounding in one carry-save tree, the
carry-propagate adder, saturation and the write fan-out to 32 entries) is
about 9.5 to 11.5 ns, so each stage aims at 5.25 ns and the split between
the stages is set by hand. The loop's slack before and after each
restructuring is recorded in the runs.

Size
----

``LANES`` sets the size. It is the number of complex products a cycle, 2 to
4, and was to be set at the first synthesis to the value whose cell count
lies nearest the requirements' estimate of about 32,000 cells. Every value
lies far above it (82,906 cells at ``LANES`` = 4 in the first synthesis, at
commit 9fcacd3), so ``LANES`` is 2 and each lane serves two antennas in turn.

The table sets the plan's estimates against the first synthesis at
``LANES`` = 2 (``make synth`` and ``make synth-units`` at commit af17b2d, in
the run record of the first synthesis). Logic cells leave out buffers and
tie cells, and the plan's lanes were estimated at ``LANES`` = 4.

=============  =====================  ========================  ========================
Unit           Planned cells          Measured logic cells      Release 1.1 logic cells
=============  =====================  ========================  ========================
ingest         3,500                  8,252                     4,975
pilot          5,000                  19,566                    15,700
averager       1,500                  4,836                     4,576
solver         9,000                  13,140                    11,096
lanes          10,000 at LANES = 4    14,178                    14,124
demapper       3,000                  10,298                    9,441
pass-through   1,000                  576                       576
configuration  part of the ingest     174                       176
logic cells    33,000                 71,349                    61,153
all cells      about 32,000           74,454                    63,093
=============  =====================  ========================  ========================

Every unit but the pass-through came out larger, the pilot unit and the
demapper more than three times. The kit
has no full adder and no enable flip-flop, so the multipliers (eight
13 x 13 products in the pilot unit, the lanes' 16 x 12 products, the
demapper's scaling) are built from simple gates, and most registers carry a
hold multiplexer. The estimates counted neither. Two stores also sit in
flops that the estimates left out: the pilot unit's output buffer (768
flops), which lets it start the next RB while the averager reads the last
one, and the ingest's per (symbol, RB) table (1,176 flops). The pass-through
comes out below its estimate because its port buffers and repeaters are
added by the layout, not by synthesis.

The planned size is now the measured counts above. The sign-off size check
still uses the locked planned size of 64,000 cells and allows 1.5 times
that, so its ceiling is 96,000 synthesized cells. The netlist at RTL freeze
has 74,247 cells (the whole sign-off run of commit bcd4154), and the
signed-off run of commit cf8d1cf counted 74,233 for stepping A and 74,468
for stepping B, so a netlist 30% larger would fail the check.

Release 1.1 gates the clock at register banks (see Clock gating), which
takes out most hold multiplexers. Its RTL at the release's freeze (commit
84d3327) synthesizes to 62,692 cells, 200 of them clock gates and 10,963 of
them registers, against 74,247 at release 1.0's freeze, and the release's
limit is 68,000. The last column of the table comes from ``make
synth-units`` at that commit, which keeps the units apart and so counts 401
cells more than the flat netlist (logic totals include 487 cells at the top
level). The ingest lost most (its table and event queue), the lanes least,
because their pipeline advances in every cycle and keeps its multiplexers.

Floorplan
---------

The outline is a 3:2 rectangle sized for 52% starting utilization: standard
cells after scan insertion (every flip-flop counted at its scan twin's area)
plus the macros, over the core. At release 1.1's RTL freeze (commit
84d3327) the netlist holds 1,195,501 um2 of cells and 865,731 um2 of macros,
which gives a die of 2,466.45 x 1,644.30 um (4,055,584 um2) with a core
margin of 10.08 um in x and 11.34 um in y (``flow/outline.tcl`` computes it
from the synthesized netlist, with the die height a whole number of 3.78 um
rows). Release 1.0's netlist held 1,279,466 um2 of cells, for a die of
2,517.48 x 1,678.32 um (4,225,137 um2). The bank gates took the hold
multiplexers out, so the die is 4% smaller, and the RE column (1,260 um)
still fits the core's 1,621.62 um height. The plan's first estimate was
2,100 x 1,400 um for 600,000 um2 of cells; the design came out larger, as
the section on size explains.

Data flows from west to east. The regions keep the plan's widths where the
plan fixed them, and the wider die goes to the middle.

==================  ====================================================================
Region              Contents
==================  ====================================================================
ingest strip        x 0 to 130 um: sample pins in the middle of the west edge, skid
                    buffer, parser, RE buffer write control, the (symbol, RB) table
RE column           x 130 to 730 um: four antenna pairs, antenna 0 at the top. In each
                    pair the lower-address macro (R0, pins down) sits above the other
                    (MX, pins up), facing a 70 um channel that holds only the read
                    registers. Pairs are 10 um apart
middle              pilot unit next to the RE column, lanes at the channel mouths,
                    covariance memory on the north edge (R0) with the averager under
                    it, weights memory on the south edge (MX), solver region in the
                    centre sized from its cells at 80% density, configuration
                    registers beside it
fabric corridor     100 um wide, 10 um west of the LLR banks, no macros; stage 1 in a
                    250 um band at the north edge and stage 2 in one at the south edge,
                    each about 45% full
east                LLR banks 0 and 1 as a facing pair in the north-east corner, 2 and
                    3 in the south-east, flush with the east core edge; the demapper
                    fenced between them; LLR pins in the middle of the east edge
==================  ====================================================================

Every macro has a 4 um keep-out. The RE and LLR channels are exclusive
regions for their read registers, so that no other cell takes the room at
the macro pins.

Pins
~~~~

Sample, clock, reset and test inputs sit in the middle of the west edge on
Metal3, LLR and scan outputs in the middle of the east edge. Fabric bit i
enters on the north edge and leaves on the south edge at the same x inside
the corridor, even bits on Metal2 and odd bits on Metal4, so that the chip
can run the bus straight through.

Power grid
~~~~~~~~~~

Signals use Metal1 to Metal5. The Metal1 followpins are joined by via stacks
straight to TopMetal1 straps over the whole block, which are the block's
supply pins. Each SRAM has a macro grid of Metal5 straps over its upright
Metal4 supply pins in both bands: VDD and VSS in the lowest 38.8 um, and
VDDARRAY! with VSS from 45.465 um to the top (only 18.9 um on the 64x64).
The straps are mirrored on MX macros, and VDDARRAY! joins VDD in the global
connections. Metal5 runs the same way as the followpins, so there are no
Metal5 straps over the logic. Nothing is drawn on TopMetal2. The grid check
after the power-grid step requires a Via4 from Metal5 on every SRAM supply
pin shape and a clean ``check_power_grid`` on VDD and VSS.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the middle of the west edge and ``clk_fab`` at the
north edge. Leaves hold at most six sinks within 100 um, under the library's
fanout limit of eight, so that stepping B's flops can join existing leaves,
and each leaf is driven by an ``sg13g2_buf_4``. The 200 clock gates are nodes
of the tree, and the builder balances the registers behind them with the
rest. A bank gate with at most 64 sinks is moved to the middle of its
registers after global placement, and the unit gates stay where placement
puts them. The placement fences of the solver, the demapper and the fabric
bands are opened while the tree is built and closed again after it, because
the builder keeps its buffers out of a fence, so a gate inside one drove its
first buffer at the fence edge and the rest of the tree was padded to match
(the run record of release 1.1's clock tree). On the layout of that record
the ``clk_core`` insertion delay is 2.23 ns on average at slow, with 0.25 ns
of skew, 4,197 clock buffers and at most 12 buffer levels. SRAM clock
pins are clocked about 0.4 ns before the registers, because SRAM inputs have
over 5 ns of slack and their outputs about 1.3 ns. The flow reads the SDC
again after the tree is built, so that port budgets count from the mean
arrival.

The constraints limit the slew at every pin of the clock tree to 0.25 ns
(``set_max_transition -clock_path``) in both modes and at every corner. We
took the value from the tree as built at the slow corner. The trunk's buffers drive their next level up to
about 200 um away, and after extraction those far inputs read 0.18 to 0.22 ns
(the trial layouts in the run record of the clock-path limit). A limit of
0.2 ns failed on three such inputs, and building the trunk for it made the
tree deeper or the wires worse, so the limit is 0.25 ns, which leaves about
0.03 ns over the worst trunk input. The tree builder reads the limit, and
leaves are built for 0.12 ns at the registers. At the
typical corner the trunk inputs read about three quarters of their slow
slew, and sign-off's own bar of 150 ps there applies only to the registers'
clock pins, which the leaves keep far below it. The project's
clock-slew check reads every clock-tree pin (buffers, gates, SRAM and
register clock pins) in each mode at each corner and fails ``make signoff``
on any pin over this limit, or over its Liberty limit where that is lower.

An SRAM input net that timing repair leaves long after global routing reads
up to 15% more slew after extraction than in the estimate (0.61 ns against
the SRAMs' 0.595 ns on one LLR bank input), so the slew repair is run once
more after global routing with a 30% margin. That pass also buffers the
nets that the earlier repair left over the fanout limit of eight, and on the
trial layout it added about 400 buffers (0.3% of cell area).

Hold into the SRAM inputs comes out tighter at sign-off than the flow's
estimate after global routing shows: on the first layout with spare cells,
four ``A_BM`` pins of an RE buffer macro read -0.027 ns at slow and -0.010 ns
at fast, although the hold repair works with a 0.1 ns margin, and 103 of the
105 endpoints under 0.1 ns at fast were SRAM inputs. These pins have over
2 ns of setup slack. After global routing, every SRAM input pin under 0.2 ns
of hold slack therefore gets an ``sg13g2_dlygate4sd3_1`` in front of it, one
for the pins of a net, held against resizing, and the slew repair that
follows buffers behind the delay cells where they drive too slowly. Release
1.2's layout has 262 such cells for 428 pins.

Test
~~~~

Every flip-flop is replaced by its scan twin (``sg13g2_sdfrbpq_1``) after
the floorplan. After a first global placement the ``clk_core`` flops are cut
into eight horizontal strips of equal count, each snaked west to east in
40 um columns as one chain, and the ``clk_fab`` flops form chain 8. No chain
ends on the first stage of the reset synchronizer. ``scan_en`` gets its own
buffer tree, and drives the clock gates' test enables and the SRAMs'
deselect.

Spare cells
~~~~~~~~~~~

Stepping A's base layers carry spare cells, so that a later change of the
function can be made in the metal layers alone (steppings A1 and B1 are the
first such change). ``flow/spares.tcl`` places them right after global
placement as groups of fixed cells, on a grid over the standard-cell area and
in three clusters beside the stages that late changes are likeliest to
touch. The scan chains are then stitched again by location with the spare
flip-flops in them, and the legalizer moves the placed logic around the
spares.

A grid group holds the cells that small changes are made from. The cells
come from the kit's standard-cell Liberty at their smallest drive:

========================================  =====  ==================================================
Cell                                      Count  Used for
========================================  =====  ==================================================
``sg13g2_nand2_1``, ``sg13g2_nor2_1``     2, 2   the basic gates of any small change, two of each
                                                 so that an AND-OR or a two-bit decode fits one group
``sg13g2_inv_1``                          2      polarity of an input or an output
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``    1, 1   an enable, or a set or clear term, merged into a
                                                 signal in one cell
``sg13g2_xor2_1``                         1      a compare or a parity bit
``sg13g2_mux2_1``                         1      a select between two sources
``sg13g2_buf_4``                          1      a long new net, or a slow edge repaired, since no
                                                 cell can be added
``sg13g2_sdfrbpq_1``                      1      a new state bit, already clocked, reset and on a
                                                 scan chain
``sg13g2_antennanp``                      2      antenna repair of a new net, since an added diode
                                                 would be an added cell
========================================  =====  ==================================================

A cluster group holds a grid group's cells and one each of
``sg13g2_nand3_1``, ``sg13g2_nand4_1``, ``sg13g2_nor3_1``,
``sg13g2_nor4_1``, ``sg13g2_and3_1`` and ``sg13g2_and4_1``, for wide
compares and decodes in one cell (a byte detector takes about eight
two-input cells), an ``sg13g2_dlygate4sd3_1`` for hold repair on a rerouted
path, and two more diodes.

Every input of a spare (but a flip-flop's clock, reset and scan pins) is
tied low through an ``sg13g2_tielo`` of its own group, at most eight inputs
on a tie cell, which is the library's fanout limit. A grid group has 23 such
inputs and three tie cells, a cluster group 45 and six, so that a change can
lift any one input. Outputs are left open. A grid group has 17 cells in
three rows of at most 24 um, and a cluster group 29 in four.

=============  ======  ========================================================================
Group          Count   Placement
=============  ======  ========================================================================
grid           80      a 200 um grid over the core, centred on it (12 x 8 points), each group
                       in the nearest free rows within 100 um of its point. The 16 points on
                       the RE column's macros and channels and in the fabric bands get none
``out``        8       a ring of 30 um round the centre of the output stage's registers
                       (``llr_data``, ``llr_tag``, ``llr_valid``), at most 60 um from one
``cfg``        4       round the configuration registers and the packet parser, at most 80 um
``dem``        4       round the demapper's accumulation registers, at most 80 um
=============  ======  ========================================================================

That is 96 groups and 1,824 cells with 21,192 um2 of area, 0.5% of the
core. Groups keep out of macro keep-outs, channels and the fabric bands. A
spare flip-flop is built like the others: its clock pin joins ``clk_core``
before the tree, so that the tree builder gives it a leaf, its reset joins
the core reset tree, its scan enable joins the nearest leaf of the
``scan_en`` tree that has room, and it is stitched into a chain with D tied
low. After the tree a spare flip-flop that has landed on one of the
configuration registers' ungated leaves moves to the nearest other ungated
leaf with room, because those leaves keep their free pins for stepping B.
A later change lifts D and connects Q, and full scan still holds.

Spares are protected by name. Logic spares, diodes, their tie cells and tie
nets are set dont_touch when they are placed, and the spare flip-flops when
the tree is built, because a dont_touch flip-flop stops the tree builder.
``flow/spares.tcl`` writes the list of every spare's name, cell, place and
orientation, and ``make spares-check`` compares each later stage's database,
stepping B's and the metal-only changes' with it (``scripts/check_spares.tcl``).
``make spares-fault`` moves one spare in a copy of the placed layout and
requires that check to fail. Stepping B's ECO may not take or move a spare.
The spares are counted apart from the synthesized cells, whose goal they do
not touch, and their leakage and clock power are in the power figure (see
the integration notes for the amounts).

RTL freeze
----------

Release 1.0's RTL was frozen at commit ea5c5c9, with an outline of
2,517.48 x 1,678.32 um (4,225,137 um2), which is the figure for the goal on
``die_area_um2``. Release 1.1 changed the RTL for register-bank clock
gating, and its RTL is frozen at commit 84d3327. From there a change to the
RTL needs a reason from a report, a review or a failing test. The outline
that 52% starting utilization gives from that netlist is 2,466.45 x
1,644.30 um (4,055,584 um2), so the goal still holds with room to spare.

Stepping B
----------

Stepping B adds diagonal loading. An 8-bit value from the new register
DIAG_LOAD is added to each diagonal entry of R_avg as it enters the solver,
and zero disables it. The change touches three modules and adds no port,
no cycle and nothing in the other units.

=======================  ===============================================================
Module                   Change
=======================  ===============================================================
``irc_config``           DIAG_LOAD at 0x06, 8 bits, reset 0x00, written from bits 7:0
                         of ``reg_wdata`` and read back in bits 7:0 of ``reg_rdata``.
                         A descriptor register, loaded from it on ``desc_latch``,
                         drives ``desc.diag_load``
``irc_packet_parser``    addresses 1 to 6 are writable (stepping A: 1 to 5), so a write
                         to 0x06 pulses ``reg_wr_en`` and has no error flag
``irc_solver``           the load stage adds ``desc.diag_load`` to the real part of the
                         four diagonal entries, saturating to 32 bits
=======================  ===============================================================

The descriptor takes DIAG_LOAD at a subframe's first RE, with the other
fields, and holds it until the next subframe's first RE. The solver reads it
from the descriptor register, so every RB of the subframe gets the same load,
and a write during the subframe changes only later ones.

The load stage forms ``d_j = sat_32(R_avg_jj.re + desc.diag_load)`` for the
four diagonals, in both passes over them: for the exponent s and for the
values written to the register file. The sum is a saturating 32-bit add of a
non-negative 8-bit value, so only the positive bound 2^31 - 1 can be reached,
and the result is sign-extended to the stage's 33 bits. Off-diagonal entries
and imaginary parts pass unchanged. With a zero load d_j equals the entry,
which is stepping A's arithmetic.

The adder sits in the load stage, between the second capture register and
the registers of the exponent and the shifted entry. The stage keeps its
cycles and the program its schedule. Stepping A's routed layout has about
3.8 ns of slack on this stage, which was kept for the adder.

Room for a later ECO
~~~~~~~~~~~~~~~~~~~~

On the signed-off layout of commit cf8d1cf the load stage keeps +0.265 ns
with the adder, against +3.877 ns in stepping A (the run record of stepping
B's load stage). The solver region is 86.8% full with 22,845 free sites,
4,595 of them within 100 um of the load stage, and the ECO's gates landed a
median 20 um from the places that it aimed at, which costs about 0.22 ns.
Most of the loss is the added logic's depth (about 1.7 ns without any wire)
and the wire to the new flops on the configuration registers' ungated
leaves, about 500 um east (about 1.6 ns). A later ECO on this stage gains
most from short nets to its flops and a repair that may size its gates, not
from more free sites. On release 1.1's layout (commit f2b6af0) the ECO
found 41 free pins on 18 configuration leaves, added 269 cells, and the load
stage keeps +0.857 ns with the adder against +2.614 ns in stepping A (the
recorded run of release 1.1).

Delivery
~~~~~~~~

Stepping A's RTL stays frozen. The change is a patch to that RTL
(``eco/stepping_b.patch``), which ``make stepping-b-rtl`` applies to a copy
and ``make stepping-b-synth`` synthesizes with stepping A's script and
settings. That netlist is the reference for the ECO. A layout ECO script then
builds the change into stepping A's routed database, with these limits:

* at most 300 instances are added or moved;
* macros, pins and the clock tree stay fixed;
* the 16 new flops (DIAG_LOAD and its descriptor copy) join existing ungated
  ``clk_core`` leaves and the existing scan chains.

The layout ECO does not resynthesize the design. The added logic is written
once more as its own module (``eco/irc_stepping_b_delta.sv``) whose inputs are
stepping A's register outputs and the nets at the D pins of the changed
registers, and whose outputs are their new D values and the loaded diagonal:

=========================================  ==========================================================
Stepping A register or net                 In stepping B
=========================================  ==========================================================
``write_pulse``, D                         OR a write to 0x06 that the parser accepts
``action_error``, D                        AND NOT that write
``queue_head[7:0]``, ``queue_tail[7:0]``,  OR the DIAG_LOAD value when the entry loads the answer to
D                                          a read of 0x06
``staged[31:0]``, Q                        its loads (scan excepted) move to the saturated sum
=========================================  ==========================================================

The module is synthesized alone for about 2.1 ns, and ``make eco`` builds its
cells into the routed database (``flow/eco/stepping_b.tcl``). New cells go
into free sites with every start cell locked, the new flops go onto ungated
``clk_core`` leaves that have fewer than eight sinks (at most two on a leaf)
and two into each core scan chain, in front of the chain's register nearest
to them, so that the chains stay within one flop of each other, and a repair
sizes and buffers only the new logic. The changed nets are then routed
again, and the flow's finishing stages write the database, SPEF and GDS under
their own variant. Stepping A's netlist has no net for the parser's accept
strobe, so the script takes the one input shared by the logic in front of
``write_pulse`` and ``respond_issue`` and checks from the cells' functions
that it is the strobe's complement. The final netlist is proved equal to the
patched RTL (``make eco-equivalence``), so a wrong choice cannot pass.

Stepping B has its own sign-off configuration, ``signoff/narok_irc-b.toml``,
with the same limits as stepping A, a frozen table against stepping A's
routed layout and a goal on the instances added or moved.

Steppings A1 and B1
-------------------

Steppings A1 and B1 are the first metal-only change: LLR words leave with a
symmetric range, as the interface document gives it (Narok-IRC interface,
Steppings A1 and B1). A1 changes stepping A's routed database and B1 stepping
B's. No cell is added, removed, resized or moved, so the base layers (every
layer below Metal1, and fill) stay as they are, and so do macros, pins,
outline, the clock tree and the grid's TopMetal1 and TopVia1. Only
connections on Metal1 to Metal5 and their vias change, and only the change's
own nets are routed.

Function and delivery
~~~~~~~~~~~~~~~~~~~~~

The change is one patch (``eco/stepping_a1.patch``) of the RTL, the
reference model and the cases, which ``make stepping-a1-rtl`` applies to a
copy of stepping A's files and ``make stepping-b1-rtl`` to a copy that holds
stepping B's patched RTL. In ``irc_output_skid`` the output register's next
word and tag are formed first, and the register loads that word with every
LLR byte of 0x80 raised to 0x81 when the tag's kind is 0. The raise is
applied at the register's input on every cycle, also to a word that is held,
where it changes nothing, so that the logic sits at the D pins and nowhere
else. Each copy is synthesized with stepping A's script into the change's
reference netlist.

The layout change does not resynthesize the design. The logic is written once
more as its own module (``eco/irc_symmetric_delta.sv``). Its inputs are the
nets at the D pins of ``llr_data[31:0]`` and ``llr_tag[1:0]``, and its
outputs are the new D values of each byte's bit 0:

::

   low_next[k] = data_next[8k] | (kind_next == 0 && data_next[8k+7:8k+1] == 7'b1000000)

It is synthesized alone, with every cell barred but the logic kinds that the
spare clusters hold, into 21 cells: per byte a NOR4 and a NOR2 over bits 1 to
6, a NAND4 with bit 7 and the word kind, an inverter on bit 0 and a NAND2,
and one NOR2 that decodes the kind for all four bytes.

Layout ECO
~~~~~~~~~~

``make eco-a1`` and ``make eco-b1`` run two steps on the base stepping's
routed database:

#. ``flow/eco/symmetric_range.tcl`` first leaves out every unused spare of
   the output-stage cluster (``spare_out*``) whose output lies under a
   Metal1 or Metal2 wire, or a via from those layers, of another net,
   because with every other net held the router could not reach it. Inputs
   need no such check, since the tie net that reaches each one is rewired
   by the change. Cells that share a net between the two of them form a
   chain, one byte's NOR4, NOR2, inverter, NAND4 and NAND2, and each chain
   is built inside one spare group so that its weak gates drive short
   wires. Of every assignment of the four chains to different groups that
   hold their cells, the one with the least distance from each group to the
   pins that its chain connects to is taken. The word-kind NOR2 takes the
   nearest unused spare, and each cell then moves within its group to the
   spare nearest the middle of everything that it connects to. A spare's
   inputs leave their tie cell for the change's nets, its output drives a
   new net, and the D pins of ``llr_data[0]``, ``[8]``, ``[16]`` and
   ``[24]`` move to the new nets. Every net whose pins changed loses its
   wiring: the 34 D nets that the change reads, 4 new D nets, 17 nets
   between its cells and the tie nets whose inputs it lifts (14 when each
   chain has a group of its own, 17 at most), so 72 at most. The script
   writes the mapping table and the cluster cells that are left.
#. The routing stage reads the edited layout in a session of its own, turns
   the wiring of every other net into special wires, which the router does
   not move, routes the changed nets on Metal2 to Metal4 with the flow's routing
   settings, so that Via4 and Metal5 stay as in the base stepping, and splices
   only their wiring back into the edited layout.
   Antenna violations are cured with metal alone. A second session checks
   the result (no open, router DRC or antenna violation, no held net, cell,
   pin or grid shape changed) and writes the database, on which the flow's
   finishing stages write the final database, SPEF and GDS under their own
   variant.

A plain incremental route moved neighbouring nets, clock nets among them
(up to 184 held nets on trial changes of 40 and 342 nets on release 1.1's
layout), which the frozen limits forbid, so the held nets are fixed as
special wires. Timing repair may only connect spare buffers, delay cells and
diodes. The change's paths keep positive slack without one, so none is
connected (the run record of release 1.2's metal-only change).

Each of A1 and B1 has its own sign-off configuration
(``signoff/narok_irc-a1.toml`` and ``-b1.toml``) with the locked limits, a
frozen table against the base stepping's routed layout (base layers, pins,
pin order, outline and clock tree kept, TopMetal1 and TopVia1 held), a goal
of at most 72 rerouted nets, and the goals of the stepping that it changes.
Each final netlist is also proved equal to its patched RTL
(``make eco-equivalence-a1`` and ``-b1``).

Spares left for a next change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change takes 4 NOR4, 4 NAND4, 5 NOR2, 4 NAND2 and 4 inverters of the
output-stage cluster's eight groups. On release 1.3's stepping A and B,
another net's wiring lies over the outputs of 21 cluster spares (2 NOR4, 1
NAND4, 1 NOR3, 2 AND3, 2 AND4, 3 NAND2, 3 inverters, 3 XOR2, 3 buffers and
1 OAI21), so a change can't take them. Of the rest, 2 NOR4, 3 NAND4, 7 NOR3,
8 NAND3, 6 AND3, 6 AND4, 11 NOR2, 9 NAND2 and 9 inverters are left, with the
delay cells, flip-flops and 32 diodes of the cluster untouched. A second
change of the same size therefore no longer fits as four NOR4 detectors, and
would build two of them from NOR3 and NOR2 cells or take grid spares.
