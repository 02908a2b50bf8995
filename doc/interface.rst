Narok-IRC interface
===================

Narok-IRC takes the resource elements (REs) of one 6-PRB LTE-M narrowband from
four antennas, one RE position per beat, and returns accumulated soft bits
(LLRs), status words and configuration responses on one output stream. This
page gives what is seen at the ports and in the registers, and is the
reference for the testbench and the reference model.

Ports
-----

=================  =====  ======  ==========================================================
Port               Dir    Width   Meaning
=================  =====  ======  ==========================================================
``clk_core``       in     1       core clock, 140 MHz
``rst_core_n``     in     1       core reset, active low, asserted asynchronously
``clk_fab``        in     1       fabric clock, 100 MHz, asynchronous to ``clk_core``
``rst_fab_n``      in     1       fabric reset, active low, synchronous to ``clk_fab``
``smp_valid``      in     1       sample beat valid
``smp_ready``      out    1       sample beat accepted (registered output)
``smp_data``       in     96      four antennas, antenna *a* in bits 24a+23 to 24a
``smp_tag``        in     15      beat kind, framing and RE position
``llr_valid``      out    1       output word valid (registered output)
``llr_ready``      in     1       output word accepted
``llr_data``       out    32      LLR, response or status word
``llr_tag``        out    3       word kind and last flag
``fab_in_data``    in     144     fabric bus from the north
``fab_out_data``   out    144     fabric bus to the south, two ``clk_fab`` cycles later
``scan_en``        in     1       scan shift enable
``test_mode``      in     1       scan test mode, bypasses the core reset synchronizer
``scan_in``        in     9       scan chain inputs (8 on ``clk_core``, bit 8 on ``clk_fab``)
``scan_out``       out    9       scan chain outputs
=================  =====  ======  ==========================================================

A beat is transferred on a rising ``clk_core`` edge where ``smp_valid`` and
``smp_ready`` are both high, and an output word where ``llr_valid`` and
``llr_ready`` are both high. ``smp_valid`` may not depend on ``smp_ready``,
and the data must stay stable while valid is high and ready low. The block
keeps ``llr_valid`` and ``llr_data`` stable until the word is taken.

Sample beats
------------

Within each antenna's 24 bits, I is in bits 11 to 0 and Q in bits 23 to 12,
both two's complement.

==========  ========  ====================================================
Tag bits    Field     Meaning
==========  ========  ====================================================
1:0         kind      0 data RE, 1 pilot RE, 2 unused RE, 3 packet byte
2           first     first RE of a subframe, or first byte of a packet
3           last      last RE of a subframe, or last byte of a packet
10:4        sc        subcarrier, 0 to 71 (REs only)
14:11       symbol    OFDM symbol, 0 to 13 (REs only)
==========  ========  ====================================================

A subframe is 1,008 RE beats, symbol by symbol and, within a symbol,
subcarrier 0 to 71. A subframe may also have fewer beats in the same order,
down to one beat with both ``first`` and ``last``. It closes complete at its
last beat, and positions are ranked over the data REs that came. The RB of
an RE is its subcarrier divided by 12. The first beat carries ``first`` and
the last carries ``last``. Pilot REs arrive with the reference symbol
removed, so their value is the channel plus interference. Packet bytes may
arrive between subframes or between the REs of a subframe, and are not RE
positions. On packet beats the block reads only ``smp_data[7:0]`` and the
tag's kind, first and last.

Limits that the throughput target assumes: at most 720 data REs a subframe,
and at most 24 pilots and 120 data REs in an RB. The block accepts up to 24
pilots an RB and up to 168 data and pilot REs together in an RB.

Subframe framing
~~~~~~~~~~~~~~~~

* An RE beat with ``first`` opens a subframe. The configuration registers are
  copied into the subframe's descriptor in that cycle (see below).
* The subframe closes complete at its RE beat with ``last``.
* A beat with ``first`` that arrives while a subframe is open truncates the
  open one. So does a pilot that would be the 25th of its RB, and a data or
  pilot RE whose RB already holds 168 data and pilot REs. A truncated
  subframe is dropped: nothing of it is processed, the dropped-subframe
  counter counts it, and a status word with the dropped flag reports it.
  The beat with ``first`` that truncated it opens the next subframe at once.
