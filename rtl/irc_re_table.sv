// Data-RE count and first codeword position of every (symbol, RB) pair.
// An entry is written once per subframe at most, on its own gated clock, and a
// written flag per entry stands in for clearing the whole table at a subframe's
// first RE, so the entries take the staged value straight into their D pins.
module irc_re_table
  import irc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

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

  logic [ENTRIES-1:0] written;
  logic [3:0]         count [ENTRIES];
  logic [9:0]         start [ENTRIES];

  // Update stage
  // The address and value are taken in every cycle, because they are used
  // only in a cycle that write_q marks.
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
      symbol_q <= wr_symbol;
      rb_q <= wr_rb;
      count_q <= wr_count;
      start_q <= wr_start;
    end
  end

  // Entries
  for (genvar s = 0; s < NUM_SYM; s++) begin : g_symbol
    for (genvar b = 0; b < NUM_RB; b++) begin : g_rb
      localparam int E = s * NUM_RB + b;

      logic       entry_load;
      logic       entry_clk;
      logic [3:0] entry_count;
      logic [9:0] entry_start;

      assign entry_load = write_q && symbol_q == 4'(s) && rb_q == 3'(b);

      // A write in the clearing cycle leaves its entry marked
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          written[E] <= 1'b0;
        end else if (entry_load) begin
          written[E] <= 1'b1;
        end else if (clear_q) begin
          written[E] <= 1'b0;
        end
      end

      irc_clock_gate u_entry_gate (
        .clk(clk),
        .enable(entry_load),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_count <= '0;
          entry_start <= '0;
        end else begin
          entry_count <= count_q;
          entry_start <= start_q;
        end
      end

      assign count[E] = entry_count;
      assign start[E] = entry_start;
    end
  end

  // Lookup
  // Each entry is chosen by its own symbol and RB match, so that no index can pass the
  // last entry; a pair outside the table, or one not written in this subframe, reads zero.
  always_comb begin
    rd_count = '0;
    rd_start = '0;
    for (int s = 0; s < NUM_SYM; s++) begin
      for (int b = 0; b < NUM_RB; b++) begin
        if (rd_symbol == 4'(s) && rd_rb == 3'(b) && written[s * NUM_RB + b]) begin
          rd_count = count[s * NUM_RB + b];
          rd_start = start[s * NUM_RB + b];
        end
      end
    end
  end

endmodule
