// Configuration packet parser with its two-entry response queue.
// Packet bytes are framed, counted and run through the CRC as they leave the
// input buffer, and the length, format and frame check are decided at the
// last byte. A good packet drives the register port in the next cycle, where
// a read is answered at once and a write one cycle later, after it has landed.
module irc_packet_parser (
  input  logic        clk,
  input  logic        rst_n,

  // Packet bytes from the input buffer
  input  logic        byte_valid,
  input  logic        byte_first,
  input  logic        byte_last,
  input  logic [7:0]  byte_data,
  output logic        response_room,

  // Register port
  output logic        reg_wr_en,
  output logic [3:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_value,

  // Error counts
  output logic        crc_error,
  output logic [1:0]  bad_packets,

  // Responses
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data
);

  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [15:0] CRC_GOOD_RESIDUE = 16'hF0B8;
  localparam logic [3:0]  MAX_LENGTH = 4'd8;
  localparam logic [3:0]  WRITE_LENGTH = 4'd6;
  localparam logic [3:0]  READ_LENGTH = 4'd4;

  logic        packet_open;
  logic        discarding;
  logic [3:0]  length;
  logic [15:0] crc;
  logic [7:0]  address;
  logic [1:0]  control_format;
  logic        control_poll;
  logic [15:0] info;

  logic [3:0]  base_length;
  logic [3:0]  new_length;
  logic [15:0] base_crc;
  logic [15:0] crc_next;
  logic        in_packet;
  logic        overlong;
  logic        orphan;
  logic        dropped_open;
  logic        evaluate;
  logic        format_ok;
  logic        crc_ok;
  logic        accept;
  logic        is_write;
  logic        local_address;
  logic        writable;
  logic        readable;

  logic        write_pulse;
  logic        respond_issue;
  logic        respond_late;
  logic        respond_push;
  logic [7:0]  action_address;
  logic [15:0] action_wdata;
  logic        action_error;
  logic [15:0] response_value;

  logic [31:0] queue_head;
  logic [31:0] queue_tail;
  logic [1:0]  queue_count;
  logic        queue_pop;

  // Framing
  assign base_length = byte_first ? 4'd0 : length;
  assign base_crc = byte_first ? CRC_INIT : crc;
  assign new_length = base_length + 4'd1;
  assign in_packet = byte_first | packet_open;
  assign overlong = ~byte_first & packet_open & (length == MAX_LENGTH);
  assign orphan = ~byte_first & ~packet_open & ~discarding;
  assign dropped_open = byte_first & packet_open;

  irc_crc16 u_crc (
    .crc_in(base_crc),
    .data(byte_data),
    .crc_out(crc_next)
  );

  // Checks at the last byte
  assign evaluate = byte_valid & byte_last & in_packet & ~overlong;
  assign format_ok = (~control_format[0] & (new_length == WRITE_LENGTH)) |
                     ((control_format == 2'b01) & (new_length == READ_LENGTH));
  assign crc_ok = crc_next == CRC_GOOD_RESIDUE;
  assign accept = evaluate & format_ok & crc_ok;

  // Address map
  assign is_write = ~control_format[0];
  assign local_address = address[7:4] == 4'h0;
  assign writable = local_address && address[3:0] >= 4'h1 && address[3:0] <= 4'h5;
  assign readable = local_address && address[3:0] != 4'h7 && address[3:0] <= 4'hC;

  assign crc_error = evaluate & format_ok & ~crc_ok;
  assign bad_packets = {1'b0, byte_valid & (dropped_open | orphan | overlong)} + {1'b0, evaluate & ~format_ok};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      discarding <= 1'b0;
      length <= '0;
      crc <= CRC_INIT;
      address <= '0;
      control_format <= '0;
      control_poll <= 1'b0;
      info <= '0;
    end else if (byte_valid) begin
      if (overlong || orphan) begin
        packet_open <= 1'b0;
        discarding <= ~byte_last;
      end else if (in_packet) begin
        packet_open <= ~byte_last;
        discarding <= 1'b0;
        length <= new_length;
        crc <= crc_next;
        case (base_length)
          4'd0: address <= byte_data;
          4'd1: begin
            control_format <= byte_data[1:0];
            control_poll <= byte_data[4];
          end
          4'd2: info[7:0] <= byte_data;
          4'd3: info[15:8] <= byte_data;
          default: ;
        endcase
      end else begin
        discarding <= ~byte_last;
      end
    end
  end

  // Register access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pulse <= 1'b0;
      respond_issue <= 1'b0;
      respond_late <= 1'b0;
      action_address <= '0;
      action_wdata <= '0;
      action_error <= 1'b0;
    end else begin
      write_pulse <= accept & is_write & writable;
      respond_issue <= accept & (~is_write | control_poll);
      respond_late <= respond_issue & write_pulse;
      if (accept) begin
        action_address <= address;
        action_wdata <= info;
        action_error <= is_write ? ~writable : ~readable;
      end
    end
  end

  // A read takes its value in the cycle after the last byte, before any later
  // beat can move a counter. A write's value is taken after the write lands.
  assign respond_push = (respond_issue & ~write_pulse) | respond_late;

  assign reg_wr_en = write_pulse;
  assign reg_addr = action_address[3:0];
  assign reg_wdata = action_wdata;
  assign response_value = (action_address[7:4] == 4'h0) ? reg_value : 16'h0000;

  // Response queue
  assign queue_pop = rsp_valid & rsp_ready;
  assign response_room = (3'(queue_count) + 3'(respond_issue) + 3'(respond_late)) < 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (respond_push && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop))) begin
        queue_head <= {action_address, 7'd0, action_error, response_value};
      end else if (queue_pop && queue_count == 2'd2) begin
        queue_head <= queue_tail;
      end
      if (respond_push && queue_count == 2'd1 && !queue_pop) begin
        queue_tail <= {action_address, 7'd0, action_error, response_value};
      end
      if (respond_push && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_pop && !respond_push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  assign rsp_valid = queue_count != 2'd0;
  assign rsp_data = queue_head;

endmodule
