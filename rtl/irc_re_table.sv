// Data-RE count and first codeword position of every (symbol, RB) pair
module irc_re_table
  import irc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Update from the ingest, applied one cycle later
  input  logic       clear,
  input  logic       wr_en,
  input  logic [3:0] wr_symbol,
  input  logic [2:0] wr_rb,
  input  logic [3:0] wr_count,
  input  logic [9:0] wr_start,

  // Lookup for the lanes
  input  logic [3:0] rd_symbol,
  input  logic [2:0] rd_rb,
  output logic [3:0] rd_count,
  output logic [9:0] rd_start
);

  localparam int ENTRIES = NUM_SYM * NUM_RB;

  logic       clear_q;
  logic       write_q;
  logic [3:0] symbol_q;
  logic [2:0] rb_q;
  logic [3:0] count_q;
  logic [9:0] start_q;

  logic [3:0] count [ENTRIES];
  logic [9:0] start [ENTRIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      write_q <= 1'b0;
      symbol_q <= '0;
      rb_q <= '0;
      count_q <= '0;
      start_q <= '0;
    end else begin
      clear_q <= clear;
      write_q <= wr_en;
      if (wr_en) begin
        symbol_q <= wr_symbol;
        rb_q <= wr_rb;
        count_q <= wr_count;
        start_q <= wr_start;
      end
    end
  end

  // Entries
  for (genvar s = 0; s < NUM_SYM; s++) begin : g_symbol
    for (genvar b = 0; b < NUM_RB; b++) begin : g_rb
      localparam int E = s * NUM_RB + b;

      logic hit;

      assign hit = write_q && symbol_q == 4'(s) && rb_q == 3'(b);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count[E] <= '0;
          start[E] <= '0;
        end else if (hit) begin
          count[E] <= count_q;
          start[E] <= start_q;
        end else if (clear_q) begin
          count[E] <= '0;
          start[E] <= '0;
        end
      end
    end
  end

  // Lookup
  // Each entry is chosen by its own symbol and RB match, so that no index can pass the
  // last entry; a pair outside the table reads zero.
  always_comb begin
    rd_count = '0;
    rd_start = '0;
    for (int s = 0; s < NUM_SYM; s++) begin
      for (int b = 0; b < NUM_RB; b++) begin
        if (rd_symbol == 4'(s) && rd_rb == 3'(b)) begin
          rd_count = count[s * NUM_RB + b];
          rd_start = start[s * NUM_RB + b];
        end
      end
    end
  end

endmodule
