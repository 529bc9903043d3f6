// Search lane: rotates its shift's correlation by the hypothesis phase and sums the pilot and data symbols.
module lane #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         sum_clk,          // runs on the steps at the sums
  input  logic         hold_clk,         // runs once at the end of an antenna
  // step being read
  input  logic [2:0]   base_cover,
  input  logic         base_half,
  input  logic [2:0]   symbol_pair,      // symbol div 2
  input  logic [7:0]   phase_half0,
  input  logic [7:0]   phase_half1,
  // step at the multiplier
  input  logic [2:0]   base_cover_mul,
  input  logic         base_half_mul,
  input  logic [19:0]  corr_low,
  input  logic [19:0]  corr_high,
  // step at the exponent shift
  input  logic [2:0]   base_cover_shift,
  input  logic         base_half_shift,
  input  logic [3:0]   exp_low,
  input  logic [3:0]   exp_high,
  // step at the sums
  input  logic         sum_clear,
  output logic [107:0] sums              // {Dq, Di, Pq, Pi} of the last antenna
);

  localparam int PAIR_STEP = INDEX / 2;
  localparam bit INDEX_ODD = INDEX % 2 == 1;

  // UNIT OF THIS LANE
  function automatic logic [3:0] cover_sum(input logic [2:0] cover0, input logic half0);
    cover_sum = {1'b0, cover0} + 4'(PAIR_STEP) + 4'(INDEX_ODD & half0);
  endfunction

  function automatic logic next_shift(input logic [2:0] cover0, input logic half0);
    next_shift = cover_sum(cover0, half0) >= 4'd7;
  endfunction

  function automatic logic [2:0] cover_of(input logic [2:0] cover0, input logic half0);
    cover_of = 3'(next_shift(cover0, half0) ? cover_sum(cover0, half0) - 4'd7 : cover_sum(cover0, half0));
  endfunction

  function automatic logic [7:0] cover_phase(input logic [2:0] index);
    case (index)
      3'd0:    cover_phase = 8'd0;
      3'd1:    cover_phase = 8'd37;
      3'd2:    cover_phase = 8'd73;
      3'd3:    cover_phase = 8'd110;
      3'd4:    cover_phase = 8'd146;
      3'd5:    cover_phase = 8'd183;
      default: cover_phase = 8'd219;
    endcase
  endfunction

  // Booth row of v times digit {negative, two, one} at weight 4^k, with its sign bit inverted
  function automatic logic [17:0] booth_row(input logic [9:0] v, input logic [2:0] digit, input int k);
    logic [11:0] multiple;
    logic [11:0] row;
    multiple = digit[0] ? {{2{v[9]}}, v} : digit[1] ? {v[9], v, 1'b0} : 12'd0;
    row      = multiple ^ {12{digit[2]}};
    booth_row = 18'({~row[11], row[10:0]}) << (2 * k);
  endfunction

  // The +1 of each negative digit goes in the low bits. 0x2B000 is -85 x 2^12 modulo 2^18, which
  // restores the eight inverted sign bits.
  function automatic logic [17:0] booth_fix(input logic [11:0] digits_a, input logic [11:0] digits_b);
    booth_fix = 18'h2B000;
    for (int k = 0; k < 4; k++) begin
      booth_fix[2 * k]     = digits_a[3 * k + 2] ^ digits_b[3 * k + 2];
      booth_fix[2 * k + 1] = digits_a[3 * k + 2] & digits_b[3 * k + 2];
    end
  endfunction

  // Full adders across a word: {carry, sum}
  function automatic logic [35:0] add3(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    add3 = {18'(((a & b) | (a & c) | (b & c)) << 1), a ^ b ^ c};
  endfunction

  // PHASE
  logic [5:0] cover_symbol;
  logic [7:0] theta;

  assign cover_symbol = cover_of(base_cover, base_half) * symbol_pair;

  always_ff @(posedge clk) begin
    theta <= ((base_half ^ INDEX_ODD) ? phase_half1 : phase_half0)
             - cover_phase(3'(cover_symbol % 6'd7));
  end

  // ROTATION
  logic [11:0] cos_digits;
  logic [11:0] sin_digits;
  logic [11:0] cos_digits_q;
  logic [11:0] sin_digits_q;
  logic [11:0] sin_negated;

  lane_rot_rom u_rot_rom (
    .theta      (theta),
    .cos_digits (cos_digits),
    .sin_digits (sin_digits)
  );

  always_ff @(posedge clk) begin
    cos_digits_q <= cos_digits;
    sin_digits_q <= sin_digits;
  end

  assign sin_negated = sin_digits_q ^ 12'b100_100_100_100;

  // COMPLEX MULTIPLY
  logic [19:0] corr;
  logic [9:0]  vi;
  logic [9:0]  vq;
  logic [17:0] rows [2][9];
  logic [35:0] level1 [2][3];
  logic [35:0] level2 [2][2];
  logic [35:0] level3 [2];
  logic [35:0] level4 [2];
  logic [35:0] product [2];   // carry-save {carry, sum}

  assign corr = next_shift(base_cover_mul, base_half_mul) ? corr_high : corr_low;
  assign vi   = corr[19:10];
  assign vq   = corr[9:0];

  // I = vi cos - vq sin, Q = vi sin + vq cos
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rows[0][2 * k]     = booth_row(vi, cos_digits_q[3 * k +: 3], k);
      rows[0][2 * k + 1] = booth_row(vq, sin_negated[3 * k +: 3], k);
      rows[1][2 * k]     = booth_row(vi, sin_digits_q[3 * k +: 3], k);
      rows[1][2 * k + 1] = booth_row(vq, cos_digits_q[3 * k +: 3], k);
    end
    rows[0][8] = booth_fix(cos_digits_q, sin_negated);
    rows[1][8] = booth_fix(sin_digits_q, cos_digits_q);
  end

  // Nine rows to two in four carry-save levels
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 3; t++) begin
        level1[c][t] = add3(rows[c][3 * t], rows[c][3 * t + 1], rows[c][3 * t + 2]);
      end
      level2[c][0] = add3(level1[c][0][17:0], level1[c][0][35:18], level1[c][1][17:0]);
      level2[c][1] = add3(level1[c][1][35:18], level1[c][2][17:0], level1[c][2][35:18]);
      level3[c]    = add3(level2[c][0][17:0], level2[c][0][35:18], level2[c][1][17:0]);
      level4[c]    = add3(level3[c][17:0], level3[c][35:18], level2[c][1][35:18]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      product[c] <= level4[c];
    end
  end

  // EXPONENT SHIFT
  logic [3:0]  exponent;
  logic [17:0] p [2];
  logic [32:0] scaled [2];
  logic [23:0] q [2];

  assign exponent = next_shift(base_cover_shift, base_half_shift) ? exp_high : exp_low;

  // q is bits 30:7 of p << e, and the bits above are copies of its sign because q fits 24 bits
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      p[c]      = product[c][17:0] + product[c][35:18];
      scaled[c] = {{15{p[c][17]}}, p[c]} << exponent;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      q[c] <= scaled[c][30:7];
    end
  end

  // PILOT AND DATA SUMS
  // The two sums trade registers on every symbol, so ahead always holds the sum the next symbol adds to
  logic [26:0] ahead [2];
  logic [26:0] behind [2];

  always_ff @(posedge sum_clk) begin
    for (int c = 0; c < 2; c++) begin
      ahead[c]  <= behind[c];
      behind[c] <= (sum_clear ? 27'd0 : ahead[c]) + {{3{q[c][23]}}, q[c]};
    end
  end

  // Held for the squarer while the next antenna accumulates
  always_ff @(posedge hold_clk) begin
    sums <= {behind[1], behind[0], ahead[1], ahead[0]};
  end

endmodule
