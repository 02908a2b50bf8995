// Pilot unit testbench against the vector generator's h and R
`timescale 1ns / 1ps

module irc_pilot_tb;

  localparam int SUBFRAMES = 12;
  localparam int RB_LINES = 11;
  localparam int BUDGET = 150;

  // The TB drives 1 ns after the rising edge and samples at the falling edge
  logic          clk = 1'b0;
  logic          rst_n;
  logic          scan_en = 1'b0;
  logic          sf_valid;
  logic          sf_ready;
  logic [29:0]   sf_pilots;
  logic          rd_req;
  logic [8:0]    rd_addr;
  logic          rd_gnt;
  logic          rd_valid;
  logic [191:0]  rd_data;
  logic          rb_valid;
  logic          rb_ready;
  logic [2:0]    rb_index;
  logic [127:0]  rb_h;
  logic [3:0]    r_sel;
  logic [63:0]   r_data;

  always #3.571 clk = ~clk;

  irc_pilot dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sf_valid(sf_valid),
    .sf_ready(sf_ready),
    .sf_pilots(sf_pilots),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_index(rb_index),
    .rb_h(rb_h),
    .r_sel(r_sel),
    .r_data(r_data)
  );

  // Vectors
  logic [29:0]   pilot_counts [SUBFRAMES];
  logic [191:0]  buffer_words [SUBFRAMES * 512];
  logic [127:0]  expected [SUBFRAMES * 6 * RB_LINES];

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic fail(input string message);
    failed++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // RE buffer read port; the lanes take the port away at random
  int            port_sf = 0;
  int            steal_percent = 0;
  logic          allow = 1'b1;
  logic          stage_valid = 1'b0;
  logic [8:0]    stage_addr = '0;
  logic          granted;
  logic [8:0]    granted_addr;
  logic          held_req = 1'b0;
  logic [8:0]    held_addr = '0;
  int            address_queue[$];

  assign rd_gnt = rd_req && allow;

  initial begin
    rd_valid = 1'b0;
    rd_data = '0;
    forever begin
      @(negedge clk);
      cycle++;
      granted = rd_req && rd_gnt;
      granted_addr = rd_addr;
      if (rst_n && held_req && (!rd_req || rd_addr != held_addr)) begin
        fail($sformatf("request withdrawn or moved without a grant (%0d to %0d)", held_addr, rd_addr));
      end
      held_req = rd_req && !rd_gnt;
      held_addr = rd_addr;
      if (granted) begin
        if (address_queue.size() == 0) begin
          fail($sformatf("unexpected read of word %0d", granted_addr));
        end else begin
          if (granted_addr !== 9'(address_queue[0])) begin
            fail($sformatf("read word %0d, expected %0d", granted_addr, address_queue[0]));
          end
          void'(address_queue.pop_front());
        end
      end
      @(posedge clk);
      #1;
      rd_valid = stage_valid;
      rd_data = stage_valid ? buffer_words[port_sf * 512 + int'(stage_addr)]
                            : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      stage_valid = granted;
      stage_addr = granted_addr;
      allow = ($urandom_range(99) >= steal_percent);
    end
  end

  // Averager side: reads R through r_sel, then takes the RB
  int            ready_delay_max = 0;
  int            handed = 0;
  int            hand_cycle [$];

  initial begin
    rb_ready = 1'b0;
    r_sel = '0;
  end

  task automatic take_rb(input int sf, input int b);
    int base;
    int delay;
    bit good;
    base = (sf * 6 + b) * RB_LINES;
    do begin
      @(negedge clk);
    end while (!rb_valid);
    hand_cycle.push_back(cycle);
    good = 1'b1;
    if (rb_index !== 3'(b)) begin
      fail($sformatf("subframe %0d: RB index %0d, expected %0d", sf, rb_index, b));
      good = 1'b0;
    end
    if (rb_h !== expected[base]) begin
      fail($sformatf("subframe %0d RB %0d: h %h, expected %h", sf, b, rb_h, expected[base]));
      good = 1'b0;
    end
    for (int n = 0; n < 10; n++) begin
      @(posedge clk);
      #1;
      r_sel = 4'(n);
      @(negedge clk);
      if (rb_valid !== 1'b1) begin
        fail("rb_valid dropped before rb_ready");
        good = 1'b0;
      end
      if (r_data !== expected[base + 1 + n][63:0]) begin
        fail($sformatf("subframe %0d RB %0d: R entry %0d %h, expected %h", sf, b, n, r_data,
                       expected[base + 1 + n][63:0]));
        good = 1'b0;
      end
    end
    delay = (ready_delay_max == 0) ? 0 : $urandom_range(ready_delay_max);
    repeat (delay) @(posedge clk);
    @(posedge clk);
    #1;
    rb_ready = 1'b1;
    @(posedge clk);
    #1;
    rb_ready = 1'b0;
    handed++;
    if (good) begin
      passed++;
    end
  endtask

  // Subframe source
  int            start_cycle [SUBFRAMES];

  task automatic offer_subframe(input int sf);
    logic [29:0] counts;
    counts = pilot_counts[sf];
    @(posedge clk);
    #1;
    sf_valid = 1'b1;
    sf_pilots = counts;
    do begin
      @(negedge clk);
    end while (!sf_ready);
    start_cycle[sf] = cycle;
    port_sf = sf;
    for (int b = 0; b < 6; b++) begin
      int top = 84 * b + 83;
      int words = (int'(counts[5 * b +: 5]) + 1) / 2;
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < words; k++) begin
          address_queue.push_back(top - k);
        end
      end
    end
    @(posedge clk);
    #1;
    sf_valid = 1'b0;
  endtask

  // Gated clock edges while the unit is idle
  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  initial begin
    string directory;
    int first_latency;
    int worst_interval;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/pilot_count.hex"}, pilot_counts);
    $readmemh({directory, "/pilot_words.hex"}, buffer_words);
    $readmemh({directory, "/pilot_expect.hex"}, expected);
    if ($isunknown(pilot_counts[SUBFRAMES - 1]) || $isunknown(expected[SUBFRAMES * 6 * RB_LINES - 1])) begin
      $fatal(1, "vector files are short");
    end

    // No subframe is taken in reset, even when one is offered
    sf_valid = 1'b1;
    sf_pilots = '0;
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (sf_ready !== 1'b0) begin
        fail("sf_ready high in reset");
      end
    end
    @(posedge clk);
    #1;
    sf_valid = 1'b0;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Idle unit gets no clock
    gated_edges = 0;
    repeat (20) @(posedge clk);
    if (gated_edges != 0) begin
      fail($sformatf("%0d gated clock edges while idle", gated_edges));
    end

    // Throughput on subframe 0, 24 pilots in every RB, port always granted
    steal_percent = 0;
    ready_delay_max = 0;
    hand_cycle.delete();
    fork
      offer_subframe(0);
      for (int b = 0; b < 6; b++) begin
        take_rb(0, b);
      end
    join
    first_latency = hand_cycle[0] - start_cycle[0];
    worst_interval = 0;
    for (int b = 1; b < 6; b++) begin
      if (hand_cycle[b] - hand_cycle[b - 1] > worst_interval) begin
        worst_interval = hand_cycle[b] - hand_cycle[b - 1];
      end
    end
    $display("FIGURE pilot_first_rb_cycles %0d", first_latency);
    $display("FIGURE pilot_rb_interval_cycles %0d", worst_interval);
    if (first_latency > BUDGET || worst_interval > BUDGET) begin
      fail($sformatf("24-pilot RB took more than %0d cycles", BUDGET));
    end

    // Every subframe with the port taken away and slow hand-offs
    for (int sf = 1; sf < SUBFRAMES; sf++) begin
      steal_percent = (sf % 3 == 0) ? 0 : 20 + 10 * (sf % 4);
      ready_delay_max = (sf % 2 == 0) ? 0 : 200;
      fork
        offer_subframe(sf);
        for (int b = 0; b < 6; b++) begin
          take_rb(sf, b);
        end
      join
    end

    // Subframe 4 again with the next offered at once, as soon as sf_ready returns
    steal_percent = 30;
    ready_delay_max = 60;
    fork
      begin
        offer_subframe(4);
        do begin
          @(negedge clk);
        end while (!sf_ready);
        offer_subframe(5);
      end
      begin
        for (int b = 0; b < 6; b++) begin
          take_rb(4, b);
        end
        for (int b = 0; b < 6; b++) begin
          take_rb(5, b);
        end
      end
    join

    repeat (10) @(posedge clk);
    if (address_queue.size() != 0) begin
      fail($sformatf("%0d pilot words never read", address_queue.size()));
    end
    gated_edges = 0;
    repeat (20) @(posedge clk);
    if (gated_edges != 0) begin
      fail($sformatf("%0d gated clock edges after the last RB", gated_edges));
    end

    $display("pilot: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pilot unit bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "pilot unit bench timed out");
  end

endmodule
