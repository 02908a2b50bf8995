// Solver register file and its two-stage complex multiply-accumulate loop.
// An instruction reads three operands in its issue cycle, adds the radix-4
// Booth rows of both complex products, the accumulator and the rounding
// constant in one carry-save tree, and registers the last two partial sums. The second stage adds, saturates and writes
// the register file, so a result can be read two cycles after its issue.
module irc_solver_loop
  import irc_solver_rom_pkg::*;
#(
  parameter int STAGE1_LEVELS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  instruction_t next_word,
  input  logic         load_en,
  input  logic [4:0]   load_index,
  input  logic [31:0]  load_data,
  output logic [31:0]  read_a,
  output logic [31:0]  read_b
);

  localparam int WIDTH = 33;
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

  // Constant row: sign-extension offsets of the 17 rows and the rounding bit
  localparam logic [WIDTH-1:0] BASE_CONSTANT = WIDTH'(-(64'sd2 * (64'sd21845 <<< 16)) - (64'sd1 <<< 28)
                                                      + (64'sd1 <<< 12));

  logic [31:0] select_a;
  logic [31:0] select_b;
  logic [31:0] select_c;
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
  logic [MIDDLE_ROWS*WIDTH-1:0] middle_re;
  logic [MIDDLE_ROWS*WIDTH-1:0] middle_im;
  logic [MIDDLE_ROWS*WIDTH-1:0] middle_re_q;
  logic [MIDDLE_ROWS*WIDTH-1:0] middle_im_q;
  logic [2*WIDTH-1:0] final_re;
  logic [2*WIDTH-1:0] final_im;

  logic        rsq_q;
  logic [31:0] destination_q;
  logic [15:0] seed;
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0] sum_re;
  logic [WIDTH-1:0] sum_im;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] result_re;
  logic [15:0] result_im;
  logic [31:0] result;
  logic [31:0] write_data;
  logic [31:0] write_enable;

  // Issue register, read selects decoded one-hot ahead of the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_a <= '0;
      select_b <= '0;
      select_c <= '0;
      issue_write <= 1'b0;
      issue_rsq <= 1'b0;
      issue_destination <= '0;
      issue_cj <= 1'b0;
      issue_neg <= 1'b0;
    end else begin
      select_a <= 32'd1 << next_word.a;
      select_b <= 32'd1 << next_word.b;
      select_c <= next_word.acc ? 32'd1 << next_word.c : 32'd0;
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
      read_a = read_a | ({32{select_a[i]}} & register_file[i]);
      read_b = read_b | ({32{select_b[i]}} & register_file[i]);
      accumulator = accumulator | ({32{select_c[i]}} & register_file[i]);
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
      middle_re_q <= '0;
      middle_im_q <= '0;
      rsq_q <= 1'b0;
      destination_q <= '0;
    end else begin
      middle_re_q <= middle_re;
      middle_im_q <= middle_im;
      rsq_q <= issue_rsq;
      destination_q <= issue_write ? 32'd1 << issue_destination : 32'd0;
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

  // Final add, shift by 13 and saturate. The low 13 bits only make the carry.
  assign sum_re = final_re[WIDTH-1:0] + final_re[2*WIDTH-1:WIDTH];
  assign sum_im = final_im[WIDTH-1:0] + final_im[2*WIDTH-1:WIDTH];

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
      return value[15:0];
    end
    return value[19] ? 16'h8000 : 16'h7fff;
  endfunction

  assign result_re = saturate(sum_re[WIDTH-1:13]);
  assign result_im = saturate(sum_im[WIDTH-1:13]);
  assign result = rsq_q ? {16'd0, seed} : {result_im, result_re};

  // Write port: the load stage owns it between programs
  assign write_data = load_en ? load_data : result;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      write_enable[i] = load_en ? (load_index == 5'(i)) : destination_q[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        register_file[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (write_enable[i]) begin
          register_file[i] <= write_data;
        end
      end
    end
  end

endmodule
