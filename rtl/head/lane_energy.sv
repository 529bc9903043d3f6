// Offset energies of up to three lanes on one squarer, with the best offset of each lane's unit.
module lane_energy #(
  parameter int SLOTS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load,          // the lanes hold new sums from the next cycle
  input  logic                 load_antenna,
  input  logic [2:0]           load_offset,
  input  logic [108*SLOTS-1:0] sums,          // slot s: {Dq, Di, Pq, Pi} of its lane
  input  logic                 read_next,     // the result of the next slot is wanted
  output logic [54:0]          read_energy,   // best energy of the slot in turn
  output logic [2:0]           read_offset,
  output logic                 round_done
);

  localparam int VALUES = 4 * SLOTS;

  function automatic logic [109:0] add3(input logic [54:0] a, input logic [54:0] b, input logic [54:0] c);
    add3 = {55'(((a & b) | (a & c) | (b & c)) << 1), a ^ b ^ c};
  endfunction

  // VALUE SELECT
  logic       running;
  logic [3:0] count;
  logic       antenna;
  logic [2:0] offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      count   <= '0;
    end else if (load) begin
      running <= 1'b1;
      count   <= '0;
    end else if (running) begin
      running <= count != 4'(VALUES - 1);
      count   <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      antenna <= load_antenna;
      offset  <= load_offset;
    end
  end

  logic [26:0] value;
  logic        value_valid;
  logic [1:0]  value_slot;
  logic        value_first;
  logic        value_last;
  logic        value_antenna;
  logic [2:0]  value_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    value         <= sums[27 * count +: 27];
    value_slot    <= count[3:2];
    value_first   <= count[1:0] == 2'd0;
    value_last    <= count[1:0] == 2'd3;
    value_antenna <= antenna;
    value_offset  <= offset;
  end

  // SQUARE
  // With radix-4 Booth digits d_i of x, x^2 is the sum of d_i Z_i 16^i for
  // Z_i = 8 (x >>> 2i+2) + 6 b(2i+1) + b(2i) + b(2i-1). The low part of Z_i fits three bits,
  // because the one pattern where it reaches 8 (111) has d_i = 0.
  function automatic logic [31:0] booth_square_row(input logic [26:0] x, input int i);
    logic [31:0] extended;
    logic        high;
    logic        middle;
    logic        low;
    logic [31:0] z;
    logic [31:0] multiple;
    logic [31:0] row;
    extended = 32'($signed(x));
    high     = extended[2 * i + 1];
    middle   = extended[2 * i];
    low      = i == 0 ? 1'b0 : extended[2 * i - 1];
    z        = (32'($signed(x) >>> (2 * i + 2)) << 3) | {29'd0, high, high | (middle & low), middle ^ low};
    if (middle ^ low) begin
      multiple = z;
    end else if (high ^ middle) begin
      multiple = z << 1;
    end else begin
      multiple = '0;
    end
    row = (multiple ^ {32{high}}) & ((32'd1 << (29 - 2 * i)) - 32'd1);
    booth_square_row = row ^ (32'd1 << (28 - 2 * i));
  endfunction

  // Each row's sign bit is inverted and SQUARE_FIX restores the sign extensions. The sum is kept
  // modulo 2^55, the width of the energy, because the two carry-save halves may overflow 2^53.
  localparam logic [54:0] SQUARE_FIX = 55'h2AAAAAB0000000;

  logic [54:0]  rows [15];
  logic [109:0] level1 [5];
  logic [109:0] level2 [3];
  logic [109:0] level3 [2];
  logic [109:0] level4;
  logic [109:0] level5;
  logic [109:0] level6;

  // The negative digit's carry-in rides in the free low bits of the next row
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      rows[i] = 55'(booth_square_row(value, i)) << (4 * i);
    end
    for (int i = 1; i < 14; i++) begin
      rows[i][4 * i - 4] = value[2 * i - 1];
    end
    rows[14]     = SQUARE_FIX;
    rows[14][52] = value[26];
  end

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      level1[t] = add3(rows[3 * t], rows[3 * t + 1], rows[3 * t + 2]);
    end
    level2[0] = add3(level1[0][54:0], level1[0][109:55], level1[1][54:0]);
    level2[1] = add3(level1[1][109:55], level1[2][54:0], level1[2][109:55]);
    level2[2] = add3(level1[3][54:0], level1[3][109:55], level1[4][54:0]);
    level3[0] = add3(level2[0][54:0], level2[0][109:55], level2[1][54:0]);
    level3[1] = add3(level2[1][109:55], level2[2][54:0], level2[2][109:55]);
    level4    = add3(level3[0][54:0], level3[0][109:55], level3[1][54:0]);
    level5    = add3(level4[54:0], level4[109:55], level3[1][109:55]);
    level6    = add3(level5[54:0], level5[109:55], level1[4][109:55]);
  end

  logic [109:0] square;          // carry-save {carry, sum}
  logic         square_valid;
  logic [1:0]   square_slot;
  logic         square_first;
  logic         add_previous;    // not the first value of a slot
  logic         add_partial;     // first value of a slot in antenna 1
  logic         square_last;
  logic         square_antenna;
  logic [2:0]   square_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    square         <= level6;
    square_slot    <= value_slot;
    square_first   <= value_first;
    add_previous   <= !value_first;
    add_partial    <= value_first && value_antenna;
    square_last    <= value_last;
    square_antenna <= value_antenna;
    square_offset  <= value_offset;
  end

  // ENERGY
  // The accumulator is cut into four 14-bit parts, and the carry out of each part enters the next part one
  // cycle later, so the loop holds a 14-bit add. The carries still pending after a slot's last value are
  // added in the next cycle.
  localparam int PART = 14;

  logic         partial_clk;
  logic [54:0]  partial [SLOTS];  // antenna 0 energies in slot order
  logic [54:0]  base;
  logic [109:0] merged;
  logic [54:0]  pending;          // carries waiting at bits 14, 28 and 42
  logic [54:0]  energy;
  logic [2:0]   carry;
  logic         energy_valid;
  logic [1:0]   energy_slot;
  logic         energy_last;
  logic         energy_antenna;
  logic [2:0]   energy_offset;

  assign base    = ({55{add_previous}} & energy) | ({55{add_partial}} & partial[0]);
  assign merged  = add3(base, square[54:0], square[109:55]);
  assign pending = {12'd0, carry[2], 13'd0, carry[1], 13'd0, carry[0], 14'd0} & {55{add_previous}};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      {carry[k], energy[PART * k +: PART]} <= {1'b0, merged[PART * k +: PART]}
                                              + {1'b0, merged[55 + PART * k +: PART]}
                                              + {1'b0, pending[PART * k +: PART]};
    end
    energy[54:42] <= merged[54:42] + merged[109:97] + pending[54:42];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    energy_slot    <= square_slot;
    energy_last    <= square_last;
    energy_antenna <= square_antenna;
    energy_offset  <= square_offset;
  end

  logic        total_valid;
  logic [54:0] total;
  logic [1:0]  total_slot;
  logic        total_antenna;
  logic [2:0]  total_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= energy_valid && energy_last;
    end
  end

  always_ff @(posedge clk) begin
    total         <= energy + {12'd0, carry[2], 13'd0, carry[1], 13'd0, carry[0], 14'd0};
    total_slot    <= energy_slot;
    total_antenna <= energy_antenna;
    total_offset  <= energy_offset;
  end

  // Antenna 0 energies enter at the tail, and antenna 1 takes each one from the head as its slot starts.
  // Antenna 1 takes the first entry one cycle after antenna 0 puts in the last, at the earliest.
  clk_gate u_partial_gate (
    .clk         (clk),
    .enable      ((total_valid & ~total_antenna) | (square_valid & square_first & square_antenna)),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int s = 0; s < SLOTS - 1; s++) begin
      partial[s] <= partial[s + 1];
    end
    partial[SLOTS-1] <= total;
  end

  // BEST OFFSET
  // One entry per slot, rotated by every compare and by every read
  logic        compare;
  logic        best_clk;
  logic [57:0] best [SLOTS];     // {offset, energy}
  logic        take;

  assign compare = total_valid & total_antenna;

  clk_gate u_best_gate (
    .clk         (clk),
    .enable      (compare | read_next),
    .test_enable (scan_en),
    .gclk        (best_clk)
  );

  // A strictly larger energy replaces, so the lowest offset wins a tie
  assign take        = compare && (total_offset == 3'd0 || total > best[0][54:0]);
  assign read_energy = best[0][54:0];
  assign read_offset = best[0][57:55];

  always_ff @(posedge best_clk) begin
    for (int s = 0; s < SLOTS - 1; s++) begin
      best[s] <= best[s + 1];
    end
    best[SLOTS-1] <= take ? {total_offset, total} : best[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_done <= 1'b0;
    end else begin
      round_done <= compare && total_offset == 3'd7 && total_slot == 2'(SLOTS - 1);
    end
  end

endmodule
