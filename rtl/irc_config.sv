// Configuration registers and the subframe descriptor
module irc_config
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_wr_en,
  input  logic [3:0]  reg_addr,
  // Register fields are at most 8 bits wide
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] reg_rdata,

  input  logic        desc_latch,
  input  logic        desc_truncate,
  output desc_t       desc
);

  localparam logic [15:0] BLOCK_ID = 16'h4952;

  logic       mode16;
  logic [2:0] repetition;
  logic [7:0] group;
  logic [7:0] alpha;
  logic [7:0] llr_scale;

  logic       latched_mod16;
  logic       latched_first;
  logic       latched_last;
  logic       latched_restart;
  logic [7:0] latched_group;
  logic [7:0] latched_alpha;
  logic [7:0] latched_scale;

  // Register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode16 <= 1'b0;
      repetition <= 3'b111;
      group <= 8'h00;
      alpha <= 8'hC0;
      llr_scale <= 8'h5A;
    end else if (reg_wr_en) begin
      case (reg_addr)
        4'h1: mode16 <= reg_wdata[0];
        4'h2: repetition <= reg_wdata[2:0];
        4'h3: group <= reg_wdata[7:0];
        4'h4: alpha <= reg_wdata[7:0];
        4'h5: llr_scale <= reg_wdata[7:0];
        default: ;
      endcase
    end
  end

  // Register reads
  always_comb begin
    case (reg_addr)
      4'h0: reg_rdata = BLOCK_ID;
      4'h1: reg_rdata = {15'd0, mode16};
      4'h2: reg_rdata = {13'd0, repetition};
      4'h3: reg_rdata = {8'd0, group};
      4'h4: reg_rdata = {8'd0, alpha};
      4'h5: reg_rdata = {8'd0, llr_scale};
      default: reg_rdata = 16'd0;
    endcase
  end

  // Descriptor latch
  // A dropped subframe still owns the start of its group and of the
  // covariance average, so its first and restart flags pass to the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_mod16 <= 1'b0;
      latched_first <= 1'b0;
      latched_last <= 1'b0;
      latched_restart <= 1'b0;
      latched_group <= 8'h00;
      latched_alpha <= 8'h00;
      latched_scale <= 8'h00;
    end else if (desc_latch) begin
      latched_mod16 <= mode16;
      latched_first <= repetition[0] | (desc_truncate & latched_first);
      latched_last <= repetition[1];
      latched_restart <= repetition[2] | (desc_truncate & latched_restart);
      latched_group <= group;
      latched_alpha <= alpha;
      latched_scale <= llr_scale;
    end
  end

  // Diagonal load is reserved in this stepping
  assign desc.diag_load = 8'h00;
  assign desc.llr_scale = latched_scale;
  assign desc.alpha = latched_alpha;
  assign desc.group = latched_group;
  assign desc.cov_restart = latched_restart;
  assign desc.rep_last = latched_last;
  assign desc.rep_first = latched_first;
  assign desc.mod16 = latched_mod16;

endmodule
