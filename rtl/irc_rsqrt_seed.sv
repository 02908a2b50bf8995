// Reciprocal square root seed, split over the two loop stages
module irc_rsqrt_seed
  import irc_solver_rom_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] operand,
  output logic [15:0] seed
);

  logic        nonpositive;
  logic [5:0]  index;
  logic [2:0]  half_exponent;
  logic        nonpositive_q;
  logic [5:0]  index_q;
  logic [2:0]  half_exponent_q;
  logic [13:0] table_word;
  logic [20:0] scaled;

  // Normalize by an even shift so the top bit pair is nonzero
  assign nonpositive = operand[15] | (operand == 16'd0);

  always_comb begin
    index = {operand[0], 5'd0};
    half_exponent = 3'd7;
    for (int k = 6; k >= 0; k--) begin
      if (operand[14-2*k -: 2] != 2'd0) begin
        index = 6'(({operand[14:0], 6'd0} << (2 * k)) >> 15);
        half_exponent = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonpositive_q <= 1'b0;
      index_q <= '0;
      half_exponent_q <= '0;
    end else begin
      nonpositive_q <= nonpositive;
      index_q <= index;
      half_exponent_q <= half_exponent;
    end
  end

  // Table, scale back and saturate
  assign table_word = seed_word(index_q);
  assign scaled = {7'd0, table_word} << half_exponent_q;

  always_comb begin
    if (nonpositive_q || scaled[20:15] != 6'd0) begin
      seed = 16'h7fff;
    end else begin
      seed = scaled[15:0];
    end
  end

endmodule
