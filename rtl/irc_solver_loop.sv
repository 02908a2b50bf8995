// Solver register file and its two-stage complex multiply-accumulate loop.
// An instruction reads three operands in its issue cycle and forms the radix-4
// Booth rows of both complex products, the accumulator and the rounding
// constant. The carry-save reduction of those rows is split over the stage
// register, and the second stage adds in a parallel-prefix adder with the
// overflow found beside it, then writes the register file, so a result can be
// read two cycles after its issue.
module irc_solver_loop
  import irc_solver_rom_pkg::*;
#(
  parameter int STAGE1_LEVELS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  instruction_t next_word,
  input  logic         load_en,
  input  logic [4:0]   load_index,
  input  logic [31:0]  load_data,
  output logic [31:0]  read_a,
  output logic [31:0]  read_b
);

  localparam int WIDTH = 33;
  localparam int COPIES = 4;
  localparam int LANE = 32 / COPIES;
  localparam int GROUP = 32 / COPIES;
  localparam int ROWS = 19;
  localparam int TOTAL_LEVELS = 6;
  localparam int STAGE2_LEVELS = TOTAL_LEVELS - STAGE1_LEVELS;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int MIDDLE_ROWS = rows_after(STAGE1_LEVELS);
  localparam int INDEX = $clog2(ROWS * WIDTH);

  typedef struct packed {
    logic [15:0] value;
    logic        overflow;
    logic        negative;
  } part_t;

  // Constant row: sign-extension offsets of the 17 rows and the rounding bit
  localparam logic [WIDTH-1:0] BASE_CONSTANT = WIDTH'(-(64'sd2 * (64'sd21845 <<< 16)) - (64'sd1 <<< 28)
                                                      + (64'sd1 <<< 12));

  // Which bits of the rows after some levels of the tree can change, and the
  // value of those that cannot, so that only changing bits get a stage flop
  function automatic logic [2*ROWS*WIDTH-1:0] row_states(input int levels);
    logic [ROWS*WIDTH-1:0] variable;
    logic [ROWS*WIDTH-1:0] value;
    logic [ROWS*WIDTH-1:0] next_variable;
    logic [ROWS*WIDTH-1:0] next_value;
    int count;
    logic [INDEX-1:0] x;
    logic [INDEX-1:0] y;
    logic [INDEX-1:0] z;
    int ones;
    int zeros;

    // Booth rows, accumulator, constant and the last rows' +1 bits
    variable = '0;
    value = '0;
    for (int j = 0; j < 8; j++) begin
      for (int b = 0; b < 17; b++) begin
        variable[j*WIDTH + 2*j + b] = 1'b1;
        variable[(j+8)*WIDTH + 2*j + b] = 1'b1;
      end
      if (j > 0) begin
        variable[j*WIDTH + 2*j - 2] = 1'b1;
        variable[(j+8)*WIDTH + 2*j - 2] = 1'b1;
      end
    end
    for (int b = 13; b < 29; b++) begin
      variable[16*WIDTH + b] = 1'b1;
    end
    value[17*WIDTH +: WIDTH] = BASE_CONSTANT;
    variable[18*WIDTH + 14] = 1'b1;
    variable[18*WIDTH + 15] = 1'b1;

    // Full adder levels as in the tree
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      next_variable = '0;
      next_value = '0;
      for (int g = 0; g < count / 3; g++) begin
        for (int b = 0; b < WIDTH; b++) begin
          x = INDEX'(3*g*WIDTH + b);
          y = x + INDEX'(WIDTH);
          z = y + INDEX'(WIDTH);
          next_variable[2*g*WIDTH + b] = variable[x] | variable[y] | variable[z];
          next_value[2*g*WIDTH + b] = ~(variable[x] | variable[y] | variable[z]) & (value[x] ^ value[y] ^ value[z]);
          if (b < WIDTH - 1) begin
            ones = int'(!variable[x] && value[x]) + int'(!variable[y] && value[y]) + int'(!variable[z] && value[z]);
            zeros = int'(!variable[x] && !value[x]) + int'(!variable[y] && !value[y]) + int'(!variable[z] && !value[z]);
            next_variable[(2*g+1)*WIDTH + b + 1] = ones < 2 && zeros < 2;
            next_value[(2*g+1)*WIDTH + b + 1] = ones >= 2;
          end
        end
      end
      for (int r = 0; r < count % 3; r++) begin
        next_variable[(2*(count/3)+r)*WIDTH +: WIDTH] = variable[(3*(count/3)+r)*WIDTH +: WIDTH];
        next_value[(2*(count/3)+r)*WIDTH +: WIDTH] = value[(3*(count/3)+r)*WIDTH +: WIDTH];
      end
      count = 2 * (count / 3) + count % 3;
      variable = next_variable;
      value = next_value;
    end
    return {variable, value};
  endfunction

  localparam logic [2*ROWS*WIDTH-1:0] MIDDLE_STATE = row_states(STAGE1_LEVELS);
  localparam logic [MIDDLE_ROWS*WIDTH-1:0] MIDDLE_VARIABLE = MIDDLE_STATE[ROWS*WIDTH +: MIDDLE_ROWS*WIDTH];
  localparam logic [MIDDLE_ROWS*WIDTH-1:0] MIDDLE_VALUE = MIDDLE_STATE[0 +: MIDDLE_ROWS*WIDTH];

  logic [31:0] select_a [COPIES];
  logic [31:0] select_b [COPIES];
  logic [31:0] select_c [COPIES];
  logic        issue_write;
  logic        issue_rsq;
  logic [4:0]  issue_destination;
  logic        issue_cj;
  logic        issue_neg;
  logic [31:0] register_file [32];
  logic [31:0] accumulator;

  logic negate_rr;
  logic negate_ii;
  logic negate_ri;
  logic negate_ir;

  logic [ROWS*WIDTH-1:0] rows_re;
  logic [ROWS*WIDTH-1:0] rows_im;
  // Bits that cannot change have no flop and are not read
  // verilator lint_off UNUSEDSIGNAL
  logic [MIDDLE_ROWS*WIDTH-1:0] middle_re;
  logic [MIDDLE_ROWS*WIDTH-1:0] middle_im;
  // verilator lint_on UNUSEDSIGNAL
  logic [MIDDLE_ROWS*WIDTH-1:0] middle_re_q;
  logic [MIDDLE_ROWS*WIDTH-1:0] middle_im_q;
  logic [2*WIDTH-1:0] final_re;
  logic [2*WIDTH-1:0] final_im;

  logic [COPIES-1:0] rsq_q;
  logic [31:0] destination_q;
  logic [15:0] seed;
  part_t       part_re;
  part_t       part_im;
  logic [31:0] alternate;
  logic [31:0] write_copy [COPIES];
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] write_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] write_enable;

  // Issue register. The read selects are decoded one-hot from the next ROM
  // word and held in one copy per byte of the operands, so that each select
  // flop drives eight bits of a read port without a buffer tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COPIES; k++) begin
        select_a[k] <= '0;
        select_b[k] <= '0;
        select_c[k] <= '0;
      end
      issue_write <= 1'b0;
      issue_rsq <= 1'b0;
      issue_destination <= '0;
      issue_cj <= 1'b0;
      issue_neg <= 1'b0;
    end else begin
      for (int k = 0; k < COPIES; k++) begin
        select_a[k] <= 32'd1 << next_word.a;
        select_b[k] <= 32'd1 << next_word.b;
        select_c[k] <= next_word.acc ? 32'd1 << next_word.c : 32'd0;
      end
      issue_write <= (next_word.op == OP_MAC) || (next_word.op == OP_RSQ);
      issue_rsq <= next_word.op == OP_RSQ;
      issue_destination <= next_word.d;
      issue_cj <= next_word.cj;
      issue_neg <= next_word.neg;
    end
  end

  // Operand read; an empty select reads zero, which clears the accumulator
  always_comb begin
    read_a = '0;
    read_b = '0;
    accumulator = '0;
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < COPIES; k++) begin
        read_a[k*LANE +: LANE] = read_a[k*LANE +: LANE] | ({LANE{select_a[k][i]}} & register_file[i][k*LANE +: LANE]);
        read_b[k*LANE +: LANE] = read_b[k*LANE +: LANE] | ({LANE{select_b[k][i]}} & register_file[i][k*LANE +: LANE]);
        accumulator[k*LANE +: LANE] = accumulator[k*LANE +: LANE] | ({LANE{select_c[k][i]}} & register_file[i][k*LANE +: LANE]);
      end
    end
  end

  // Product signs from conjugate and negate
  assign negate_rr = issue_neg;
  assign negate_ii = ~issue_cj ^ issue_neg;
  assign negate_ri = issue_cj ^ issue_neg;
  assign negate_ir = issue_neg;

  // Radix-4 Booth rows of one product. Negating the product flips every
  // digit's sign, and each row's +1 for a negative digit rides in the two
  // free low bits of the next row.
  function automatic logic [8*WIDTH-1:0] booth_rows(
    input logic [15:0] multiplicand,
    input logic [15:0] multiplier,
    input logic        negate
  );
    logic [16:0] extended;
    logic        previous;
    logic        one;
    logic        two;
    logic        minus;
    logic        carry;
    logic [16:0] term;
    logic [WIDTH-1:0] row;
    extended = {multiplier, 1'b0};
    carry = 1'b0;
    for (int j = 0; j < 8; j++) begin
      previous = extended[2*j];
      one = extended[2*j+1] ^ previous;
      two = (extended[2*j+2] ^ extended[2*j+1]) & ~one;
      minus = extended[2*j+2] ^ negate;
      term = two ? {multiplicand, 1'b0} : (one ? {multiplicand[15], multiplicand} : 17'd0);
      term = term ^ {17{minus}};
      row = WIDTH'({~term[16], term[15:0]}) << (2 * j);
      if (j > 0) begin
        row[2*j-2] = carry;
      end
      booth_rows[j*WIDTH +: WIDTH] = row;
      carry = minus;
    end
  endfunction

  function automatic logic [WIDTH-1:0] accumulator_row(input logic [15:0] value);
    return WIDTH'({~value[15], value[14:0]}) << 13;
  endfunction

  // Both products, accumulator, constant, and the last rows' +1 bits
  always_comb begin
    logic minus_a;
    logic minus_b;
    rows_re[0 +: 8*WIDTH] = booth_rows(read_a[15:0], read_b[15:0], negate_rr);
    rows_re[8*WIDTH +: 8*WIDTH] = booth_rows(read_a[31:16], read_b[31:16], negate_ii);
    rows_im[0 +: 8*WIDTH] = booth_rows(read_a[15:0], read_b[31:16], negate_ri);
    rows_im[8*WIDTH +: 8*WIDTH] = booth_rows(read_a[31:16], read_b[15:0], negate_ir);
    rows_re[16*WIDTH +: WIDTH] = accumulator_row(accumulator[15:0]);
    rows_im[16*WIDTH +: WIDTH] = accumulator_row(accumulator[31:16]);
    rows_re[17*WIDTH +: WIDTH] = BASE_CONSTANT;
    rows_im[17*WIDTH +: WIDTH] = BASE_CONSTANT;
    minus_a = read_b[15] ^ negate_rr;
    minus_b = read_b[31] ^ negate_ii;
    rows_re[18*WIDTH +: WIDTH] = WIDTH'({minus_a & minus_b, minus_a ^ minus_b}) << 14;
    minus_a = read_b[31] ^ negate_ri;
    minus_b = read_b[15] ^ negate_ir;
    rows_im[18*WIDTH +: WIDTH] = WIDTH'({minus_a & minus_b, minus_a ^ minus_b}) << 14;
  end

  irc_solver_csa #(
    .WIDTH(WIDTH),
    .ROWS(ROWS),
    .LEVELS(STAGE1_LEVELS),
    .OUT_ROWS(MIDDLE_ROWS)
  ) u_tree1_re (
    .rows_in(rows_re),
    .rows_out(middle_re)
  );

  irc_solver_csa #(
    .WIDTH(WIDTH),
    .ROWS(ROWS),
    .LEVELS(STAGE1_LEVELS),
    .OUT_ROWS(MIDDLE_ROWS)
  ) u_tree1_im (
    .rows_in(rows_im),
    .rows_out(middle_im)
  );

  irc_rsqrt_seed u_seed (
    .clk(clk),
    .rst_n(rst_n),
    .operand(read_a[15:0]),
    .seed(seed)
  );

  // Stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COPIES; k++) begin
        rsq_q[k] <= 1'b0;
      end
      destination_q <= '0;
    end else begin
      for (int k = 0; k < COPIES; k++) begin
        rsq_q[k] <= issue_rsq;
      end
      destination_q <= issue_write ? 32'd1 << issue_destination : 32'd0;
    end
  end

  for (genvar n = 0; n < MIDDLE_ROWS*WIDTH; n++) begin : g_middle
    if (MIDDLE_VARIABLE[n]) begin : g_flop
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          middle_re_q[n] <= 1'b0;
          middle_im_q[n] <= 1'b0;
        end else begin
          middle_re_q[n] <= middle_re[n];
          middle_im_q[n] <= middle_im[n];
        end
      end
    end else begin : g_fixed
      assign middle_re_q[n] = MIDDLE_VALUE[n];
      assign middle_im_q[n] = MIDDLE_VALUE[n];
    end
  end

  irc_solver_csa #(
    .WIDTH(WIDTH),
    .ROWS(MIDDLE_ROWS),
    .LEVELS(STAGE2_LEVELS),
    .OUT_ROWS(2)
  ) u_tree2_re (
    .rows_in(middle_re_q),
    .rows_out(final_re)
  );

  irc_solver_csa #(
    .WIDTH(WIDTH),
    .ROWS(MIDDLE_ROWS),
    .LEVELS(STAGE2_LEVELS),
    .OUT_ROWS(2)
  ) u_tree2_im (
    .rows_in(middle_im_q),
    .rows_out(final_im)
  );

  // Kogge-Stone carries up to bit 28; the low 13 bits only make the carry
  // into bit 13. The five top bits are formed for either carry into bit 28,
  // so the overflow test waits only for that one carry.
  function automatic part_t add_part(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y);
    logic [WIDTH-1:0] generated;
    logic [WIDTH-1:0] propagated;
    logic [27:0] group_generated;
    logic [27:0] group_propagated;
    logic [4:0] top_carry_clear;
    logic [4:0] top_carry_set;
    logic local_generated;
    logic local_propagated;
    logic overflow_carry_clear;
    logic overflow_carry_set;

    generated = x & y;
    propagated = x ^ y;
    group_generated = generated[27:0];
    group_propagated = propagated[27:0];
    for (int span = 1; span < 28; span = 2 * span) begin
      for (int i = 27; i >= span; i--) begin
        group_generated[i] = group_generated[i] | (group_propagated[i] & group_generated[i-span]);
        group_propagated[i] = group_propagated[i] & group_propagated[i-span];
      end
    end

    // Top bits for either carry into bit 28
    local_generated = 1'b0;
    local_propagated = 1'b1;
    for (int k = 0; k < 5; k++) begin
      top_carry_clear[k] = propagated[28+k] ^ local_generated;
      top_carry_set[k] = propagated[28+k] ^ (local_generated | local_propagated);
      local_generated = generated[28+k] | (propagated[28+k] & local_generated);
      local_propagated = propagated[28+k] & local_propagated;
    end
    overflow_carry_clear = (top_carry_clear != 5'b00000) && (top_carry_clear != 5'b11111);
    overflow_carry_set = (top_carry_set != 5'b00000) && (top_carry_set != 5'b11111);

    add_part.value = propagated[28:13] ^ group_generated[27:12];
    add_part.overflow = group_generated[27] ? overflow_carry_set : overflow_carry_clear;
    add_part.negative = group_generated[27] ? top_carry_set[4] : top_carry_clear[4];
  endfunction

  // Final add, shift by 13 and saturate
  assign part_re = add_part(final_re[WIDTH-1:0], final_re[2*WIDTH-1:WIDTH]);
  assign part_im = add_part(final_im[WIDTH-1:0], final_im[2*WIDTH-1:WIDTH]);

  // Write data. The load and seed words are chosen from registers, so the
  // late overflow flag only picks between a forced word and the sum. Each of
  // the four copies serves eight entries and has its own seed flag register,
  // which keeps synthesis from joining them into one net across the file.
  assign alternate = load_en ? load_data : {16'd0, seed};

  for (genvar k = 0; k < COPIES; k++) begin : g_write
    logic use_alternate;
    logic [15:0] forced_re;
    logic [15:0] forced_im;

    assign use_alternate = load_en | rsq_q[k];
    assign forced_re = use_alternate ? alternate[15:0] : {part_re.negative, {15{~part_re.negative}}};
    assign forced_im = use_alternate ? alternate[31:16] : {part_im.negative, {15{~part_im.negative}}};
    assign write_copy[k][15:0] = (use_alternate | part_re.overflow) ? forced_re : part_re.value;
    assign write_copy[k][31:16] = (use_alternate | part_im.overflow) ? forced_im : part_im.value;
  end

  // The unit testbench checks every write through this name
  assign write_data = write_copy[0];

  // Register file, one clock gate per entry. The entry select comes from
  // registers, so each gate's enable settles early in the cycle and the write
  // data reaches the flops without a hold multiplexer.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      write_enable[i] = load_en ? (load_index == 5'(i)) : destination_q[i];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word;

    irc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_enable[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= write_copy[i / GROUP];
      end
    end

    assign register_file[i] = word;
  end

endmodule
