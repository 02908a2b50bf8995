// One part of the averager's update, R_avg + rsh((R - R_avg) * factor, 8), five cycles
module irc_average_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] stored,
  input  logic [31:0] incoming,
  input  logic [8:0]  factor,
  output logic [31:0] result
);

  logic signed [31:0] fresh;
  logic signed [32:0] difference;
  logic signed [31:0] previous;
  logic signed [41:0] partial_low;
  logic signed [37:0] partial_high;

  // The pipeline runs every cycle, and the read-write schedule picks the cycles that count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
      difference <= '0;
      previous <= '0;
      partial_low <= '0;
      partial_high <= '0;
      result <= '0;
    end else begin
      fresh <= incoming;

      // Difference
      difference <= 33'(fresh) - 33'($signed(stored));
      previous <= stored;

      // Multiply by the low and high bits of the factor, with the old value and rounding
      partial_low <= 42'(difference) * 42'($signed({1'b0, factor[3:0]}))
                   + (42'(previous) <<< 8)
                   + 42'(128);
      partial_high <= 38'(difference) * 38'($signed({1'b0, factor[8:4]}));

      // The result lies between the old and the new value, so it needs no clamp
      result <= 32'((partial_low + (42'(partial_high) <<< 4)) >>> 8);
    end
  end

endmodule
