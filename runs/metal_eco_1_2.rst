Metal-only change of release 1.2 (steppings A1 and B1)
======================================================

The symmetric LLR range was built from spare cells into the routed databases
of stepping A and of stepping B, as ``make eco-a1`` and ``make eco-b1`` run it
(the specification's section on steppings A1 and B1). This record gives the
runs in the clean clone of commit cc2fb6e that recorded release 1.2's figures
(``make all THREADS=8``), the trials of the routing method before them, and
what is left for a next change.

The change's logic
------------------

The module alone, synthesized from the spare clusters' logic kinds, gave::

  Note: [FLOW-040] 21 cells, 0 of them registers, area 174.2; the clock of 7.14 ns is met with 0.81 ns to spare

Mapping
-------

Both changes took the same 21 spares of the output-stage cluster, since
stepping B's ECO moves neither the output registers nor the spares. The
distance is from the spare's centre to the nearest output register's centre.

==========  =====================  ========  ==============================================  ========
Delta cell  Spare                  Cell      Function                                        Distance
==========  =====================  ========  ==============================================  ========
_18_        spare_out3_nor4_1_0    NOR4      _01_ = NOR(data_next[1..4])                     14.7 um
_19_        spare_out5_nor2_1_0    NOR2      _02_ = NOR(kind_next[0], kind_next[1])          12.7 um
_20_        spare_out3_nor2_1_0    NOR2      _03_ = NOR(data_next[5], data_next[6])          11.9 um
_21_        spare_out7_inv_1_0     INV       _04_ = NOT data_next[0]                         9.9 um
_22_        spare_out3_nand4_1_0   NAND4     _05_ = NAND(data_next[7], _03_, _02_, _01_)     11.5 um
_23_        spare_out4_nand2_1_1   NAND2     low_next[0] = NAND(_04_, _05_)                  8.2 um
_24_        spare_out4_nor4_1_0    NOR4      _06_ = NOR(data_next[9..12])                    6.7 um
_25_        spare_out5_nor2_1_1    NOR2      _07_ = NOR(data_next[13], data_next[14])        10.8 um
_26_        spare_out5_inv_1_1     INV       _08_ = NOT data_next[8]                         9.2 um
_27_        spare_out5_nand4_1_0   NAND4     _09_ = NAND(data_next[15], _07_, _02_, _06_)    8.6 um
_28_        spare_out5_nand2_1_0   NAND2     low_next[1] = NAND(_08_, _09_)                  13.8 um
_29_        spare_out1_nor4_1_0    NOR4      _10_ = NOR(data_next[17..20])                   17.3 um
_30_        spare_out2_nor2_1_1    NOR2      _11_ = NOR(data_next[21], data_next[22])        17.0 um
_31_        spare_out7_inv_1_1     INV       _12_ = NOT data_next[16]                        11.2 um
_32_        spare_out0_nand4_1_0   NAND4     _13_ = NAND(data_next[23], _11_, _02_, _10_)    12.4 um
_33_        spare_out7_nand2_1_0   NAND2     low_next[2] = NAND(_12_, _13_)                  7.7 um
_34_        spare_out7_nor4_1_0    NOR4      _14_ = NOR(data_next[25..28])                   8.4 um
_35_        spare_out7_nor2_1_1    NOR2      _15_ = NOR(data_next[29], data_next[30])        9.7 um
_36_        spare_out0_inv_1_0     INV       _16_ = NOT data_next[24]                        12.6 um
_37_        spare_out7_nand4_1_0   NAND4     _17_ = NAND(data_next[31], _15_, _02_, _14_)    8.4 um
_38_        spare_out0_nand2_1_0   NAND2     low_next[3] = NAND(_16_, _17_)                  11.7 um
==========  =====================  ========  ==============================================  ========

``data_next`` and ``kind_next`` are the nets at the D pins of ``llr_data``
and ``llr_tag[1:0]``, and ``low_next[k]`` the new net at the D pin of
``llr_data[8k]``. Cluster cells left for a next change, from the ECO's log::

  ECO: cluster cells left: sg13g2_a21oi_1 8, sg13g2_and3_1 8, sg13g2_and4_1 8, sg13g2_antennanp 32,
  sg13g2_buf_4 8, sg13g2_dlygate4sd3_1 8, sg13g2_inv_1 12, sg13g2_mux2_1 8, sg13g2_nand2_1 12,
  sg13g2_nand3_1 8, sg13g2_nand4_1 4, sg13g2_nor2_1 11, sg13g2_nor3_1 8, sg13g2_nor4_1 4,
  sg13g2_o21ai_1 8, sg13g2_xor2_1 8

No diode, buffer or delay cell was connected: the routing stage found no
antenna violation, and the changed paths keep positive slack.

Routing the changed nets alone
------------------------------

Before the ECO was written, each way to route only the changed nets was tried
on release 1.1's stepping A with trial changes at the output stage, and the
held nets' wiring was compared with the start::

  way                                              held nets moved
  incremental route, changed nets' wires removed   0 on 40 changed nets, 1 on 342
  the same, held nets dont_touch                   1 on 342
  follow_edits -detailed of the router             114 on 342, clock nets among them; fill removed
  update_layout -skip_repair of the router         184 on 342; fill removed
  held nets as special wires, changed ones spliced 0 on 40, 0 on 342

The last is the ECO's routing stage. Sign-off's frozen check passed on both
trials with ``nets_rerouted`` 20 of 40 and 342 of 342, and its routing and
antenna checks passed. In the runs of this record::

  A1: ECO: 72 changed nets, 80406 held nets, routed in 7.96 s
      ECO: 72 changed nets routed, no fault, violation or antenna, held nets unchanged
  B1: ECO: 72 changed nets, 80674 held nets, routed in 13.586 s
      ECO: 72 changed nets routed, no fault, violation or antenna, held nets unchanged

A trial change on an earlier build of the spare layout found that the
outputs of four cluster spares lay under Metal2 wires of held nets, so that
the router had no way in. The stage stops there and names the blocking net,
which a change can then reroute as one of its own nets, at one more rerouted
net. The mapping above uses none of those cells.

Slack of the changed paths
--------------------------

The change adds three gate levels in front of the D pins of ``llr_data[0]``,
``[8]``, ``[16]`` and ``[24]``, and loads on the other D nets of the output
register. Sign-off's timing of the recorded run, worst slack into the output
registers' D pins:

============================  ===========  ===========  ===========  ===========
Check                         Stepping A   A1           Stepping B   B1
============================  ===========  ===========  ===========  ===========
setup, func, slow             +0.911 ns    +0.166 ns    +0.912 ns    +0.166 ns
hold, func, fast              +0.151 ns    +0.153 ns    +0.151 ns    +0.153 ns
============================  ===========  ===========  ===========  ===========

On A1 and B1 the path into ``llr_data[8]`` becomes the worst setup path of
the block. ``make changed-paths`` times the same pins with the kit's own
Liberty, as the flow does, on sign-off's parasitics::

  layout         corner check    worst ns  at                                             bit 0 ns
  A              slow  setup      +0.839  u_demap.u_skid.llr_data[13]$_DFFE_PP0P_/D        +0.862
  A              fast  hold       +0.209  u_demap.u_skid.llr_tag[0]$_DFFE_PP0P_/D          +0.244
  A1             slow  setup      +0.075  u_demap.u_skid.llr_data[8]$_DFFE_PP0P_/D         +0.075
  A1             fast  hold       +0.222  u_demap.u_skid.llr_tag[0]$_DFFE_PP0P_/D          +0.300
  B              slow  setup      +0.841  u_demap.u_skid.llr_data[13]$_DFFE_PP0P_/D        +0.864
  B              fast  hold       +0.207  u_demap.u_skid.llr_tag[0]$_DFFE_PP0P_/D          +0.244
  B1             slow  setup      +0.077  u_demap.u_skid.llr_data[8]$_DFFE_PP0P_/D         +0.077
  B1             fast  hold       +0.220  u_demap.u_skid.llr_tag[0]$_DFFE_PP0P_/D          +0.301

Both say that the change costs about 0.75 to 0.8 ns at slow on the bytes'
bit 0 and nothing at fast. The kit's Liberty is slower than the flow
platform's copy that sign-off reads (the README's open items), so the margin
left with it is smaller (+0.075 ns on A1, +0.077 ns on B1). No spare buffer or delay cell was
needed, and none was connected.

The held nets' wires did not change, so every other path keeps its timing:
the solver loop's +0.388 ns and the hold of the SRAM inputs (+0.041 ns) are
equal in A and A1.
