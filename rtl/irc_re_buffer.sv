// RE buffer of eight 256x48 macros, two per antenna and two REs a word.
// An RE is written as a half word under the bit mask to all four antennas at
// once, two cycles after the ingest hands it over. The lanes and the pilot unit
// read whole words, the lanes first, and a pending write wins over both. Each
// antenna pair has its own pin registers, and data come back from the
// registers at the macro outputs three cycles after the grant.
module irc_re_buffer
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Write from the ingest
  input  logic         wr_valid,
  input  logic [9:0]   wr_slot,
  input  logic [95:0]  wr_data,

  // Pilot unit read port
  input  logic         pil_rd_req,
  input  logic [8:0]   pil_rd_addr,
  output logic         pil_rd_gnt,
  output logic         pil_rd_valid,
  output logic [191:0] pil_rd_data,

  // Lane read port
  input  logic         lane_rd_req,
  input  logic [8:0]   lane_rd_addr,
  output logic         lane_rd_gnt,
  output logic         lane_rd_valid,
  output logic [191:0] lane_rd_data
);

  logic        write_pending;
  logic [9:0]  write_slot;
  logic [95:0] write_data;

  logic        read_go;
  logic [8:0]  read_word;
  logic [1:0]  select_next;
  logic [7:0]  addr_next;

  // Macro pins, one register set an antenna pair
  // The one-bit copies are packed vectors. As unpacked arrays of bits, sign-off's
  // RTL reader numbered them in reverse and paired antenna 0's register with antenna 3's.
  logic [1:0]         pin_select [NUM_ANT];
  logic [NUM_ANT-1:0] pin_write;
  logic [7:0]         pin_addr [NUM_ANT];
  logic [NUM_ANT-1:0] pin_upper;
  logic [23:0]        pin_data [NUM_ANT];

  // Read timing
  logic        read_issued;
  logic        read_issued_lane;
  logic        read_issued_upper;
  logic        read_sent;
  logic        read_sent_lane;
  logic        read_sent_upper;
  logic        data_valid;
  logic        data_valid_lane;
  logic [NUM_ANT-1:0] data_upper;

  logic [47:0] macro_dout [2*NUM_ANT];
  logic [47:0] macro_data [2*NUM_ANT];
  logic [191:0] read_data;

  // Write stage
  // The slot and data are taken in every cycle, because they are used only
  // in a cycle that write_pending marks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_slot <= '0;
      write_data <= '0;
    end else begin
      write_pending <= wr_valid;
      write_slot <= wr_slot;
      write_data <= wr_data;
    end
  end

  // Read arbitration
  assign lane_rd_gnt = lane_rd_req & ~write_pending;
  assign pil_rd_gnt = pil_rd_req & ~lane_rd_req & ~write_pending;
  assign read_go = lane_rd_gnt | pil_rd_gnt;
  assign read_word = lane_rd_req ? lane_rd_addr : pil_rd_addr;

  assign addr_next = write_pending ? write_slot[8:1] : read_word[7:0];

  for (genvar h = 0; h < 2; h++) begin : g_select
    assign select_next[h] = write_pending ? (write_slot[9] == 1'(h)) : (read_go & (read_word[8] == 1'(h)));
  end

  for (genvar a = 0; a < NUM_ANT; a++) begin : g_antenna
    logic        data_clk;
    logic        upper_pin;
    logic [23:0] data_pins;

    // The macros' setup is large and the pair sits far from the requesters,
    // so every pin is driven by one of the pair's own registers.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_select[a] <= '0;
        pin_write[a] <= 1'b0;
        pin_addr[a] <= '0;
      end else begin
        pin_select[a] <= select_next;
        pin_write[a] <= write_pending;
        pin_addr[a] <= addr_next;
      end
    end

    // Write data pins
    irc_clock_gate u_data_gate (
      .clk(clk),
      .enable(write_pending),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_pin <= 1'b0;
        data_pins <= '0;
      end else begin
        upper_pin <= write_slot[0];
        data_pins <= write_data[24*a +: 24];
      end
    end

    assign pin_upper[a] = upper_pin;
    assign pin_data[a] = data_pins;

    for (genvar h = 0; h < 2; h++) begin : g_half
      irc_sram_256x48 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .en(pin_select[a][h]),
        .we(pin_write[a]),
        .addr(pin_addr[a]),
        .din({2{pin_data[a]}}),
        .bit_mask(pin_upper[a] ? {24'hFFFFFF, 24'h000000} : {24'h000000, 24'hFFFFFF}),
        .dout(macro_dout[2*a+h])
      );

      // Read data leaves the macro late in the cycle, so it goes straight
      // into this register, without reset or hold multiplexer. The gate opens
      // only for the edge after this half's read, and the word is used only in
      // the cycle that the read's data_valid marks.
      logic        read_load;
      logic        read_clk;
      logic [47:0] read_q;

      assign read_load = read_sent & (read_sent_upper == 1'(h));

      irc_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_load),
        .test_enable(scan_en),
        .gated_clk(read_clk)
      );

      always_ff @(posedge read_clk) begin
        read_q <= macro_dout[2*a+h];
      end

      assign macro_data[2*a+h] = read_q;
    end

    assign read_data[48*a +: 48] = data_upper[a] ? macro_data[2*a+1] : macro_data[2*a];
  end

  // Read timing, grant to pins, pins to macro output, output to data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_issued_lane <= 1'b0;
      read_issued_upper <= 1'b0;
      read_sent <= 1'b0;
      read_sent_lane <= 1'b0;
      read_sent_upper <= 1'b0;
      data_valid <= 1'b0;
      data_valid_lane <= 1'b0;
      data_upper <= '0;
    end else begin
      read_issued <= read_go;
      read_issued_lane <= lane_rd_gnt;
      read_issued_upper <= read_word[8];
      read_sent <= read_issued;
      read_sent_lane <= read_issued_lane;
      read_sent_upper <= read_issued_upper;
      data_valid <= read_sent;
      data_valid_lane <= read_sent_lane;
      data_upper <= {NUM_ANT{read_sent_upper}};
    end
  end

  assign lane_rd_valid = data_valid & data_valid_lane;
  assign pil_rd_valid = data_valid & ~data_valid_lane;
  assign lane_rd_data = read_data;
  assign pil_rd_data = read_data;

endmodule
