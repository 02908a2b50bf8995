Surviving mutants
=================

Release 1.1 gates the register banks of every unit, which changed the RTL,
so sign-off's mutant check drew its mutants anew. In the default draw the
testbench catches all 30 mutants over all modules and 16 of the 20 in
control logic. Three more were set aside by the check's own rule and
redrawn. Four survived, and we found each of them unable to change an
output under any input that the block can see. This record gives how we
decided that, and then release 1.0's draw.

Release 1.1
-----------

Draw
~~~~

The run was ``signoff run signoff/narok_irc.toml --only
lock,design,bench,coverage,mutants --out build/so_mutants -j 3`` at commit
82a904a (548 s for the mutants). Design, bench, coverage and mutants passed,
lock had no locked limits to compare in this checkout, and the run ended
``SIGNOFF PARTIAL`` as ``--only`` does. Its report:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 548 s
   note: all: set aside by rule, without proof, and redrawn: 9, 22, 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 98 (control): rtl/irc_ingest.sv:468: 'parser_bad_packets != 2'd0' stuck at 1 as the condition of 'bad_packets <= ...', in the logic of u_ingest.bad_packets
   note: survivor 99 (control): rtl/irc_sram_256x32.sv:21: '~we' stuck at 1, in the logic of u_demap.u_banks.g_bank[1].u_bank.dout
   note: survivor 101 (control): rtl/irc_llr_banks.sv:102: u_demap.u_banks.pin_we is never reset
   note: survivor 109 (control): rtl/irc_solver.sv:166: 'state == IDLE' stuck at 0 as the condition of 'response_count <= '0;', in the logic of u_solver.capture_entry

An earlier run on a commit that differs only in the demapper's line numbers
drew the same mutants but one (25, caught in both) and had the same
survivors. Three of the four are release 1.0's survivors 100, 101 and 103
under new numbers. Mutant 26 of release 1.0, the demapper's gate held open,
is no longer drawn.

=====================  ======================  ======================
Mutants                All modules             Control logic
=====================  ======================  ======================
drawn                  30                      20
caught                 30                      16
survived               0                       4
set aside, redrawn     9, 22, 26               none
limit                  26                      14
=====================  ======================  ======================

Survivors
~~~~~~~~~

Each survivor is a patch in ``tools/mutants`` under the name
``1.1-NUMBER``, and went to the equivalence check against the original
(``make mutant-equivalence``, two threads, budget 600 s, ``BUILD`` in a
scratch folder). The control was found unequal first, at ``rsp_data[0]``.
Mutant 99 is a parameter of the 256x32 wrapper that only bank 1 sets, and
109 moves ``capture_entry`` into a process of its own without the IDLE
branch, which is what the mutant does to that register alone.

======  =========  ======  ====  ==========================================  ====
Mutant  Compared   Macros  Exit  Result                                      Time
======  =========  ======  ====  ==========================================  ====
98      ingest     pins    0     proved equal                                5 s
99      demapper   pins    1     difference at bank 1's ``A_REN``            17 s
101     demapper   pins    1     difference at bank 0's ``A_CLK``            19 s
109     solver     pins    1     difference at the weights memory's          40 s
                                 ``A_DIN[46]`` in frame 212
======  =========  ======  ====  ==========================================  ====

Mutant 98 is proved. For 99 and 101 the difference is the mutation itself
at a macro pin, a read enable during bank 1's writes and edges of a
deselected bank's clock. For 109 the solver's ``cov_rd_valid`` is a free
input, which the averager raises only for the solver's own requests. None of these three was run with
the banks built from the model or over the whole block, since such runs gave
no answer in 25 minutes in release 1.0.

We took the three unproved ones to the testbench instead. A scratch copy of
the RTL counted, in every run of the top-level testbench, the cycles in
which each mutant can reach a register of the block at all:

======  ========================================  ==========================
Mutant  Condition for reaching a register         Seen in the 12 runs
======  ========================================  ==========================
99      bank 1 read and written in one cycle      never, in 10,006 reads of
                                                  bank 1
