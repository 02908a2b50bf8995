// Two register stages of the fabric bus on clk_fab, cleared while rst_fab_n is low
module irc_fabric_pipe #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // rst_n is synchronous to clk, so the first beat after release is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= in_data;
      stage2 <= stage1;
    end
  end

  assign out_data = stage2;

endmodule
