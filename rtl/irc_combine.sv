// Weight application: takes RBs from the solver, loads their weights and
// reads each RB's data slots from the RE buffer, two slots a word. LANES lanes
// combine every data RE over the four antennas in ceil(4/LANES) passes, and
// its codeword position comes from walking the (symbol, RB) table in step.
module irc_combine
  import irc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RB hand-off from the solver
  input  logic         sol_rb_valid,
  output logic         sol_rb_ready,
  input  logic [2:0]   sol_rb_index,

  // Weights memory read port
  output logic         wgt_rd_req,
  output logic [5:0]   wgt_rd_addr,
  input  logic         wgt_rd_gnt,
  input  logic         wgt_rd_valid,
  input  logic [63:0]  wgt_rd_data,

  // Subframe from the ingest
  input  logic [47:0]  sf_data_res,
  output logic         lanes_sf_done,
  output logic [3:0]   cnt_symbol,
  output logic [2:0]   cnt_rb,
  input  logic [3:0]   cnt_count,
  input  logic [9:0]   cnt_start,

  // RE buffer read port
  output logic         rd_req,
  output logic [8:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [191:0] rd_data,

  // Combined REs to the demapper
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_end,
  output logic [31:0]  out_re,
  output logic [31:0]  out_im,
  output logic [9:0]   out_pos,
  output logic [15:0]  out_gain,
  output logic [4:0]   out_exp
);

  localparam int PASSES = (NUM_ANT + LANES - 1) / LANES;
  localparam int PASS_W = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int LANE_STAGES = 3;
  localparam int WORDS = 3;

  typedef enum logic [1:0] {
    IDLE,
    WEIGHTS,
    RUN,
    FINISH
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       is_end;
    logic       first_pass;
    logic       last_pass;
    logic [9:0] pos;
    logic [15:0] gain;
    logic [4:0] exp;
  } side_t;

  logic gated_clk;
  logic clock_enable;

  // Bank gates
  logic rb_load;
  logic rb_clk;
  logic gain_load;
  logic gain_clk;

  state_t state;
  logic [2:0] rb;
  logic [7:0] rb_slots;
  logic [7:0] offered_slots;

  // Weights of the current RB
  logic [1:0]  wgt_requested;
  logic [1:0]  wgt_received;
  logic [15:0] weight_re [NUM_ANT];
  logic [15:0] weight_im [NUM_ANT];
  logic [15:0] gain;
  logic [4:0]  exponent;

  // Word fetch
  logic [6:0]  fetch_left;
  logic [8:0]  fetch_word;
  logic [1:0]  in_flight;
  logic        fetch_grant;

  // Word buffer
  logic [191:0] word_buffer [WORDS];
  logic [1:0]   write_slot;
  logic [1:0]   buffered;
  logic         pop_word;

  // Codeword position walk
  logic [3:0]  walk_symbol;
  logic [3:0]  walk_rank;
  logic [7:0]  walk_left;
  logic        pos_valid;
  logic [9:0]  pos_next;
  logic        walk_step;
  logic        pos_take;
  logic [9:0]  issue_pos;

  // Issue
  logic [7:0]        slot;
  logic [PASS_W-1:0] pass;
  logic              first_pass;
  logic              last_pass;
  logic              last_slot;
  logic              advance;
  logic              issue;
  logic              issue_end;

  // Lanes
  logic [1:0]         lane_read_slot [LANES];
  // Packed, so that each lane's pass keeps its lane's number in sign-off's RTL reader
  logic [LANES-1:0][PASS_W-1:0] lane_pass;
  logic [LANES-1:0]   lane_odd;
  logic [191:0]       lane_word [LANES];
  logic signed [15:0] lane_weight_re [LANES];
  logic signed [15:0] lane_weight_im [LANES];
  logic signed [11:0] lane_sample_re [LANES];
  logic signed [11:0] lane_sample_im [LANES];
  logic signed [28:0] lane_product_re [LANES];
  logic signed [28:0] lane_product_im [LANES];

  side_t side [LANE_STAGES];
  logic signed [31:0] lane_sum_re;
  logic signed [31:0] lane_sum_im;
  logic signed [31:0] total_re;
  logic signed [31:0] total_im;

  // Clock gate
  assign clock_enable = sol_rb_valid
                      | (state != IDLE)
                      | side[0].valid
                      | side[1].valid
                      | side[2].valid
                      | out_valid
                      | lanes_sf_done;

  irc_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Data slots of the offered RB
  // An index past the last RB offers no slots, so that no select reads past the end of sf_data_res.
  always_comb begin
    offered_slots = '0;
    for (int b = 0; b < NUM_RB; b++) begin
      if (sol_rb_index == 3'(b)) begin
        offered_slots = sf_data_res[8 * b +: 8];
      end
    end
  end

  // RB sequencing
  assign sol_rb_ready = (state == IDLE);
  assign issue_end = (state == FINISH) & advance;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (sol_rb_valid) begin
            if (offered_slots != '0) begin
              state <= WEIGHTS;
            end else if (sol_rb_index == 3'(NUM_RB - 1)) begin
              state <= FINISH;
            end
          end
        end
        WEIGHTS: begin
          if (wgt_rd_valid && wgt_received == 2'd2) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (issue && last_pass && last_slot) begin
            state <= (rb == 3'(NUM_RB - 1)) ? FINISH : IDLE;
          end
        end
        FINISH: begin
          if (advance) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // RB taken from the solver
  assign rb_load = (state == IDLE) & sol_rb_valid;

  irc_clock_gate u_rb_gate (
    .clk(gated_clk),
    .enable(rb_load),
    .test_enable(scan_en),
    .gated_clk(rb_clk)
  );

  always_ff @(posedge rb_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb <= '0;
      rb_slots <= '0;
    end else begin
      rb <= sol_rb_index;
      rb_slots <= offered_slots;
    end
  end

  // Subframe done after the end marker enters the pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_sf_done <= 1'b0;
    end else begin
      lanes_sf_done <= issue_end;
    end
  end

  // Weight load, three words an RB
  assign wgt_rd_req = (state == WEIGHTS) & (wgt_requested != 2'd3);
  assign wgt_rd_addr = {rb, 1'b0, wgt_requested};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_requested <= '0;
      wgt_received <= '0;
    end else if (state == IDLE) begin
      wgt_requested <= '0;
      wgt_received <= '0;
    end else begin
      if (wgt_rd_req && wgt_rd_gnt) begin
        wgt_requested <= wgt_requested + 2'd1;
      end
      if (wgt_rd_valid) begin
        wgt_received <= wgt_received + 2'd1;
      end
    end
  end

  // Weight words 0 and 1 each hold an antenna pair
  for (genvar p = 0; p < NUM_ANT / 2; p++) begin : g_weight_pair
    logic        pair_load;
    logic        pair_clk;
    logic [63:0] pair_word;

    assign pair_load = wgt_rd_valid & (wgt_received == 2'(p));

    irc_clock_gate u_pair_gate (
      .clk(gated_clk),
      .enable(pair_load),
      .test_enable(scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_word <= '0;
      end else begin
        pair_word <= wgt_rd_data;
      end
    end

    assign weight_re[2 * p] = pair_word[15:0];
    assign weight_im[2 * p] = pair_word[31:16];
    assign weight_re[2 * p + 1] = pair_word[47:32];
    assign weight_im[2 * p + 1] = pair_word[63:48];
  end

  // Gain and exponent in word 2
  assign gain_load = wgt_rd_valid & wgt_received[1];

  irc_clock_gate u_gain_gate (
    .clk(gated_clk),
    .enable(gain_load),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
      exponent <= '0;
    end else begin
      gain <= wgt_rd_data[15:0];
      exponent <= wgt_rd_data[20:16];
    end
  end

  // Word fetch, at most three words buffered or in flight. A third word keeps
  // one RE a cycle without letting out_ready reach rd_req, which drives the
  // RE buffer macros.
  assign rd_req = (fetch_left != '0) & ((3'(buffered) + 3'(in_flight)) < 3'(WORDS));
  assign rd_addr = fetch_word;
  assign fetch_grant = rd_req & rd_gnt;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_left <= '0;
      fetch_word <= '0;
      in_flight <= '0;
    end else begin
      if (state == IDLE && sol_rb_valid) begin
        fetch_left <= 7'((offered_slots + 8'd1) >> 1);
        fetch_word <= 9'(sol_rb_index) * 9'(RB_SLOTS / 2);
      end else if (fetch_grant) begin
        fetch_left <= fetch_left - 7'd1;
        fetch_word <= fetch_word + 9'd1;
      end
      in_flight <= in_flight + 2'(fetch_grant) - 2'(rd_valid);
    end
  end

  // Word buffer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      buffered <= '0;
    end else begin
      if (rd_valid) begin
        write_slot <= (write_slot == 2'(WORDS - 1)) ? '0 : write_slot + 2'd1;
      end
      buffered <= buffered + 2'(rd_valid) - 2'(pop_word);
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic         word_load;
    logic         word_clk;
    logic [191:0] word;

    assign word_load = rd_valid & (write_slot == 2'(w));

    irc_clock_gate u_word_gate (
      .clk(gated_clk),
      .enable(word_load),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= rd_data;
      end
    end

    assign word_buffer[w] = word;
  end

  // Position walk
  assign cnt_symbol = walk_symbol;
  assign cnt_rb = rb;
  assign pos_take = issue & first_pass;
  assign walk_step = (walk_left != '0) & (~pos_valid | pos_take);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_symbol <= '0;
      walk_rank <= '0;
      walk_left <= '0;
      pos_valid <= 1'b0;
      pos_next <= '0;
    end else if (state == IDLE) begin
      walk_symbol <= '0;
      walk_rank <= '0;
      walk_left <= sol_rb_valid ? offered_slots : '0;
      pos_valid <= 1'b0;
    end else if (walk_step) begin
      if (walk_rank < cnt_count) begin
        pos_next <= cnt_start + 10'(walk_rank);
        pos_valid <= 1'b1;
        walk_left <= walk_left - 8'd1;
        if (walk_rank == cnt_count - 4'd1) begin
          walk_symbol <= walk_symbol + 4'd1;
          walk_rank <= '0;
        end else begin
          walk_rank <= walk_rank + 4'd1;
        end
      end else begin
        pos_valid <= 1'b0;
        walk_symbol <= walk_symbol + 4'd1;
        walk_rank <= '0;
      end
    end else if (pos_take) begin
      pos_valid <= 1'b0;
    end
  end

  // Position of the RE in the lanes, kept over its passes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pos <= '0;
    end else if (pos_take) begin
      issue_pos <= pos_next;
    end
  end

  // Issue, one pass of the lanes a cycle
  assign advance = ~out_valid | out_ready;
  assign first_pass = (pass == '0);
  assign last_pass = (pass == PASS_W'(PASSES - 1));
  assign last_slot = (slot == rb_slots - 8'd1);
  assign issue = advance & (state == RUN) & (buffered != '0) & (pos_valid | ~first_pass);
  assign pop_word = issue & last_pass & (slot[0] | last_slot);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      pass <= '0;
    end else if (state == IDLE) begin
      slot <= '0;
      pass <= '0;
    end else if (issue) begin
      if (last_pass) begin
        pass <= '0;
        slot <= slot + 8'd1;
      end else begin
        pass <= pass + PASS_W'(1);
      end
    end
  end

  // Operand selects
  // Each lane keeps its own copy of the read slot, pass and slot parity, so
  // that a select register drives one lane's operand muxes, not all of them.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_read_slot[l] <= '0;
        lane_pass[l] <= '0;
        lane_odd[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (pop_word) begin
          lane_read_slot[l] <= (lane_read_slot[l] == 2'(WORDS - 1)) ? '0 : lane_read_slot[l] + 2'd1;
        end
        if (state == IDLE) begin
          lane_pass[l] <= '0;
          lane_odd[l] <= 1'b0;
        end else if (issue && last_pass) begin
          lane_pass[l] <= '0;
          lane_odd[l] <= ~lane_odd[l];
        end else if (issue) begin
          lane_pass[l] <= lane_pass[l] + PASS_W'(1);
        end
      end
    end
  end

  // Lane l takes antenna pass * LANES + l, or zero past the last antenna.
  // Even slots sit in the low half of each antenna's word.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_word[l] = '0;
      for (int w = 0; w < WORDS; w++) begin
        if (lane_read_slot[l] == 2'(w)) begin
          lane_word[l] = word_buffer[w];
        end
      end
      lane_weight_re[l] = '0;
      lane_weight_im[l] = '0;
      lane_sample_re[l] = '0;
      lane_sample_im[l] = '0;
      for (int p = 0; p < PASSES; p++) begin
        if (p * LANES + l < NUM_ANT && lane_pass[l] == PASS_W'(p)) begin
          lane_weight_re[l] = weight_re[p * LANES + l];
          lane_weight_im[l] = weight_im[p * LANES + l];
          lane_sample_re[l] = lane_word[l][48 * (p * LANES + l) + 24 * lane_odd[l] +: 12];
          lane_sample_im[l] = lane_word[l][48 * (p * LANES + l) + 24 * lane_odd[l] + 12 +: 12];
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    irc_lane u_lane (
      .clk(gated_clk),
      .rst_n(rst_n),
      .advance(advance),
      .weight_re(lane_weight_re[l]),
      .weight_im(lane_weight_im[l]),
      .sample_re(lane_sample_re[l]),
      .sample_im(lane_sample_im[l]),
      .product_re(lane_product_re[l]),
      .product_im(lane_product_im[l])
    );
  end

  // Side band beside the lanes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LANE_STAGES; i++) begin
        side[i] <= '0;
      end
    end else if (advance) begin
      side[0].valid <= issue | issue_end;
      side[0].is_end <= issue_end;
      side[0].first_pass <= first_pass;
      side[0].last_pass <= last_pass | issue_end;
      side[0].pos <= pos_take ? pos_next : issue_pos;
      side[0].gain <= gain;
      side[0].exp <= exponent;
      for (int i = 1; i < LANE_STAGES; i++) begin
        side[i] <= side[i - 1];
      end
    end
  end

  // Sum over the lanes
  always_comb begin
    lane_sum_re = '0;
    lane_sum_im = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum_re = lane_sum_re + 32'(lane_product_re[l]);
      lane_sum_im = lane_sum_im + 32'(lane_product_im[l]);
    end
  end

  if (PASSES > 1) begin : g_passes
    logic signed [31:0] partial_re;
    logic signed [31:0] partial_im;
    logic               partial_load;
    logic               partial_clk;

    // The last pass's sum is never read back, so only earlier passes load it
    assign partial_load = advance & side[LANE_STAGES - 1].valid & ~side[LANE_STAGES - 1].last_pass;

    irc_clock_gate u_partial_gate (
      .clk(gated_clk),
      .enable(partial_load),
      .test_enable(scan_en),
      .gated_clk(partial_clk)
    );

    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_re <= '0;
        partial_im <= '0;
      end else begin
        partial_re <= total_re;
        partial_im <= total_im;
      end
    end

    assign total_re = side[LANE_STAGES - 1].first_pass ? lane_sum_re : partial_re + lane_sum_re;
    assign total_im = side[LANE_STAGES - 1].first_pass ? lane_sum_im : partial_im + lane_sum_im;
  end else begin : g_single_pass
    assign total_re = lane_sum_re;
    assign total_im = lane_sum_im;
  end

  // Output register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_re <= '0;
      out_im <= '0;
      out_pos <= '0;
      out_gain <= '0;
      out_exp <= '0;
    end else if (advance) begin
      out_valid <= side[LANE_STAGES - 1].valid & side[LANE_STAGES - 1].last_pass;
      out_end <= side[LANE_STAGES - 1].is_end;
      out_re <= total_re;
      out_im <= total_im;
      out_pos <= side[LANE_STAGES - 1].pos;
      out_gain <= side[LANE_STAGES - 1].gain;
      out_exp <= side[LANE_STAGES - 1].exp;
    end
  end

endmodule
