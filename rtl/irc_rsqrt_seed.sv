// Reciprocal square root seed, computed from a registered operand in the second loop stage
module irc_rsqrt_seed
  import irc_solver_rom_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] operand,
  output logic [15:0] seed
);

  logic [15:0] operand_q;
  logic        nonpositive;
  logic [5:0]  index;
  logic [2:0]  half_exponent;
  logic [13:0] table_word;
  logic [20:0] scaled;

  // The operand is registered as it is read, so the first stage carries no
  // seed logic behind the read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_q <= '0;
    end else begin
      operand_q <= operand;
    end
  end

  // Normalize by an even shift so the top bit pair is nonzero
  assign nonpositive = operand_q[15] | (operand_q == 16'd0);

  always_comb begin
    index = {operand_q[0], 5'd0};
    half_exponent = 3'd7;
    for (int k = 6; k >= 0; k--) begin
      if (operand_q[14-2*k -: 2] != 2'd0) begin
        index = 6'(({operand_q[14:0], 6'd0} << (2 * k)) >> 15);
        half_exponent = 3'(k);
      end
    end
  end

  // Table, scale back and saturate
  assign table_word = seed_word(index);
  assign scaled = {7'd0, table_word} << half_exponent;

  always_comb begin
    if (nonpositive || scaled[20:15] != 6'd0) begin
      seed = 16'h7fff;
    end else begin
      seed = scaled[15:0];
    end
  end

endmodule
