// Block exponent per antenna, scaling to 10 bits and the four memory words of each antenna.
module corr_scale (
  input  logic               clk,
  input  logic               gclk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               in_event,
  input  logic [1:0]         in_k1,
  input  logic               in_antenna,
  input  logic [8:0]         in_tag,
  input  logic signed [20:0] q0_re,
  input  logic signed [20:0] q0_im,
  input  logic signed [20:0] q1_re,
  input  logic signed [20:0] q1_im,
  input  logic signed [20:0] q2_re,
  input  logic signed [20:0] q2_im,
  output logic               push_slot,
  output logic [7:0]         push_addr,
  output logic               push_bank,
  output logic [255:0]       push_data
);

  // The exponent of a unit is known only after its last triple, so every triple waits in the
  // staging line for exactly one unit (eight triples) and leaves as the next unit's triple of
  // the same (antenna, k1) arrives. It is scaled with the exponent of its own unit.

  // EXPONENT
  logic [10:0] spread [6];
  logic [10:0] spread_all;
  logic [1:0][10:0] accum;
  logic [10:0] accum_next;
  logic [1:0][3:0]  exponent;
  logic [3:0]  exponent_next;
  logic [3:0]  exponent_out;

  // Bits 19:9 that differ from the sign decide how far a value must be shifted to fit 10 bits
  assign spread[0] = q0_re[19:9] ^ {11{q0_re[20]}};
  assign spread[1] = q0_im[19:9] ^ {11{q0_im[20]}};
  assign spread[2] = q1_re[19:9] ^ {11{q1_re[20]}};
  assign spread[3] = q1_im[19:9] ^ {11{q1_im[20]}};
  assign spread[4] = q2_re[19:9] ^ {11{q2_re[20]}};
  assign spread[5] = q2_im[19:9] ^ {11{q2_im[20]}};
  assign spread_all = spread[0] | spread[1] | spread[2] | spread[3] | spread[4] | spread[5];

  assign accum_next = (in_k1 == 2'd0) ? spread_all : (accum[in_antenna] | spread_all);

  always_comb begin
    exponent_next = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (accum_next[i]) begin
        exponent_next = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (in_event) begin
      accum[in_antenna] <= accum_next;
      if (in_k1 == 2'd3) begin
        exponent[in_antenna] <= exponent_next;
      end
    end
  end

  assign exponent_out = exponent[in_antenna];

  // STAGING LINE
  logic             line_gclk;
  logic [7:0][125:0] line_q;       // {q2 im, q2 re, q1 im, q1 re, q0 im, q0 re}
  logic [7:0][8:0]   line_tag;

  clk_gate u_line_gate (
    .clk         (clk),
    .enable      ((advance & in_event) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    line_q <= {line_q[6:0], q2_im, q2_re, q1_im, q1_re, q0_im, q0_re};
    if (!rst_n) begin
      line_tag <= '0;
    end else begin
      line_tag <= {line_tag[6:0], in_tag};
    end
  end

  // SCALING
  logic [19:0] field [3];
  logic signed [20:0] shifted [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      shifted[i] = $signed(line_q[7][21*i +: 21]) >>> exponent_out;
    end
  end

  assign field[0] = {shifted[0][9:0], shifted[1][9:0]};
  assign field[1] = {shifted[2][9:0], shifted[3][9:0]};
  assign field[2] = {shifted[4][9:0], shifted[5][9:0]};

  // WORD ASSEMBLY
  // Triples leave in the order (a0,k1=0) (a1,0) (a0,2) (a1,2) (a0,1) (a1,1) (a0,3) (a1,3), so at
  // each k1 = 3 triple the earlier triples of its antenna sit at depths 1, 3 and 5.
  logic [5:0][59:0] held;

  always_ff @(posedge line_gclk) begin
    held <= {held[4:0], field[2], field[1], field[0]};
  end

  logic [19:0] by_shift [12];

  // Shift alpha = (9 k1 + 4 k2) mod 12
  assign by_shift[0]  = held[5][19:0];
  assign by_shift[4]  = held[5][39:20];
  assign by_shift[8]  = held[5][59:40];
  assign by_shift[6]  = held[3][19:0];
  assign by_shift[10] = held[3][39:20];
  assign by_shift[2]  = held[3][59:40];
  assign by_shift[9]  = held[1][19:0];
  assign by_shift[1]  = held[1][39:20];
  assign by_shift[5]  = held[1][59:40];
  assign by_shift[3]  = field[0];
  assign by_shift[7]  = field[1];
  assign by_shift[11] = field[2];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      push_data[64*m +: 64] = {exponent_out, by_shift[3*m+2], by_shift[3*m+1], by_shift[3*m]};
    end
  end

  assign push_slot = in_event & (in_k1 == 2'd3) & line_tag[7][8];
  assign push_addr = {line_tag[7][6:4], in_antenna, line_tag[7][3:0]};
  assign push_bank = line_tag[7][7];

endmodule