* After a truncation by a count, the rest of that subframe's RE beats, up
  to its ``last`` or the next ``first``, are accepted and discarded without
  being counted. Any other RE beat without ``first`` while no subframe is
  open is accepted, discarded and counted as a stray beat.
* Hold-off: the first RE of subframe n+1 waits in the two-entry input
  buffer until the combining lanes have read the last data RE of subframe n,
  the last complete subframe, because the RE buffer holds one subframe.
  ``smp_ready`` is a register and falls once the input buffer is full, so at
  most one beat is taken after the held one.

Configuration packets
---------------------

A packet is a run of packet-byte beats, one byte a beat on ``smp_data[7:0]``,
from a beat with ``first`` to a beat with ``last``. The framing follows the
SUMMARY OF SDLC (address byte, control byte, information field, frame check
sequence), byte-parallel and without flags or zero stuffing.

=========  =========================================================
Byte       Content
=========  =========================================================
0          address: the register address, 0x00 to 0x0F
1          control
2, 3       information field of a write: register value, low byte first
last two   frame check sequence, low byte first
=========  =========================================================

The frame check sequence is CRC-16/X-25 over the address, control and
information bytes: polynomial x^16 + x^12 + x^5 + 1, bits taken least
significant first, initial value 0xFFFF, final value complemented. The check
value of the ASCII string ``123456789`` is 0x906E.

Control byte, following the SUMMARY OF SDLC formats:

===================  =============================  ===================
Control bits         Format                         Packet length
===================  =============================  ===================
bit 0 = 0            information: register write    6 bytes
bits 1:0 = 01        supervisory: register read     4 bytes
bits 1:0 = 11        unnumbered: not supported      any
bit 4                P (poll)
===================  =============================  ===================

* A write with P set returns a response with the register's value after the
  write. A write with P clear returns nothing.
* A read always returns a response.
* A packet with a bad frame check is dropped and counted in ``CRC_ERRORS``.
* A packet of the wrong length for its format, an unnumbered packet, or a
  run of packet bytes that starts without ``first`` (counted once, and
  discarded up to its ``last``) is dropped and counted in ``BAD_PACKETS``.
  A ``first`` byte while a packet is open drops the open packet (counted in
  ``BAD_PACKETS``) and starts a new one. Packets over 8 bytes are dropped at
  their ninth byte and counted once in ``BAD_PACKETS``, and the rest, up to
  ``last``, is discarded.
* Checks are made at the ``last`` byte in this order: length and format, then
  frame check.
* A write takes effect for every RE beat accepted after the packet's last
  byte. Writes to read-only or reserved addresses are ignored; the response
  then carries the error flag.

Registers
---------

All registers are 16 bits. Unlisted bits read as zero.

=======  ==============  ====  =======  ===================================================
Addr     Name            Type  Reset    Fields
=======  ==============  ====  =======  ===================================================
0x00     ID              RO    0x4952   block identifier
0x01     MODE            RW    0x0000   bit 0: 16QAM (0 QPSK)
0x02     REPETITION      RW    0x0007   bit 0: first repetition of an LLR group;
                                        bit 1: last repetition; bit 2: restart the
                                        covariance average
0x03     GROUP           RW    0x0000   bits 7:0: scrambling and redundancy-version
                                        group identifier
0x04     ALPHA           RW    0x00C0   bits 7:0: forgetting factor a = ALPHA / 256
0x05     LLR_SCALE       RW    0x005A   bits 7:0: LLR scale, unsigned
0x06     DIAG_LOAD       RES   0x0000   stepping A: reserved, reads zero, writes
                                        ignored. Stepping B: RW, bits 7:0: diagonal
                                        load, 0 disables
0x08     CRC_ERRORS      RO    0x0000   packets dropped for their frame check, saturating
0x09     BAD_PACKETS     RO    0x0000   packets dropped for length or format, saturating
0x0A     DROPPED         RO    0x0000   truncated subframes, saturating
0x0B     STRAY           RO    0x0000   stray RE beats, saturating
0x0C     SUBFRAMES       RO    0x0000   subframes opened, wrapping
=======  ==============  ====  =======  ===================================================

