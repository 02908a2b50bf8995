// Two-entry input buffer of the sample port with a registered ready
module irc_ingest_skid #(
  parameter int WIDTH = 111
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;

  assign push = in_valid & in_ready;

  always_comb begin
    count_next = count;
    if (push & ~out_pop) begin
      count_next = count + 2'd1;
    end else if (out_pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // Entry registers
  // The head loads from the port when it is empty or drains in this cycle,
  // so the port always lands in a register without passing the other entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push && (count == 2'd0 || (count == 2'd1 && out_pop))) begin
        head <= in_data;
      end else if (out_pop && count == 2'd2) begin
        head <= tail;
      end
      if (push && count == 2'd1 && !out_pop) begin
        tail <= in_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = head;

endmodule
