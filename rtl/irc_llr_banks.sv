// Four LLR banks, one codeword position a word, with read-modify-write.
// Every macro input comes from a register of its own bank, so an accumulated
// RE reads its bank one cycle after it is taken and writes it three cycles
// after that read. Read-out reads use the same read stage. A read that would
// meet that write on its bank is refused with acc_stall, so a bank sees one
// access a cycle.
module irc_llr_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Accumulation, one RE or the end marker a cycle
  input  logic        acc_valid,
  input  logic        acc_end,
  input  logic        acc_add,
  input  logic [9:0]  acc_pos,
  input  logic [31:0] acc_llr,
  output logic        acc_stall,
  output logic        end_done,

  // Read-out
  input  logic        ro_read,
  input  logic [9:0]  ro_pos,
  output logic        ro_valid,
  output logic [31:0] ro_data,

  output logic        busy
);

  localparam int BANKS = 4;

  typedef struct packed {
    logic        valid;
    logic        is_end;
    logic        readout;
    logic        add;
    logic [9:0]  pos;
    logic [31:0] llr;
  } access_t;

  access_t step1;
  access_t step2;
  access_t step3;

  logic        acc_take;
  logic        read_go;
  logic        write_now;
  logic [1:0]  read_bank;
  logic [7:0]  read_addr;
  logic [BANKS-1:0] read_sel;
  logic [BANKS-1:0] write_sel;

  // Macro pins, one set a bank
  logic [BANKS-1:0] pin_en;
  logic [BANKS-1:0] pin_we;
  logic [7:0]       pin_addr [BANKS];
  logic [31:0]      pin_din [BANKS];

  logic [31:0] bank_dout [BANKS];
  logic [31:0] bank_data [BANKS];
  logic [31:0] old_word;
  logic [31:0] new_word;

  // Stall on a bank that gets its write this cycle
  assign write_now = step3.valid & ~step3.is_end & ~step3.readout;
  assign acc_stall = acc_valid & acc_add & write_now & (step3.pos[1:0] == acc_pos[1:0]);
  assign acc_take = (acc_valid | acc_end) & ~acc_stall;
  assign read_go = ro_read | (acc_take & acc_valid & acc_add);

  assign read_bank = ro_read ? ro_pos[1:0] : acc_pos[1:0];
  assign read_addr = ro_read ? ro_pos[9:2] : acc_pos[9:2];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_sel[b] = read_go & (read_bank == 2'(b));
      write_sel[b] = write_now & (step3.pos[1:0] == 2'(b));
    end
  end

  // Pin, read and write stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1 <= '0;
      step2 <= '0;
      step3 <= '0;
    end else begin
      step1.valid <= ro_read | acc_take;
      step1.is_end <= ~ro_read & acc_end;
      step1.readout <= ro_read;
      step1.add <= acc_add;
      step1.pos <= ro_read ? ro_pos : acc_pos;
      step1.llr <= acc_llr;
      step2 <= step1;
      step3 <= step2;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        din_clk;
    logic [31:0] din;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_en[b] <= 1'b0;
        pin_we[b] <= 1'b0;
        pin_addr[b] <= '0;
      end else begin
        pin_en[b] <= read_sel[b] | write_sel[b];
        pin_we[b] <= write_sel[b];
        pin_addr[b] <= write_sel[b] ? step3.pos[9:2] : read_addr;
      end
    end

    // Write data
    irc_clock_gate u_din_gate (
      .clk(clk),
      .enable(write_sel[b]),
      .test_enable(scan_en),
      .gated_clk(din_clk)
    );

    always_ff @(posedge din_clk or negedge rst_n) begin
      if (!rst_n) begin
        din <= '0;
      end else begin
        din <= new_word;
      end
    end

    assign pin_din[b] = din;

    irc_sram_256x32 u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .en(pin_en[b]),
      .we(pin_we[b]),
      .addr(pin_addr[b]),
      .din(pin_din[b]),
      .bit_mask('1),
      .dout(bank_dout[b])
    );

    // Macro outputs go straight into registers, clocked only for the edge
    // after this bank's read, which step2 marks
    logic read_load;
    logic read_clk;

    assign read_load = step2.valid & ~step2.is_end & (step2.readout | step2.add) & (step2.pos[1:0] == 2'(b));

    irc_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_load),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_data[b] <= '0;
      end else begin
        bank_data[b] <= bank_dout[b];
      end
    end
  end

  // Saturating add per LLR
  assign old_word = bank_data[step3.pos[1:0]];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [8:0] sum;
      sum = 9'($signed(old_word[8 * k +: 8])) + 9'($signed(step3.llr[8 * k +: 8]));
      if (!step3.add) begin
        new_word[8 * k +: 8] = step3.llr[8 * k +: 8];
      end else if (sum > 9'sd127) begin
        new_word[8 * k +: 8] = 8'h7F;
      end else if (sum < -9'sd128) begin
        new_word[8 * k +: 8] = 8'h80;
      end else begin
        new_word[8 * k +: 8] = sum[7:0];
      end
    end
  end

  assign end_done = step3.valid & step3.is_end;
  assign ro_valid = step3.valid & step3.readout;
  assign ro_data = old_word;

  // A write still on the pins needs one more clock edge
  assign busy = step1.valid | step2.valid | step3.valid | (|pin_we);

  // One access per bank and cycle
  for (genvar b = 0; b < BANKS; b++) begin : g_one_access
    assert property (@(posedge clk) disable iff (!rst_n) !(read_sel[b] && write_sel[b]))
      else $error("LLR bank %0d read and written in one cycle", b);
  end

endmodule