A read returns each counter with every event of the beats accepted before
the read packet. Addresses 0x07 and 0x0D to 0xFF are not present: they read
as zero, writes are ignored, and the response has the error flag. Writes to
RO registers and to DIAG_LOAD in stepping A are ignored and flagged as
errors. A read of DIAG_LOAD returns zero without the error flag in stepping
A, and the register in stepping B (see Stepping B).

Descriptor
~~~~~~~~~~

At a subframe's first RE the block copies MODE, REPETITION, GROUP, ALPHA,
LLR_SCALE and DIAG_LOAD into the subframe's descriptor, which stays with the
subframe to its status word. A later write changes only later subframes. The first and restart flags of a
dropped subframe, however it was truncated, are ORed into the descriptor of
the next subframe to open, so that a dropped first repetition still starts
its group and its covariance average.

Output words
------------

==========  ========  ====================================================
Tag bits    Field     Meaning
==========  ========  ====================================================
1:0         kind      0 LLR word, 1 response, 2 status word
2           last      last LLR word of a read-out; always 1 on responses
                      and status words
==========  ========  ====================================================

LLR word: one RE, LLR k in bits 8k+7 to 8k, two's complement. 16QAM uses LLR 0
to 3 (bits b0 to b3 of the RE), QPSK LLR 0 and 1 with bytes 2 and 3 zero. A
positive LLR favours bit value 0.

Response word:

=======  ==========================================
Bits     Field
=======  ==========================================
15:0     register value (after a write), or read data
16       error: address not writable or not present
23:17    zero
31:24    address byte
=======  ==========================================

Status word:

=======  ==========================================================
Bits     Field
=======  ==========================================================
9:0      count: the subframe's data REs; the read-out's words when bit 11
         is set; zero for a dropped subframe without a read-out
10       dropped: the subframe was truncated
11       read-out: LLR words of a group came just before this word
12       early: the read-out closed a group early
13       16QAM
14       first: the subframe started a group (zero for a dropped subframe)
15       last: the subframe's repetition flag
23:16    group identifier
31:24    sequence number of the subframe (SUBFRAMES before its own first RE
         is counted, so the first subframe after a reset is 0)
=======  ==========================================================

LLR groups and read-out
~~~~~~~~~~~~~~~~~~~~~~~

LLRs are accumulated across the repetitions of a group, which share
scrambling and redundancy version.

* A complete subframe starts a group when its descriptor has the first flag,
  or when no group is open (after reset, or after the previous group was read
  out). Its LLRs are written, not added.
* Otherwise its LLRs are added, with 8-bit saturation, to the group's sums.
  A codeword position beyond the group's high-water mark (the largest
  data-RE count of its subframes so far) is written, not added.
* A complete subframe with the last flag closes its group: after the
  accumulation pass the sums are read out in codeword order, positions 0 to
  the high-water mark minus one, and the subframe's status word follows the
  last LLR word with the read-out flag.
* A subframe whose descriptor has the first flag, or another group
  identifier, while a group is open, closes that group early as soon as its
  first RE is accepted: the sums are read out, then a status word with the
  read-out and early flags and the count of words read. Its mode and group
  fields are the closed group's, first and last are zero, and its sequence
  number is that of the subframe that closed the group. The new subframe
  follows with its own status word.
* A dropped subframe gives a status word with the dropped flag. If it
  carried the last flag and a group is open, that group is read out first,
  and the same status word also has the read-out flag.
* The next subframe's LLRs are not accumulated before a pending read-out has
  read its last word. The lanes and, through the hold-off, the sample input
  wait meanwhile.

A group may mix modes: a QPSK repetition adds zero to LLRs 2 and 3, a
read-out sends the sums as stored, and an early close reports the mode of
the group's latest subframe.

Codeword position: a data RE's position is its rank among the subframe's
data REs in arrival order (subcarrier first, then symbol).

