Interference sweep against a floating-point solver
==================================================

The solver's load stage scales each RB's covariance so that its largest
diagonal lies between 1 and 2 in Q2.13, and a strong interferer then leaves
the later Cholesky pivots small. To find how much interference the
fixed-point weights stand, ``model/inr_sweep.py`` feeds single-repetition
subframes to the reference model and gives the same samples to a
floating-point IRC. That IRC takes h and R from the same pilots, solves
w = R^-1 h and forms the same max-log LLRs, including the 16QAM threshold
from the gain. The subframes use the testbench's grid (24 pilots and 120
data REs an RB, 720 a subframe) and its radio link: the wanted signal 20 dB
over the noise on every antenna, one QPSK interferer, a random complex gain
per RB and antenna for each, and samples rounded and clipped to 12 bits.
The block runs as stepping A (no diagonal load) with LLR_SCALE at 0x80 and
REPETITION at its reset value, so every subframe starts its own covariance
average and its own group. At each interference-to-noise ratio (INR) the
channels, coded bits and noise are the same, and only the interferer's power
changes. A bit is compared by the sign of its LLR, and a zero LLR counts as
bit 0.

The reference model and case generator were those of commit d9e3318. Each
seed took about 20 s::

  python3 -B model/inr_sweep.py --seed 1 --subframes 16
  python3 -B model/inr_sweep.py --seed 2 --subframes 16
  python3 -B model/inr_sweep.py --seed 3 --subframes 16

Seed 1 printed this table (16 subframes, so 96 RBs a point). "model wrong"
and "float wrong" count bits against the coded bits that were sent, and the
last column counts RBs whose loaded covariance has a Cholesky pivot below
1/16, below which the specification no longer keeps the Newton step out of
saturation::

  INR dB  mode     bits  signs differ  model wrong  float wrong  RBs pivot < 1/16
       0  QPSK    23040             0            0            0                 0
       6  QPSK    23040             0            0            0                 2
       9  QPSK    23040             0            0            0                31
      12  QPSK    23040             0            0            0                66
      15  QPSK    23040             0            0            0                93
      18  QPSK    23040             0            0            0                96
      21  QPSK    23040            85           85            0                96
      24  QPSK    23040           352          352            0                96
      27  QPSK    23040          1009         1009            0                96
      30  QPSK    23040          1365         1365            0                96
       0  16QAM   46080             1            4            5                 0
       6  16QAM   46080             0           10           10                 2
       9  16QAM   46080             4           10           12                28
      12  16QAM   46080             5           14           11                61
      15  16QAM   46080            88           95           13                87
      18  16QAM   46080           224          231           13                96
      21  16QAM   46080           745          752           15                96
      24  16QAM   46080          2057         2072           23                96
      27  16QAM   46080          3351         3352           31                96
      30  16QAM   46080          4869         4905           92                96

The three seeds side by side:

=====================================================  ============  ============  ============
Figure                                                 Seed 1        Seed 2        Seed 3
=====================================================  ============  ============  ============
QPSK, highest INR with no sign different               18 dB         18 dB         18 dB
QPSK, signs different at 21 dB, of 23,040              85            98            163
16QAM, most signs different at one INR of 0 to 12 dB   5             11            0
16QAM at 15 dB, bits wrong, model and float            95 and 13     37 and 24     6 and 5
16QAM at 30 dB, bits wrong, model and float            4,905 and 92  5,346 and 82  4,279 and 23
=====================================================  ============  ============  ============

In QPSK the model's signs equal floating point's in every bit up to 18 dB
of interference over the noise. From 21 dB the model gets bits wrong that
floating point gets right, and floating point loses only 2 bits in all
(seed 3 at 30 dB). In 16QAM at most 11 of 46,080 bits differ up to 12 dB,
and the model then has as many wrong bits as floating point (within 3).
From 15 dB the model loses more in two of the three seeds, and from 18 dB
in all three. At 30 dB a 16QAM subframe has about 270 to 330 of 2,880 bits
wrong against 1 to 6 for floating point. A pivot below 1/16 alone does not
turn signs, since at 18 dB almost every RB has one and QPSK still matches.

Not run: stepping B's diagonal load, which raises the pivots; other SNRs,
LLR scales and more than one interferer; covariance averaged over
repetitions; and the RTL, since this is the reference model alone. From
27 dB the interferer drives the samples into the 12-bit limits (2.0% of
sample parts clip at 27 dB and 9.3% at 30 dB over both modes of seed 1), in
both paths alike.
