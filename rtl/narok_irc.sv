// Narok-IRC four-antenna interference-rejection combiner
module narok_irc
  import irc_pkg::*;
#(
  parameter int LANES = 2
) (
  // Clocks and resets
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_fab,
  input  logic          rst_fab_n,

  // Sample input
  input  logic          smp_valid,
  output logic          smp_ready,
  input  logic [95:0]   smp_data,
  input  logic [14:0]   smp_tag,

  // LLR output
  output logic          llr_valid,
  input  logic          llr_ready,
  output logic [31:0]   llr_data,
  output logic [2:0]    llr_tag,

  // Fabric pass-through
  input  logic [143:0]  fab_in_data,
  output logic [143:0]  fab_out_data,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  logic rst_n;

  // Register port, parser to configuration
  logic        reg_wr_en;
  logic [3:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  // Descriptor
  logic        desc_latch;
  logic        desc_truncate;
  desc_t       desc;

  // Responses
  logic        rsp_valid;
  logic        rsp_ready;
  logic [31:0] rsp_data;

  // Events, ingest to demapper
  logic                  evt_valid;
  logic                  evt_ready;
  logic                  evt_kind;
  logic [7:0]            evt_seq;
  desc_t                 evt_desc;

  // Subframe hand-off, ingest to pilot unit and lanes
  logic        sf_valid;
  logic        sf_ready;
  logic [29:0] sf_pilots;
  logic [47:0] sf_data_res;
  logic [9:0]  sf_data_total;
  logic        lanes_sf_done;

  // Per (symbol, RB) data-RE table
  logic [3:0]  cnt_symbol;
  logic [2:0]  cnt_rb;
  logic [3:0]  cnt_count;
  logic [9:0]  cnt_start;

  // RE buffer read ports
  logic         pil_rd_req;
  logic [8:0]   pil_rd_addr;
  logic         pil_rd_gnt;
  logic         pil_rd_valid;
  logic [191:0] pil_rd_data;
  logic         lane_rd_req;
  logic [8:0]   lane_rd_addr;
  logic         lane_rd_gnt;
  logic         lane_rd_valid;
  logic [191:0] lane_rd_data;

  // Pilot unit to averager
  logic         pil_rb_valid;
  logic         pil_rb_ready;
  logic [2:0]   pil_rb_index;
  logic [127:0] pil_h;
  logic [3:0]   pil_r_sel;
  logic [63:0]  pil_r_data;

  // Averager to solver
  logic         avg_rb_valid;
  logic         avg_rb_ready;
  logic [2:0]   avg_rb_index;
  logic [127:0] avg_h;
  logic         cov_rd_req;
  logic [5:0]   cov_rd_addr;
  logic         cov_rd_gnt;
  logic         cov_rd_valid;
  logic [63:0]  cov_rd_data;

  // Solver to lanes
  logic         sol_rb_valid;
  logic         sol_rb_ready;
  logic [2:0]   sol_rb_index;
  logic         wgt_rd_req;
  logic [5:0]   wgt_rd_addr;
  logic         wgt_rd_gnt;
  logic         wgt_rd_valid;
  logic [63:0]  wgt_rd_data;

  // Combined symbols to demapper
  logic         cmb_valid;
  logic         cmb_ready;
  logic         cmb_end;
  logic [31:0]  cmb_re;
  logic [31:0]  cmb_im;
  logic [9:0]   cmb_pos;
  logic [15:0]  cmb_gain;
  logic [4:0]   cmb_exp;

  irc_reset_sync u_rst_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  irc_ingest u_ingest (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .reg_wr_en(reg_wr_en),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .desc_latch(desc_latch),
    .desc_truncate(desc_truncate),
    .desc(desc),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_kind(evt_kind),
    .evt_seq(evt_seq),
    .evt_desc(evt_desc),
    .sf_valid(sf_valid),
    .sf_ready(sf_ready),
    .sf_pilots(sf_pilots),
    .sf_data_res(sf_data_res),
    .sf_data_total(sf_data_total),
    .lanes_sf_done(lanes_sf_done),
    .cnt_symbol(cnt_symbol),
    .cnt_rb(cnt_rb),
    .cnt_count(cnt_count),
    .cnt_start(cnt_start),
    .pil_rd_req(pil_rd_req),
    .pil_rd_addr(pil_rd_addr),
    .pil_rd_gnt(pil_rd_gnt),
    .pil_rd_valid(pil_rd_valid),
    .pil_rd_data(pil_rd_data),
    .lane_rd_req(lane_rd_req),
    .lane_rd_addr(lane_rd_addr),
    .lane_rd_gnt(lane_rd_gnt),
    .lane_rd_valid(lane_rd_valid),
    .lane_rd_data(lane_rd_data)
  );

  irc_config u_config (
    .clk(clk_core),
    .rst_n(rst_n),
    .reg_wr_en(reg_wr_en),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .desc_latch(desc_latch),
    .desc_truncate(desc_truncate),
    .desc(desc)
  );

  irc_pilot u_pilot (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sf_valid(sf_valid),
    .sf_ready(sf_ready),
    .sf_pilots(sf_pilots),
    .rd_req(pil_rd_req),
    .rd_addr(pil_rd_addr),
    .rd_gnt(pil_rd_gnt),
    .rd_valid(pil_rd_valid),
    .rd_data(pil_rd_data),
    .rb_valid(pil_rb_valid),
    .rb_ready(pil_rb_ready),
    .rb_index(pil_rb_index),
    .rb_h(pil_h),
    .r_sel(pil_r_sel),
    .r_data(pil_r_data)
  );

  irc_average u_average (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .desc(desc),
    .pil_rb_valid(pil_rb_valid),
    .pil_rb_ready(pil_rb_ready),
    .pil_rb_index(pil_rb_index),
    .pil_h(pil_h),
    .pil_r_sel(pil_r_sel),
    .pil_r_data(pil_r_data),
    .rb_valid(avg_rb_valid),
    .rb_ready(avg_rb_ready),
    .rb_index(avg_rb_index),
    .rb_h(avg_h),
    .cov_rd_req(cov_rd_req),
    .cov_rd_addr(cov_rd_addr),
    .cov_rd_gnt(cov_rd_gnt),
    .cov_rd_valid(cov_rd_valid),
    .cov_rd_data(cov_rd_data)
  );

  irc_solver u_solver (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .desc(desc),
    .avg_rb_valid(avg_rb_valid),
    .avg_rb_ready(avg_rb_ready),
    .avg_rb_index(avg_rb_index),
    .avg_h(avg_h),
    .cov_rd_req(cov_rd_req),
    .cov_rd_addr(cov_rd_addr),
    .cov_rd_gnt(cov_rd_gnt),
    .cov_rd_valid(cov_rd_valid),
    .cov_rd_data(cov_rd_data),
    .rb_valid(sol_rb_valid),
    .rb_ready(sol_rb_ready),
    .rb_index(sol_rb_index),
    .wgt_rd_req(wgt_rd_req),
    .wgt_rd_addr(wgt_rd_addr),
    .wgt_rd_gnt(wgt_rd_gnt),
    .wgt_rd_valid(wgt_rd_valid),
    .wgt_rd_data(wgt_rd_data)
  );

  irc_combine #(
    .LANES(LANES)
  ) u_combine (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sol_rb_valid(sol_rb_valid),
    .sol_rb_ready(sol_rb_ready),
    .sol_rb_index(sol_rb_index),
    .wgt_rd_req(wgt_rd_req),
    .wgt_rd_addr(wgt_rd_addr),
    .wgt_rd_gnt(wgt_rd_gnt),
    .wgt_rd_valid(wgt_rd_valid),
    .wgt_rd_data(wgt_rd_data),
    .sf_data_res(sf_data_res),
    .lanes_sf_done(lanes_sf_done),
    .cnt_symbol(cnt_symbol),
    .cnt_rb(cnt_rb),
    .cnt_count(cnt_count),
    .cnt_start(cnt_start),
    .rd_req(lane_rd_req),
    .rd_addr(lane_rd_addr),
    .rd_gnt(lane_rd_gnt),
    .rd_valid(lane_rd_valid),
    .rd_data(lane_rd_data),
    .out_valid(cmb_valid),
    .out_ready(cmb_ready),
    .out_end(cmb_end),
    .out_re(cmb_re),
    .out_im(cmb_im),
    .out_pos(cmb_pos),
    .out_gain(cmb_gain),
    .out_exp(cmb_exp)
  );

  irc_demap u_demap (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_kind(evt_kind),
    .evt_seq(evt_seq),
    .evt_desc(evt_desc),
    .sf_data_total(sf_data_total),
    .cmb_valid(cmb_valid),
    .cmb_ready(cmb_ready),
    .cmb_end(cmb_end),
    .cmb_re(cmb_re),
    .cmb_im(cmb_im),
    .cmb_pos(cmb_pos),
    .cmb_gain(cmb_gain),
    .cmb_exp(cmb_exp),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_tag(llr_tag)
  );

  irc_fabric_pipe u_fabric (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .in_data(fab_in_data),
    .out_data(fab_out_data)
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
