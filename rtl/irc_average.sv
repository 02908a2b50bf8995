// The averager updates each RB's ten covariance entries in the covariance memory.
// An RB takes twenty port cycles in four blocks of five, which read entries 0 to 4,
// write them back five cycles later, and then do the same for entries 5 to 9. The
// solver's reads get the port outside these blocks, and each RB is passed on with its h.
module irc_average
  import irc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // Only the restart flag and alpha are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t         desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          pil_rb_valid,
  output logic          pil_rb_ready,
  input  logic [2:0]    pil_rb_index,
  input  logic [127:0]  pil_h,
  output logic [3:0]    pil_r_sel,
  input  logic [63:0]   pil_r_data,
  output logic          rb_valid,
  input  logic          rb_ready,
  output logic [2:0]    rb_index,
  output logic [127:0]  rb_h,
  input  logic          cov_rd_req,
  input  logic [5:0]    cov_rd_addr,
  output logic          cov_rd_gnt,
  output logic          cov_rd_valid,
  output logic [63:0]   cov_rd_data
);

  logic        gated_clk;
  logic        clock_enable;

  // Sequence
  logic        busy;
  logic        waiting;
  logic [1:0]  block;
  logic [2:0]  slot;
  logic [3:0]  entry;
  logic [5:0]  base;
  logic [8:0]  factor;
  logic        restart;
  logic        restart_now;
  logic [63:0] old_value;
  logic        start;
  logic        finish;
  logic        hand_off;
  logic        valid;
  logic        start_clk;
  logic        hand_off_clk;

  // Memory port
  logic        mem_en;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [63:0] mem_din;
  logic [63:0] mem_dout;
  logic [63:0] stored;
  logic        granted;
  logic        port_free;

  // Clock gate
  assign clock_enable = pil_rb_valid || busy || waiting || rb_valid || cov_rd_req || granted || cov_rd_valid;

  irc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Update sequence
  assign start = pil_rb_valid && !busy && !waiting;
  assign finish = busy && (block == 2'd3) && (slot == 3'd4);
  assign hand_off = waiting && !rb_valid;
  assign pil_rb_ready = hand_off;
  assign entry = (block[1] ? 4'd5 : 4'd0) + 4'(slot);

  // Restart is the same for all six RBs, because valid only changes after RB 5
  assign restart_now = desc.cov_restart || !valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      block <= '0;
      slot <= '0;
    end else if (start) begin
      busy <= 1'b1;
      block <= '0;
      slot <= '0;
    end else if (busy) begin
      if (slot == 3'd4) begin
        slot <= '0;
        block <= block + 2'd1;
      end else begin
        slot <= slot + 3'd1;
      end
      if (finish) begin
        busy <= 1'b0;
        waiting <= 1'b1;
      end
    end else if (hand_off) begin
      waiting <= 1'b0;
    end
  end

  // RB's address and factor, taken as the RB starts
  irc_clock_gate u_start_gate (
    .clk(gated_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      factor <= '0;
      restart <= 1'b0;
    end else begin
      base <= 6'(pil_rb_index) * 6'd10;
      restart <= restart_now;
      factor <= restart_now ? 9'd256 : 9'd256 - 9'(desc.alpha);
    end
  end

  // Covariance average is valid once a whole subframe has been written
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (hand_off && (pil_rb_index == 3'd5)) begin
      valid <= 1'b1;
    end
  end

  // Entry read last cycle, for the pilot unit's R select
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pil_r_sel <= '0;
    end else begin
      pil_r_sel <= entry;
    end
  end

  // Hand-off to the solver
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else if (hand_off) begin
      rb_valid <= 1'b1;
    end else if (rb_ready) begin
      rb_valid <= 1'b0;
    end
  end

  irc_clock_gate u_hand_off_gate (
    .clk(gated_clk),
    .enable(hand_off),
    .test_enable(scan_en),
    .gated_clk(hand_off_clk)
  );

  always_ff @(posedge hand_off_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_index <= '0;
      rb_h <= '0;
    end else begin
      rb_index <= pil_rb_index;
      rb_h <= pil_h;
    end
  end

  // Memory port, the averager first. The free flag is a register that is low in
  // reset, so the port grants nothing until the clock has run once after it.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_free <= 1'b0;
    end else begin
      port_free <= !start && !(busy && !finish);
    end
  end

  assign cov_rd_gnt = cov_rd_req && port_free;
  assign mem_en = busy || cov_rd_gnt;
  assign mem_we = busy && block[0];
  assign mem_addr = busy ? base + 6'(entry) : cov_rd_addr;

  irc_sram_64x64 u_memory (
    .clk(gated_clk),
    .scan_en(scan_en),
    .en(mem_en),
    .we(mem_we),
    .addr(mem_addr),
    .din(mem_din),
    .bit_mask({64{1'b1}}),
    .dout(mem_dout)
  );

  // Read data is registered at the macro's pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      granted <= 1'b0;
      cov_rd_valid <= 1'b0;
    end else begin
      stored <= mem_dout;
      granted <= cov_rd_gnt;
      cov_rd_valid <= granted;
    end
  end

  assign cov_rd_data = stored;

  // A restart ignores the stored value, which may never have been written since power-up
  assign old_value = restart ? 64'd0 : stored;

  // Real and imaginary parts
  irc_average_update u_update_re (
    .clk(gated_clk),
    .rst_n(rst_n),
    .stored(old_value[31:0]),
    .incoming(pil_r_data[31:0]),
    .factor(factor),
    .result(mem_din[31:0])
  );

  irc_average_update u_update_im (
    .clk(gated_clk),
    .rst_n(rst_n),
    .stored(old_value[63:32]),
    .incoming(pil_r_data[63:32]),
    .factor(factor),
    .result(mem_din[63:32])
  );

endmodule
