clk_core timing outside the solver loop
=======================================

These runs close the ``clk_core`` setup paths outside the solver loop by RTL
changes, at LANES = 2. Each run takes the design through synthesis, global
placement, the legalized placement after the flow's resizing (the ``gplace``
and ``place`` targets of the Makefile, four threads) and, for the first and
the last run, the clock tree with its repair (``cts``). Every run starts from
one frozen copy of the tree, so the solver files and the flow scripts are the
same in all of them and only the units named below change.

Method
------

Setup slack is read at the slow corner (1.08 V, 125 C) with the committed SDC
in the ``func`` mode, so ``scan_en`` and ``test_mode`` are held at 0. The SDC
gives 5% derate on cells and nets and 0.214 ns setup uncertainty. Wires come
from the placement's parasitic estimate, on the stage databases themselves
(3_3_place_gp, 3_place and 4_cts), which gives the same path figures as the
flow's own stage reports. Clocks are ideal at placement and propagated after
the clock tree, with the SDC read again as the flow does. WNS and TNS are over
the ``clk_core`` endpoints, setup and recovery, with paths that start or end
in ``u_solver.u_loop`` left out. No loop path failed in any of these runs.

The flow's stage reports time the ``layout`` mode instead, in which
``scan_en``, ``test_mode`` and ``rst_core_n`` are free. Their worst paths are
the reset bypass into the flops' reset pins and ``scan_en`` into the SRAM
selects. Those are constraint and reset-tree matters and are not counted
here.

Placement moves with every netlist change, and a path group that no change
touched moved by up to 0.5 ns between runs. For example the LLR scaling stage
went from -0.145 to +0.322 ns after detailed placement in run B, before its
own change in run C. Each change is therefore judged by its own path group,
and the whole-block figures are given per run.

Results
-------

===  ========================  ================  ==================  ================
Run  RTL                       Global placement  Detailed placement  After clock tree
===  ========================  ================  ==================  ================
A    as integrated             -0.436 / -3.34    -1.511 / -44.47     -0.279 / -8.59
B    A with changes 1 and 2    -0.349 / -4.95    -0.369 / -6.85
C    B with changes 3 and 4    +0.166 / 0        +0.236 / 0
D    C with change 5           -0.058 / -0.06    +0.041 / 0
E    D with change 6           -0.063 / -0.06    +0.019 / 0          +0.163 / 0
===  ========================  ================  ==================  ================

Each entry is WNS / TNS in ns (the worst slack where nothing fails). Failing
endpoints were 24, 75 and 97 in run A, 43 and 45 in run B, none in run C, and
one at global placement in runs D and E. Run E is the RTL as delivered.

The worst slack of each group that a change addresses, in ns, at global and
then detailed placement ("over 3" where no path of the group comes within
3 ns):

========================  ===============  ===============  ===============  ===============  ===============
Group (endpoints)         A                B                C                D                E
========================  ===============  ===============  ===============  ===============  ===============
LLR bank macro inputs     -0.436 / 0.585   over 3           over 3           over 3           over 3
RE buffer macro inputs    0.837 / -0.599   over 3 / 1.202   over 3 / 1.969   over 3 / 1.661   over 3
RE buffer read registers  0.321 / -1.511   0.707 / 0.376    0.708 / 0.401    0.766 / 0.656    0.785 / 0.653
pilot sums and scaling    -0.277 / -0.180  -0.349 / -0.369  0.227 / 0.265    0.354 / 0.041    0.492 / 0.349
LLR scaling, stage 3      -0.260 / -0.145  0.206 / 0.322    0.226 / 0.269    -0.058 / 0.190   0.243 / 0.321
lane operand stage        -0.046 / 0.165   -0.308 / -0.078  0.411 / 0.424    0.629 / 0.635    0.403 / 0.361
position walk             0.503 / 0.596    0.428 / 0.417    0.166 / 0.236    0.883 / 0.776    0.620 / 0.581
========================  ===============  ===============  ===============  ===============  ===============

The largest group TNS values were -42.96 ns for the RE buffer read registers
after detailed placement in run A and -6.77 ns for the pilot group in run B.

After the clock tree the same groups went from run A to run E as follows.

================================  ==============  ==========
Group                             A               E
================================  ==============  ==========
LLR bank macro inputs             -0.064          3.143
RE buffer macro inputs            0.701           2.221
RE buffer read registers          0.140           0.678
pilot sums and scaling            -0.218 (-3.34)  0.392
LLR scaling, stage 3              -0.247 (-1.51)  0.258
lane operand stage                -0.279 (-1.21)  0.303
position walk                     0.113           0.402
================================  ==============  ==========

Every macro output now reaches its register with 0.68 ns or more after the
clock tree (0.14 ns in run A), and hold at the slow corner is met after the
tree's repair in both runs.

Synthesis gave 74,519 cells with 10,305 registers and 1,968,204 um2 in run A,
and 74,494 cells with 10,726 registers and 1,983,964 um2 in run E. The
workload run of the testbench gives ``FIGURE accumulate_cycles 2474``
against 2,471 before.

Changes
-------

