// Output skid buffer: two registered entries, responses inserted first
module irc_output_skid (
  input  logic        clk,
  input  logic        rst_n,

  // Responses from the parser
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [31:0] rsp_data,

  // LLR and status words
  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic [31:0] stream_data,
  input  logic [2:0]  stream_tag,

  // Output port
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [31:0] llr_data,
  output logic [2:0]  llr_tag
);

  localparam logic [2:0] RESPONSE_TAG = {1'b1, 2'd1};

  logic        held_valid;
  logic [31:0] held_data;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic [2:0]  spare_tag;
  logic        head_load;
  logic        held_take;
  logic        stream_take;

  // Both upstream readies are registers, so llr_ready reaches no other unit
  assign rsp_ready = ~held_valid;
  assign stream_ready = ~spare_valid;
  assign stream_take = stream_valid & ~spare_valid;

  assign head_load = ~llr_valid | llr_ready;
  assign held_take = head_load & held_valid;

  // Response holding register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_data <= '0;
    end else if (rsp_valid && rsp_ready) begin
      held_valid <= 1'b1;
      held_data <= rsp_data;
    end else if (held_take) begin
      held_valid <= 1'b0;
    end
  end

  // A waiting response overtakes the spare entry, so it follows the word
  // that is presented now
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_data <= '0;
      llr_tag <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_tag <= '0;
    end else begin
      if (head_load) begin
        if (held_valid) begin
          llr_valid <= 1'b1;
          llr_data <= held_data;
          llr_tag <= RESPONSE_TAG;
        end else if (spare_valid) begin
          llr_valid <= 1'b1;
          llr_data <= spare_data;
          llr_tag <= spare_tag;
        end else begin
          llr_valid <= stream_valid;
          llr_data <= stream_data;
          llr_tag <= stream_tag;
        end
      end

      if (head_load && !held_valid && spare_valid) begin
        spare_valid <= 1'b0;
      end else if (stream_take && (!head_load || held_valid || spare_valid)) begin
        spare_valid <= 1'b1;
        spare_data <= stream_data;
        spare_tag <= stream_tag;
      end
    end
  end

endmodule
