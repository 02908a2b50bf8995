// Complex multiply-accumulate for the covariance, four entries in a rotating ring.
// Steps 0 to 2 add e_i * conj(e_j) for three off-diagonal pairs, and step 3 adds two
// diagonal energies at once, |e_p|^2 into the real half and |e_q|^2 into the imaginary
// half. The lower unit holds (1,0), (2,0), (3,0) and (0,0) with (1,1), and the upper
// unit holds (2,1), (3,1), (3,2) and (2,2) with (3,3). Every step rotates the ring,
// and draining shifts the results out of the head while zeros enter at the tail.
module irc_pilot_mac #(
  parameter bit UPPER = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    drain,
  input  logic                    issue,
  input  logic [1:0]              step,
  input  logic [3:0][12:0]        e_re,
  input  logic [3:0][12:0]        e_im,
  output logic                    busy,
  output logic [30:0]             head_re,
  output logic [30:0]             head_im
);

  logic signed [12:0] a1;
  logic signed [12:0] b1;
  logic signed [12:0] a2;
  logic signed [12:0] b2;
  logic signed [12:0] a3;
  logic signed [12:0] b3;
  logic signed [12:0] a4;
  logic signed [12:0] b4;
  logic signed [25:0] m1;
  logic signed [25:0] m2;
  logic signed [25:0] m3;
  logic signed [25:0] m4;
  logic               diagonal;
  logic signed [30:0] sum_re;
  logic signed [30:0] sum_im;
  logic [1:0]         row;
  logic [1:0]         column;
  logic signed [12:0] column_re;
  logic signed [12:0] column_im;
  logic [1:0]         second;
  logic               energy;
  logic [3:0][30:0]   acc_re;
  logic [3:0][30:0]   acc_im;
  logic               product_clk;
  logic               ring_load;
  logic               ring_clk;

  // Operand select
  assign energy = (step == 2'd3);
  assign second = UPPER ? 2'd3 : 2'd1;

  always_comb begin
    case (step)
      2'd0: row = UPPER ? 2'd2 : 2'd1;
      2'd1: row = UPPER ? 2'd3 : 2'd2;
      2'd2: row = 2'd3;
      default: row = UPPER ? 2'd2 : 2'd0;
    endcase
  end

  always_comb begin
    case (step)
      2'd2: column = UPPER ? 2'd2 : 2'd0;
      2'd3: column = UPPER ? 2'd2 : 2'd0;
      default: column = UPPER ? 2'd1 : 2'd0;
    endcase
  end

  // The upper unit never reads column 3, so an indexed select would be cut to three
  // entries with an open value past them; a compare per entry keeps every value defined.
  always_comb begin
    column_re = e_re[0];
    column_im = e_im[0];
    for (int i = 1; i < 4; i++) begin
      if (column == 2'(i)) begin
        column_re = e_re[i];
        column_im = e_im[i];
      end
    end
  end

  assign a1 = e_re[row];
  assign b1 = column_re;
  assign a2 = e_im[row];
  assign b2 = column_im;
  assign a3 = energy ? e_re[second] : e_im[row];
  assign b3 = energy ? e_re[second] : column_re;
  assign a4 = energy ? e_im[second] : e_re[row];
  assign b4 = energy ? e_im[second] : column_im;

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= issue;
    end
  end

  irc_clock_gate u_product_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal <= 1'b0;
      m1 <= '0;
      m2 <= '0;
      m3 <= '0;
      m4 <= '0;
    end else begin
      diagonal <= energy;
      m1 <= 26'(a1) * 26'(b1);
      m2 <= 26'(a2) * 26'(b2);
      m3 <= 26'(a3) * 26'(b3);
      m4 <= 26'(a4) * 26'(b4);
    end
  end

  // Accumulate into the ring head and rotate
  assign sum_re = $signed(acc_re[0]) + 31'(m1) + 31'(m2);
  assign sum_im = diagonal ? $signed(acc_im[0]) + 31'(m3) + 31'(m4)
                           : $signed(acc_im[0]) + 31'(m3) - 31'(m4);

  assign ring_load = drain || busy;

  irc_clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_load),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (drain) begin
      acc_re <= {31'd0, acc_re[3:1]};
      acc_im <= {31'd0, acc_im[3:1]};
    end else begin
      acc_re <= {sum_re, acc_re[3:1]};
      acc_im <= {sum_im, acc_im[3:1]};
    end
  end

  assign head_re = acc_re[0];
  assign head_im = acc_im[0];

endmodule