101     a core reset during a bank write          once each in
                                                  ``reset_core`` and
                                                  ``reset_both``
109     ``cov_rd_valid`` high in IDLE             never, in 4,907 words
                                                  read by the solver
======  ========================================  ==========================

For mutant 101 a second scratch copy carried the mutant with the original's
``pin_we`` beside it. In ``reset_core`` and ``reset_both`` the two differed
at six edges of the banks' clock each, every time with the three bank
stages empty and no write pending, and the runs still compared every word
(919 and 722 words, no mismatch). The verification document (Narok-IRC
verification, Surviving mutants) gives the reason for each survivor.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 99, 101 and 109 are not proved and stay survivors. They rest on
reading the RTL and on the counts above, which cover only the testbench's
inputs. No unit test was added, because no input of the block exposes them.
The scratch copies printed their counts after ``BENCH PASS``, so the
testbench script marked their runs failed, and the words compared and the
mismatch counts were read from the logs instead. The scratch copies are not
kept.

Release 1.0
-----------

Sign-off's mutant check, in its default draw on release 1.0's RTL (last
changed at commit c6c3849), catches 29 of 30 mutants over all modules and 17
of 20 in control logic. It proved one more mutant equivalent (20, ``s2_low``
without reset) and set two aside by its own rule (10 and 25). Four survived.
This record gives what we did with them.

Draw
~~~~

The run was ``signoff run signoff/narok_irc.toml --only mutants -j 4``, with
``--out`` in a scratch folder (446 s). Its report:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 446 s
   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   survivor 26 (all): rtl/irc_clock_gate.sv:9: ...scan_en stuck at 1 at pin SCE of u_demap.u_gate.u_gate
   survivor 100 (control): rtl/irc_ingest.sv:466: 'parser_bad_packets != 2'd0' stuck at 1 as the condition of 'bad_packets <= ...'
   survivor 101 (control): rtl/irc_sram_256x32.sv:21: '~we' stuck at 1, in the logic of u_demap.u_banks.g_bank[1].u_bank.dout
   survivor 103 (control): rtl/irc_llr_banks.sv:99: u_demap.u_banks.pin_we is never reset

