// Reciprocal of the pilot count, round(32768 / P)
module irc_pilot_recip (
  input  logic [4:0]  count,
  output logic [15:0] recip
);

  // Zero for no pilots, so h and R come out zero. Counts above 24 never occur.
  always_comb begin
    case (count)
      5'd1: recip = 16'd32768;
      5'd2: recip = 16'd16384;
      5'd3: recip = 16'd10923;
      5'd4: recip = 16'd8192;
      5'd5: recip = 16'd6554;
      5'd6: recip = 16'd5461;
      5'd7: recip = 16'd4681;
      5'd8: recip = 16'd4096;
      5'd9: recip = 16'd3641;
      5'd10: recip = 16'd3277;
      5'd11: recip = 16'd2979;
      5'd12: recip = 16'd2731;
      5'd13: recip = 16'd2521;
      5'd14: recip = 16'd2341;
      5'd15: recip = 16'd2185;
      5'd16: recip = 16'd2048;
      5'd17: recip = 16'd1928;
      5'd18: recip = 16'd1820;
      5'd19: recip = 16'd1725;
      5'd20: recip = 16'd1638;
      5'd21: recip = 16'd1560;
      5'd22: recip = 16'd1489;
      5'd23: recip = 16'd1425;
      5'd24: recip = 16'd1365;
      default: recip = 16'd0;
    endcase
  end

endmodule