Responses and LLR or status words are each kept in order. Between the two
streams the order is free: a response waits at most until the word being
presented is taken.

Fabric pass-through
-------------------

``fab_out_data`` equals ``fab_in_data`` from two ``clk_fab`` edges earlier.
While ``rst_fab_n`` is low at a ``clk_fab`` edge both stages load zero, and
the first beat after release is passed on. There is no handshake, and the
pass-through never interacts with ``clk_core``.

Resets
------

=================  ===================================  ==========================
Reset              Clears                               Minimum length
=================  ===================================  ==========================
``rst_core_n``     everything on ``clk_core``;          3 ``clk_core`` cycles
                   memories keep their contents but
                   are never read before rewritten
``rst_fab_n``      the two fabric stages                1 ``clk_fab`` edge
=================  ===================================  ==========================

``rst_core_n`` is asserted asynchronously and released through a two-stage
synchronizer, so ``smp_ready`` and ``llr_valid`` are low from the assertion
until two ``clk_core`` edges after the release. ``smp_ready`` rises at the
third edge after the release, so the first beat can be taken at the fourth.
After a core reset the registers have their reset values, no subframe or
group is open, the covariance average restarts, and the counters are zero.
Each reset leaves the other domain untouched. In test mode the synchronizer
is bypassed.

Stepping B
----------

Stepping B adds diagonal loading. DIAG_LOAD becomes a read-write register,
and the solver adds each subframe's DIAG_LOAD to the four diagonal entries of
every RB's averaged covariance before it solves for the weights. With
DIAG_LOAD at zero, its reset value, the LLRs and status words are exactly
stepping A's. Nothing else changes at the ports.

=========================  ===============================  ===============================
Case                       Stepping A                       Stepping B
=========================  ===============================  ===============================
write to 0x06              ignored, error flag set          bits 7:0 stored, no error flag
its response (P set)       0x0000 with the error flag       the new value, upper byte zero
read of 0x06               0x0000, no error flag            DIAG_LOAD, no error flag
LLRs                       as with DIAG_LOAD = 0            computed with the diagonal load
=========================  ===============================  ===============================

A write to DIAG_LOAD takes effect like any other configuration write: the
descriptor takes the value at the first RE of each later subframe, and the
subframe that is open keeps the value that it started with. The load applies
to all six RBs of the subframe. The arithmetic is given in the specification
(Narok-IRC specification, Stepping B).

Steppings A1 and B1
-------------------

Steppings A1 and B1 give the LLR words a symmetric range, so that a later
stage can negate any LLR without overflow. Every byte of an LLR word (kind 0
in ``llr_tag`` bits 1:0) that would leave as 0x80 (-128) leaves as 0x81
(-127). Each byte is handled on its own, so a 16QAM word can have none to
four bytes raised and a QPSK word none to two. The last LLR word of a
read-out is handled like the others. A1 is stepping A with this change, and
B1 is stepping B with it.

=================  =================  ===================
A byte of 0x80 in  Steppings A and B  Steppings A1 and B1
=================  =================  ===================
an LLR word        0x80               0x81
a response word    0x80               0x80
a status word      0x80               0x80
=================  =================  ===================

Response and status words are never changed, for example the response to a
read of address 0x80 (0x80010000) or a status word of group 0x80. The change
is made as the word is loaded into the output register, so every word leaves
in the same cycle as in stepping A or B, and ``llr_valid``, ``llr_tag`` and
the order of words are unchanged. The sums in the LLR banks keep their
values. A sum of -128 stays -128 in the bank, later repetitions add to -128,
and only the word that leaves is raised.

For example, take a 16QAM group of two repetitions. A codeword position whose
four LLRs are -128, 37, -128 and -128 after the first repetition holds
0x80802580 in its bank. If the second repetition adds -4, 2, 0 and 5 there,
the sums become -128, 39, -128 and -123, and the read-out word is 0x85802780
in steppings A and B and 0x85812781 in A1 and B1. If the group has 128 data
REs, is group 0x80 and its second repetition has sequence number 2, the
status word after the read-out (count 128, with the read-out, 16QAM and last
flags) is 0x0280A880 in every stepping.
