// Stepping B's logic as it is added to stepping A's routed netlist. Its inputs are stepping A's
// register outputs, the nets at the D pins of the registers whose next state changes and the
// parser's accept strobe, which that netlist holds only inverted. Its outputs are the new D values
// and the loaded diagonal, so that the layout ECO only adds these cells and moves loads. The
// patch to the RTL states the same function.
module irc_stepping_b_delta (
  input  logic        clk,
  input  logic        rst_n,

  // Packet parser registers
  input  logic [7:0]  address,
  input  logic        control_format,
  input  logic        accept_n,
  input  logic [7:0]  action_address,
  input  logic [7:0]  action_wdata,
  input  logic        write_pulse,
  input  logic        respond_issue,
  input  logic        respond_late,
  input  logic [1:0]  queue_count,
  input  logic        held_valid,
  input  logic        desc_latch,

  // Next state of the changed parser registers in stepping A
  input  logic        write_pulse_next_a,
  input  logic        action_error_next_a,
  input  logic [7:0]  queue_head_next_a,
  input  logic [7:0]  queue_tail_next_a,

  // Solver load stage
  input  logic [31:0] staged_re,
  input  logic [3:0]  staged_entry,

  output logic        write_pulse_next,
  output logic        action_error_next,
  output logic [7:0]  queue_head_next,
  output logic [7:0]  queue_tail_next,
  output logic [31:0] diagonal_re
);

  logic       diag_store;
  logic [7:0] diag_load;
  logic [7:0] latched_diag_load;
  logic       diag_write;
  logic       respond_push;
  logic       queue_pop;
  logic       head_load;
  logic       tail_load;
  logic [7:0] read_value;
  logic [7:0] addend;
  logic [32:0] sum;

  // Writes to 0x06 are legal, so they pulse the write and raise no error
  assign diag_write = ~accept_n & ~control_format & (address == 8'h06);
  assign write_pulse_next = write_pulse_next_a | diag_write;
  assign action_error_next = action_error_next_a & ~diag_write;

  // Register and its descriptor copy
  assign diag_store = write_pulse & (action_address[3:0] == 4'h6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_load <= 8'h00;
    end else if (diag_store) begin
      diag_load <= action_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_diag_load <= 8'h00;
    end else if (desc_latch) begin
      latched_diag_load <= diag_load;
    end
  end

  // Read-back into the response queue, which holds zero there in stepping A
  assign respond_push = (respond_issue & ~write_pulse) | respond_late;
  assign queue_pop = (queue_count != 2'd0) & ~held_valid;
  assign head_load = respond_push & (queue_count == 2'd0 | (queue_count == 2'd1 & queue_pop));
  assign tail_load = respond_push & (queue_count == 2'd1) & ~queue_pop;
  assign read_value = (action_address == 8'h06) ? diag_load : 8'h00;
  assign queue_head_next = queue_head_next_a | (head_load ? read_value : 8'h00);
  assign queue_tail_next = queue_tail_next_a | (tail_load ? read_value : 8'h00);

  // Saturating load of the diagonal
  assign addend = (staged_entry < 4'd8) ? latched_diag_load : 8'h00;
  assign sum = {staged_re[31], staged_re} + {25'd0, addend};
  assign diagonal_re = (sum[32] != sum[31]) ? 32'h7fff_ffff : sum[31:0];

endmodule
