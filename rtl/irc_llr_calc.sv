// Max-log LLRs of one combined RE a cycle, scaled, rounded and saturated.
// The input is a two-entry skid buffer, so cmb_ready comes from registers.
// The five stages behind it hold together while the accumulator stalls.
module irc_llr_calc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Combined REs
  input  logic        in_open,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_end,
  input  logic [31:0] in_re,
  input  logic [31:0] in_im,
  input  logic [9:0]  in_pos,
  input  logic [15:0] in_gain,
  input  logic [4:0]  in_exp,

  // Descriptor of the subframe
  input  logic        mod16,
  input  logic [7:0]  llr_scale,

  // LLRs to the accumulator
  input  logic        out_hold,
  output logic        out_valid,
  output logic        out_end,
  output logic [9:0]  out_pos,
  output logic [31:0] out_llr,
  output logic        busy
);

  // The combiner bounds |re| and |im| by 2^29, so 31 bits hold every LLR term
  localparam int TERM_W = 31;
  localparam int PRODUCT_W = TERM_W + 8;
  localparam int PARTIAL_W = TERM_W + 4;
  localparam int SHIFT_W = PRODUCT_W - 17;
  localparam int CLAMP_W = 10;
  localparam int FLIP_COPIES = 4;
  localparam logic signed [13:0] LEVEL = 14'sd5181;

  typedef struct packed {
    logic        is_end;
    logic [31:0] re;
    logic [31:0] im;
    logic [9:0]  pos;
    logic [15:0] gain;
    logic [4:0]  exp;
  } beat_t;

  logic  advance;
  logic  in_fire;
  beat_t in_beat;

  // Input skid
  logic  head_valid;
  beat_t head;
  logic  spare_valid;
  beat_t spare;
  logic  spare_load;
  logic  spare_clk;

  // Threshold stage
  logic                      s1_valid;
  logic                      s1_end;
  logic [9:0]                s1_pos;
  logic [4:0]                s1_exp;
  logic signed [TERM_W-1:0]  s1_re;
  logic signed [TERM_W-1:0]  s1_im;
  logic signed [28:0]        s1_level;

  // Scaled values x s, y s and T s, each as two partial products over the
  // low and the high four bits of the scale
  logic                      s2_valid;
  logic                      s2_end;
  logic [9:0]                s2_pos;
  logic [4:0]                s2_exp;
  logic signed [PARTIAL_W-1:0] s2_low [3];
  logic signed [PARTIAL_W-1:0] s2_high [3];
  logic [FLIP_COPIES-1:0]    s2_subtract_re;
  logic [FLIP_COPIES-1:0]    s2_subtract_im;

  // Scaled terms, floor of the product over 2^17
  logic                      s3_valid;
  logic                      s3_end;
  logic [9:0]                s3_pos;
  logic [4:0]                s3_exp;
  logic signed [SHIFT_W-1:0] s3_scaled [4];

  // Shifted and clamped
  logic                      s4_valid;
  logic                      s4_end;
  logic [9:0]                s4_pos;
  logic signed [CLAMP_W-1:0] s4_clamped [4];

  logic signed [TERM_W-1:0]    value [3];
  logic signed [PRODUCT_W-1:0] scaled [3];
  logic signed [PRODUCT_W-1:0] term [4];
  logic [PRODUCT_W-1:0]      flip_re;
  logic [PRODUCT_W-1:0]      flip_im;
  logic signed [SHIFT_W-1:0]   shifted [4];
  logic signed [CLAMP_W:0]     rounded [4];
  logic [7:0]                  llr [4];

  assign advance = ~out_hold;
  assign busy = head_valid | s1_valid | s2_valid | s3_valid | s4_valid | out_valid;

  // Input skid
  assign in_ready = in_open & ~spare_valid;
  assign in_fire = in_valid & in_ready;
  assign in_beat = '{is_end: in_end, re: in_re, im: in_im, pos: in_pos, gain: in_gain, exp: in_exp};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      if (spare_valid) begin
        head <= spare;
      end else if (in_fire) begin
        head <= in_beat;
      end
      head_valid <= spare_valid | in_fire;
      spare_valid <= 1'b0;
    end else if (in_fire) begin
      if (head_valid) begin
        spare_valid <= 1'b1;
      end else begin
        head <= in_beat;
        head_valid <= 1'b1;
      end
    end
  end

  // The spare entry is read only while spare_valid is set, and that is set
  // exactly when a stalled head takes a beat. Loading it on every beat that
  // meets a full head keeps the stall, which is a deep decode, off its gate.
  assign spare_load = in_fire & head_valid;

  irc_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare <= '0;
    end else begin
      spare <= in_beat;
    end
  end

  // Threshold T = g * 2/sqrt(10) in Q13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_end <= 1'b0;
      s1_pos <= '0;
      s1_exp <= '0;
      s1_re <= '0;
      s1_im <= '0;
      s1_level <= '0;
    end else if (advance) begin
      s1_valid <= head_valid;
      s1_end <= head.is_end;
      s1_pos <= head.pos;
      s1_exp <= head.exp;
      s1_re <= head.re[TERM_W-1:0];
      s1_im <= head.im[TERM_W-1:0];
      s1_level <= $signed(head.gain) * LEVEL;
    end
  end

  // Scale first, so that (T - |x|) s is formed as T s - |x s| and three
  // multipliers serve the four LLRs. The scale is never negative, so x s
  // has the sign of x.
  assign value[0] = s1_re;
  assign value[1] = s1_im;
  assign value[2] = TERM_W'(s1_level);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_end <= 1'b0;
      s2_pos <= '0;
      s2_exp <= '0;
      s2_subtract_re <= '0;
      s2_subtract_im <= '0;
      for (int i = 0; i < 3; i++) begin
        s2_low[i] <= '0;
        s2_high[i] <= '0;
      end
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_end <= s1_end;
      s2_pos <= s1_pos;
      s2_exp <= s1_exp;
      s2_subtract_re <= {FLIP_COPIES{~s1_re[TERM_W-1]}};
      s2_subtract_im <= {FLIP_COPIES{~s1_im[TERM_W-1]}};
      for (int i = 0; i < 3; i++) begin
        s2_low[i] <= value[i] * $signed({1'b0, llr_scale[3:0]});
        s2_high[i] <= value[i] * $signed({1'b0, llr_scale[7:4]});
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      scaled[i] = PRODUCT_W'(s2_low[i]) + (PRODUCT_W'(s2_high[i]) <<< 4);
    end
  end

  // The 16QAM terms take all four partial products in one sum, with x s
  // inverted and 2 added when it is subtracted, so the stage has a single
  // carry chain instead of two in a row. The subtract flag has a copy for
  // each quarter of the word, so that no flop drives all 78 inversions.
  always_comb begin
    for (int i = 0; i < PRODUCT_W; i++) begin
      flip_re[i] = s2_subtract_re[i * FLIP_COPIES / PRODUCT_W];
      flip_im[i] = s2_subtract_im[i * FLIP_COPIES / PRODUCT_W];
    end
  end

  assign term[0] = scaled[0];
  assign term[1] = scaled[1];
  assign term[2] = !mod16 ? '0 : PRODUCT_W'(s2_low[2]) + (PRODUCT_W'(s2_high[2]) <<< 4)
                                 + (PRODUCT_W'(s2_low[0]) ^ flip_re)
                                 + ((PRODUCT_W'(s2_high[0]) <<< 4) ^ flip_re)
                                 + PRODUCT_W'({s2_subtract_re[0], 1'b0});
  assign term[3] = !mod16 ? '0 : PRODUCT_W'(s2_low[2]) + (PRODUCT_W'(s2_high[2]) <<< 4)
                                 + (PRODUCT_W'(s2_low[1]) ^ flip_im)
                                 + ((PRODUCT_W'(s2_high[1]) <<< 4) ^ flip_im)
                                 + PRODUCT_W'({s2_subtract_im[0], 1'b0});

  // The low 17 bits only feed the floor, so they are not kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_end <= 1'b0;
      s3_pos <= '0;
      s3_exp <= '0;
      for (int k = 0; k < 4; k++) begin
        s3_scaled[k] <= '0;
      end
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_end <= s2_end;
      s3_pos <= s2_pos;
      s3_exp <= s2_exp;
      for (int k = 0; k < 4; k++) begin
        s3_scaled[k] <= term[k][PRODUCT_W-1:17];
      end
    end
  end

  // Shift by the RB's exponent, then clamp to ten bits, which keeps every
  // value that can round into the 8-bit range
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shifted[k] = s3_scaled[k] >>> s3_exp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_end <= 1'b0;
      s4_pos <= '0;
      for (int k = 0; k < 4; k++) begin
        s4_clamped[k] <= '0;
      end
    end else if (advance) begin
      s4_valid <= s3_valid;
      s4_end <= s3_end;
      s4_pos <= s3_pos;
      for (int k = 0; k < 4; k++) begin
        if (shifted[k] > SHIFT_W'(2 ** (CLAMP_W - 1) - 1)) begin
          s4_clamped[k] <= CLAMP_W'(2 ** (CLAMP_W - 1) - 1);
        end else if (shifted[k] < -SHIFT_W'(2 ** (CLAMP_W - 1))) begin
          s4_clamped[k] <= CLAMP_W'(-(2 ** (CLAMP_W - 1)));
        end else begin
          s4_clamped[k] <= shifted[k][CLAMP_W-1:0];
        end
      end
    end
  end

  // Round half up and saturate to 8 bits
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rounded[k] = ((CLAMP_W + 1)'(s4_clamped[k]) + 11'sd1) >>> 1;
      if (rounded[k] > 11'sd127) begin
        llr[k] = 8'h7F;
      end else if (rounded[k] < -11'sd128) begin
        llr[k] = 8'h80;
      end else begin
        llr[k] = rounded[k][7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_pos <= '0;
      out_llr <= '0;
    end else if (advance) begin
      out_valid <= s4_valid;
      out_end <= s4_end;
      out_pos <= s4_pos;
      out_llr <= {llr[3], llr[2], llr[1], llr[0]};
    end
  end

endmodule
