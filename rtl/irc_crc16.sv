// CRC-16/X-25 step over one byte, least significant bit first
module irc_crc16 (
  input  logic [15:0] crc_in,
  input  logic [7:0]  data,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLY_REFLECTED = 16'h8408;

  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 8; i++) begin
      if (crc_out[0] ^ data[i]) begin
        crc_out = (crc_out >> 1) ^ POLY_REFLECTED;
      end else begin
        crc_out = crc_out >> 1;
      end
    end
  end

endmodule