The verification document (Narok-IRC verification, Surviving mutants) gives
the reason why no input of the block exposes each of them, so no testbench
case was written. Each mutant is a
patch in ``tools/mutants``, applied to a copy of the RTL and compared with
the original by the equivalence check (``make mutant-equivalence``). The
patches change exactly what the report names: mutant 101 is a parameter of
the 256x32 wrapper that only bank 1 sets, and 26 comes twice, as written
(the gate's test enable tied high) and as a straight clock, which is what a
gate with its test enable held high passes.

Runs
~~~~

Every run compares the original's reference with the mutant's synthesis in
mode ``replace``, from two cycles of reset, with ``scan_en`` held at 0. The
first line is the control, a copy whose CRC error counter counts by two,
which the check must find unequal before any other verdict counts. It did,
at ``rsp_data[0]``, in every run below.

==========================  ==========  ======  ====  =======================================  ======
Run                         Compared    Macros  Exit  Result                                   Time
==========================  ==========  ======  ====  =======================================  ======
control                     ingest      pins    1     difference at ``rsp_data[0]``            7 s
100                         ingest      pins    0     proved equal                             7 s
26                          demapper    pins    2     no answer: the gate's test pin is        27 s
                                                      compared as a point of its own
26, straight clock          demapper    pins    1     difference at the banks' ``A_CLK``       24 s
26, straight clock          demapper    model   1     difference at ``evt_ready``, 70 half     1,259 s
                                                      cycles from the start
26, straight clock          block       model   2     no answer within the budget of 1,500 s   1,518 s
101                         demapper    pins    1     difference at bank 1's ``A_REN``         27 s
101                         demapper    model   2     no answer within the budget of 1,500 s   1,418 s
103                         demapper    pins    1     difference at the banks' ``A_CLK``       29 s
103                         demapper    model   2     no answer within the budget of 1,500 s   1,513 s
==========================  ==========  ======  ====  =======================================  ======

"Pins" compares every macro at its pins. "Model" builds the four LLR banks
from the kit's simulation model, so a proof there would hold for that model
and not for the macro itself. The quick runs came from ``make
mutant-equivalence MUTANTS="100 26 26-through 101 103"``, the model runs from ``MUTANTS=26-through::banks``,
``103::banks``, ``26-through:block:banks`` and ``101::banks``, two at a time
at two threads each with ``EQ_BUDGET_S=1500``, all with ``BUILD`` in a
scratch folder. The block run compares
``narok_irc`` with ``scan_en`` and ``test_mode`` held at 0 and both resets
applied, 216,847 cells in the mutant's synthesis.

Mutant 26 at the demapper's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The difference that the check found with the banks' model is real at the
demapper's ports. We replayed its inputs in the simulator on the original
and the mutated demapper, and the two differ at the same cycle. In the
witness a drop is taken in the same cycle as its subframe's end marker, so
the marker is still in the LLR stages when the demapper returns to IDLE. It
completes the next subframe early, which leaves ``accept_open`` high in IDLE.
The original's gate is closed there and loses the next RE that the input
buffer takes, while the mutant's open clock keeps it.

Inside the block the ingest sends a drop only for a subframe that is still
arriving, and the lanes send nothing of a subframe before its last RE, so
this sequence never reaches the demapper, and a proof needs the whole
block. We expect the same limit for mutant 101, because a read-out can meet
a write of bank 1 only after such a late drop, but its model run ended
without an answer rather than with a witness.

Sign-off
~~~~~~~~

No RTL or testbench file changed, so the check's own draw is the same
afterwards. ``signoff run signoff/narok_irc.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit fa3d8a0 passed lock,
design, bench (``bench_accumulate_cycles`` 2,476), coverage and mutants, with
the same four survivors, and ended ``SIGNOFF PARTIAL`` as ``--only`` does.

Longer budgets
~~~~~~~~~~~~~~

A later run gave the model runs a budget of 12,600 s, with ``make
mutant-equivalence EQ_THREADS=2 EQ_BUDGET_S=12600`` and ``MUTANTS`` set to
``101::banks``, ``103::banks`` and ``26-through:block:banks``, each in a
scratch folder of its own, beside sign-off's DRC run of the extra rules.
Mutant 103 ran again later with ``EQ_BUDGET_S=10000`` alone.
The control was found unequal in each, as it must be.

==========================  ==========  ======  ====  =======================================  ======
Run                         Compared    Macros  Exit  Result                                   Time
==========================  ==========  ======  ====  =======================================  ======
101                         demapper    model   2     no answer: its time ran out before it    8,019 s
                                                      matched the two designs' registers
26, straight clock          block       model   2     no answer, as for 101                    8,159 s
103                         demapper    model   --    stopped by hand after 18 min, at 9 GB    --
                                                      and growing, to keep memory for the DRC
103, again, budget 10,000   demapper    model   2     no answer, as for 101                    6,349 s
==========================  ==========  ======  ====  =======================================  ======

Four to five times the earlier runs' time decided nothing, so a longer
budget alone is not the way to a proof for these mutants.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 26, 101 and 103 were not proved, and they stay survivors with the
reasons in the verification document. The check compares macros at their pins,
where all three do differ, in clock edges, a read enable or a clock edge
after reset that a deselected or writing macro ignores. With the banks built
from the model, no run decided. The one run over the whole block, for
mutant 26, found no relation between the registers in 25 minutes. A budget
of 12,600 s decided nothing either (Longer budgets); hints that pair the two
designs' registers beyond the synthesis' stage list were not tried.

The replay of the witness used a scratch testbench that is not kept. The two
survivors of an earlier run that the verification document still lists
(``read_go`` stuck at 1 and the solver's ``capture_entry``) are not in the
present draw and were not run.
