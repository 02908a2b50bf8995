// Solver unit testbench against the vectors of tests/unit/gen_solver_vectors.py

module irc_solver_tb;
  import irc_pkg::*;

  localparam int MAX_CASES = 64;
  localparam int MAX_WRITES = 80;
  localparam int LOAD_WRITES = 16;
  localparam int BUDGET = 220;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  desc_t desc = '0;

  logic         avg_rb_valid = 1'b0;
  logic         avg_rb_ready;
  logic [2:0]   avg_rb_index = '0;
  logic [127:0] avg_h = '0;
  logic         cov_rd_req;
  logic [5:0]   cov_rd_addr;
  logic         cov_rd_gnt = 1'b0;
  logic         cov_rd_valid = 1'b0;
  logic [63:0]  cov_rd_data = '0;
  logic         rb_valid;
  logic         rb_ready = 1'b0;
  logic [2:0]   rb_index;
  logic         wgt_rd_req = 1'b0;
  logic [5:0]   wgt_rd_addr = '0;
  logic         wgt_rd_gnt;
  logic         wgt_rd_valid;
  logic [63:0]  wgt_rd_data;

  irc_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .desc(desc),
    .avg_rb_valid(avg_rb_valid),
    .avg_rb_ready(avg_rb_ready),
    .avg_rb_index(avg_rb_index),
    .avg_h(avg_h),
    .cov_rd_req(cov_rd_req),
    .cov_rd_addr(cov_rd_addr),
    .cov_rd_gnt(cov_rd_gnt),
    .cov_rd_valid(cov_rd_valid),
    .cov_rd_data(cov_rd_data),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_index(rb_index),
    .wgt_rd_req(wgt_rd_req),
    .wgt_rd_addr(wgt_rd_addr),
    .wgt_rd_gnt(wgt_rd_gnt),
    .wgt_rd_valid(wgt_rd_valid),
    .wgt_rd_data(wgt_rd_data)
  );

  always #3.571 clk = ~clk;

  // Vectors
  int          case_count;
  string       case_name [MAX_CASES];
  logic [2:0]  case_rb [MAX_CASES];
  logic [7:0]  case_diag_load [MAX_CASES];
  logic [63:0] case_cov [MAX_CASES][10];
  logic [127:0] case_h [MAX_CASES];
  int          case_scale [MAX_CASES];
  int          load_target [MAX_CASES][LOAD_WRITES];
  logic [31:0] load_value [MAX_CASES][LOAD_WRITES];
  int          write_count [MAX_CASES];
  int          write_cycle [MAX_CASES][MAX_WRITES];
  int          write_target [MAX_CASES][MAX_WRITES];
  logic [31:0] write_value [MAX_CASES][MAX_WRITES];
  logic [63:0] case_word [MAX_CASES][3];
  int          case_errors [MAX_CASES];

  task automatic read_vectors(input string path);
    int file;
    int fields;
    logic [31:0] re;
    logic [31:0] im;
    logic [31:0] word;
    int diag_load;
    int rb;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    fields = $fscanf(file, "%d\n", case_count);
    if (fields != 1 || case_count > MAX_CASES) begin
      $fatal(1, "bad case count in %s", path);
    end
    for (int n = 0; n < case_count; n++) begin
      fields = $fscanf(file, "%s %d %d\n", case_name[n], rb, diag_load);
      case_rb[n] = 3'(rb);
      case_diag_load[n] = 8'(diag_load);
      for (int e = 0; e < 10; e++) begin
        fields = $fscanf(file, "%h %h\n", re, im);
        case_cov[n][e] = {im, re};
      end
      for (int a = 0; a < 4; a++) begin
        fields = $fscanf(file, "%h\n", word);
        case_h[n][32*a +: 32] = word;
      end
      fields = $fscanf(file, "%d\n", case_scale[n]);
      for (int w = 0; w < LOAD_WRITES; w++) begin
        fields = $fscanf(file, "%d %h\n", load_target[n][w], load_value[n][w]);
      end
      fields = $fscanf(file, "%d\n", write_count[n]);
      if (write_count[n] > MAX_WRITES) begin
        $fatal(1, "case %0d has %0d writes", n, write_count[n]);
      end
      for (int w = 0; w < write_count[n]; w++) begin
        fields = $fscanf(file, "%d %d %h\n", write_cycle[n][w], write_target[n][w], write_value[n][w]);
      end
      for (int w = 0; w < 3; w++) begin
        fields = $fscanf(file, "%h\n", case_word[n][w]);
      end
      if (fields != 1) begin
        $fatal(1, "vector file %s ends early in case %0d", path, n);
      end
      case_errors[n] = 0;
    end
    $fclose(file);
  endtask

  int cycle = 0;
  int error_total = 0;

  task automatic fail(input int number, input string message);
    if (number >= 0 && number < MAX_CASES) begin
      case_errors[number]++;
    end
    error_total++;
    if (error_total <= 40) begin
      $display("ERROR cycle %0d case %0d: %s", cycle, number, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Covariance memory of the averager, two cycles from grant to data
  logic [63:0] cov_memory [64];
  logic        stall_grants = 1'b0;
  logic        taken_1 = 1'b0;
  logic        taken_2 = 1'b0;
  logic [5:0]  address_1 = '0;
  logic [5:0]  address_2 = '0;

  always @(negedge clk) begin
    cov_rd_valid = taken_2;
    cov_rd_data = taken_2 ? cov_memory[address_2] : 64'hdead_beef_dead_beef;
    taken_2 = taken_1;
    address_2 = address_1;
    cov_rd_gnt = stall_grants ? ($urandom_range(0, 2) != 0) : 1'b1;
    taken_1 = cov_rd_req && cov_rd_gnt;
    address_1 = cov_rd_addr;
  end

  // Register file writes against the interpreter, cycle by cycle
  int load_case = 0;
  int load_position = 0;
  int run_case = -1;
  int run_position = 0;
  int origin = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.state == dut.RUN && dut.pc == '0) begin
        if (run_case >= 0 && run_position != write_count[run_case]) begin
          fail(run_case, $sformatf("%0d loop writes, expected %0d", run_position, write_count[run_case]));
        end
        run_case++;
        run_position = 0;
        origin = cycle + 1;
      end
      for (int i = 0; i < 32; i++) begin
        if (dut.u_loop.write_enable[i]) begin
          if (dut.u_loop.load_en) begin
            if (load_case >= case_count) begin
              fail(load_case, "load write beyond the last case");
            end else if (load_target[load_case][load_position] != i
                         || load_value[load_case][load_position] != dut.u_loop.write_data) begin
              fail(load_case, $sformatf("load write %0d: r%0d = %08h, expected r%0d = %08h", load_position, i,
                                        dut.u_loop.write_data, load_target[load_case][load_position],
                                        load_value[load_case][load_position]));
            end
            load_position++;
            if (load_position == LOAD_WRITES) begin
              load_position = 0;
              load_case++;
            end
          end else if (run_case < 0 || run_case >= case_count || run_position >= write_count[run_case]) begin
            fail(run_case, $sformatf("unexpected loop write r%0d = %08h", i, dut.u_loop.write_data));
          end else begin
            if (write_cycle[run_case][run_position] != cycle - origin
                || write_target[run_case][run_position] != i
                || write_value[run_case][run_position] != dut.u_loop.write_data) begin
              fail(run_case, $sformatf("loop write %0d: cycle %0d r%0d = %08h, expected cycle %0d r%0d = %08h",
                                       run_position, cycle - origin, i, dut.u_loop.write_data,
                                       write_cycle[run_case][run_position], write_target[run_case][run_position],
                                       write_value[run_case][run_position]));
            end
            run_position++;
          end
        end
      end
    end
  end

  // Cycles per RB without grant stalls, load to hand-off
  int start_cycle = 0;
  int worst_cycles = 0;
  logic measuring = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.state == dut.IDLE && avg_rb_valid) begin
        start_cycle = cycle;
        measuring = !stall_grants;
      end
      if (dut.state == dut.DONE && measuring) begin
        measuring = 1'b0;
        if (cycle - start_cycle + 1 > worst_cycles) begin
          worst_cycles = cycle - start_cycle + 1;
        end
      end
    end
  end

  // Lanes: take each RB, then read its three words until the next RB is offered
  int lanes_case = 0;
  int read_queue_case [$];
  int read_queue_word [$];
  int read_queue_cycle [$];
  int words_read [MAX_CASES];
  int reading_case = -1;
  int delay = 0;
  int refused = 0;

  always @(negedge clk) begin
    rb_ready = 1'b0;
    wgt_rd_req = 1'b0;
    if (rst_n) begin
      if (wgt_rd_valid) begin
        if (read_queue_case.size() == 0) begin
          fail(-1, "weights read data without a request");
        end else begin
          int number;
          int word;
          int taken;
          number = read_queue_case.pop_front();
          word = read_queue_word.pop_front();
          taken = read_queue_cycle.pop_front();
          if (cycle - taken != 2) begin
            fail(number, $sformatf("weights data %0d cycles after the grant", cycle - taken));
          end
          if (wgt_rd_data != case_word[number][word]) begin
            fail(number, $sformatf("weights word %0d = %016h, expected %016h", word, wgt_rd_data,
                                   case_word[number][word]));
          end
          words_read[number]++;
        end
      end
      if (rb_valid && delay == 0) begin
        if (lanes_case >= case_count) begin
          fail(lanes_case, "RB offered beyond the last case");
        end else if (rb_index != case_rb[lanes_case]) begin
          fail(lanes_case, $sformatf("RB index %0d, expected %0d", rb_index, case_rb[lanes_case]));
        end
        rb_ready = 1'b1;
        reading_case = lanes_case;
        lanes_case++;
        delay = $urandom_range(0, 30);
      end else if (delay > 0) begin
        delay--;
      end
      if (!rb_ready && reading_case >= 0 && $urandom_range(0, 3) != 0) begin
        int word;
        word = $urandom_range(0, 2);
        wgt_rd_req = 1'b1;
        wgt_rd_addr = {case_rb[reading_case], 1'b0, 2'(word)};
        if (!wgt_rd_gnt) begin
          refused++;
        end else begin
          read_queue_case.push_back(reading_case);
          read_queue_word.push_back(word);
          read_queue_cycle.push_back(cycle);
        end
      end
    end
  end

  // Averager side
  task automatic present(input int number);
    @(negedge clk);
    for (int e = 0; e < 10; e++) begin
      cov_memory[10*case_rb[number] + e] = case_cov[number][e];
    end
    desc.diag_load = case_diag_load[number];
    avg_rb_index = case_rb[number];
    avg_h = case_h[number];
    avg_rb_valid = 1'b1;
    stall_grants = number % 2 == 1;
    while (!avg_rb_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    avg_rb_valid = 1'b0;
    avg_h = {4{32'hbad0_bad0}};
    repeat ($urandom_range(0, 4)) @(negedge clk);
  endtask

  string path;
  int gated_edges = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "give +vectors=FILE");
    end
    read_vectors(path);
    for (int a = 0; a < 64; a++) begin
      cov_memory[a] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < case_count; n++) begin
      present(n);
    end

    // Drain, then the gate must stay shut while nothing is pending
    begin
      int timeout;
      timeout = 0;
      while ((lanes_case < case_count || words_read[case_count-1] < 3) && timeout < 20000) begin
        @(negedge clk);
        timeout++;
      end
    end
    reading_case = -1;
    repeat (10) @(negedge clk);
    gated_edges = 0;
    repeat (20) @(negedge clk);
    if (gated_edges != 0) begin
      fail(-1, $sformatf("solver clock ran %0d edges while idle", gated_edges));
    end

    // Results
    for (int n = 0; n < case_count; n++) begin
      if (words_read[n] < 3) begin
        fail(n, "weights never read back");
      end
      if (run_case < n) begin
        fail(n, "program never ran");
      end
      if (n == run_case && run_position != write_count[n]) begin
        fail(n, $sformatf("%0d loop writes, expected %0d", run_position, write_count[n]));
      end
      if (case_errors[n] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL case %0d (%s)", n, case_name[n]);
      end
    end
    if (load_case != case_count) begin
      fail(-1, $sformatf("%0d of %0d loads seen", load_case, case_count));
      failed++;
    end
    if (worst_cycles == 0 || worst_cycles > BUDGET) begin
      fail(-1, $sformatf("worst RB took %0d cycles, budget %0d", worst_cycles, BUDGET));
      failed++;
    end
    begin
      int loop_checked;
      int reads_checked;
      loop_checked = 0;
      reads_checked = 0;
      for (int n = 0; n < case_count; n++) begin
        loop_checked += write_count[n];
        reads_checked += words_read[n];
      end
      $display("checked %0d load writes, %0d loop writes with their cycles, %0d weight reads (%0d refused during stores)",
               load_case * LOAD_WRITES + load_position, loop_checked, reads_checked, refused);
      if (refused == 0) begin
        fail(-1, "no weights read met a store");
        failed++;
      end
    end
    $display("FIGURE solver_cycles %0d", worst_cycles);
    $display("solver: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || error_total != 0) begin
      $fatal(1, "solver bench failed with %0d errors", error_total);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
