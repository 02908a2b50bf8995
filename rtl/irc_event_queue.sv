// Four-entry queue of subframe events to the demapper, head in registers
module irc_event_queue
  import irc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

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
  logic [2:0]         fill;

  assign push_entry = {push_kind, push_seq, push_desc};
  assign pop = evt_valid & evt_ready;

  // Entries shift toward the head on a pop
  assign fill = pop ? count - 3'd1 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
      count <= 3'd0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && fill == 3'(i)) begin
          entry[i] <= push_entry;
        end else if (pop && i < DEPTH - 1) begin
          entry[i] <= entry[i+1];
        end
      end
      count <= fill + {2'd0, push};
    end
  end

  assign evt_valid = count != 3'd0;
  assign {evt_kind, evt_seq, evt_desc} = entry[0];

endmodule
