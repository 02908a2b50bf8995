// Demapper unit testbench, checked against the vector generator's model
module irc_demap_tb;
  import irc_pkg::*;

  parameter string VECTORS = "demap.vec";
  parameter int SEED = 1;

  typedef struct {
    bit          is_drop;
    logic [7:0]  seq;
    logic [35:0] desc;
  } event_t;

  typedef struct {
    int          sf;
    bit          is_end;
    logic [31:0] re;
    logic [31:0] im;
    logic [9:0]  pos;
    logic [15:0] gain;
    logic [4:0]  exp;
  } beat_t;

  typedef struct {
    logic [31:0] data;
    logic [2:0]  tag;
  } word_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        evt_valid = 1'b0;
  logic        evt_ready;
  logic        evt_kind = EVT_OPEN;
  logic [7:0]  evt_seq = '0;
  desc_t       evt_desc = '0;
  logic        cmb_valid = 1'b0;
  logic        cmb_ready;
  logic        cmb_end = 1'b0;
  logic [31:0] cmb_re = '0;
  logic [31:0] cmb_im = '0;
  logic [9:0]  cmb_pos = '0;
  logic [15:0] cmb_gain = '0;
  logic [4:0]  cmb_exp = '0;
  logic        rsp_valid = 1'b0;
  logic        rsp_ready;
  logic [31:0] rsp_data = '0;
  logic        llr_valid;
  logic        llr_ready = 1'b1;
  logic [31:0] llr_data;
  logic [2:0]  llr_tag;

  event_t      events [$];
  beat_t       beats [$];
  logic [31:0] responses [$];
  word_t       expect_stream [$];
  logic [31:0] expect_responses [$];

  int  errors = 0;
  int  opens_sent = 0;
  bit  free_run = 1'b1;
  bit  hold_low = 1'b0;

  // Coverage and figures
  int  stall_cycles = 0;
  int  backpressure_cycles = 0;
  int  responses_in_readout = 0;
  int  gate_closed_cycles = 0;
  int  saturated_bytes = 0;
  int  early_words = 0;
  int  dropped_words = 0;
  int  readout_first_edge = -1;
  int  readout_words = 0;
  int  readout_cycles = 0;
  int  measured_words = 0;
  int  readout_responses = 0;
  int  measured_responses = 0;
  bit  readout_measured = 1'b0;
  bit  in_readout = 1'b0;
  int  words_since_response = 0;
  bit  response_waiting = 1'b0;
  int  cycle = 0;
  int  low_left = 0;

  always #5 clk = ~clk;

  irc_demap u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_kind(evt_kind),
    .evt_seq(evt_seq),
    .evt_desc(evt_desc),
    .sf_data_total(10'd0),
    .cmb_valid(cmb_valid),
    .cmb_ready(cmb_ready),
    .cmb_end(cmb_end),
    .cmb_re(cmb_re),
    .cmb_im(cmb_im),
    .cmb_pos(cmb_pos),
    .cmb_gain(cmb_gain),
    .cmb_exp(cmb_exp),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_tag(llr_tag)
  );

  // Output back-pressure: free running until the first read-out is measured,
  // then random with long stretches low
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (free_run) begin
      llr_ready <= 1'b1;
    end else if (hold_low) begin
      llr_ready <= 1'b0;
    end else if (low_left != 0) begin
      llr_ready <= 1'b0;
      low_left <= low_left - 1;
    end else if ($urandom_range(0, 999) < 3) begin
      low_left <= $urandom_range(50, 400);
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= ($urandom_range(0, 99) < 65);
    end
  end

  // Output check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.acc_stall) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (llr_valid && !llr_ready) begin
        backpressure_cycles <= backpressure_cycles + 1;
      end
      if (!u_dut.clock_enable) begin
        gate_closed_cycles <= gate_closed_cycles + 1;
      end
      if (rsp_valid && rsp_ready) begin
        response_waiting <= 1'b1;
        words_since_response <= 0;
      end
    end

    if (rst_n && llr_valid && llr_ready) begin
      if (llr_tag[1:0] == OUT_RESPONSE) begin
        if (expect_responses.size() == 0) begin
          $display("ERROR: unexpected response %h", llr_data);
          errors <= errors + 1;
        end else begin
          logic [31:0] r;
          r = expect_responses.pop_front();
          if (llr_data !== r || llr_tag !== 3'b101) begin
            $display("ERROR: response %h tag %b, expected %h", llr_data, llr_tag, r);
            errors <= errors + 1;
          end
        end
        if (words_since_response > 1) begin
          $display("ERROR: response waited for %0d words", words_since_response);
          errors <= errors + 1;
        end
        if (in_readout) begin
          responses_in_readout <= responses_in_readout + 1;
          readout_responses <= readout_responses + 1;
        end
        if (!(rsp_valid && rsp_ready)) begin
          response_waiting <= 1'b0;
        end
      end else begin
        if (response_waiting && !(rsp_valid && rsp_ready)) begin
          words_since_response <= words_since_response + 1;
        end
        if (expect_stream.size() == 0) begin
          $display("ERROR: unexpected word %h tag %b", llr_data, llr_tag);
          errors <= errors + 1;
        end else begin
          word_t w;
          w = expect_stream.pop_front();
          if (llr_data !== w.data || llr_tag !== w.tag) begin
            $display("ERROR: word %h tag %b, expected %h tag %b", llr_data, llr_tag, w.data, w.tag);
            errors <= errors + 1;
          end
          if (llr_tag[1:0] == OUT_LLR) begin
            for (int k = 0; k < 4; k++) begin
              if (llr_data[8 * k +: 8] == 8'h7F || llr_data[8 * k +: 8] == 8'h80) begin
                saturated_bytes <= saturated_bytes + 1;
              end
            end
            if (!in_readout) begin
              readout_first_edge <= cycle;
              readout_words <= 1;
              readout_responses <= 0;
            end else begin
              readout_words <= readout_words + 1;
            end
            in_readout <= !llr_tag[2];
            // The first read-out runs with llr_ready high throughout
            if (llr_tag[2] && free_run && !readout_measured) begin
              readout_measured <= 1'b1;
              readout_cycles <= cycle - readout_first_edge + 1;
              measured_words <= readout_words + 1;
              measured_responses <= readout_responses;
              free_run <= 1'b0;
              $display("FIGURE readout_cycles words=%0d cycles=%0d responses=%0d", readout_words + 1,
                       cycle - readout_first_edge + 1, readout_responses);
            end
          end else begin
            if (llr_data[12]) begin
              early_words <= early_words + 1;
            end
            if (llr_data[10]) begin
              dropped_words <= dropped_words + 1;
            end
          end
        end
      end
    end
  end

  task automatic read_vectors(input int fd);
    string keyword;
    forever begin
      if ($fscanf(fd, "%s", keyword) != 1 || keyword == "FINISH") begin
        return;
      end
      if (keyword == "EV") begin
        string kind;
        event_t e;
        void'($fscanf(fd, "%s", kind));
        e.is_drop = (kind == "DROP");
        e.seq = '0;
        e.desc = '0;
        if (!e.is_drop) begin
          int seq;
          void'($fscanf(fd, "%d %h", seq, e.desc));
          e.seq = 8'(seq);
        end
        events.push_back(e);
      end else if (keyword == "RE") begin
        beat_t b;
        int pos;
        int exponent;
        void'($fscanf(fd, "%d %h %h %d %h %d", b.sf, b.re, b.im, pos, b.gain, exponent));
        b.pos = 10'(pos);
        b.exp = 5'(exponent);
        b.is_end = 1'b0;
        beats.push_back(b);
      end else if (keyword == "END") begin
        beat_t b;
        void'($fscanf(fd, "%d", b.sf));
        b.is_end = 1'b1;
        b.re = '0;
        b.im = '0;
        b.pos = '0;
        b.gain = '0;
        b.exp = '0;
        beats.push_back(b);
      end else if (keyword == "RSP") begin
        logic [31:0] value;
        void'($fscanf(fd, "%h", value));
        responses.push_back(value);
      end else if (keyword == "XO") begin
        word_t w;
        int tag;
        void'($fscanf(fd, "%h %d", w.data, tag));
        w.tag = 3'(tag);
        expect_stream.push_back(w);
      end else if (keyword == "XR") begin
        logic [31:0] value;
        void'($fscanf(fd, "%h", value));
        expect_responses.push_back(value);
      end
    end
  endtask

  // Stimulus changes 1 ps after an edge and readies are sampled at the
  // falling edge, so the gated clock inside the unit never races the testbench
  task automatic next_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic drive_events();
    foreach (events[i]) begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : 0) next_edge();
      evt_valid = 1'b1;
      evt_kind = events[i].is_drop ? EVT_DROP : EVT_OPEN;
      evt_seq = events[i].seq;
      evt_desc = events[i].desc;
      forever begin
        @(negedge clk);
        if (evt_ready) begin
          break;
        end
      end
      next_edge();
      evt_valid = 1'b0;
      evt_seq = 8'($urandom);
      if (!events[i].is_drop) begin
        opens_sent++;
      end
    end
  endtask

  task automatic drive_beats();
    foreach (beats[i]) begin
      while (opens_sent <= beats[i].sf) begin
        next_edge();
      end
      if ($urandom_range(0, 9) == 0) begin
        repeat ($urandom_range(1, 6)) next_edge();
      end
      cmb_valid = 1'b1;
      cmb_end = beats[i].is_end;
      cmb_re = beats[i].re;
      cmb_im = beats[i].im;
      cmb_pos = beats[i].pos;
      cmb_gain = beats[i].gain;
      cmb_exp = beats[i].exp;
      forever begin
        @(negedge clk);
        if (cmb_ready) begin
          break;
        end
      end
      next_edge();
      cmb_valid = 1'b0;
      cmb_re = $urandom;
      cmb_pos = 10'($urandom);
    end
  endtask

  task automatic send_response(input logic [31:0] value);
    rsp_valid = 1'b1;
    rsp_data = value;
    forever begin
      @(negedge clk);
      if (rsp_ready) begin
        break;
      end
    end
    next_edge();
    rsp_valid = 1'b0;
    rsp_data = $urandom;
  endtask

  task automatic drive_responses();
    foreach (responses[i]) begin
      repeat ($urandom_range(20, 700)) next_edge();
      send_response(responses[i]);
    end
  endtask

  initial begin
    int fd;
    int watchdog;
    void'($urandom(SEED));
    fd = $fopen(VECTORS, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", VECTORS);
    end
    read_vectors(fd);
    $fclose(fd);
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    next_edge();

    fork
      drive_events();
      drive_beats();
      drive_responses();
    join

    watchdog = 0;
    while ((expect_stream.size() != 0 || expect_responses.size() != 0) && watchdog < 50000) begin
      next_edge();
      watchdog++;
    end

    // Idle with the gate closed and the output held, then a response must
    // still pass, once
    hold_low = 1'b1;
    repeat (40) next_edge();
    if (u_dut.clock_enable) begin
      $display("ERROR: accumulation clock still enabled while idle");
      errors++;
    end
    expect_responses.push_back(32'h0A5A_0001);
    send_response(32'h0A5A_0001);
    repeat (20) next_edge();
    hold_low = 1'b0;
    repeat (30) next_edge();

    if (expect_stream.size() != 0 || expect_responses.size() != 0) begin
      $display("ERROR: %0d words and %0d responses never came out", expect_stream.size(), expect_responses.size());
      errors++;
    end
    if (!readout_measured || readout_cycles > measured_words + measured_responses) begin
      $display("ERROR: read-out of %0d words took %0d cycles", measured_words, readout_cycles);
      errors++;
    end
    if (stall_cycles == 0 || backpressure_cycles == 0 || responses_in_readout == 0 || gate_closed_cycles == 0
        || saturated_bytes == 0 || early_words == 0 || dropped_words == 0) begin
      $display("ERROR: coverage: %0d bank stalls, %0d back-pressure cycles, %0d responses in read-outs, %0d gated cycles, %0d saturated LLRs, %0d early and %0d dropped status words",
               stall_cycles, backpressure_cycles, responses_in_readout, gate_closed_cycles, saturated_bytes, early_words, dropped_words);
      errors++;
    end
    $display("demap: %0d bank stalls, %0d back-pressure cycles, %0d responses in read-outs, %0d gated cycles, %0d saturated LLRs, %0d early, %0d dropped, %0d errors",
             stall_cycles, backpressure_cycles, responses_in_readout, gate_closed_cycles, saturated_bytes, early_words, dropped_words, errors);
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
