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

  // Drop case, selected by +drop=FILE, with llr_ready low in +low=PERCENT of cycles
  string       drop_vectors = "";
  bit          drop_case = 1'b0;
  int          low_percent = 60;
  event_t      event_queue [$];
  int          opens_queued = 0;
  int          ends_taken = 0;
  bit          cmb_first = 1'b0;
  word_t       captured [$];
  int          first_waits = 0;
  int          drops_met = 0;
  int          drops_taking = 0;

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

  // Output back-pressure: low in a fixed share of cycles in the drop case,
  // otherwise free running until the first read-out is measured, then random
  // with long stretches low
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (drop_case) begin
      llr_ready <= ($urandom_range(0, 99) >= low_percent);
    end else if (free_run) begin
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

    if (rst_n && !drop_case && llr_valid && llr_ready) begin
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

  // Drop case: words as they leave, and the hazard as seen at the inputs
  always_ff @(posedge clk) begin
    if (drop_case && rst_n) begin
      if (llr_valid && llr_ready) begin
        captured.push_back('{data: llr_data, tag: llr_tag});
      end
      if (cmb_valid && cmb_first && llr_valid && llr_tag[1:0] == OUT_LLR) begin
        first_waits <= first_waits + 1;
      end
      if (evt_valid && evt_ready && evt_kind == EVT_DROP && cmb_valid) begin
        drops_met <= drops_met + 1;
        if (cmb_ready) begin
          drops_taking <= drops_taking + 1;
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

  task automatic run_random();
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
  endtask

  // Ingest side of the event queue. The first open goes in at once, the rest
  // one a cycle from up to 300 cycles after the first end marker is taken.
  task automatic push_events();
    foreach (events[i]) begin
      if (i == 1) begin
        while (ends_taken == 0) begin
          next_edge();
        end
        repeat ($urandom_range(0, 300)) next_edge();
      end
      while (event_queue.size() == 4) begin
        next_edge();
      end
      event_queue.push_back(events[i]);
      if (!events[i].is_drop) begin
        opens_queued++;
      end
      next_edge();
    end
  endtask

  task automatic offer_events();
    int taken = 0;
    while (taken < events.size()) begin
      if (event_queue.size() == 0) begin
        evt_valid = 1'b0;
      end else begin
        evt_valid = 1'b1;
        evt_kind = event_queue[0].is_drop ? EVT_DROP : EVT_OPEN;
        evt_seq = event_queue[0].seq;
        evt_desc = event_queue[0].desc;
        @(negedge clk);
        if (evt_ready) begin
          void'(event_queue.pop_front());
          taken++;
        end
      end
      next_edge();
    end
    evt_valid = 1'b0;
  endtask

  // The lanes offer a subframe's REs as soon as its open is queued, so its
  // first RE can wait through the read-out of the subframe before
  task automatic offer_queued_beats();
    foreach (beats[i]) begin
      bit first;
      first = (i == 0) ? 1'b1 : (beats[i].sf != beats[i - 1].sf);
      while (opens_queued <= beats[i].sf) begin
        next_edge();
      end
      if (!first && $urandom_range(0, 9) == 0) begin
        repeat ($urandom_range(1, 6)) next_edge();
      end
      cmb_valid = 1'b1;
      cmb_first = first;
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
      cmb_first = 1'b0;
      cmb_re = $urandom;
      cmb_pos = 10'($urandom);
      if (beats[i].is_end) begin
        ends_taken++;
      end
    end
  endtask

  // Read-outs and status words are compared subframe by subframe. The vectors
  // give every position a word other than the previous read-out's, so a word
  // equal to that one was never written.
  task automatic check_drop_case(ref word_t expected [$]);
    int e = 0;
    int g = 0;
    logic [31:0] previous [$];
    while (e < expected.size()) begin
      word_t want [$];
      word_t have [$];
      word_t want_status;
      word_t have_status;
      bit    have_ended = 1'b0;
      int    stale = 0;
      int    wrong = 0;

      while (e < expected.size() - 1 && expected[e].tag[1:0] != OUT_STATUS) begin
        want.push_back(expected[e]);
        e++;
      end
      want_status = expected[e];
      e++;
      while (g < captured.size() && !have_ended) begin
        if (captured[g].tag[1:0] == OUT_STATUS) begin
          have_status = captured[g];
          have_ended = 1'b1;
        end else begin
          have.push_back(captured[g]);
        end
        g++;
      end

      // Read-out
      if (have.size() != want.size()) begin
        $display("ERROR: sequence %0d: %0d read-out words, expected %0d", want_status.data[31:24], have.size(),
                 want.size());
        errors++;
      end
      foreach (have[p]) begin
        if (have[p].tag[1:0] != OUT_LLR) begin
          $display("ERROR: sequence %0d: word %0d has tag %b", want_status.data[31:24], p, have[p].tag);
          errors++;
        end else if (have[p].tag[2] != (p == want.size() - 1)) begin
          $display("ERROR: sequence %0d: word %0d %s the last flag", want_status.data[31:24], p,
                   have[p].tag[2] ? "carries" : "lacks");
          errors++;
        end
        if (p < want.size() && have[p].data !== want[p].data) begin
          if (p < previous.size() && have[p].data === previous[p]) begin
            stale++;
            if (stale <= 4) begin
              $display("ERROR: sequence %0d: position %0d is stale, %h left from the read-out before",
                       want_status.data[31:24], p, have[p].data);
            end
          end else begin
            wrong++;
            if (wrong <= 4) begin
              $display("ERROR: sequence %0d: position %0d is %h, expected %h", want_status.data[31:24], p,
                       have[p].data, want[p].data);
            end
          end
        end
      end
      errors += stale + wrong;

      // Status word
      if (!have_ended) begin
        $display("ERROR: sequence %0d: no status word", want_status.data[31:24]);
        errors++;
      end else if (have_status.data !== want_status.data || have_status.tag !== want_status.tag) begin
        $display("ERROR: sequence %0d: status %h (count %0d), expected %h (count %0d)", want_status.data[31:24],
                 have_status.data, have_status.data[9:0], want_status.data, want_status.data[9:0]);
        errors++;
      end
      $display("sequence %0d: %0d of %0d read-out words, %0d stale, %0d wrong, status %h", want_status.data[31:24],
               have.size(), want.size(), stale, wrong, have_ended ? have_status.data : 32'hx);

      if (have.size() != 0) begin
        previous.delete();
        foreach (have[p]) begin
          previous.push_back(have[p].data);
        end
      end
    end
    if (g < captured.size()) begin
      $display("ERROR: %0d words after the last status word", captured.size() - g);
      errors++;
    end
  endtask

  task automatic run_drop();
    int fd;
    int watchdog;
    word_t expected [$];
    void'($urandom(SEED));
    fd = $fopen(drop_vectors, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", drop_vectors);
    end
    read_vectors(fd);
    $fclose(fd);
    expected = expect_stream;
    expect_stream.delete();
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    next_edge();

    fork
      push_events();
      offer_events();
      offer_queued_beats();
    join

    // A lost word leaves the stream short, so the wait ends on the watchdog
    watchdog = 0;
    while (captured.size() < expected.size() && watchdog < 20000) begin
      next_edge();
      watchdog++;
    end
    repeat (100) next_edge();

    check_drop_case(expected);
    if (first_waits == 0 || drops_met == 0) begin
      $display("ERROR: hazard not reached: %0d cycles of a first RE waiting on a read-out, %0d drops met by an RE",
               first_waits, drops_met);
      errors++;
    end
    $display("demap drop case: llr_ready low %0d%%, a first RE waiting %0d cycles on a read-out, %0d drops met by an RE, %0d taking it, %0d errors",
             low_percent, first_waits, drops_met, drops_taking, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  endtask

  initial begin
    drop_case = $value$plusargs("drop=%s", drop_vectors);
    void'($value$plusargs("low=%d", low_percent));
    if (drop_case) begin
      run_drop();
    end else begin
      run_random();
    end
  end

  // Hang guard
  initial begin
    #100000000;
    $fatal(1, "timeout");
  end

endmodule
