// Symmetric LLR range of steppings A1 and B1, as the metal-only change adds it at the D pins of the
// output registers. Its inputs are the nets at those D pins, the word and the word kind of the
// next cycle, and its outputs the new D values of each byte's bit 0.
module irc_symmetric_delta (
  input  logic [31:0] data_next,
  input  logic [1:0]  kind_next,
  output logic [3:0]  low_next
);

  for (genvar k = 0; k < 4; k++) begin : g_byte
    assign low_next[k] = data_next[8*k] | (kind_next == 2'd0 && data_next[8*k+7 -: 7] == 7'b1000000);
  end

endmodule
