Runs
====

``runs.csv`` is the table of runs: stage reached, ``clk_core`` WNS and TNS,
``clk_fab`` WNS, hold WNS, global-route overflow, router DRC count and cell
area, each with the commit it ran on (a ``+`` or ``~`` marks a working tree
near that commit). The records below explain the runs that decided
something.

===========================  ==========================================================
Record                       Subject
===========================  ==========================================================
``first_synthesis.rst``      cell counts by unit and the choice of LANES = 2
``solver_loop.rst``          the solver loop's restructuring, slack before and after
``rtl_timing.rst``           RTL changes for ``clk_core`` outside the loop
``closure.rst``              clock tree, SRAM pin slew and load on the routed layout
``signoff_1.rst``            the first whole sign-off run
``signoff_2.rst``            the whole sign-off run at RTL freeze
``clock_regions.rst``        clock buffers kept out of placement regions; clock-pin slew
``stepping_b_eco.rst``       stepping B's layout ECO, its trials and scan chains
``signoff_3.rst``            the first whole run of both steppings
``signoff_4.rst``            the whole run that signed off both steppings
``stepping_b_headroom.rst``  where stepping B's added cells landed, the room in the solver
                             region, and the load stage's worst path
``handoff_check.rst``        both steppings' hand-off packages read as a new user would
``clock_path_limit.rst``     the clock-path slew limit's trials; an SRAM input's slew
``signoff_5.rst``            the sign-off run that recorded the figures of release 1.0's layout
``release_1_0.rst``          the release run of both steppings, with the hand-off
``drc_extra.rst``            the kit's extra DRC rules on both steppings' final GDS
``mutants.rst``              the surviving mutants of the default draw and their
                             equivalence runs
``gate_enables.rst``         clock gate enables after reset in the four-state run, and
                             each gate's enable-1 cycles on the workload run
``power_1_1.rst``            power by cell class and by unit, both steppings, release
                             1.0 before and release 1.1 after
``rtl_check_points.rst``     the registers that sign-off's RTL check leaves to
                             random cycles, and their equivalence runs
``reset_tree.rst``           the core reset built as a planned tree; where the clock gates
                             stand
``clock_tree_1_1.rst``       the clock tree through release 1.1's gates: fences open for
                             the tree, wider leaf clusters, before and after
``signoff_6.rst``            the sign-off run that recorded the figures of release 1.1's
                             layout
``release_1_1.rst``          the release run of release 1.1, both steppings, with the
                             hand-off
``spare_cells.rst``          spare cells in stepping A's base: their placement, the two
                             faults of the first builds, the checks on every stage
``metal_eco_1_2.rst``        the metal-only change of steppings A1 and B1: mapping onto
                             spares, the routing of its nets alone, slack before and after
``masks_a1.rst``,            layer-by-layer comparison of stepping A's GDS with A1's and
``masks_b1.rst``             of B's with B1's (written by ``make masks``)
``signoff_7.rst``            the sign-off run that recorded the figures of release 1.2's
                             four levels
``release_1_2.rst``          the release run of release 1.2, four levels, with the
                             hand-off
``signoff_8.rst``            the new layout of release 1.3's four levels, its faults and
                             fixes, and the sign-off run that recorded its figures
``release_1_3.rst``          the release run of release 1.3, four levels, with the
                             hand-off
``interference.rst``         LLR signs of the reference model against a floating-point IRC
                             over the interference-to-noise ratio
===========================  ==========================================================
