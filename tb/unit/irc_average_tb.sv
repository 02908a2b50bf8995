// Averager testbench against the vector generator's averaged covariance
`timescale 1ns / 1ps

module irc_average_tb
  import irc_pkg::*;
;

  localparam int SUBFRAMES = 16;
  localparam int RB_LINES = 11;
  localparam int BUDGET = 22;

  // The TB drives 1 ns after the rising edge and samples at the falling edge
  logic          clk = 1'b0;
  logic          rst_n;
  logic          scan_en = 1'b0;
  desc_t         desc;
  logic          pil_rb_valid;
  logic          pil_rb_ready;
  logic [2:0]    pil_rb_index;
  logic [127:0]  pil_h;
  logic [3:0]    pil_r_sel;
  logic [63:0]   pil_r_data;
  logic          rb_valid;
  logic          rb_ready;
  logic [2:0]    rb_index;
  logic [127:0]  rb_h;
  logic          cov_rd_req;
  logic [5:0]    cov_rd_addr;
  logic          cov_rd_gnt;
  logic          cov_rd_valid;
  logic [63:0]   cov_rd_data;

  always #3.571 clk = ~clk;

  irc_average dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .desc(desc),
    .pil_rb_valid(pil_rb_valid),
    .pil_rb_ready(pil_rb_ready),
    .pil_rb_index(pil_rb_index),
    .pil_h(pil_h),
    .pil_r_sel(pil_r_sel),
    .pil_r_data(pil_r_data),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_index(rb_index),
    .rb_h(rb_h),
    .cov_rd_req(cov_rd_req),
    .cov_rd_addr(cov_rd_addr),
    .cov_rd_gnt(cov_rd_gnt),
    .cov_rd_valid(cov_rd_valid),
    .cov_rd_data(cov_rd_data)
  );

  // Vectors
  logic [11:0]   plan [SUBFRAMES];
  logic [127:0]  inputs [SUBFRAMES * 6 * RB_LINES];
  logic [63:0]   expected [SUBFRAMES * 6 * 10];

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic fail(input string message);
    failed++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Pilot side: R entries answer r_sel at once
  int            source_base = 0;

  assign pil_r_data = (int'(pil_r_sel) < 10) ? inputs[source_base + 1 + int'(pil_r_sel)][63:0] : 64'hx;

  // Solver reads: addresses whose RB is settled in this subframe, with their values
  logic [63:0]   settled_value [64];
  bit            settled [64];
  int            read_queue [$];
  int            extra_percent = 0;
  int            inflight_addr [$];
  int            inflight_due [$];
  logic [63:0]   inflight_value [$];
  int            waited = 0;
  int            worst_wait = 0;
  logic          granted;
  logic          held_req = 1'b0;
  logic [5:0]    held_addr = '0;

  function automatic int pick_settled();
    int choices [$];
    for (int a = 0; a < 64; a++) begin
      if (settled[a]) begin
        choices.push_back(a);
      end
    end
    return (choices.size() == 0) ? -1 : choices[$urandom_range(choices.size() - 1)];
  endfunction

  initial begin
    cov_rd_req = 1'b0;
    cov_rd_addr = '0;
    forever begin
      @(negedge clk);
      cycle++;
      granted = cov_rd_req && cov_rd_gnt;
      if (!rst_n && cov_rd_gnt !== 1'b0) begin
        fail("read granted in reset");
      end

      // Exactly two cycles from grant to data
      if (inflight_due.size() != 0 && inflight_due[0] == cycle) begin
        if (cov_rd_valid !== 1'b1) begin
          fail($sformatf("no read data two cycles after the grant of address %0d", inflight_addr[0]));
        end else if (cov_rd_data !== inflight_value[0]) begin
          fail($sformatf("read of address %0d gave %h, expected %h", inflight_addr[0], cov_rd_data,
                         inflight_value[0]));
        end else begin
          passed++;
        end
        void'(inflight_addr.pop_front());
        void'(inflight_due.pop_front());
        void'(inflight_value.pop_front());
      end else if (rst_n && cov_rd_valid !== 1'b0) begin
        fail("read data without a grant two cycles before");
      end

      if (rst_n && held_req && (!cov_rd_req || cov_rd_addr != held_addr)) begin
        fail("solver request changed without a grant");
      end
      held_req = cov_rd_req && !cov_rd_gnt;
      held_addr = cov_rd_addr;
      if (cov_rd_req && !cov_rd_gnt) begin
        waited++;
        if (waited > worst_wait) begin
          worst_wait = waited;
        end
      end else begin
        waited = 0;
      end
      if (granted) begin
        inflight_addr.push_back(int'(cov_rd_addr));
        inflight_due.push_back(cycle + 2);
        inflight_value.push_back(settled_value[cov_rd_addr]);
        if (!settled[cov_rd_addr]) begin
          fail($sformatf("bench read an unsettled address %0d", cov_rd_addr));
        end
      end

      @(posedge clk);
      #1;
      if (!cov_rd_req || granted) begin
        int next;
        next = -1;
        if (read_queue.size() != 0 && $urandom_range(99) < 70) begin
          next = read_queue.pop_front();
        end else if ($urandom_range(99) < extra_percent) begin
          next = pick_settled();
        end
        cov_rd_req = (next >= 0);
        cov_rd_addr = (next >= 0) ? 6'(next) : 6'($urandom);
      end
    end
  end

  // Solver side: takes each RB, then reads its ten entries
  int            take_delay_max = 0;
  int            take_cycle [6];

  task automatic take_rb(input int sf, input int b);
    int record;
    int delay;
    int order [$];
    record = (sf * 6 + b) * RB_LINES;
    do begin
      @(negedge clk);
    end while (!rb_valid);
    take_cycle[b] = cycle;
    if (rb_index !== 3'(b) || rb_h !== inputs[record]) begin
      fail($sformatf("subframe %0d: hand-off of RB %0d with h %h, expected RB %0d with %h",
                     sf, rb_index, rb_h, b, inputs[record]));
    end else begin
      passed++;
    end
    delay = (take_delay_max == 0) ? 0 : $urandom_range(take_delay_max);
    repeat (delay) begin
      @(negedge clk);
      if (rb_valid !== 1'b1) begin
        fail("rb_valid dropped before rb_ready");
      end
    end
    @(posedge clk);
    #1;
    rb_ready = 1'b1;
    @(posedge clk);
    #1;
    rb_ready = 1'b0;
    for (int n = 0; n < 10; n++) begin
      settled_value[10 * b + n] = expected[(sf * 6 + b) * 10 + n];
      settled[10 * b + n] = 1'b1;
      order.push_back(10 * b + n);
    end
    order.shuffle();
    for (int n = 0; n < 10; n++) begin
      read_queue.push_back(order[n]);
    end
    read_queue.push_back(order[0]);
  endtask

  // Pilot side: offers each RB and waits for pil_rb_ready
  int            offer_delay_max = 0;
  int            offer_cycle [6];

  task automatic offer_rb(input int sf, input int b);
    int delay;
    delay = (offer_delay_max == 0) ? 0 : $urandom_range(offer_delay_max);
    repeat (delay) @(posedge clk);
    @(posedge clk);
    #1;
    source_base = (sf * 6 + b) * RB_LINES;
    pil_rb_valid = 1'b1;
    pil_rb_index = 3'(b);
    pil_h = inputs[source_base];
    offer_cycle[b] = cycle + 1;
    do begin
      @(negedge clk);
    end while (!pil_rb_ready);
    @(posedge clk);
    #1;
    pil_rb_valid = 1'b0;
    pil_h = {$urandom, $urandom, $urandom, $urandom};
    pil_rb_index = 3'($urandom);
    source_base = $urandom_range(SUBFRAMES * 6 - 1) * RB_LINES;
  endtask

  // Gated clock edges while idle
  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // A read held across the reset is granted only after it, with the memory intact
  task automatic core_reset();
    int address;
    address = pick_settled();
    rst_n = 1'b0;
    if (address >= 0) begin
      read_queue.push_back(address);
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    while (read_queue.size() != 0 || cov_rd_req || inflight_due.size() != 0) begin
      @(posedge clk);
    end
    #1;
  endtask

  initial begin
    string directory;
    int worst_latency;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/average_plan.hex"}, plan);
    $readmemh({directory, "/average_in.hex"}, inputs);
    $readmemh({directory, "/average_expect.hex"}, expected);
    if ($isunknown(plan[SUBFRAMES - 1]) || $isunknown(expected[SUBFRAMES * 60 - 1])) begin
      $fatal(1, "vector files are short");
    end

    desc = '0;
    pil_rb_valid = 1'b0;
    pil_rb_index = '0;
    pil_h = '0;
    rb_ready = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    gated_edges = 0;
    repeat (20) @(posedge clk);
    if (gated_edges != 0) begin
      fail($sformatf("%0d gated clock edges while idle", gated_edges));
    end

    worst_latency = 0;
    for (int sf = 0; sf < SUBFRAMES; sf++) begin
      if (plan[sf][10]) begin
        core_reset();
      end
      for (int a = 0; a < 64; a++) begin
        settled[a] = 1'b0;
      end

      // Subframe 0 measures the RB time with both neighbours always ready
      offer_delay_max = (sf == 0) ? 0 : ((sf % 3 == 0) ? 40 : 3);
      take_delay_max = (sf == 0) ? 0 : ((sf % 4 == 1) ? 60 : 5);
      extra_percent = (sf == 0) ? 0 : 60;
      desc.alpha = plan[sf][7:0];
      desc.cov_restart = plan[sf][8];
      desc.rep_first = plan[sf][9];
      desc.rep_last = 1'($urandom);
      desc.group = 8'($urandom);

      fork
        for (int b = 0; b < 6; b++) begin
          offer_rb(sf, b);
        end
        for (int b = 0; b < 6; b++) begin
          take_rb(sf, b);
          if (sf == 0 && take_cycle[b] - offer_cycle[b] > worst_latency) begin
            worst_latency = take_cycle[b] - offer_cycle[b];
          end
        end
      join

      // Drain the solver's reads before the next subframe rewrites the memory
      extra_percent = 0;
      while (read_queue.size() != 0 || cov_rd_req || inflight_due.size() != 0) begin
        @(posedge clk);
      end
    end

    $display("FIGURE average_rb_cycles %0d", worst_latency);
    $display("FIGURE average_longest_solver_wait %0d", worst_wait);
    if (worst_latency > BUDGET) begin
      fail($sformatf("an RB took %0d cycles, more than %0d", worst_latency, BUDGET));
    end
    if (worst_wait > 20) begin
      fail($sformatf("a solver read waited %0d cycles", worst_wait));
    end

    repeat (5) @(posedge clk);
    gated_edges = 0;
    repeat (20) @(posedge clk);
    if (gated_edges != 0) begin
      fail($sformatf("%0d gated clock edges after the last RB", gated_edges));
    end

    $display("average: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "averager bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $fatal(1, "averager bench timed out");
  end

endmodule
