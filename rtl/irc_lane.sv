// One weight-application lane: conj(w) * y from three real products.
// With m1 = (wr - wi) yr, m2 = wr (yi - yr) and m3 = wi (yr + yi), the real
// part is m1 + m3 and the imaginary part m1 + m2. Each product is formed as
// two partial products over the low six and the high bits of its short
// operand, registered apart, and added in the last stage.
module irc_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic signed [15:0] weight_re,
  input  logic signed [15:0] weight_im,
  input  logic signed [11:0] sample_re,
  input  logic signed [11:0] sample_im,
  output logic signed [28:0] product_re,
  output logic signed [28:0] product_im
);

  // Operands, with the pre-additions
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [16:0] w_diff;
  logic signed [11:0] y_re;
  logic signed [12:0] y_diff;
  logic signed [12:0] y_sum;

  // Partial products
  logic signed [23:0] m1_low;
  logic signed [22:0] m1_high;
  logic signed [22:0] m2_low;
  logic signed [22:0] m2_high;
  logic signed [22:0] m3_low;
  logic signed [22:0] m3_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_re <= '0;
      w_im <= '0;
      w_diff <= '0;
      y_re <= '0;
      y_diff <= '0;
      y_sum <= '0;
    end else if (advance) begin
      w_re <= weight_re;
      w_im <= weight_im;
      w_diff <= 17'(weight_re) - 17'(weight_im);
      y_re <= sample_re;
      y_diff <= 13'(sample_im) - 13'(sample_re);
      y_sum <= 13'(sample_im) + 13'(sample_re);
    end
  end

  // The low six bits are taken unsigned, the rest keeps the sign
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_low <= '0;
      m1_high <= '0;
      m2_low <= '0;
      m2_high <= '0;
      m3_low <= '0;
      m3_high <= '0;
    end else if (advance) begin
      m1_low <= w_diff * $signed({1'b0, y_re[5:0]});
      m1_high <= w_diff * $signed(y_re[11:6]);
      m2_low <= w_re * $signed({1'b0, y_diff[5:0]});
      m2_high <= w_re * $signed(y_diff[12:6]);
      m3_low <= w_im * $signed({1'b0, y_sum[5:0]});
      m3_high <= w_im * $signed(y_sum[12:6]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else if (advance) begin
      product_re <= 29'(m1_low) + (29'(m1_high) <<< 6) + 29'(m3_low) + (29'(m3_high) <<< 6);
      product_im <= 29'(m1_low) + (29'(m1_high) <<< 6) + 29'(m2_low) + (29'(m2_high) <<< 6);
    end
  end

endmodule
