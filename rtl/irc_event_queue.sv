// Four-entry queue of subframe events to the demapper, each entry on its own gated clock
module irc_event_queue
  import irc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       push,
  input  logic       push_kind,
  input  logic [7:0] push_seq,
  input  desc_t      push_desc,
  output logic [2:0] count,

  output logic       evt_valid,
  input  logic       evt_ready,
  output logic       evt_kind,
  output logic [7:0] evt_seq,
  output desc_t      evt_desc
);

  localparam int DEPTH = 4;
  localparam int ENTRY_W = 1 + 8 + DESC_W;

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [ENTRY_W-1:0] push_entry;
  logic               pop;
  logic [1:0]         write_index;
  logic [1:0]         read_index;

  assign push_entry = {push_kind, push_seq, push_desc};
  assign pop = evt_valid & evt_ready;

  // Pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count - 3'(pop) + 3'(push);
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_load;
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    assign entry_load = push && write_index == 2'(i);

    irc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= push_entry;
      end
    end

    assign entry[i] = stored;
  end

  assign evt_valid = count != 3'd0;
  assign {evt_kind, evt_seq, evt_desc} = entry[read_index];

endmodule
