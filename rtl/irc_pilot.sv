// The pilot unit estimates the channel h and the interference covariance R of each RB.
// A first pass over an RB's pilots sums them per antenna, and the shared scaling
// multiplier turns the sums into h. A second pass reads the pilots again, forms the
// residuals p - h and feeds two complex MACs. The finished accumulators are drained
// through the same multiplier into the output buffer, which holds the RB for the
// averager while the next RB is accumulated.
module irc_pilot (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          sf_valid,
  output logic          sf_ready,
  input  logic [29:0]   sf_pilots,
  output logic          rd_req,
  output logic [8:0]    rd_addr,
  input  logic          rd_gnt,
  input  logic          rd_valid,
  input  logic [191:0]  rd_data,
  output logic          rb_valid,
  input  logic          rb_ready,
  output logic [2:0]    rb_index,
  output logic [127:0]  rb_h,
  input  logic [3:0]    r_sel,
  output logic [63:0]   r_data
);

  typedef enum logic [1:0] {
    PHASE_SUM,
    PHASE_SCALE,
    PHASE_MAC,
    PHASE_END
  } phase_t;

  typedef enum logic [1:0] {
    OUT_EMPTY,
    OUT_SCALE,
    OUT_FULL
  } out_state_t;

  logic                gated_clk;
  logic                clock_enable;

  // Read side
  logic                running;
  phase_t              phase;
  logic [2:0]          rb;
  logic [2:0]          next_rb;
  logic [4:0]          count;
  logic [4:0]          words;
  logic [4:0]          next_count;
  logic [4:0]          next_words;
  logic [4:0]          issued;
  logic [4:0]          taken;
  logic                start;
  logic                grant;
  logic                sum_done;
  logic                pass_done;
  logic                enter_sum;
  logic                enter_mac;
  logic                finish;

  // Word register
  logic                word_clk;
  logic [191:0]        word;
  logic                word_sum;
  logic                word_ready;
  logic                last_odd;

  // Sums and h
  logic                sums_clear;
  logic                sums_load;
  logic                sums_clk;
  logic [7:0][16:0]    sums;
  logic [7:0]          estimate_load;
  logic [7:0]          estimate_clk;
  logic [7:0][11:0]    h;
  logic [3:0]          h_issued;
  logic                h_issue;
  logic                h_done;

  // Residuals and MACs
  logic [3:0][12:0]    low_re;
  logic [3:0][12:0]    low_im;
  logic [3:0][12:0]    high_re;
  logic [3:0][12:0]    high_im;
  logic [3:0][12:0]    e_re;
  logic [3:0][12:0]    e_im;
  logic [3:0][12:0]    next_e_re;
  logic [3:0][12:0]    next_e_im;
  logic                load;
  logic                residual_load;
  logic                residual_clk;
  logic                next_residual_clk;
  logic                mac_active;
  logic [2:0]          mac_step;
  logic                lower_busy;
  logic                upper_busy;
  logic [30:0]         lower_re;
  logic [30:0]         lower_im;
  logic [30:0]         upper_re;
  logic [30:0]         upper_im;
  logic                acc_pending;
  logic [2:0]          acc_rb;
  logic [4:0]          acc_count;
  logic                drain_start;
  logic                drain;
  logic [3:0][30:0]    head;

  // Output buffer and scaling
  out_state_t          out_state;
  logic [15:0]         entry_load;
  logic [15:0]         entry_clk;
  logic [15:0][25:0]   out_value;
  logic                drain_clk;
  logic [7:0][11:0]    out_h;
  logic [4:0]          scale_issued;
  logic                scale_issue;
  logic                issue_valid;
  logic [4:0]          issue_tag;
  logic signed [30:0]  issue_value;
  logic [4:0]          issue_count;
  logic                result_valid;
  logic [4:0]          result_tag;
  logic signed [25:0]  result_value;

  function automatic logic [8:0] first_word(input logic [2:0] index);
    return 9'(index) * 9'd84 + 9'd83;
  endfunction

  function automatic logic [4:0] pilots_of(input logic [29:0] counts, input logic [2:0] index);
    case (index)
      3'd0: return counts[4:0];
      3'd1: return counts[9:5];
      3'd2: return counts[14:10];
      3'd3: return counts[19:15];
      3'd4: return counts[24:20];
      3'd5: return counts[29:25];
      default: return 5'd0;
    endcase
  endfunction

  // Clock gate
  assign clock_enable = sf_valid | running | (out_state != OUT_EMPTY);

  irc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // RB sequence
  assign next_rb = running ? rb + 3'd1 : 3'd0;
  // The RB's pilot count is latched as it starts, which keeps the count
  // select off the sum path. sf_pilots holds until the next subframe opens.
  assign next_count = pilots_of(sf_pilots, next_rb);
  assign next_words = 5'((6'(next_count) + 6'd1) >> 1);

  assign start = sf_ready && sf_valid;

  // The sums are complete after the last word's addition, so h can start in the next cycle
  assign sum_done = running && (phase == PHASE_SUM)
                 && ((taken == words) || (word_sum && (taken + 5'd1 == words)));
  assign h_done = result_valid && result_tag[4] && (result_tag[2:0] == 3'd7);
  assign pass_done = (phase == PHASE_MAC) && (taken == words);
  assign enter_sum = start || (running && pass_done && (rb != 3'd5));
  assign enter_mac = (phase == PHASE_SCALE) && h_done;
  assign finish = (phase == PHASE_END) && !acc_pending;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      sf_ready <= 1'b0;
      phase <= PHASE_SUM;
      rb <= '0;
      count <= '0;
      words <= '0;
    end else begin
      // Ready is a register so that it stays low in reset
      sf_ready <= !enter_sum && (!running || finish);
      if (enter_sum) begin
        running <= 1'b1;
        phase <= PHASE_SUM;
        rb <= next_rb;
        count <= next_count;
        words <= next_words;
      end else if (sum_done) begin
        phase <= PHASE_SCALE;
      end else if (enter_mac) begin
        phase <= PHASE_MAC;
      end else if (pass_done) begin
        phase <= PHASE_END;
      end else if (finish) begin
        running <= 1'b0;
        phase <= PHASE_SUM;
      end
    end
  end

  // Read requests, one pass of words from the RB's top word downward
  assign grant = rd_req && rd_gnt;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_addr <= '0;
      issued <= '0;
    end else if (enter_sum) begin
      rd_req <= (next_words != 5'd0);
      rd_addr <= first_word(next_rb);
      issued <= '0;
    end else if (sum_done) begin
      rd_req <= (words != 5'd0);
      rd_addr <= first_word(rb);
      issued <= '0;
    end else if (grant) begin
      // The second pass keeps one word in flight, so a stalled MAC never loses data
      rd_req <= (phase == PHASE_SUM) && (issued + 5'd1 != words);
      rd_addr <= rd_addr - 9'd1;
      issued <= issued + 5'd1;
    end else if (load && (issued != words)) begin
      rd_req <= 1'b1;
    end
  end

  // Word register
  irc_clock_gate u_word_gate (
    .clk(gated_clk),
    .enable(rd_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= rd_data;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      word_sum <= rd_valid && (phase == PHASE_SUM);
      if (rd_valid && (phase != PHASE_SUM)) begin
        word_ready <= 1'b1;
      end else if (load) begin
        word_ready <= 1'b0;
      end
    end
  end

  // With an odd count the last word's low slot is not a pilot
  assign last_odd = count[0] && (taken == words - 5'd1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
    end else if (enter_sum || sum_done) begin
      taken <= '0;
    end else if (word_sum || load) begin
      taken <= taken + 5'd1;
    end
  end

  // First pass sums
  // The sums are cleared one cycle after the RB opens, so that their gate takes a
  // register as enable. They are not read before the scaling phase, and the first
  // word arrives at least four cycles after the RB opens.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_clear <= 1'b0;
    end else begin
      sums_clear <= enter_sum;
    end
  end

  assign sums_load = sums_clear || word_sum;

  irc_clock_gate u_sums_gate (
    .clk(gated_clk),
    .enable(sums_load),
    .test_enable(scan_en),
    .gated_clk(sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else if (sums_clear) begin
      sums <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        sums[i] <= sums[i]
                 + (last_odd ? 17'd0 : 17'($signed(word[48 * (i / 2) + 12 * (i % 2) +: 12])))
                 + 17'($signed(word[48 * (i / 2) + 24 + 12 * (i % 2) +: 12]));
      end
    end
  end

  // h on the scaling multiplier, once the previous RB has left the accumulators
  assign h_issue = (phase == PHASE_SCALE) && !acc_pending && (h_issued != 4'd8);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_issued <= '0;
    end else if (sum_done) begin
      h_issued <= '0;
    end else if (h_issue) begin
      h_issued <= h_issued + 4'd1;
    end
  end

  // Channel estimate, one gate per antenna part
  for (genvar i = 0; i < 8; i++) begin : g_estimate
    logic [11:0] value;

    assign estimate_load[i] = result_valid && result_tag[4] && (result_tag[2:0] == 3'(i));

    irc_clock_gate u_estimate_gate (
      .clk(gated_clk),
      .enable(estimate_load[i]),
      .test_enable(scan_en),
      .gated_clk(estimate_clk[i])
    );

    always_ff @(posedge estimate_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= result_value[11:0];
      end
    end

    assign h[i] = value;
  end

  // Residuals of the two slots of a word
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      low_re[a] = last_odd ? 13'd0 : 13'($signed(word[48 * a +: 12])) - 13'($signed(h[2 * a]));
      low_im[a] = last_odd ? 13'd0 : 13'($signed(word[48 * a + 12 +: 12])) - 13'($signed(h[2 * a + 1]));
      high_re[a] = 13'($signed(word[48 * a + 24 +: 12])) - 13'($signed(h[2 * a]));
      high_im[a] = 13'($signed(word[48 * a + 36 +: 12])) - 13'($signed(h[2 * a + 1]));
    end
  end

  // MAC sequence, eight steps a word: low slot in steps 0 to 3, high slot in 4 to 7
  // The first word of the second pass is fetched while h is computed and waits here
  assign load = word_ready && (phase == PHASE_MAC) && (!mac_active || (mac_step == 3'd7));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_active <= 1'b0;
      mac_step <= '0;
    end else if (load) begin
      mac_active <= 1'b1;
      mac_step <= '0;
    end else if (mac_active) begin
      mac_active <= (mac_step != 3'd7);
      mac_step <= mac_step + 3'd1;
    end
  end

  // Residuals in use, loaded with the low slot and at step 3 with the high slot
  assign residual_load = load || (mac_active && (mac_step == 3'd3));

  irc_clock_gate u_residual_gate (
    .clk(gated_clk),
    .enable(residual_load),
    .test_enable(scan_en),
    .gated_clk(residual_clk)
  );

  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_re <= '0;
      e_im <= '0;
    end else if (load) begin
      e_re <= low_re;
      e_im <= low_im;
    end else begin
      e_re <= next_e_re;
      e_im <= next_e_im;
    end
  end

  // High slot residuals
  irc_clock_gate u_next_residual_gate (
    .clk(gated_clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(next_residual_clk)
  );

  always_ff @(posedge next_residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_e_re <= '0;
      next_e_im <= '0;
    end else begin
      next_e_re <= high_re;
      next_e_im <= high_im;
    end
  end

  irc_pilot_mac #(
    .UPPER(1'b0)
  ) u_mac_lower (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .drain(drain),
    .issue(mac_active),
    .step(mac_step[1:0]),
    .e_re(e_re),
    .e_im(e_im),
    .busy(lower_busy),
    .head_re(lower_re),
    .head_im(lower_im)
  );

  irc_pilot_mac #(
    .UPPER(1'b1)
  ) u_mac_upper (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .drain(drain),
    .issue(mac_active),
    .step(mac_step[1:0]),
    .e_re(e_re),
    .e_im(e_im),
    .busy(upper_busy),
    .head_re(upper_re),
    .head_im(upper_im)
  );

  // Accumulators wait for the output buffer
  assign drain_start = acc_pending && !mac_active && !lower_busy && !upper_busy && (out_state == OUT_EMPTY);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_pending <= 1'b0;
      acc_rb <= '0;
      acc_count <= '0;
    end else if (pass_done) begin
      acc_pending <= 1'b1;
      acc_rb <= rb;
      acc_count <= count;
    end else if (scale_issue && (scale_issued == 5'd15)) begin
      acc_pending <= 1'b0;
    end
  end

  // Drain, four values from the ring heads, then one shift. The buffer is indexed in
  // drain order, so entry 4 goes to 0 and 1, entry 7 to 2 and 3, and so on, with the
  // diagonal energies last.
  assign scale_issue = (out_state == OUT_SCALE) && (scale_issued != 5'd16);
  assign drain = scale_issue && (scale_issued[1:0] == 2'd3);
  assign head = {upper_im, upper_re, lower_im, lower_re};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state <= OUT_EMPTY;
      scale_issued <= '0;
    end else if (drain_start) begin
      out_state <= OUT_SCALE;
      scale_issued <= '0;
    end else begin
      if (scale_issue) begin
        scale_issued <= scale_issued + 5'd1;
      end
      if (result_valid && !result_tag[4] && (result_tag[3:0] == 4'd15)) begin
        out_state <= OUT_FULL;
      end
      if (rb_valid && rb_ready) begin
        out_state <= OUT_EMPTY;
      end
    end
  end

  // RB index and h for the hand-off, taken as the drain starts
  irc_clock_gate u_drain_gate (
    .clk(gated_clk),
    .enable(drain_start),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_h <= '0;
      rb_index <= '0;
    end else begin
      out_h <= h;
      rb_index <= acc_rb;
    end
  end

  // Output buffer, one gate per entry
  // A scaled result only arrives while the buffer is filling, so the entry
  // enables leave out the drain start.
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic [25:0] value;

    assign entry_load[i] = result_valid && !result_tag[4] && (result_tag[3:0] == 4'(i));

    irc_clock_gate u_entry_gate (
      .clk(gated_clk),
      .enable(entry_load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= result_value;
      end
    end

    assign out_value[i] = value;
  end

  // The next RB's h waits for the end of the drain, so its MAC pass finds the accumulators free
  assign issue_valid = h_issue || scale_issue;
  assign issue_tag = scale_issue ? {1'b0, scale_issued[3:0]} : {2'b10, h_issued[2:0]};
  assign issue_value = scale_issue ? head[scale_issued[1:0]] : 31'($signed(sums[h_issued[2:0]]));
  assign issue_count = scale_issue ? acc_count : count;

  irc_pilot_norm u_norm (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_value(issue_value),
    .issue_count(issue_count),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_value(result_value)
  );

  // Hand-off to the averager
  assign rb_valid = (out_state == OUT_FULL);

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      rb_h[32 * a +: 16] = 16'($signed(out_h[2 * a]));
      rb_h[32 * a + 16 +: 16] = 16'($signed(out_h[2 * a + 1]));
    end
  end

  always_comb begin
    case (r_sel)
      4'd0: r_data = {32'd0, 32'($signed(out_value[12]))};
      4'd1: r_data = {32'd0, 32'($signed(out_value[13]))};
      4'd2: r_data = {32'd0, 32'($signed(out_value[14]))};
      4'd3: r_data = {32'd0, 32'($signed(out_value[15]))};
      4'd4: r_data = {32'($signed(out_value[1])), 32'($signed(out_value[0]))};
      4'd5: r_data = {32'($signed(out_value[5])), 32'($signed(out_value[4]))};
      4'd6: r_data = {32'($signed(out_value[9])), 32'($signed(out_value[8]))};
      4'd7: r_data = {32'($signed(out_value[3])), 32'($signed(out_value[2]))};
      4'd8: r_data = {32'($signed(out_value[7])), 32'($signed(out_value[6]))};
      4'd9: r_data = {32'($signed(out_value[11])), 32'($signed(out_value[10]))};
      default: r_data = '0;
    endcase
  end

endmodule
