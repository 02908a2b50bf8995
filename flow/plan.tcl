# Floorplan targets, shared by the outline, the layout hooks and the floorplan check

# Outline
set plan(utilization) 0.52
set plan(aspect) 1.5
set plan(core_margin_x) 10.08
set plan(core_margin_y) 11.34

# RE column, four antenna pairs from the top
set plan(ingest_width) 130.0
set plan(re_channel) 70.0
set plan(re_pair_gap) 10.0

# Middle, corridor and east
set plan(middle_x) 740.0
set plan(corridor_width) 100.0
set plan(corridor_gap) 10.0
set plan(band_depth) 250.0
set plan(band_fill_limit) 0.70
set plan(llr_channel) 70.0

# Solver region at the density of its sizing
set plan(solver_density) 0.80

# Keep-out around every macro
set plan(keepout) 4.0

# Scan
set plan(core_chains) 8
set plan(fab_chains) 1
set plan(scan_twin) {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Macro masters by job
set plan(re_master) RM_IHPSG13_1P_256x48_c2_bm_bist
set plan(matrix_master) RM_IHPSG13_1P_64x64_c2_bm_bist
set plan(llr_master) RM_IHPSG13_1P_256x32_c2_bm_bist

# SRAM clock pins ahead of the registers, in ns
set plan(sram_clock_lead) 0.5

# Clock gates up to this many sinks are bank gates and go to the middle of their registers. A unit
# gate stays where placement put it, because its first tree buffer is placed by the tree builder,
# and moved gates of today's units stood up to 260 um from it with 0.34 ns on the gate's output.
set plan(bank_gate_sinks) 64

# Core reset tree: loads per buffer, and buffers from the leaves up (the last also for higher levels)
set plan(reset_fanout) 8
set plan(reset_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Spare cells: a grid of groups over the standard-cell area and clusters beside the stages that
# late changes are likeliest to touch. Each cluster entry gives its name, group count, register
# patterns, patterns left out of them, and the largest distance in um from those registers.
set plan(spare_pitch) 200.0
set plan(spare_grid_cells) {
  sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_antennanp 2
}
set plan(spare_cluster_cells) {
  sg13g2_nand3_1 1 sg13g2_nand4_1 1 sg13g2_nor3_1 1 sg13g2_nor4_1 1 sg13g2_and3_1 1 sg13g2_and4_1 1
  sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2
}
set plan(spare_clusters) {
  out 8 {u_demap.u_skid.llr_*} {} 60.0
  cfg 4 {u_config.* u_ingest.u_parser.*} {} 80.0
  dem 4 {u_demap.*} {u_demap.u_skid.*} 80.0
}
set plan(spare_tie) sg13g2_tielo
set plan(spare_tie_fanout) 8
set plan(spare_row_width) 24.0

# Hold into the SRAM inputs: sign-off's extraction reads them at least 0.12 ns below the global
# route's estimate, so each pin under this slack there gets a delay cell in front of it
set plan(sram_hold_margin) 0.2
set plan(sram_hold_cell) sg13g2_dlygate4sd3_1

# Buffer between the clk_core pin and the tree's root
set plan(clock_entry_cell) sg13g2_buf_16

# A gated tree's root farther than this from its clock gate, in um, moves next to the gate
set plan(gate_root_reach) 100.0
