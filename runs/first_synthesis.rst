First synthesis and the choice of LANES
=======================================

The first synthesis of the complete RTL (commit 9fcacd3, LANES = 4, the
synthesis script in tools/ at the slow corner) gave 82,906 cells, 10,609 of
them registers, and 2.06 mm2 of standard cells. The architecture sets LANES to
the value whose cell count lies nearest the planned 32,000 cells, and every
allowed value lies far above it, so LANES is 2, the smallest (commit
9cf27f3). At LANES = 2 the workload run gives ``FIGURE accumulate_cycles
2471`` against the target of 2,800.

The synthesis at LANES = 2 (``make synth``, ``make synth-units``, commit
af17b2d) gave the counts below. Logic cells leave out buffers and ties.

=============  ===========  =======
Unit           Logic cells  Planned
=============  ===========  =======
ingest         8,252        3,500
pilot          19,566       5,000
averager       4,836        1,500
solver         13,140       9,000
lanes          14,178       10,000
demapper       10,298       3,000
pass-through   576          1,000
configuration  174
total          71,349       33,000
=============  ===========  =======

The whole netlist has 74,454 cells and 10,732 registers, with 1.12 mm2 of
standard cells and 0.87 mm2 of SRAM. Every unit is larger than planned. The
IHP library has no full adder and no enable flip-flop, so the multipliers
(eight 13 x 13 products in the pilot unit, the lanes' 16 x 12 products, the
demapper's scaling) are built from simple gates, and most registers carry a
hold multiplexer. The plan counted neither. The pilot unit also holds its
output buffer (768 flops) so that it can start the next RB while the averager
reads the last one, and the ingest's per (symbol, RB) table takes 1,176 flops.

The limits' planned size is 64,000 cells, and the size check allows 1.5 times
that, so the design passes it. Against the requirements' estimate of about
32,000 cells it is 2.2 times larger, and the outline grows with it: at 52%
starting utilization the die is about 2,560 x 1,710 um instead of 2,100 x
1,400 um.
