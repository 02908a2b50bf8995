// Ingest unit with the sample input, subframe framing, RE buffer and parser.
// Beats leave the input buffer in order and are handled in the cycle they
// leave it. REs are counted per RB and written to their slot, and packet bytes
// go to the parser. A first RE waits for the hold-off and for two free event
// entries, so the subframe it opens can always report its own drop.
module irc_ingest
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sample input
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [95:0]  smp_data,
  input  logic [14:0]  smp_tag,

  // Register port
  output logic         reg_wr_en,
  output logic [3:0]   reg_addr,
  output logic [15:0]  reg_wdata,
  input  logic [15:0]  reg_rdata,

  // Descriptor
  output logic         desc_latch,
  output logic         desc_truncate,
  input  desc_t        desc,

  // Responses
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [31:0]  rsp_data,

  // Events
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic         evt_kind,
  output logic [7:0]   evt_seq,
  output desc_t        evt_desc,

  // Subframe hand-off
  output logic         sf_valid,
  input  logic         sf_ready,
  output logic [29:0]  sf_pilots,
  output logic [47:0]  sf_data_res,
  output logic [9:0]   sf_data_total,
  input  logic         lanes_sf_done,

  // Per (symbol, RB) table
  input  logic [3:0]   cnt_symbol,
  input  logic [2:0]   cnt_rb,
  output logic [3:0]   cnt_count,
  output logic [9:0]   cnt_start,

  // RE buffer read ports
  input  logic         pil_rd_req,
  input  logic [8:0]   pil_rd_addr,
  output logic         pil_rd_gnt,
  output logic         pil_rd_valid,
  output logic [191:0] pil_rd_data,
  input  logic         lane_rd_req,
  input  logic [8:0]   lane_rd_addr,
  output logic         lane_rd_gnt,
  output logic         lane_rd_valid,
  output logic [191:0] lane_rd_data
);

  localparam logic [7:0] RB_CAPACITY = 8'(RB_SLOTS);
  localparam logic [4:0] PILOT_LIMIT = 5'(MAX_PILOTS);
  localparam logic [7:0] TOP_SLOT = 8'(RB_SLOTS - 1);

  // Input buffer head
  logic         head_valid;
  logic         head_pop;
  logic [110:0] head;
  logic [95:0]  head_data;
  logic [1:0]   head_kind;
  logic         head_first;
  logic         head_last;
  logic [6:0]   head_sc;
  logic [3:0]   head_symbol;
  logic [2:0]   head_rb;

  // Subframe state
  logic        sf_open;
  logic        sf_discard;
  logic        carry_flags;
  logic        lanes_pending;
  logic [7:0]  data_count [NUM_RB];
  logic [4:0]  pilot_count [NUM_RB];
  logic [9:0]  data_total;
  logic [7:0]  current_seq;

  // Table run
  logic        run_valid;
  logic [3:0]  run_symbol;
  logic [2:0]  run_rb;
  logic [3:0]  run_count;
  logic [9:0]  run_start;
  logic        run_match;
  logic [3:0]  next_run_count;
  logic [9:0]  next_run_start;

  // Beat decisions
  logic        is_packet;
  logic        is_data;
  logic        is_pilot;
  logic        event_room;
  logic        truncate_first;
  logic        opening;
  logic        re_taken;
  logic        stray;
  logic [7:0]  rb_data;
  logic [4:0]  rb_pilots;
  logic [9:0]  total_base;
  logic        rb_full;
  logic        overflow;
  logic        store;
  logic        close_complete;
  logic        discard_end;
  logic        dropped;
  logic [7:0]  slot_offset;
  logic [9:0]  slot;

  // Event pipeline
  logic        event_request;
  logic        event_request_kind;
  logic [7:0]  event_request_seq;
  logic [1:0]  event_stage_valid;
  logic [1:0]  event_stage_kind;
  logic [7:0]  event_stage_seq [2];
  logic [2:0]  event_count;

  // Counters
  logic [15:0] crc_errors;
  logic [15:0] bad_packets;
  logic [15:0] dropped_count;
  logic [15:0] stray_count;
  logic [15:0] subframes;
  logic        subframes_clk;
  logic        parser_crc_error;
  logic [1:0]  parser_bad_packets;
  logic [15:0] reg_value;
  logic        response_room;

  irc_ingest_skid #(
    .WIDTH(111)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(smp_valid),
    .in_ready(smp_ready),
    .in_data({smp_tag, smp_data}),
    .out_valid(head_valid),
    .out_pop(head_pop),
    .out_data(head)
  );

  // Head fields
  assign head_data = head[95:0];
  assign head_kind = head[97:96];
  assign head_first = head[98];
  assign head_last = head[99];
  assign head_sc = head[106:100];
  assign head_symbol = head[110:107];

  always_comb begin
    if (head_sc < 7'd12) begin
      head_rb = 3'd0;
    end else if (head_sc < 7'd24) begin
      head_rb = 3'd1;
    end else if (head_sc < 7'd36) begin
      head_rb = 3'd2;
    end else if (head_sc < 7'd48) begin
      head_rb = 3'd3;
    end else if (head_sc < 7'd60) begin
      head_rb = 3'd4;
    end else begin
      head_rb = 3'd5;
    end
  end

  assign is_packet = head_kind == KIND_PACKET;
  assign is_data = head_kind == KIND_DATA;
  assign is_pilot = head_kind == KIND_PILOT;

  // Framing
  assign event_room = (event_count + 3'(event_stage_valid[0]) + 3'(event_stage_valid[1])) <= 3'd2;
  assign truncate_first = head_valid & ~is_packet & head_first & sf_open;
  assign opening = head_valid & ~is_packet & head_first & ~sf_open & ~lanes_pending & event_room;

  always_comb begin
    if (is_packet) begin
      head_pop = head_valid & (~head_last | response_room);
    end else if (head_first) begin
      head_pop = opening;
    end else begin
      head_pop = head_valid;
    end
  end

  assign re_taken = head_pop & ~is_packet & (opening | sf_open);
  assign stray = head_pop & ~is_packet & ~head_first & ~sf_open & ~sf_discard;
  assign discard_end = head_pop & ~is_packet & ~head_first & sf_discard & head_last;

  // RB occupancy and slot
  // A first RE is only taken as the opening beat, so its first flag alone
  // selects the cleared counts and keeps the hold-off off this path.
  // A compare per RB, since an index of 6 or 7 would read past the last count.
  always_comb begin
    rb_data = '0;
    rb_pilots = '0;
    if (!head_first) begin
      for (int b = 0; b < NUM_RB; b++) begin
        if (head_rb == 3'(b)) begin
          rb_data = data_count[b];
          rb_pilots = pilot_count[b];
        end
      end
    end
  end

  assign total_base = head_first ? 10'd0 : data_total;
  assign rb_full = (rb_data + 8'(rb_pilots)) == RB_CAPACITY;
  assign overflow = re_taken & ((is_data & rb_full) | (is_pilot & (rb_full | rb_pilots == PILOT_LIMIT)));
  assign store = re_taken & (is_data | is_pilot) & ~overflow;
  assign close_complete = re_taken & ~overflow & head_last;
  assign dropped = truncate_first | overflow;

  assign slot_offset = is_data ? rb_data : TOP_SLOT - 8'(rb_pilots);
  assign slot = 10'(head_rb) * 10'(RB_SLOTS) + 10'(slot_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_open <= 1'b0;
      sf_discard <= 1'b0;
      carry_flags <= 1'b0;
      current_seq <= '0;
    end else begin
      if (truncate_first) begin
        sf_open <= 1'b0;
        carry_flags <= 1'b1;
      end else if (overflow) begin
        sf_open <= 1'b0;
        sf_discard <= ~head_last;
        carry_flags <= 1'b1;
      end else if (opening) begin
        sf_open <= ~head_last;
        sf_discard <= 1'b0;
        carry_flags <= 1'b0;
      end else if (close_complete) begin
        sf_open <= 1'b0;
      end else if (discard_end) begin
        sf_discard <= 1'b0;
      end
      if (opening) begin
        current_seq <= subframes[7:0];
      end
    end
  end

  // Hold-off and hand-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_pending <= 1'b0;
      sf_valid <= 1'b0;
    end else begin
      if (close_complete) begin
        lanes_pending <= 1'b1;
      end else if (lanes_sf_done) begin
        lanes_pending <= 1'b0;
      end
      if (close_complete) begin
        sf_valid <= 1'b1;
      end else if (sf_ready) begin
        sf_valid <= 1'b0;
      end
    end
  end

  // RB counts
  for (genvar b = 0; b < NUM_RB; b++) begin : g_rb
    logic hit;

    assign hit = store && head_rb == 3'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_count[b] <= '0;
        pilot_count[b] <= '0;
      end else if (opening || hit) begin
        data_count[b] <= (head_first ? 8'd0 : data_count[b]) + 8'(hit & is_data);
        pilot_count[b] <= (head_first ? 5'd0 : pilot_count[b]) + 5'(hit & is_pilot);
      end
    end

    assign sf_data_res[8*b +: 8] = data_count[b];
    assign sf_pilots[5*b +: 5] = pilot_count[b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_total <= '0;
    end else if (opening || store) begin
      data_total <= total_base + 10'(store & is_data);
    end
  end

  assign sf_data_total = data_total;

  // Table run
  // REs of one (symbol, RB) arrive back to back in a symbol-major stream,
  // so a single running count stands in for a read of the table entry.
  assign run_match = ~head_first & run_valid & (run_symbol == head_symbol) & (run_rb == head_rb);
  assign next_run_count = run_match ? run_count + 4'd1 : 4'd1;
  assign next_run_start = run_match ? run_start : total_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_symbol <= '0;
      run_rb <= '0;
      run_count <= '0;
      run_start <= '0;
    end else if (store && is_data) begin
      run_valid <= 1'b1;
      run_symbol <= head_symbol;
      run_rb <= head_rb;
      run_count <= next_run_count;
      run_start <= next_run_start;
    end else if (opening) begin
      run_valid <= 1'b0;
    end
  end

  irc_re_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(opening),
    .wr_en(store & is_data),
    .wr_symbol(head_symbol),
    .wr_rb(head_rb),
    .wr_count(next_run_count),
    .wr_start(next_run_start),
    .rd_symbol(cnt_symbol),
    .rd_rb(cnt_rb),
    .rd_count(cnt_count),
    .rd_start(cnt_start)
  );

  irc_re_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .wr_valid(store),
    .wr_slot(slot),
    .wr_data(head_data),
    .pil_rd_req(pil_rd_req),
    .pil_rd_addr(pil_rd_addr),
    .pil_rd_gnt(pil_rd_gnt),
    .pil_rd_valid(pil_rd_valid),
    .pil_rd_data(pil_rd_data),
    .lane_rd_req(lane_rd_req),
    .lane_rd_addr(lane_rd_addr),
    .lane_rd_gnt(lane_rd_gnt),
    .lane_rd_valid(lane_rd_valid),
    .lane_rd_data(lane_rd_data)
  );

  // Descriptor latch
  // The latch is registered so that it lands one edge after any register
  // write of a packet that left the buffer just before the first RE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_latch <= 1'b0;
      desc_truncate <= 1'b0;
    end else begin
      desc_latch <= opening;
      desc_truncate <= opening & carry_flags;
    end
  end

  // Events
  // A request is pushed two cycles later, when the descriptor register
  // already holds the new subframe's copy and still holds a dropped one's.
  assign event_request = opening | dropped;
  assign event_request_kind = opening ? EVT_OPEN : EVT_DROP;
  assign event_request_seq = opening ? subframes[7:0] : current_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_stage_valid <= '0;
      event_stage_kind[0] <= 1'b0;
      event_stage_kind[1] <= 1'b0;
      event_stage_seq[0] <= '0;
      event_stage_seq[1] <= '0;
    end else begin
      event_stage_valid <= {event_stage_valid[0], event_request};
      event_stage_kind[0] <= event_request_kind;
      event_stage_kind[1] <= event_stage_kind[0];
      event_stage_seq[0] <= event_request_seq;
      event_stage_seq[1] <= event_stage_seq[0];
    end
  end

  irc_event_queue u_events (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(event_stage_valid[1]),
    .push_kind(event_stage_kind[1]),
    .push_seq(event_stage_seq[1]),
    .push_desc(desc),
    .count(event_count),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_kind(evt_kind),
    .evt_seq(evt_seq),
    .evt_desc(evt_desc)
  );

  // Packet parser
  irc_packet_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .byte_valid(head_pop & is_packet),
    .byte_first(head_first),
    .byte_last(head_last),
    .byte_data(head_data[7:0]),
    .response_room(response_room),
    .reg_wr_en(reg_wr_en),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_value(reg_value),
    .crc_error(parser_crc_error),
    .bad_packets(parser_bad_packets),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data)
  );

  // Counter reads
  always_comb begin
    case (reg_addr)
      4'h8: reg_value = crc_errors;
      4'h9: reg_value = bad_packets;
      4'hA: reg_value = dropped_count;
      4'hB: reg_value = stray_count;
      4'hC: reg_value = subframes;
      default: reg_value = reg_rdata;
    endcase
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_errors <= '0;
      bad_packets <= '0;
      dropped_count <= '0;
      stray_count <= '0;
    end else begin
      if (parser_crc_error && crc_errors != 16'hFFFF) begin
        crc_errors <= crc_errors + 16'd1;
      end
      if (parser_bad_packets != 2'd0) begin
        bad_packets <= (bad_packets > 16'hFFFF - 16'(parser_bad_packets)) ? 16'hFFFF : bad_packets + 16'(parser_bad_packets);
      end
      if (dropped && dropped_count != 16'hFFFF) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (stray && stray_count != 16'hFFFF) begin
        stray_count <= stray_count + 16'd1;
      end
    end
  end

  // Subframe counter
  // It counts one edge after the opening beat, enabled by the registered
  // desc_latch. No read sees the delay, because two openings are never adjacent
  // and a register read takes its value in the cycle after a packet byte.
  irc_clock_gate u_subframes_gate (
    .clk(clk),
    .enable(desc_latch),
    .test_enable(scan_en),
    .gated_clk(subframes_clk)
  );

  always_ff @(posedge subframes_clk or negedge rst_n) begin
    if (!rst_n) begin
      subframes <= '0;
    end else begin
      subframes <= subframes + 16'd1;
    end
  end

endmodule