1. LLR banks (``irc_llr_banks``, ``irc_demap``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write of a read-modify-write went from ``step2`` through the 4:1 select
of the bank read registers and the saturating adders straight to ``A_DIN``
of all four banks, two in the north-east corner and two in the south-east.
The macro's setup on ``A_DIN`` is 0.72 ns at the slow corner. The read enable
and address came through the read-out logic (``queue_count`` to ``A_REN``).
Run A, global placement::

   -0.436  u_demap.u_banks.step2[33]/Q -> u_demap.u_banks.g_bank[3].u_bank.u_macro/A_DIN[18]

Each bank now has its own pin registers (select, write, address and data),
loaded from the read request or from a new write stage, ``step3``. A read
reaches its bank one cycle after it is taken and the write follows three
cycles after the read, so ``acc_stall`` compares against ``step3`` and
``end_done`` comes a cycle later. The read-out queue grew from three to four
words, which keeps one word a cycle over the longer read latency.

2. RE buffer (``irc_re_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``read_issued`` and ``read_issued_upper`` enabled all 384 read registers over
the 1,260 um of the RE column, their enable select sat between each macro
output and its register, and the same registers loaded the core reset. The
macro selects and address came from the lanes' request through the
arbitration. Run A, detailed placement::

   -1.511  u_ingest.u_buffer.read_issued/Q -> u_ingest.u_buffer.macro_data[7][19]/D
   -1.198  u_rst_sync.stage2/Q -> u_ingest.u_buffer.macro_data[6][25]/RESET_B (recovery)
   -0.599  u_combine.fetch_left[0]/Q -> u_ingest.u_buffer.g_antenna[0].g_half[0].u_sram.u_macro/A_MEN
   -0.445  u_ingest.u_buffer.g_antenna[3].g_half[0].u_sram.u_macro/A_DOUT[8] -> u_ingest.u_buffer.macro_data[6][8]/D

Each antenna pair now has its own pin registers, and the read registers take
the macro output in every cycle, without enable or reset, because the lanes
and the pilot unit use a word only in the cycle that its ``data_valid``
marks. The half select of the read data has a copy per antenna. Read data
come three cycles after the grant instead of two, and a write reaches the
macros two cycles after the ingest hands it over. Reads and writes pass the
pin stage in the order in which they were granted. The ingest unit bench
checks the read latency, and its expected value was changed from two to
three cycles.

3. Pilot RB count (``irc_pilot``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RB index selected its pilot count from ``sf_pilots``, and the count and
the word count then fed both the odd-count test in front of the pilot sums
and the count operand of the scaling multiplier. Run B, detailed
placement::

   -0.369  u_pilot.rb[0]/Q -> u_pilot.u_norm.partial[102]/D

The count and the word count are now registers, loaded as each RB starts.
``sf_pilots`` holds until the next subframe opens, so the values are the
same.

4. LLR scaling (``irc_llr_calc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 16QAM terms ``T s - |x s|`` added the two partial products of each scaled
value and then the two scaled values, two carry chains in a row. Run A,
global placement::

   -0.260  u_demap.u_calc.s2_re_negative/Q -> u_demap.u_calc.s3_scaled[2][21]/D

The term now adds all four partial products in one sum, with the subtracted
ones inverted and 2 added, so the stage has one carry chain.

5. Lane operand selects (``irc_combine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pass``, the slot parity and the read slot of the word buffer selected the
operands of every lane, so each drove several hundred mux inputs before the
lanes' pre-adders. Run B, global placement::

   -0.308  u_combine.pass/Q -> u_combine.g_lane[1].u_lane.y_sum[11]/D

Each lane now has its own copy of the three selects.

6. Subtract flag of the LLR scaling (``irc_llr_calc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After change 4 one flag inverted 78 bits, and synthesis drove them through a
chain of seven small inverters. Run D, global placement::

   -0.058  u_demap.u_calc.s2_re_negative/Q -> u_demap.u_calc.s3_scaled[2][21]/D

The flag now has a copy for each quarter of the word.

Tried and not kept
------------------

The position walk reads the (symbol, RB) table in the ingest and compares its
count and adds its start in the same cycle. Three forms that read the table
ahead into registers of the lanes were tried after run D.

* Entry registers loaded from the table under the walk step: the group came
  to +0.115 / +0.080 ns (and +0.214 / +0.444 with change 6), against
  +0.883 / +0.776 in run D. Synthesis folded the load enable into the
  table's select tree in the ingest, so the walk step's control crossed to
  the ingest and back (``u_combine.state`` to ``entry_start``).
* The same with a two-entry position queue, so that the walk no longer
  waits on the lanes' issue: -0.072 / -0.032 ns, from ``walk_left`` to
  ``entry_start`` by the same route.
* The table entry taken into registers in every cycle: the combine unit
  bench failed at LANES = 4 (an RE two cycles after the previous one in an
  RB), because a symbol with one data RE then costs two cycles. It was not
  run through the flow.

The walk is kept as it was. Its group has 0.40 ns after the clock tree in
run E.

Open points
-----------

The one failing endpoint at global placement in run E is in the pilot
unit's scaling output (``u_pilot.u_norm.partial[43]`` to
``u_pilot.out_value[148]``, -0.063 ns), which had 0.7 to 1.1 ns in every
earlier run and +0.019 ns after detailed placement. It meets timing after the
clock tree and was not changed. The weights memory output into
``u_solver.wgt_rd_data`` belongs to the solver.

The pin registers drive the macro inputs with almost no logic, so the SRAMs'
hold time (about 1 ns at the slow corner) is now met by the tree's hold
repair, which placed 591 hold buffers against 493 in run A. Some of them are
sg13g2_buf_1 cells on long wires, and after the clock tree 20 ``A_ADDR`` pins
of the RE buffer and one ``A_DIN`` of an LLR bank exceed the 0.6 ns slew
limit (up to 1.26 ns). The capacitance limit, on the other hand, is exceeded
on 2 macro outputs instead of 18, because the read registers now sit at the
macro pins. The slew faults need a larger hold buffer or a slew repair after
the hold repair in the flow.

The placed netlist of run E was proved equal to its RTL by the project's
equivalence step, and the placement and floorplan checks pass on it. Not
measured here: routed parasitics, the fast corner, LANES = 4, the ``layout``
and ``shift`` modes and the scan chains on the changed netlist.
