// Solver unit: per RB, weights w = R^-1 h and the gain under microcode.
// The load stage reads the four diagonal entries to find the exponent s,
// then reads all ten entries again and writes them, scaled by 2^-s, into the
// loop's register file with h and two constants. The sequencer then runs the
// program from the ROM, stores the weights, gain and s in the weights memory
// and offers the RB to the lanes, which read that memory through wgt_rd_*.
module irc_solver
  import irc_pkg::*;
  import irc_solver_rom_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Only diag_load is used here
  // verilator lint_off UNUSEDSIGNAL
  input  desc_t        desc,
  // verilator lint_on UNUSEDSIGNAL

  // RB from the averager
  input  logic         avg_rb_valid,
  output logic         avg_rb_ready,
  input  logic [2:0]   avg_rb_index,
  input  logic [127:0] avg_h,

  // Covariance memory read port
  output logic         cov_rd_req,
  output logic [5:0]   cov_rd_addr,
  input  logic         cov_rd_gnt,
  input  logic         cov_rd_valid,
  input  logic [63:0]  cov_rd_data,

  // RB to the lanes
  output logic         rb_valid,
  input  logic         rb_ready,
  output logic [2:0]   rb_index,

  // Weights memory read port
  input  logic         wgt_rd_req,
  input  logic [5:0]   wgt_rd_addr,
  output logic         wgt_rd_gnt,
  output logic         wgt_rd_valid,
  output logic [63:0]  wgt_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    STORE,
    DONE
  } state_t;

  localparam int PASS1_READS = 4;
  localparam int TOTAL_READS = 14;
  localparam int AUX_WRITES = 6;

  logic gated_clk;
  logic gate_enable;
  logic rb_clk;
  logic rb_start;
  logic diagonal_clk;
  logic diagonal_update;
  logic diagonal_pass;
  logic scale_clk;
  logic scale_load;

  state_t state;
  logic [2:0] rb_current;
  logic [5:0] cov_base;

  logic [3:0] request_count;
  logic [3:0] response_count;
  logic [63:0] capture;
  logic capture_valid;
  logic [3:0] capture_entry;
  logic [63:0] staged;
  logic staged_valid;
  logic [3:0] staged_entry;
  logic [33:0] shifted_re;
  logic [33:0] shifted_im;
  logic shifted_valid;
  logic [3:0] shifted_entry;

  logic [2:0] aux_count;
  logic aux_valid;
  logic [2:0] aux_select;
  logic [31:0] aux_word;

  logic capture_diagonal;
  logic [32:0] diagonal_re;
  logic [32:0] scale_source;
  logic [32:0] diagonal_or;
  logic [4:0] scale;
  logic [4:0] scale_next;
  logic [31:0] scaled;
  logic [3:0] load_slot;
  logic load_en;
  logic [4:0] load_index;
  logic [31:0] load_data;
  logic load_last;

  logic [PC_W-1:0] pc;
  instruction_t program_next;
  instruction_t next_word;
  logic [1:0] store_count;
  logic store_valid;
  logic [1:0] store_word;
  logic [31:0] read_a;
  logic [31:0] read_b;

  logic memory_en;
  logic memory_we;
  logic [5:0] memory_addr;
  logic [63:0] memory_din;
  logic [63:0] memory_dout;
  logic read_pending;

  // Clock gate: open while an RB waits, runs or is offered, or the lanes read
  assign gate_enable = avg_rb_valid | (state != IDLE) | rb_valid | wgt_rd_req | read_pending | wgt_rd_valid;

  irc_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Memory outputs go straight into registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
      capture_valid <= 1'b0;
    end else begin
      capture <= cov_rd_data;
      capture_valid <= cov_rd_valid;
    end
  end

  // Covariance requests: four diagonals, then all ten entries
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_rd_req <= 1'b0;
      cov_rd_addr <= '0;
      request_count <= '0;
    end else if (state == IDLE && avg_rb_valid) begin
      cov_rd_req <= 1'b1;
      cov_rd_addr <= 6'(avg_rb_index * 10);
      request_count <= '0;
    end else if (cov_rd_req && cov_rd_gnt) begin
      request_count <= request_count + 4'd1;
      if (request_count == 4'(TOTAL_READS - 1)) begin
        cov_rd_req <= 1'b0;
      end else if (request_count == 4'(PASS1_READS - 1)) begin
        cov_rd_addr <= cov_base;
      end else begin
        cov_rd_addr <= cov_rd_addr + 6'd1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_count <= '0;
      capture_entry <= '0;
    end else if (state == IDLE) begin
      response_count <= '0;
    end else if (cov_rd_valid) begin
      response_count <= response_count + 4'd1;
      capture_entry <= response_count;
    end
  end

  // A second capture stage near the solver carries the long wire from the
  // memory, so that the load logic keeps its margin for stepping B's adder
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
      staged_valid <= 1'b0;
      staged_entry <= '0;
    end else begin
      staged <= capture;
      staged_valid <= capture_valid;
      staged_entry <= capture_entry;
    end
  end

  // Diagonal load and the normalization exponent
  assign capture_diagonal = staged_entry < 4'(2 * PASS1_READS);
  assign diagonal_re = {staged[31], staged[31:0]} + (capture_diagonal ? {25'd0, desc.diag_load} : 33'd0);
  assign scale_source = diagonal_or | diagonal_re;

  always_comb begin
    scale_next = 5'd0;
    for (int bit_index = 14; bit_index <= 32; bit_index++) begin
      if (scale_source[bit_index]) begin
        scale_next = 5'(bit_index - 13);
      end
    end
  end

  // Running OR of the diagonals, cleared while idle
  assign diagonal_pass = staged_valid && staged_entry < 4'(PASS1_READS);
  assign diagonal_update = (state == IDLE) || diagonal_pass;

  irc_clock_gate u_diagonal_gate (
    .clk(gated_clk),
    .enable(diagonal_update),
    .test_enable(scan_en),
    .gated_clk(diagonal_clk)
  );

  always_ff @(posedge diagonal_clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_or <= '0;
    end else begin
      diagonal_or <= state == IDLE ? 33'd0 : scale_source;
    end
  end

  // Exponent
  assign scale_load = (state != IDLE) && diagonal_pass;

  irc_clock_gate u_scale_gate (
    .clk(gated_clk),
    .enable(scale_load),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= '0;
    end else begin
      scale <= scale_next;
    end
  end

  // Shift by s with one guard bit for the rounding, registered
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_re <= '0;
      shifted_im <= '0;
      shifted_valid <= 1'b0;
      shifted_entry <= '0;
    end else begin
      shifted_re <= $signed({diagonal_re, 1'b0}) >>> scale;
      shifted_im <= $signed({staged[63], staged[63:32], 1'b0}) >>> scale;
      shifted_valid <= staged_valid;
      shifted_entry <= staged_entry;
    end
  end

  // Round half up, then saturate to 16 bits
  function automatic logic [15:0] round_part(input logic [33:0] shifted);
    logic [34:0] rounded;
    rounded = ($signed({shifted[33], shifted}) + 35'sd1) >>> 1;
    if (rounded[34:15] == 20'd0 || rounded[34:15] == 20'hfffff) begin
      return rounded[15:0];
    end
    return rounded[34] ? 16'h8000 : 16'h7fff;
  endfunction

  assign scaled = {round_part(shifted_im), round_part(shifted_re)};

  // h and the constants are written while the diagonals are in flight
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      aux_count <= '0;
      aux_valid <= 1'b0;
      aux_select <= '0;
    end else if (state == IDLE) begin
      aux_count <= '0;
      aux_valid <= 1'b0;
    end else begin
      aux_valid <= state == LOAD && aux_count < 3'(AUX_WRITES);
      aux_select <= aux_count;
      if (state == LOAD && aux_count < 3'(AUX_WRITES)) begin
        aux_count <= aux_count + 3'd1;
      end
    end
  end

  always_comb begin
    case (aux_select)
      3'd0: aux_word = avg_h[31:0];
      3'd1: aux_word = avg_h[63:32];
      3'd2: aux_word = avg_h[95:64];
      3'd3: aux_word = avg_h[127:96];
      3'd4: aux_word = {16'd0, CONST_1P5};
      default: aux_word = {16'd0, CONST_M0P5};
    endcase
  end

  // Register the write so the rounding and the register file fan-out are
  // timed apart
  assign load_slot = aux_valid ? 4'(10 + aux_select) : shifted_entry - 4'(PASS1_READS);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_en <= 1'b0;
      load_index <= '0;
      load_data <= '0;
    end else begin
      load_en <= aux_valid | (shifted_valid && shifted_entry >= 4'(PASS1_READS));
      load_index <= load_target(load_slot);
      load_data <= aux_valid ? aux_word : scaled;
    end
  end

  assign load_last = shifted_valid && shifted_entry == 4'(TOTAL_READS - 1);
  assign avg_rb_ready = state == LOAD && load_last;

  // Sequencer
  assign program_next = program_word(pc);

  // RB taken from the averager
  assign rb_start = state == IDLE && avg_rb_valid;

  irc_clock_gate u_rb_gate (
    .clk(gated_clk),
    .enable(rb_start),
    .test_enable(scan_en),
    .gated_clk(rb_clk)
  );

  always_ff @(posedge rb_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_current <= '0;
      cov_base <= '0;
    end else begin
      rb_current <= avg_rb_index;
      cov_base <= 6'(avg_rb_index * 10);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pc <= '0;
      store_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (avg_rb_valid) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          pc <= '0;
          if (load_last) begin
            state <= RUN;
          end
        end
        RUN: begin
          pc <= pc + 1'b1;
          store_count <= '0;
          if (program_next.op == OP_END) begin
            state <= STORE;
          end
        end
        STORE: begin
          store_count <= store_count + 2'd1;
          if (store_count == 2'd2) begin
            state <= DONE;
          end
        end
        default: begin
          if (!rb_valid || rb_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    next_word = '{OP_NOP, 5'd0, 5'd0, 5'd0, 5'd0, 1'b0, 1'b0, 1'b0};
    if (state == RUN) begin
      next_word = program_next;
    end else if (state == STORE) begin
      case (store_count)
        2'd0: begin
          next_word.a = STORE_W0;
          next_word.b = STORE_W1;
        end
        2'd1: begin
          next_word.a = STORE_W2;
          next_word.b = STORE_W3;
        end
        default: begin
          next_word.a = STORE_G;
        end
      endcase
    end
  end

  irc_solver_loop u_loop (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .next_word(next_word),
    .load_en(load_en),
    .load_index(load_index),
    .load_data(load_data),
    .read_a(read_a),
    .read_b(read_b)
  );

  // Store beside the issue register, one word a cycle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_word <= '0;
    end else begin
      store_valid <= state == STORE;
      store_word <= store_count;
    end
  end

  // Hand-off to the lanes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_index <= '0;
    end else if (state == DONE && (!rb_valid || rb_ready)) begin
      rb_valid <= 1'b1;
      rb_index <= rb_current;
    end else if (rb_ready) begin
      rb_valid <= 1'b0;
    end
  end

  // Weights memory: stores win over lane reads
  assign wgt_rd_gnt = ~store_valid;
  assign memory_en = store_valid | wgt_rd_req;
  assign memory_we = store_valid;
  assign memory_addr = store_valid ? {rb_current, 1'b0, store_word} : wgt_rd_addr;
  assign memory_din = store_word == 2'd2 ? {43'd0, scale, read_a[15:0]} : {read_b, read_a};

  irc_sram_64x64 u_weights (
    .clk(gated_clk),
    .scan_en(scan_en),
    .en(memory_en),
    .we(memory_we),
    .addr(memory_addr),
    .din(memory_din),
    .bit_mask({64{1'b1}}),
    .dout(memory_dout)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      wgt_rd_valid <= 1'b0;
      wgt_rd_data <= '0;
    end else begin
      read_pending <= wgt_rd_req & ~store_valid;
      wgt_rd_valid <= read_pending;
      wgt_rd_data <= memory_dout;
    end
  end

endmodule
