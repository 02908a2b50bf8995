Integration notes
=================

This page is for the chip team that places Narok-IRC. The block is one flat
hard macro with its own power grid, pins on all four edges and nothing drawn
on TopMetal2.

Views
-----

``make views`` writes the hand-off views to ``build/views/`` from the routed
database of stepping A, and ``make views-b`` the same set for stepping B to
``build/stepping_b/views/``. Stepping B is a layout ECO on stepping A's
database: its pins, pin order, outline, macros and clock tree are stepping A's,
so the two steppings are interchangeable at the chip's floorplan. Only the
netlist, GDS, SPEF and Liberty views differ, and the diagonal-load register
DIAG_LOAD (0x06) works only in stepping B.

=====================  ===========================================================
View                   Content
=====================  ===========================================================
``narok_irc.gds``      layout, with the kit's cells and SRAMs merged
``narok_irc.lef``      abstract: outline, pins, Metal1 to Metal5 obstructions,
                       TopMetal1 supply pins
``narok_irc_*.lib``    timing per corner (slow, typical, fast), written each in a
                       session of its own so that the fast view keeps fast delays
``narok_irc.v``        netlist with scan chains stitched
``narok_irc.spef``     parasitics of the routed layout
``narok_irc.sdc``      the block's constraints (``constraints/narok_irc.sdc``)
=====================  ===========================================================

Clocks and resets
-----------------

``clk_core`` (140 MHz) enters at the middle of the west edge and ``clk_fab``
(100 MHz) at the north edge; they are asynchronous and no path crosses between
them. Both are driven into the block as from an ``sg13g2_buf_8``. The block's
clock-tree insertion delay is given by the Liberty views, and the port
budgets below count from the mean arrival at the block's registers, so the
chip's tree must balance to that arrival.

``rst_core_n`` may be asserted at any time and is released inside through a
two-stage synchronizer. ``rst_fab_n`` must be released synchronously to
``clk_fab``; it is used without a synchronizer. In scan shift ``test_mode``
bypasses the core synchronizer and ``rst_fab_n`` must be held high.

Port budgets
------------

=====================  =========  ========================================
Ports                  Clock      External delay (slow corner)
=====================  =========  ========================================
``smp_*`` inputs       clk_core   2.9 ns input
``smp_ready``          clk_core   2.9 ns output
``llr_*`` outputs      clk_core   3.2 ns output
``llr_ready``          clk_core   3.6 ns input
``fab_in_data``        clk_fab    5.0 ns input
``fab_out_data``       clk_fab    5.5 ns output
``rst_fab_n``          clk_fab    5.0 ns input
scan ports             both       30% of the clock's period
=====================  =========  ========================================

Every input is timed as driven by an ``sg13g2_buf_4``, and every output with
a 10 fF load. Each switching port has a buffer of its own next to its pin.

Pins
----

======  ==========================================================================
Edge    Pins, in order
======  ==========================================================================
west    ``smp_data[0..47]``, ``smp_valid``, ``smp_ready``, ``smp_tag``, ``clk_core``,
        ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in[0..8]``,
        ``smp_data[48..95]``, top to bottom, on Metal3
north   ``clk_fab``, ``rst_fab_n``, ``fab_in_data[0..143]`` in the fabric corridor
south   ``fab_out_data[0..143]``, each bit below its ``fab_in_data`` bit
east    ``llr_valid``, ``llr_ready``, ``llr_tag``, ``llr_data``, ``scan_out[0..8]``
======  ==========================================================================

The fabric bits alternate between Metal2 (even) and Metal4 (odd), so that the
chip can run the bus straight through the block's corridor.

Power
-----

VDD and VSS are TopMetal1 straps over the whole block, which are the block's
supply pins. The chip connects them from TopMetal2. The SRAM array supply
VDDARRAY! is joined to VDD inside the block. The static IR drop limit of 3% is
shared between the block and the chip's grid, because the drops add.

Test
----

Full scan has nine chains: ``scan_in[i]`` to ``scan_out[i]`` for i = 0 to 7
on ``clk_core`` and chain 8 on ``clk_fab``. Stepping B adds two flops to each core
chain, which then hold 1,325 or 1,326 flops. In shift mode both clocks run at
25 MHz, ``scan_en`` and ``test_mode`` are high and ``rst_fab_n`` is high. The
SRAMs are deselected while ``scan_en`` is high, and their BIST ports are tied
off.
