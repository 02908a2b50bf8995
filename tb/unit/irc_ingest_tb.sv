// Unit testbench of the ingest and the configuration registers

module irc_ingest_tb;
  import irc_pkg::*;

  typedef logic [7:0] byte_t;

  typedef struct {
    logic       kind;
    logic [7:0] seq;
    desc_t      desc;
  } event_t;

  typedef struct {
    int         cycle;
    logic [8:0] word;
  } read_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // Ports
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [95:0]  smp_data = '0;
  logic [14:0]  smp_tag = '0;

  logic         reg_wr_en;
  logic [3:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic [15:0]  reg_rdata;
  logic         desc_latch;
  logic         desc_truncate;
  desc_t        desc;

  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [31:0]  rsp_data;

  logic         evt_valid;
  logic         evt_ready = 1'b1;
  logic         evt_kind;
  logic [7:0]   evt_seq;
  desc_t        evt_desc;

  logic         sf_valid;
  logic         sf_ready = 1'b1;
  logic [29:0]  sf_pilots;
  logic [47:0]  sf_data_res;
  logic [9:0]   sf_data_total;
  logic         lanes_sf_done = 1'b0;

  logic [3:0]   cnt_symbol = '0;
  logic [2:0]   cnt_rb = '0;
  logic [3:0]   cnt_count;
  logic [9:0]   cnt_start;

  logic         pil_rd_req = 1'b0;
  logic [8:0]   pil_rd_addr = '0;
  logic         pil_rd_gnt;
  logic         pil_rd_valid;
  logic [191:0] pil_rd_data;
  logic         lane_rd_req = 1'b0;
  logic [8:0]   lane_rd_addr = '0;
  logic         lane_rd_gnt;
  logic         lane_rd_valid;
  logic [191:0] lane_rd_data;

  irc_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n_in(rst_core_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  irc_ingest dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .reg_wr_en(reg_wr_en),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .desc_latch(desc_latch),
    .desc_truncate(desc_truncate),
    .desc(desc),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_kind(evt_kind),
    .evt_seq(evt_seq),
    .evt_desc(evt_desc),
    .sf_valid(sf_valid),
    .sf_ready(sf_ready),
    .sf_pilots(sf_pilots),
    .sf_data_res(sf_data_res),
    .sf_data_total(sf_data_total),
    .lanes_sf_done(lanes_sf_done),
    .cnt_symbol(cnt_symbol),
    .cnt_rb(cnt_rb),
    .cnt_count(cnt_count),
    .cnt_start(cnt_start),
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

  irc_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .reg_wr_en(reg_wr_en),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .desc_latch(desc_latch),
    .desc_truncate(desc_truncate),
    .desc(desc)
  );

  // CRC step on its own
  logic [15:0] probe_crc = 16'hFFFF;
  logic [7:0]  probe_byte = '0;
  logic [15:0] probe_next;

  irc_crc16 u_crc_probe (
    .crc_in(probe_crc),
    .data(probe_byte),
    .crc_out(probe_next)
  );

  // Results
  int passes = 0;
  int fails = 0;
  int cycle = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passes++;
    end else begin
      fails++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // Model registers and counters
  logic       model_mode;
  logic [2:0] model_repetition;
  logic [7:0] model_group;
  logic [7:0] model_alpha;
  logic [7:0] model_scale;
  desc_t      model_desc;
  int         model_subframes;
  int         model_current_seq;
  int         model_crc_errors;
  int         model_bad;
  int         model_dropped;
  int         model_stray;

  // Model framing, counts, table and RE buffer
  bit          model_open;
  bit          model_discard;
  bit          model_carry;
  int          model_data_count [NUM_RB];
  int          model_pilot_count [NUM_RB];
  int          model_total;
  int          model_table_count [NUM_SYM][NUM_RB];
  int          model_table_start [NUM_SYM][NUM_RB];
  logic [23:0] model_memory [NUM_ANT][1024];
  bit          model_written [1024];
  int          model_closed;

  // Snapshot of the last complete subframe
  logic [29:0] closed_pilots;
  logic [47:0] closed_data_res;
  logic [9:0]  closed_total;
  int          closed_table_count [NUM_SYM][NUM_RB];
  int          closed_table_start [NUM_SYM][NUM_RB];

  // Model parser
  bit    model_packet_open;
  bit    model_packet_discard;
  byte_t model_packet [$];

  // Expected outputs
  event_t      expected_events [$];
  logic [31:0] expected_responses [$];

  function automatic int sat16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic logic [15:0] crc_x25(byte_t bytes [$], int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {8'h00, bytes[i]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  task automatic model_reset();
    model_mode = 1'b0;
    model_repetition = 3'b111;
    model_group = 8'h00;
    model_alpha = 8'hC0;
    model_scale = 8'h5A;
    model_desc = '0;
    model_subframes = 0;
    model_current_seq = 0;
    model_crc_errors = 0;
    model_bad = 0;
    model_dropped = 0;
    model_stray = 0;
    model_open = 0;
    model_discard = 0;
    model_carry = 0;
    model_packet_open = 0;
    model_packet_discard = 0;
    model_packet.delete();
    expected_events.delete();
    expected_responses.delete();
    for (int i = 0; i < 1024; i++) begin
      model_written[i] = 0;
    end
  endtask

  function automatic logic [15:0] model_read(byte_t address);
    if (address[7:4] != 4'h0) begin
      return 16'h0000;
    end
    case (address[3:0])
      4'h0: return 16'h4952;
      4'h1: return {15'd0, model_mode};
      4'h2: return {13'd0, model_repetition};
      4'h3: return {8'd0, model_group};
      4'h4: return {8'd0, model_alpha};
      4'h5: return {8'd0, model_scale};
      4'h8: return 16'(sat16(model_crc_errors));
      4'h9: return 16'(sat16(model_bad));
      4'hA: return 16'(sat16(model_dropped));
      4'hB: return 16'(sat16(model_stray));
      4'hC: return 16'(model_subframes);
      default: return 16'h0000;
    endcase
  endfunction

  task automatic model_packet_end();
    int count;
    byte_t control;
    byte_t address;
    bit format_ok;
    bit writable;
    bit readable;
    logic [15:0] value;
    logic [15:0] fcs;

    count = model_packet.size();
    control = (count >= 2) ? model_packet[1] : 8'h00;
    format_ok = (control[0] == 1'b0 && count == 6) || (control[1:0] == 2'b01 && count == 4);
    if (!format_ok) begin
      model_bad++;
      return;
    end
    fcs = {model_packet[count-1], model_packet[count-2]};
    if (crc_x25(model_packet, count - 2) != fcs) begin
      model_crc_errors++;
      return;
    end
    address = model_packet[0];
    writable = address >= 8'h01 && address <= 8'h05;
    readable = address <= 8'h0C && address != 8'h07;
    if (control[0] == 1'b0) begin
      value = {model_packet[3], model_packet[2]};
      if (writable) begin
        case (address[3:0])
          4'h1: model_mode = value[0];
          4'h2: model_repetition = value[2:0];
          4'h3: model_group = value[7:0];
          4'h4: model_alpha = value[7:0];
          default: model_scale = value[7:0];
        endcase
      end
      if (control[4]) begin
        expected_responses.push_back({address, 7'd0, !writable, model_read(address)});
      end
    end else begin
      expected_responses.push_back({address, 7'd0, !readable, model_read(address)});
    end
  endtask

  task automatic model_packet_byte(bit first, bit last, byte_t data);
    if (first) begin
      if (model_packet_open) begin
        model_bad++;
      end
      model_packet.delete();
      model_packet.push_back(data);
      model_packet_open = 1;
      model_packet_discard = 0;
    end else if (model_packet_open) begin
      if (model_packet.size() == 8) begin
        model_bad++;
        model_packet_open = 0;
        model_packet_discard = !last;
        return;
      end
      model_packet.push_back(data);
    end else if (model_packet_discard) begin
      model_packet_discard = !last;
      return;
    end else begin
      model_bad++;
      model_packet_discard = !last;
      return;
    end
    if (last) begin
      model_packet_open = 0;
      model_packet_end();
    end
  endtask

  task automatic model_drop();
    event_t e;
    e.kind = EVT_DROP;
    e.seq = 8'(model_current_seq);
    e.desc = model_desc;
    expected_events.push_back(e);
    model_dropped++;
    model_carry = 1;
  endtask

  task automatic model_re(logic [14:0] tag, logic [95:0] data);
    logic [1:0] kind;
    bit first;
    bit last;
    int sc;
    int symbol;
    int rb;
    int slot;
    bit carry;
    event_t e;

    kind = tag[1:0];
    first = tag[2];
    last = tag[3];
    sc = int'(tag[10:4]);
    symbol = int'(tag[14:11]);
    rb = (sc / 12 > 5) ? 5 : sc / 12;

    if (first) begin
      if (model_open) begin
        model_drop();
      end
      carry = model_carry;
      model_desc.mod16 = model_mode;
      model_desc.rep_first = model_repetition[0] | (carry & model_desc.rep_first);
      model_desc.rep_last = model_repetition[1];
      model_desc.cov_restart = model_repetition[2] | (carry & model_desc.cov_restart);
      model_desc.group = model_group;
      model_desc.alpha = model_alpha;
      model_desc.llr_scale = model_scale;
      model_desc.diag_load = 8'h00;
      e.kind = EVT_OPEN;
      e.seq = 8'(model_subframes);
      e.desc = model_desc;
      expected_events.push_back(e);
      model_current_seq = model_subframes;
      model_subframes = (model_subframes + 1) % 65536;
      model_open = 1;
      model_discard = 0;
      model_carry = 0;
      model_total = 0;
      for (int b = 0; b < NUM_RB; b++) begin
        model_data_count[b] = 0;
        model_pilot_count[b] = 0;
        for (int s = 0; s < NUM_SYM; s++) begin
          model_table_count[s][b] = 0;
          model_table_start[s][b] = 0;
        end
      end
    end else if (!model_open) begin
      if (model_discard) begin
        model_discard = !last;
      end else begin
        model_stray++;
      end
      return;
    end

    if (kind == KIND_DATA || kind == KIND_PILOT) begin
      if (model_data_count[rb] + model_pilot_count[rb] == RB_SLOTS || (kind == KIND_PILOT && model_pilot_count[rb] == MAX_PILOTS)) begin
        model_drop();
        model_open = 0;
        model_discard = !last;
        return;
      end
      slot = RB_SLOTS * rb + ((kind == KIND_DATA) ? model_data_count[rb] : RB_SLOTS - 1 - model_pilot_count[rb]);
      for (int a = 0; a < NUM_ANT; a++) begin
        model_memory[a][slot] = data[24*a +: 24];
      end
      model_written[slot] = 1;
      if (kind == KIND_DATA) begin
        if (symbol < NUM_SYM) begin
          if (model_table_count[symbol][rb] == 0) begin
            model_table_start[symbol][rb] = model_total;
          end
          model_table_count[symbol][rb]++;
        end
        model_data_count[rb]++;
        model_total++;
      end else begin
        model_pilot_count[rb]++;
      end
    end

    if (last) begin
      model_open = 0;
      model_closed++;
      for (int b = 0; b < NUM_RB; b++) begin
        closed_pilots[5*b +: 5] = 5'(model_pilot_count[b]);
        closed_data_res[8*b +: 8] = 8'(model_data_count[b]);
        for (int s = 0; s < NUM_SYM; s++) begin
          closed_table_count[s][b] = model_table_count[s][b];
          closed_table_start[s][b] = model_table_start[s][b];
        end
      end
      closed_total = 10'(model_total);
    end
  endtask

  // Monitors
  int sf_handshakes = 0;
  int events_seen = 0;
  int responses_seen = 0;
  int latch_pulses = 0;
  int compared_halves = 0;
  bit watch = 0;
  int watch_checks = 0;
  int table_index = 0;
  read_t lane_requests [$];
  read_t pilot_requests [$];

  task automatic check_read(read_t request, logic [191:0] data, string port);
    int slot;
    check(cycle == request.cycle + 3, $sformatf("%s read of word %0d valid %0d cycles after grant", port, request.word, cycle - request.cycle));
    for (int a = 0; a < NUM_ANT; a++) begin
      for (int h = 0; h < 2; h++) begin
        slot = 2 * int'(request.word) + h;
        if (model_written[slot]) begin
          compared_halves++;
          if (data[48*a + 24*h +: 24] != model_memory[a][slot]) begin
            check(0, $sformatf("%s read slot %0d antenna %0d: %h, expected %h", port, slot, a, data[48*a + 24*h +: 24], model_memory[a][slot]));
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Events
    if (evt_valid && evt_ready) begin
      if (expected_events.size() == 0) begin
        check(0, $sformatf("unexpected event kind %0d seq %0d", evt_kind, evt_seq));
      end else begin
        event_t e;
        e = expected_events.pop_front();
        events_seen++;
        check(evt_kind == e.kind && evt_seq == e.seq && evt_desc == e.desc,
              $sformatf("event kind %0d seq %0d desc %h, expected kind %0d seq %0d desc %h",
                        evt_kind, evt_seq, evt_desc, e.kind, e.seq, e.desc));
      end
    end

    // Responses
    if (rsp_valid && rsp_ready) begin
      if (expected_responses.size() == 0) begin
        check(0, $sformatf("unexpected response %h", rsp_data));
      end else begin
        logic [31:0] r;
        r = expected_responses.pop_front();
        responses_seen++;
        check(rsp_data == r, $sformatf("response %h, expected %h", rsp_data, r));
      end
    end

    // Subframe hand-off and stability until the next first RE leaves
    if (!rst_n) begin
      watch = 0;
    end
    if (desc_latch) begin
      latch_pulses++;
      if (watch) begin
        check(watch_checks >= NUM_SYM * NUM_RB, $sformatf("table swept %0d times before the next subframe", watch_checks));
      end
      watch = 0;
    end
    if (sf_valid && sf_ready) begin
      sf_handshakes++;
      watch = 1;
      watch_checks = 0;
    end
    if (watch && !desc_latch) begin
      if (sf_pilots != closed_pilots || sf_data_res != closed_data_res || sf_data_total != closed_total) begin
        check(0, $sformatf("hand-off pilots %h data %h total %0d, expected %h %h %0d",
                           sf_pilots, sf_data_res, sf_data_total, closed_pilots, closed_data_res, closed_total));
      end
      if (cnt_count != 4'(closed_table_count[cnt_symbol][cnt_rb]) || cnt_start != 10'(closed_table_start[cnt_symbol][cnt_rb])) begin
        check(0, $sformatf("table (%0d, %0d) count %0d start %0d, expected %0d %0d", cnt_symbol, cnt_rb,
                           cnt_count, cnt_start, closed_table_count[cnt_symbol][cnt_rb], closed_table_start[cnt_symbol][cnt_rb]));
      end
      watch_checks++;
    end

    // Read ports
    if (lane_rd_valid) begin
      if (lane_requests.size() == 0) begin
        check(0, "lane read data without a request");
      end else begin
        check_read(lane_requests.pop_front(), lane_rd_data, "lane");
      end
    end
    if (pil_rd_valid) begin
      if (pilot_requests.size() == 0) begin
        check(0, "pilot read data without a request");
      end else begin
        check_read(pilot_requests.pop_front(), pil_rd_data, "pilot");
      end
    end
    if (lane_rd_gnt) begin
      lane_requests.push_back('{cycle, lane_rd_addr});
    end
    if (pil_rd_gnt) begin
      pilot_requests.push_back('{cycle, pil_rd_addr});
    end
    if (lane_rd_gnt && pil_rd_gnt) begin
      check(0, "both read ports granted in one cycle");
    end
  end

  // Table sweep, one entry a cycle
  always @(negedge clk) begin
    table_index = (table_index + 1) % (NUM_SYM * NUM_RB);
    cnt_symbol = 4'(table_index / NUM_RB);
    cnt_rb = 3'(table_index % NUM_RB);
  end

  // Stimulus tasks
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_beat(logic [14:0] tag, logic [95:0] data);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_tag = tag;
    smp_data = data;
    while (!smp_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    if (tag[1:0] == KIND_PACKET) begin
      model_packet_byte(tag[2], tag[3], data[7:0]);
    end else begin
      model_re(tag, data);
    end
  endtask

  task automatic idle();
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  function automatic logic [95:0] random_data();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic logic [14:0] re_tag(logic [1:0] kind, bit first, bit last, int symbol, int sc);
    return {4'(symbol), 7'(sc), last, first, kind};
  endfunction

  function automatic logic [14:0] packet_tag(bit first, bit last);
    return {11'd0, last, first, KIND_PACKET};
  endfunction

  task automatic send_packet(byte_t bytes [$], bit with_first = 1, bit with_last = 1);
    for (int i = 0; i < bytes.size(); i++) begin
      send_beat(packet_tag(with_first && i == 0, with_last && i == bytes.size() - 1),
                {random_data()} & ~96'hFF | 96'(bytes[i]));
    end
  endtask

  function automatic void add_fcs(ref byte_t bytes [$]);
    logic [15:0] fcs;
    fcs = crc_x25(bytes, bytes.size());
    bytes.push_back(fcs[7:0]);
    bytes.push_back(fcs[15:8]);
  endfunction

  task automatic write_reg(byte_t address, logic [15:0] value, bit poll);
    byte_t bytes [$];
    bytes = '{address, poll ? 8'h10 : 8'h00, value[7:0], value[15:8]};
    add_fcs(bytes);
    send_packet(bytes);
  endtask

  task automatic read_reg(byte_t address);
    byte_t bytes [$];
    bytes = '{address, 8'h11};
    add_fcs(bytes);
    send_packet(bytes);
  endtask

  task automatic drain(string what);
    int waited;
    idle();
    waited = 0;
    while ((expected_events.size() != 0 || expected_responses.size() != 0 || lane_requests.size() != 0 || pilot_requests.size() != 0) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(8);
    check(expected_events.size() == 0, $sformatf("%s: %0d events missing", what, expected_events.size()));
    check(expected_responses.size() == 0, $sformatf("%s: %0d responses missing", what, expected_responses.size()));
  endtask

  task automatic lanes_done();
    @(negedge clk);
    lanes_sf_done = 1'b1;
    @(negedge clk);
    lanes_sf_done = 1'b0;
  endtask

  // Subframe patterns
  localparam int PATTERN_REGULAR = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_PILOT_OVERFLOW = 2;
  localparam int PATTERN_ALL_DATA = 3;

  int generated_pilots [NUM_RB];

  function automatic logic [1:0] pattern_kind(int pattern, int symbol, int sc);
    int rb;
    int roll;
    rb = sc / 12;
    case (pattern)
      PATTERN_REGULAR: begin
        if ((symbol == 0 || symbol == 7) && sc % 6 == 0) return KIND_PILOT;
        if ((symbol == 4 || symbol == 11) && sc % 6 == 3) return KIND_PILOT;
        if (symbol < 2) return KIND_UNUSED;
        return KIND_DATA;
      end
      PATTERN_RANDOM: begin
        roll = int'($urandom % 100);
        if (roll < 12 && generated_pilots[rb] < MAX_PILOTS) begin
          generated_pilots[rb]++;
          return KIND_PILOT;
        end
        if (roll > 80) return KIND_UNUSED;
        return KIND_DATA;
      end
      PATTERN_PILOT_OVERFLOW: begin
        if (rb == 3 && symbol < 3) return KIND_PILOT;
        return KIND_DATA;
      end
      default: return KIND_DATA;
    endcase
  endfunction

  // Sends the REs numbered start to stop-1 of a subframe
  task automatic send_subframe(int pattern, int start = 0, int stop = 1008);
    if (start == 0) begin
      for (int b = 0; b < NUM_RB; b++) begin
        generated_pilots[b] = 0;
      end
    end
    for (int i = start; i < stop; i++) begin
      send_beat(re_tag(pattern_kind(pattern, i / NUM_SC, i % NUM_SC), i == 0, i == 1007, i / NUM_SC, i % NUM_SC),
                random_data());
    end
  endtask

  // Reads words through one port, one request a cycle while granted
  task automatic read_words(bit lanes, int first_word, int last_word);
    for (int w = first_word; w <= last_word; w++) begin
      @(negedge clk);
      if (lanes) begin
        lane_rd_req = 1'b1;
        lane_rd_addr = 9'(w);
      end else begin
        pil_rd_req = 1'b1;
        pil_rd_addr = 9'(w);
      end
      #1;
      while (!(lanes ? lane_rd_gnt : pil_rd_gnt)) begin
        @(negedge clk);
        #1;
      end
    end
    @(negedge clk);
    lane_rd_req = 1'b0;
    pil_rd_req = 1'b0;
    wait_cycles(4);
  endtask

  task automatic check_buffer(string what);
    int compared_before;
    compared_before = compared_halves;
    read_words(1, 0, 503);
    check(lane_requests.size() == 0, $sformatf("%s: lane reads left open", what));
    check(compared_halves - compared_before > 0, $sformatf("%s: no slot compared", what));
  endtask

  task automatic wait_closed(string what);
    int waited;
    waited = 0;
    idle();
    while (sf_handshakes != model_closed && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    check(sf_handshakes == model_closed, $sformatf("%s: %0d hand-offs for %0d complete subframes", what, sf_handshakes, model_closed));
    // Let the sweep cover the table once
    wait_cycles(NUM_SYM * NUM_RB + 4);
  endtask

  task automatic section(string name);
    $display("-- %s (cycle %0d)", name, cycle);
  endtask

  // Tests
  initial begin
    logic [15:0] crc;
    byte_t bytes [$];
    string check_string;
    int stalled;
    int latches;

    void'($urandom(7));
    model_reset();

    section("CRC check value");
    check_string = "123456789";
    crc = 16'hFFFF;
    for (int i = 0; i < check_string.len(); i++) begin
      probe_crc = crc;
      probe_byte = check_string[i];
      #1;
      crc = probe_next;
    end
    check(~crc == 16'h906E, $sformatf("CRC-16/X-25 of 123456789 is %h", ~crc));
    bytes = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    check(crc_x25(bytes, 9) == 16'h906E, "testbench CRC check value");

    section("reset release");
    wait_cycles(4);
    check(smp_ready == 1'b0, "smp_ready low in reset");
    #2;
    rst_core_n = 1'b1;
    @(negedge clk);
    check(smp_ready == 1'b0, "smp_ready low one edge after release");
    @(negedge clk);
    check(smp_ready == 1'b0, "smp_ready low two edges after release");
    @(negedge clk);
    check(smp_ready == 1'b1, "smp_ready high in the third cycle");

    section("reset values");
    for (int a = 0; a <= 16'h0F; a++) begin
      read_reg(8'(a));
    end
    read_reg(8'h20);
    drain("reset values");
    check(expected_responses.size() == 0 && model_repetition == 3'b111 && model_alpha == 8'hC0 && model_scale == 8'h5A, "model reset values");

    section("register writes");
    write_reg(8'h01, 16'hFFFF, 1);
    write_reg(8'h03, 16'h12A5, 0);
    write_reg(8'h04, 16'h0040, 1);
    write_reg(8'h05, 16'h0033, 1);
    write_reg(8'h02, 16'h0001, 1);
    write_reg(8'h00, 16'h1234, 1);
    write_reg(8'h06, 16'h00FF, 1);
    write_reg(8'h09, 16'h00FF, 1);
    write_reg(8'h0E, 16'h00FF, 1);
    for (int a = 0; a <= 6; a++) begin
      read_reg(8'(a));
    end
    drain("register writes");
    check(model_mode == 1'b1 && model_group == 8'hA5 && model_alpha == 8'h40 && model_repetition == 3'b001, "model register writes");

    section("malformed packets");
    bytes = '{8'h01, 8'h10, 8'h00, 8'h00};
    add_fcs(bytes);
    bytes[4] = bytes[4] ^ 8'h01;
    send_packet(bytes);
    bytes = '{8'h01, 8'h10, 8'h00};
    add_fcs(bytes);
    send_packet(bytes);
    bytes = '{8'h01, 8'h10, 8'h00};
    add_fcs(bytes);
    bytes[3] = bytes[3] ^ 8'h80;
    send_packet(bytes);
    bytes = '{8'h00, 8'h03};
    add_fcs(bytes);
    send_packet(bytes);
    bytes = '{8'h00, 8'h11};
    add_fcs(bytes);
    send_packet(bytes, 0, 1);
    send_packet('{8'h00, 8'h11, 8'h55}, 1, 0);
    read_reg(8'h05);
    send_packet('{8'h00, 8'h11, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
    send_packet('{8'h42}, 1, 1);
    read_reg(8'h08);
    read_reg(8'h09);
    drain("malformed packets");
    check(model_crc_errors == 1 && model_bad == 7, $sformatf("model counts %0d CRC errors and %0d bad packets", model_crc_errors, model_bad));

    section("full response queue");
    rsp_ready = 1'b0;
    read_reg(8'h00);
    read_reg(8'h03);
    bytes = '{8'h04, 8'h11};
    add_fcs(bytes);
    for (int i = 0; i < 4; i++) begin
      send_beat(packet_tag(i == 0, i == 3), 96'(bytes[i]));
    end
    send_beat(packet_tag(1, 0), 96'h55);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_tag = packet_tag(0, 0);
    smp_data = 96'h66;
    stalled = 0;
    repeat (20) begin
      @(negedge clk);
      if (!smp_ready) stalled++;
    end
    check(stalled >= 18, $sformatf("input held while the response queue is full (%0d of 20 cycles)", stalled));
    check(rsp_valid && rsp_data == {8'h00, 8'h00, 16'h4952}, "oldest response held while not taken");
    rsp_ready = 1'b1;
    while (!smp_ready) @(negedge clk);
    @(posedge clk);
    model_packet_byte(0, 0, 8'h66);
    send_beat(packet_tag(0, 1), 96'h77);
    drain("response queue");

    section("complete subframe");
    lanes_done();
    send_subframe(PATTERN_REGULAR);
    wait_closed("regular subframe");
    check(closed_total == 10'd828 && closed_pilots[4:0] == 5'd8 && closed_data_res[7:0] == 8'd138, "model counts of the regular subframe");
    check_buffer("regular subframe");
    read_words(0, 0, 503);
    drain("regular subframe");

    section("read priority");
    @(negedge clk);
    lane_rd_req = 1'b1;
    lane_rd_addr = 9'd10;
    pil_rd_req = 1'b1;
    pil_rd_addr = 9'd300;
    #1;
    check(lane_rd_gnt && !pil_rd_gnt, "lanes granted over the pilot unit");
    @(negedge clk);
    lane_rd_addr = 9'd257;
    #1;
    check(lane_rd_gnt && !pil_rd_gnt, "pilot unit waits while the lanes ask");
    @(negedge clk);
    lane_rd_req = 1'b0;
    #1;
    check(pil_rd_gnt, "pilot unit granted once the lanes stop");
    @(negedge clk);
    pil_rd_req = 1'b0;
    wait_cycles(4);
    check(lane_requests.size() == 0 && pilot_requests.size() == 0, "priority reads completed");

    section("hold-off");
    latches = latch_pulses;
    send_subframe(PATTERN_RANDOM, 0, 2);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_tag = re_tag(pattern_kind(PATTERN_RANDOM, 0, 2), 0, 0, 0, 2);
    smp_data = random_data();
    stalled = 0;
    repeat (150) begin
      @(negedge clk);
      if (!smp_ready) stalled++;
    end
    check(stalled == 150, $sformatf("input full behind the held first RE (%0d of 150 cycles)", stalled));
    check(latch_pulses == latches && expected_events.size() == 1, "held first RE neither latched nor opened");
    lanes_done();
    while (!smp_ready) @(negedge clk);
    @(posedge clk);
    model_re(smp_tag, smp_data);
    send_subframe(PATTERN_RANDOM, 3);
    wait_closed("random subframe");
    check_buffer("random subframe");
    drain("random subframe");

    section("write before a first RE");
    lanes_done();
    bytes = '{8'h01, 8'h00, 8'h00, 8'h00};
    add_fcs(bytes);
    send_packet(bytes);
    send_subframe(PATTERN_ALL_DATA);
    wait_closed("all-data subframe");
    check(model_desc.mod16 == 1'b0 && closed_total == 10'd1008, "model descriptor after the write");
    check_buffer("all-data subframe");
    drain("all-data subframe");

    section("truncation by a first RE");
    lanes_done();
    write_reg(8'h02, 16'h0005, 0);
    send_subframe(PATTERN_REGULAR, 0, 700);
    write_reg(8'h02, 16'h0002, 0);
    send_subframe(PATTERN_REGULAR);
    wait_closed("subframe after a truncation");
    check(model_dropped == 1 && model_desc.rep_first && model_desc.cov_restart && model_desc.rep_last, "model flags carried from the dropped subframe");
    check_buffer("subframe after a truncation");
    drain("truncation by a first RE");
    lanes_done();
    send_subframe(PATTERN_REGULAR);
    wait_closed("subframe without carried flags");
    check(!model_desc.rep_first && !model_desc.cov_restart, "model flags not carried twice");
    drain("subframe without carried flags");

    section("pilot overflow");
    lanes_done();
    write_reg(8'h02, 16'h0005, 0);
    send_subframe(PATTERN_PILOT_OVERFLOW);
    write_reg(8'h02, 16'h0002, 0);
    send_subframe(PATTERN_REGULAR);
    wait_closed("subframe after a pilot overflow");
    check(model_dropped == 2 && model_stray == 0 && model_desc.rep_first && model_desc.cov_restart, "model pilot overflow");
    check_buffer("subframe after a pilot overflow");
    drain("pilot overflow");

    section("RB capacity and stray beats");
    lanes_done();
    for (int i = 0; i < 169; i++) begin
      send_beat(re_tag(KIND_DATA, i == 0, i == 168, (i < 168) ? i / 12 : 13, (i < 168) ? i % 12 : 11), random_data());
    end
    for (int i = 0; i < 3; i++) begin
      send_beat(re_tag(KIND_DATA, 0, 0, 5, i), random_data());
    end
    drain("RB capacity");
    check(model_dropped == 3 && model_stray == 3, "model RB capacity and stray beats");
    read_reg(8'h0A);
    read_reg(8'h0B);
    read_reg(8'h0C);
    drain("drop counters");

    section("packets inside a subframe");
    send_subframe(PATTERN_RANDOM, 0, 300);
    write_reg(8'h01, 16'h0001, 1);
    read_reg(8'h0C);
    send_subframe(PATTERN_RANDOM, 300, 1008);
    wait_closed("subframe with packets");
    check_buffer("subframe with packets");
    drain("subframe with packets");
    lanes_done();
    send_subframe(PATTERN_REGULAR);
    wait_closed("subframe after packets");
    check(model_desc.mod16 == 1'b1, "model mode reaches the next subframe");
    drain("subframe after packets");

    section("full event queue");
    lanes_done();
    evt_ready = 1'b0;
    for (int i = 0; i < 4; i++) begin
      send_beat(re_tag(KIND_DATA, 1, 0, 0, 0), random_data());
    end
    @(negedge clk);
    smp_valid = 1'b1;
    smp_tag = re_tag(KIND_DATA, 1, 0, 0, 0);
    smp_data = random_data();
    stalled = 0;
    repeat (30) begin
      @(negedge clk);
      if (!smp_ready) stalled++;
    end
    check(stalled >= 25, $sformatf("first RE held while the event queue is full (%0d of 30 cycles)", stalled));
    evt_ready = 1'b1;
    while (!smp_ready) @(negedge clk);
    @(posedge clk);
    model_re(smp_tag, smp_data);
    send_beat(re_tag(KIND_DATA, 0, 1, 0, 1), random_data());
    wait_closed("full event queue");
    drain("full event queue");
    check(model_dropped == 7, "model drops of the event queue test");

    section("event queue of three");
    lanes_done();
    evt_ready = 1'b0;
    send_beat(re_tag(KIND_DATA, 1, 0, 0, 0), random_data());
    send_beat(re_tag(KIND_DATA, 1, 0, 0, 0), random_data());
    send_beat(re_tag(KIND_DATA, 0, 1, 0, 1), random_data());
    wait_closed("event queue of three");
    lanes_done();
    send_beat(re_tag(KIND_DATA, 1, 0, 0, 0), random_data());
    send_beat(re_tag(KIND_DATA, 1, 0, 0, 0), random_data());
    @(negedge clk);
    smp_valid = 1'b1;
    smp_tag = re_tag(KIND_DATA, 0, 1, 0, 1);
    smp_data = random_data();
    stalled = 0;
    repeat (30) begin
      @(negedge clk);
      if (!smp_ready) stalled++;
    end
    check(stalled >= 25, $sformatf("first RE held with three events queued (%0d of 30 cycles)", stalled));
    evt_ready = 1'b1;
    while (!smp_ready) @(negedge clk);
    @(posedge clk);
    model_re(smp_tag, smp_data);
    wait_closed("event queue of three");
    drain("event queue of three");
    check(model_dropped == 9, "model drops with three events queued");

    section("core reset in mid-traffic");
    lanes_done();
    send_subframe(PATTERN_REGULAR, 0, 400);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_tag = re_tag(KIND_DATA, 0, 0, 5, 40);
    #2;
    rst_core_n = 1'b0;
    #1;
    check(smp_ready == 1'b0, "smp_ready falls with the reset");
    wait_cycles(3);
    check(smp_ready == 1'b0, "smp_ready low during reset");
    smp_valid = 1'b0;
    model_reset();
    lane_requests.delete();
    pilot_requests.delete();
    #2;
    rst_core_n = 1'b1;
    wait_cycles(2);
    check(smp_ready == 1'b0 && !evt_valid && !rsp_valid && !sf_valid, "outputs idle after the reset");
    send_subframe(PATTERN_REGULAR);
    wait_closed("subframe after a reset");
    check(model_subframes == 1 && model_desc.rep_first && model_desc.cov_restart, "model state after a reset");
    check_buffer("subframe after a reset");
    for (int a = 1; a <= 16'h0C; a++) begin
      read_reg(8'(a));
    end
    drain("after a reset");

    check(events_seen == 31 && responses_seen == 55 && sf_handshakes == 12, "all expected traffic compared");
    $display("compared %0d events, %0d responses, %0d buffer halves, %0d hand-offs",
             events_seen, responses_seen, compared_halves, sf_handshakes);
    $display("%0d passed, %0d failed", passes, fails);
    if (fails != 0) begin
      $fatal(1, "ingest unit bench failed");
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("%0d passed, %0d failed", passes, fails + 1);
    $fatal(1, "ingest unit bench timed out");
  end

endmodule
