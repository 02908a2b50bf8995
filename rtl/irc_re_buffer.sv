// RE buffer of eight 256x48 macros, two per antenna and two REs a word.
// An RE is written as a half word under the bit mask to all four antennas at
// once, one cycle after the ingest hands it over. The lanes and the pilot unit
// read whole words, the lanes first, and a pending write wins over both. Data
// come back from the registers at the macro pins two cycles after the grant.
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

  logic        read_issued;
  logic        read_issued_lane;
  logic        read_issued_upper;
  logic        data_valid;
  logic        data_valid_lane;
  logic        data_upper;

  logic [7:0]  macro_addr;
  logic [47:0] macro_mask;
  logic [47:0] macro_din [NUM_ANT];
  logic [47:0] macro_dout [2*NUM_ANT];
  logic [47:0] macro_data [2*NUM_ANT];
  logic [191:0] read_data;

  // Write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_slot <= '0;
      write_data <= '0;
    end else begin
      write_pending <= wr_valid;
      if (wr_valid) begin
        write_slot <= wr_slot;
        write_data <= wr_data;
      end
    end
  end

  // Read arbitration
  assign lane_rd_gnt = lane_rd_req & ~write_pending;
  assign pil_rd_gnt = pil_rd_req & ~lane_rd_req & ~write_pending;
  assign read_go = lane_rd_gnt | pil_rd_gnt;
  assign read_word = lane_rd_req ? lane_rd_addr : pil_rd_addr;

  // Macro pins
  assign macro_addr = write_pending ? write_slot[8:1] : read_word[7:0];
  assign macro_mask = write_slot[0] ? {24'hFFFFFF, 24'h000000} : {24'h000000, 24'hFFFFFF};

  for (genvar a = 0; a < NUM_ANT; a++) begin : g_antenna
    assign macro_din[a] = {2{write_data[24*a +: 24]}};

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic select;

      assign select = write_pending ? (write_slot[9] == 1'(h)) : (read_go & (read_word[8] == 1'(h)));

      irc_sram_256x48 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .en(select),
        .we(write_pending),
        .addr(macro_addr),
        .din(macro_din[a]),
        .bit_mask(macro_mask),
        .dout(macro_dout[2*a+h])
      );

      // Read data leaves the macro late in the cycle, so it goes straight
      // into this register with nothing in front of it.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          macro_data[2*a+h] <= '0;
        end else if (read_issued && read_issued_upper == 1'(h)) begin
          macro_data[2*a+h] <= macro_dout[2*a+h];
        end
      end
    end

    assign read_data[48*a +: 48] = data_upper ? macro_data[2*a+1] : macro_data[2*a];
  end

  // Read timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_issued_lane <= 1'b0;
      read_issued_upper <= 1'b0;
      data_valid <= 1'b0;
      data_valid_lane <= 1'b0;
      data_upper <= 1'b0;
    end else begin
      read_issued <= read_go;
      read_issued_lane <= lane_rd_gnt;
      read_issued_upper <= read_word[8];
      data_valid <= read_issued;
      data_valid_lane <= read_issued_lane;
      data_upper <= read_issued_upper;
    end
  end

  assign lane_rd_valid = data_valid & data_valid_lane;
  assign pil_rd_valid = data_valid & ~data_valid_lane;
  assign lane_rd_data = read_data;
  assign pil_rd_data = read_data;

endmodule
