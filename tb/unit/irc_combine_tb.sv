// Combiner unit testbench, checked against the vector generator's model
module irc_combine_tb;
  import irc_pkg::*;

  parameter int LANES = 4;
  parameter string VECTORS = "combine.vec";
  parameter int SEED = 1;

  localparam int PASSES = (NUM_ANT + LANES - 1) / LANES;

  typedef struct {
    bit          is_end;
    int          rb;
    logic [31:0] re;
    logic [31:0] im;
    logic [9:0]  pos;
    logic [15:0] gain;
    logic [4:0]  exp;
  } expect_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic         sol_rb_valid = 1'b0;
  logic         sol_rb_ready;
  logic [2:0]   sol_rb_index = '0;
  logic         wgt_rd_req;
  logic [5:0]   wgt_rd_addr;
  logic         wgt_rd_gnt = 1'b0;
  logic         wgt_rd_valid;
  logic [63:0]  wgt_rd_data;
  logic [47:0]  sf_data_res = '0;
  logic         lanes_sf_done;
  logic [3:0]   cnt_symbol;
  logic [2:0]   cnt_rb;
  logic [3:0]   cnt_count;
  logic [9:0]   cnt_start;
  logic         rd_req;
  logic [8:0]   rd_addr;
  logic         rd_gnt = 1'b0;
  logic         rd_valid;
  logic [191:0] rd_data;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         out_end;
  logic [31:0]  out_re;
  logic [31:0]  out_im;
  logic [9:0]   out_pos;
  logic [15:0]  out_gain;
  logic [4:0]   out_exp;

  // Memories and table seen by the unit
  logic [23:0] re_buffer [NUM_ANT][1024];
  logic [63:0] weights [64];
  logic [3:0]  table_count [NUM_SYM][NUM_RB];
  logic [9:0]  table_start [NUM_SYM][NUM_RB];

  // Next subframe, staged while the unit still works on the current one
  logic [95:0] stage_slot [1024];
  bit          stage_used [1024];
  logic [63:0] stage_weights [64];
  logic [3:0]  stage_count [NUM_SYM][NUM_RB];
  logic [9:0]  stage_start [NUM_SYM][NUM_RB];
  logic [47:0] stage_res;

  expect_t expected [$];
  int errors = 0;
  int cycle = 0;
  int subframes = 0;
  int ends_seen = 0;
  int done_pulses = 0;
  int words_expected = 0;
  int words_delivered = 0;
  bit throughput_mode = 1'b0;
  int last_re_cycle = -1;
  int last_re_rb = -1;
  int gap_checks = 0;
  int stall_cycles = 0;
  int grant_low_cycles = 0;
  int gate_closed_cycles = 0;
  int sf_start_cycle = 0;
  int throughput_res = 0;

  // Read pipelines, data exactly two cycles after a grant
  logic       rd_stage_valid = 1'b0;
  logic [8:0] rd_stage_addr = '0;
  logic       rd_out_valid = 1'b0;
  logic [8:0] rd_out_addr = '0;
  logic       wgt_stage_valid = 1'b0;
  logic [5:0] wgt_stage_addr = '0;
  logic       wgt_out_valid = 1'b0;
  logic [5:0] wgt_out_addr = '0;

  always #5 clk = ~clk;

  irc_combine #(
    .LANES(LANES)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sol_rb_valid(sol_rb_valid),
    .sol_rb_ready(sol_rb_ready),
    .sol_rb_index(sol_rb_index),
    .wgt_rd_req(wgt_rd_req),
    .wgt_rd_addr(wgt_rd_addr),
    .wgt_rd_gnt(wgt_rd_gnt),
    .wgt_rd_valid(wgt_rd_valid),
    .wgt_rd_data(wgt_rd_data),
    .sf_data_res(sf_data_res),
    .lanes_sf_done(lanes_sf_done),
    .cnt_symbol(cnt_symbol),
    .cnt_rb(cnt_rb),
    .cnt_count(cnt_count),
    .cnt_start(cnt_start),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_end(out_end),
    .out_re(out_re),
    .out_im(out_im),
    .out_pos(out_pos),
    .out_gain(out_gain),
    .out_exp(out_exp)
  );

  // Table, read combinationally like the ingest's registers
  assign cnt_count = (int'(cnt_symbol) < NUM_SYM && int'(cnt_rb) < NUM_RB) ? table_count[cnt_symbol][cnt_rb] : 4'd0;
  assign cnt_start = (int'(cnt_symbol) < NUM_SYM && int'(cnt_rb) < NUM_RB) ? table_start[cnt_symbol][cnt_rb] : 10'd0;

  always_comb begin
    for (int a = 0; a < NUM_ANT; a++) begin
      rd_data[48 * a +: 24] = re_buffer[a][{rd_out_addr, 1'b0}];
      rd_data[48 * a + 24 +: 24] = re_buffer[a][{rd_out_addr, 1'b1}];
    end
  end

  assign rd_valid = rd_out_valid;
  assign wgt_rd_valid = wgt_out_valid;
  assign wgt_rd_data = weights[wgt_out_addr];

  function automatic bit data_word(input logic [8:0] word);
    int slot;
    int rb;
    slot = 2 * int'(word);
    rb = slot / RB_SLOTS;
    return rb < NUM_RB && (slot % RB_SLOTS) < int'(sf_data_res[8 * rb +: 8]);
  endfunction

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;

    // Grants, random outside the throughput subframe
    rd_gnt <= throughput_mode ? 1'b1 : ($urandom_range(0, 99) < 70);
    wgt_rd_gnt <= throughput_mode ? 1'b1 : ($urandom_range(0, 99) < 60);
    if (!throughput_mode) begin
      if ($urandom_range(0, 999) < 5) begin
        out_ready <= 1'b0;
      end else if (!out_ready && $urandom_range(0, 99) < 8) begin
        out_ready <= 1'b1;
      end else if (out_ready && $urandom_range(0, 99) < 15) begin
        out_ready <= 1'b0;
      end else if (!out_ready && $urandom_range(0, 99) < 40) begin
        out_ready <= 1'b1;
      end
    end else begin
      out_ready <= 1'b1;
    end

    rd_stage_valid <= rd_req & rd_gnt;
    rd_stage_addr <= rd_addr;
    rd_out_valid <= rd_stage_valid;
    rd_out_addr <= rd_stage_addr;
    wgt_stage_valid <= wgt_rd_req & wgt_rd_gnt;
    wgt_stage_addr <= wgt_rd_addr;
    wgt_out_valid <= wgt_stage_valid;
    wgt_out_addr <= wgt_stage_addr;

    if (rst_n && rd_req && !rd_gnt) begin
      grant_low_cycles <= grant_low_cycles + 1;
    end
    if (rst_n && out_valid && !out_ready) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (rst_n && !u_dut.clock_enable) begin
      gate_closed_cycles <= gate_closed_cycles + 1;
    end

    // Reads stay inside the subframe's data slots
    if (rst_n && rd_req && rd_gnt) begin
      if (!data_word(rd_addr)) begin
        $display("ERROR: read of word %0d outside the data slots", rd_addr);
        errors <= errors + 1;
      end
    end
    if (rd_valid) begin
      words_delivered <= words_delivered + 1;
    end

    if (lanes_sf_done) begin
      done_pulses <= done_pulses + 1;
      if (words_delivered != words_expected) begin
        $display("ERROR: subframe done after %0d of %0d words", words_delivered, words_expected);
        errors <= errors + 1;
      end
    end

    // Output check
    if (rst_n && out_valid && out_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected output beat");
        errors <= errors + 1;
      end else begin
        expect_t e;
        e = expected.pop_front();
        if (out_end !== e.is_end) begin
          $display("ERROR: beat %s where %s was expected", out_end ? "end marker" : "RE", e.is_end ? "end marker" : "RE");
          errors <= errors + 1;
        end else if (out_end) begin
          ends_seen <= ends_seen + 1;
          if (done_pulses != ends_seen + 1) begin
            $display("ERROR: %0d done pulses at end marker %0d", done_pulses, ends_seen + 1);
            errors <= errors + 1;
          end
          if (throughput_mode) begin
            $display("FIGURE combine_cycles LANES=%0d res=%0d cycles=%0d", LANES, throughput_res, cycle - sf_start_cycle);
            if (cycle - sf_start_cycle > throughput_res * PASSES + NUM_RB * 8 + 10) begin
              $display("ERROR: subframe took %0d cycles for %0d REs", cycle - sf_start_cycle, throughput_res);
              errors <= errors + 1;
            end
          end
        end else begin
          if (out_re !== e.re || out_im !== e.im || out_pos !== e.pos || out_gain !== e.gain || out_exp !== e.exp) begin
            $display("ERROR: RE mismatch: got %h %h pos %0d gain %h exp %0d, expected %h %h pos %0d gain %h exp %0d",
                   out_re, out_im, out_pos, out_gain, out_exp, e.re, e.im, e.pos, e.gain, e.exp);
            errors <= errors + 1;
          end
          if (throughput_mode && e.rb == last_re_rb) begin
            gap_checks <= gap_checks + 1;
            if (cycle - last_re_cycle != PASSES) begin
              $display("ERROR: RE %0d cycles after the previous one in RB %0d", cycle - last_re_cycle, e.rb);
              errors <= errors + 1;
            end
          end
          last_re_cycle <= cycle;
          last_re_rb <= e.rb;
        end
      end
    end
  end

  task automatic read_subframe(input int fd, output bit found, output bit fast);
    string keyword;
    string mode;
    int number;
    int s;
    int b;
    int slot;
    logic [63:0] w0;
    logic [63:0] w1;
    logic [63:0] w2;
    logic [95:0] value;
    expect_t e;
    found = 1'b0;
    fast = 1'b0;
    for (int k = 0; k < 1024; k++) begin
      stage_used[k] = 1'b0;
    end
    forever begin
      if ($fscanf(fd, "%s", keyword) != 1) begin
        return;
      end
      if (keyword == "FINISH") begin
        return;
      end else if (keyword == "SF") begin
        void'($fscanf(fd, "%d %s", number, mode));
        found = 1'b1;
        fast = (mode == "THROUGHPUT");
      end else if (keyword == "RES") begin
        void'($fscanf(fd, "%h", stage_res));
      end else if (keyword == "CNT") begin
        int count;
        int start;
        void'($fscanf(fd, "%d %d %d %d", s, b, count, start));
        stage_count[s][b] = 4'(count);
        stage_start[s][b] = 10'(start);
      end else if (keyword == "W") begin
        void'($fscanf(fd, "%d %h %h %h", b, w0, w1, w2));
        stage_weights[8 * b] = w0;
        stage_weights[8 * b + 1] = w1;
        stage_weights[8 * b + 2] = w2;
      end else if (keyword == "Y") begin
        void'($fscanf(fd, "%d %h", slot, value));
        stage_slot[slot] = value;
        stage_used[slot] = 1'b1;
      end else if (keyword == "E") begin
        int pos;
        int exponent;
        void'($fscanf(fd, "%h %h %d %h %d", e.re, e.im, pos, e.gain, exponent));
        e.pos = 10'(pos);
        e.exp = 5'(exponent);
        e.is_end = 1'b0;
        e.rb = 0;
        stage_expect.push_back(e);
      end else if (keyword == "DONE") begin
        return;
      end
    end
  endtask

  expect_t stage_expect [$];

  // Load a staged subframe, with noise in unused slots and weight words
  task automatic commit_subframe();
    int total;
    int index;
    for (int a = 0; a < NUM_ANT; a++) begin
      for (int k = 0; k < 1024; k++) begin
        re_buffer[a][k] = stage_used[k] ? stage_slot[k][24 * a +: 24] : 24'($urandom);
      end
    end
    for (int k = 0; k < 64; k++) begin
      weights[k] = (k % 8 < 3) ? stage_weights[k] : {$urandom, $urandom};
    end
    table_count = stage_count;
    table_start = stage_start;
    sf_data_res = stage_res;
    total = 0;
    index = 0;
    for (int b = 0; b < NUM_RB; b++) begin
      int n;
      n = int'(stage_res[8 * b +: 8]);
      total += (n + 1) / 2;
      for (int j = 0; j < n; j++) begin
        expect_t e;
        e = stage_expect[index];
        e.rb = b;
        expected.push_back(e);
        index++;
      end
    end
    begin
      expect_t marker;
      marker.is_end = 1'b1;
      marker.rb = NUM_RB;
      expected.push_back(marker);
    end
    stage_expect.delete();
    words_expected = words_delivered + total;
  endtask

  // Stimulus changes 1 ps after an edge and ready is sampled at the falling
  // edge, so the gated clock inside the unit never races the testbench
  task automatic offer_rbs(input bit fast);
    for (int b = 0; b < NUM_RB; b++) begin
      if (!fast) begin
        repeat ($urandom_range(0, 30)) @(posedge clk);
        #1;
      end
      sol_rb_valid = 1'b1;
      sol_rb_index = 3'(b);
      forever begin
        @(negedge clk);
        if (sol_rb_ready) begin
          break;
        end
      end
      @(posedge clk);
      #1;
      sol_rb_valid = 1'b0;
      sol_rb_index = 3'($urandom);
    end
  endtask

  initial begin
    int fd;
    bit found;
    bit fast;
    int watchdog;
    void'($urandom(SEED));
    fd = $fopen(VECTORS, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", VECTORS);
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    forever begin
      read_subframe(fd, found, fast);
      if (!found) begin
        break;
      end
      // The RE buffer is rewritten only after the previous subframe's done pulse
      wait (done_pulses == subframes);
      @(posedge clk);
      #1;
      if (fast) begin
        wait (expected.size() == 0);
        @(posedge clk);
        #1;
      end
      commit_subframe();
      throughput_mode = fast;
      throughput_res = 0;
      for (int b = 0; b < NUM_RB; b++) begin
        throughput_res += int'(sf_data_res[8 * b +: 8]);
      end
      last_re_rb = -1;
      sf_start_cycle = cycle;
      offer_rbs(fast);
      subframes++;
      if (fast) begin
        wait (expected.size() == 0);
        @(posedge clk);
        throughput_mode = 1'b0;
      end
    end

    watchdog = 0;
    while ((expected.size() != 0 || done_pulses != subframes) && watchdog < 20000) begin
      @(posedge clk);
      watchdog++;
    end
    repeat (10) @(posedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d beats never came out", expected.size());
      errors++;
    end
    if (done_pulses != subframes || ends_seen != subframes) begin
      $display("ERROR: %0d subframes, %0d done pulses, %0d end markers", subframes, done_pulses, ends_seen);
      errors++;
    end
    if (gap_checks == 0 || stall_cycles == 0 || grant_low_cycles == 0 || gate_closed_cycles == 0) begin
      $display("ERROR: coverage: %0d gap checks, %0d stall cycles, %0d refused reads, %0d gated cycles",
               gap_checks, stall_cycles, grant_low_cycles, gate_closed_cycles);
      errors++;
    end
    $display("combine LANES=%0d: %0d subframes, %0d stall cycles, %0d refused reads, %0d gated cycles, %0d errors",
             LANES, subframes, stall_cycles, grant_low_cycles, gate_closed_cycles, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  // Hang guard
  initial begin
    #100000000;
    $fatal(1, "timeout");
  end

endmodule
