// Carry-save reduction of ROWS addends by LEVELS rows of full adders
module irc_solver_csa #(
  parameter int WIDTH = 33,
  parameter int ROWS = 19,
  parameter int LEVELS = 6,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS*WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS*WIDTH-1:0] rows_out
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  if (rows_after(LEVELS) != OUT_ROWS) begin : g_bad_size
    $error("irc_solver_csa: %0d levels leave %0d rows, not %0d", LEVELS, rows_after(LEVELS), OUT_ROWS);
  end

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_input
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows_in[r*WIDTH +: WIDTH];
      end
    end else begin : g_compress
      localparam int ABOVE = rows_after(l - 1);

      // Full adders on each group of three rows
      for (genvar g = 0; g < ABOVE / 3; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;

        assign x = g_level[l-1].row[3*g];
        assign y = g_level[l-1].row[3*g+1];
        assign z = g_level[l-1].row[3*g+2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g+1] = {majority, 1'b0};
      end

      // Rows left over pass through
      for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
        assign row[2*(ABOVE/3)+r] = g_level[l-1].row[3*(ABOVE/3)+r];
      end
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_output
    assign rows_out[r*WIDTH +: WIDTH] = g_level[LEVELS].row[r];
  end

endmodule
