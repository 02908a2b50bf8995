Registers that the RTL check leaves to random cycles
====================================================

Sign-off's rtl check compares the final netlist with the RTL. On release
1.0's release run (runs/release_1_0.rst) it passed on both steppings, but
not as a full proof. It proved every output, clock, reset and macro input,
and the next states of most registers, and left the rest to 64 random runs
of 20,000 cycles, which found no difference::

  registers: 10058 of 11249 registers' next states proved equal to the RTL
  not a full proof: 1191 of 36086 compare points rest on 20000 random cycles
  (u_average.u_update_im.partial_high[10], ... and 1188 more)

Stepping B's run gives 10,037 of 11,265 registers and 1,228 of 36,134
points. This record groups those points and gives what the equivalence
check made of them.

Where the points lie
--------------------

Every point is a register bit in a multiplier pipeline: a product, a partial
product, or a register loaded from one. The low bits of most of these
registers were proved, and the middle and high bits were not.

======================  ======================================  ================================================  ======  ======
Module                  Instances                               Registers                                         A       B
======================  ======================================  ================================================  ======  ======
``irc_average_update``  ``u_average.u_update_re``,              ``partial_low`` bits 5 to 39,                     134     134
                        ``u_average.u_update_im``               ``partial_high`` bits 4 to 35
``irc_lane``            ``u_combine.g_lane[0].u_lane``,         ``m1_low`` to ``m3_high``, ``product_re``,        310     310
                        ``g_lane[1].u_lane``                    ``product_im``
``irc_combine``         ``u_combine``                           ``g_passes.partial_re``, ``partial_im``           9       9
``irc_llr_calc``        ``u_demap.u_calc``                      ``s1_level``, ``s2_low``, ``s2_high``,            235     236
                                                                ``s3_scaled``
``irc_pilot_mac``       ``u_pilot.u_mac_lower``,                ``m1`` to ``m4``, ``acc_im``                      217     209
                        ``u_pilot.u_mac_upper``
``irc_pilot_norm``      ``u_pilot.u_norm``                      ``partial``                                       87      87
``irc_pilot``           ``u_pilot``                             ``h``, ``out_value`` (loaded from the MACs'       199     243
                                                                and the normalizer's results)
total                                                                                                             1,191   1,228
======================  ======================================  ================================================  ======  ======

The averager's two update multipliers, which the note names first, hold
only 134 of the points. The pilot unit holds 503 and the lanes 310. The two
steppings share the averager's and lanes' points and differ mostly in the
pilot unit's, although stepping B changes only the configuration unit.

Runs
----

All runs used the project's equivalence step at four threads, with the
reference written from the RTL by synthesis, ``scan_en`` held at 0, and the
synthesis stages as hints. Only exit 0 counts as a proof.

=========================================  ===============================  ======  ======================================  ======
Compared                                   Claim                            Exit    Result                                  Time
=========================================  ===============================  ======  ======================================  ======
stepping A's final netlist, whole block    ports and macro pins             0       equal (181 outputs, 2,916 pins)         35 s
stepping A's final netlist, whole block    registers paired one to one      2       no answer: 8,107 points rest on         44 s
                                                                                    registers without a partner
``irc_average_update`` alone               registers paired one to one      2       no answer, as above                     17 s
``irc_average_update`` alone               ports, from reset                0       equal                                   3 s
``irc_average`` alone                      ports, from reset                0       equal                                   4 s
``irc_lane`` alone                         ports, from reset                0       equal                                   1 s
``irc_combine`` alone, LANES = 2           ports, from reset                0       equal                                   3 s
``irc_llr_calc`` alone                     ports, from reset                0       equal                                   4 s
``irc_demap`` alone                        ports, from reset                0       equal                                   5 s
``irc_pilot_mac`` alone, UPPER = 0 and 1   ports, from reset                0, 0    equal                                   4 s
``irc_pilot_norm`` alone                   ports, from reset                0       equal                                   2 s
``irc_pilot`` alone                        ports, from reset                0       equal                                   7 s
``irc_ingest`` alone, CRC counter by two   ports, from reset                1       difference at ``rsp_data[1]``           25 s
=========================================  ===============================  ======  ======================================  ======

The first row is the ``prove`` step of the Makefile, run by hand on release
1.0's final netlist of stepping A (the equivalence script in ``tools/`` with the Makefile's
settings and the release synthesis's stages). It compares the block at its
ports and at every macro pin from the same inputs, with the registers free,
so the proof covers every register that reaches an output or a macro. The
release run's ``make eco-equivalence`` gave the same proof for stepping B's
final netlist against the patched RTL (exit 0 in 27 s).

The module rows come from ``make unit-equivalence THREADS=4``. Each module
is synthesized alone with the block's synthesis script and parameters and
compared with its RTL from two cycles of reset. The last row is the control.
It synthesizes the ingest unit from a copy whose CRC error counter counts by
two, and the check must find it unequal, as it did.

Why the paired runs give no answer
----------------------------------

Sign-off's item counts registers one to one. The equivalence check makes
that claim only with ``registers: paired``, and there it stops with
``unmatched-registers``, because synthesis drops register bits that nothing
reads even when registers are kept. In ``irc_average_update`` these are
``partial_low[3:0]``, ``partial_low[41:40]`` and ``partial_high[37:36]``
(201 of the RTL's 209 bits remain). The option that would let such bits off
(``unread: spare``) is taken only with free registers. So no run here proves
the next state of each listed register on its own. What is proved is that
the final netlist of stepping A, and each of these modules synthesized
alone, behave as the RTL at their ports.

What stays open
---------------

Sign-off's note stands, since its rtl check decides its own points and
reads none of these proofs. The module proofs are of netlists synthesized
alone, not of the layout's netlist, and only the block proof covers the
final netlist. Stepping B's final netlist was proved at its ports by the
release run alone and was not run again here.

Release 1.1
-----------

The bank gates changed every module of the list, and release 1.1's recorded
run (runs/signoff_6.rst) leaves 1,059 of 36,353 compare points on stepping A
and 1,048 of 36,401 on stepping B to random cycles, again all in the
multiplier pipelines. Both runs of the proof were repeated on the RTL frozen
at 84d3327:

* ``make unit-equivalence THREADS=2`` proved every module of the list
  synthesized alone equal to its RTL from reset (exit 0 for each, 62 s in
  all).
* The ``prove`` step on release 1.1's final netlist of stepping A (the
  layout of commit f2b6af0 from the clean clone, against the stages of its
  own synthesis) ended ``EQUIVALENT (exit 0)`` in 25 s, with the registers
  free and ``scan_en`` held at 0.
* ``make eco-equivalence`` in the recorded run proved stepping B's final
  netlist equal to the patched RTL (exit 0).

The register-by-register claim was not tried again, since synthesis still
drops unread register bits, so sign-off's note stays.
