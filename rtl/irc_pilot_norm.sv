// Pilot unit's shared scaling multiplier: rsh(value * RECIP[count], 15)
module irc_pilot_norm (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue_valid,
  input  logic [4:0]         issue_tag,
  input  logic signed [30:0] issue_value,
  input  logic [4:0]         issue_count,
  output logic               result_valid,
  output logic [4:0]         result_tag,
  output logic signed [25:0] result_value
);

  logic [15:0]           recip;
  logic                  issue_clk;
  logic [3:0][34:0]      partial;

  // The rounding bits and the sign copies above the result are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [46:0]    product;
  /* verilator lint_on UNUSEDSIGNAL */

  irc_pilot_recip u_recip (
    .count(issue_count),
    .recip(recip)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= issue_valid;
    end
  end

  // Four 31x4 partial products, short enough to follow the operand select
  irc_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_tag <= '0;
      partial <= '0;
    end else begin
      result_tag <= issue_tag;
      for (int k = 0; k < 4; k++) begin
        partial[k] <= 35'(issue_value) * 35'($signed({1'b0, recip[4 * k +: 4]}));
      end
    end
  end

  // Sum, round and shift. Residual parts stay within 4095, so h fits 12 bits and R 26
  // bits, and no clamp is needed.
  assign product = 47'($signed(partial[0]))
                 + (47'($signed(partial[1])) <<< 4)
                 + (47'($signed(partial[2])) <<< 8)
                 + (47'($signed(partial[3])) <<< 12)
                 + 47'(16384);
  assign result_value = product[40:15];

endmodule
