// Search of one resource block: schedule, lanes, shared squarers and pair results.
module search #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,      // opens every clock gate during scan shift
  input  logic         cmd_valid,
  input  logic         cmd_bank,
  input  logic [2:0]   cmd_blk,
  input  logic [3:0]   ring_base,
  input  logic [55:0]  hops,
  input  logic         pause,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  input  logic [255:0] rd_data,
  output logic         busy,
  output logic         nrg_valid,
  output logic         nrg_last,
  output logic [16:0]  nrg_energy,
  output logic [3:0]   nrg_offset,
  output logic [6:0]   nrg_pair,
  output logic [2:0]   nrg_blk,
  output logic         nrg_bank
);

  // A lane hands over four sums per antenna, and an antenna lasts at least 14 cycles, so one squarer
  // serves three lanes
  localparam int GROUPS = (LANES + 2) / 3;

  // SCHEDULE
  logic [2:0]  base_cover;
  logic        base_half;
  logic [2:0]  symbol_pair;
  logic [7:0]  phase_half0;
  logic [7:0]  phase_half1;
  logic [2:0]  base_cover_mul;
  logic        base_half_mul;
  logic [19:0] corr_low;
  logic [19:0] corr_high;
  logic [2:0]  base_cover_shift;
  logic        base_half_shift;
  logic [3:0]  exp_low;
  logic [3:0]  exp_high;
  logic        sum_enable;
  logic        sum_clear;
  logic        load;
  logic        load_antenna;
  logic [2:0]  load_offset;

  lane_ctrl #(
    .LANES (LANES)
  ) u_lane_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_bank         (cmd_bank),
    .cmd_blk          (cmd_blk),
    .ring_base        (ring_base),
    .hops             (hops),
    .pause            (pause),
    .block_done       (nrg_valid & nrg_last),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .busy             (busy),
    .bank             (nrg_bank),
    .blk              (nrg_blk),
    .base_cover       (base_cover),
    .base_half        (base_half),
    .symbol_pair      (symbol_pair),
    .phase_half0      (phase_half0),
    .phase_half1      (phase_half1),
    .base_cover_mul   (base_cover_mul),
    .base_half_mul    (base_half_mul),
    .corr_low         (corr_low),
    .corr_high        (corr_high),
    .base_cover_shift (base_cover_shift),
    .base_half_shift  (base_half_shift),
    .exp_low          (exp_low),
    .exp_high         (exp_high),
    .sum_enable       (sum_enable),
    .sum_clear        (sum_clear),
    .load             (load),
    .load_antenna     (load_antenna),
    .load_offset      (load_offset)
  );

  // LANES
  // The pilot and data sums take a step only on a read, and the held sums change once an antenna
  logic         sum_clk;
  logic         hold_clk;
  logic [107:0] sums [LANES];

  clk_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  clk_gate u_hold_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  for (genvar x = 0; x < LANES; x++) begin : g_lane
    lane #(
      .INDEX (x)
    ) u_lane (
      .clk              (clk),
      .sum_clk          (sum_clk),
      .hold_clk         (hold_clk),
      .base_cover       (base_cover),
      .base_half        (base_half),
      .symbol_pair      (symbol_pair),
      .phase_half0      (phase_half0),
      .phase_half1      (phase_half1),
      .base_cover_mul   (base_cover_mul),
      .base_half_mul    (base_half_mul),
      .corr_low         (corr_low),
      .corr_high        (corr_high),
      .base_cover_shift (base_cover_shift),
      .base_half_shift  (base_half_shift),
      .exp_low          (exp_low),
      .exp_high         (exp_high),
      .sum_clear        (sum_clear),
      .sums             (sums[x])
    );
  end

  // ENERGY
  // Lane x is slot x div GROUPS of group x mod GROUPS
  logic [GROUPS-1:0]    read_next;
  logic [55*GROUPS-1:0] group_energy;
  logic [3*GROUPS-1:0]  group_offset;
  logic [GROUPS-1:0]    round_done;

  for (genvar g = 0; g < GROUPS; g++) begin : g_energy
    localparam int SLOTS = (LANES - g + GROUPS - 1) / GROUPS;

    logic [108*SLOTS-1:0] group_sums;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign group_sums[108 * s +: 108] = sums[g + GROUPS * s];
    end

    lane_energy #(
      .SLOTS (SLOTS)
    ) u_lane_energy (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .load         (load),
      .load_antenna (load_antenna),
      .load_offset  (load_offset),
      .sums         (group_sums),
      .read_next    (read_next[g]),
      .read_energy  (group_energy[55 * g +: 55]),
      .read_offset  (group_offset[3 * g +: 3]),
      .round_done   (round_done[g])
    );
  end

  // RESULTS
  nrg_out #(
    .LANES  (LANES),
    .GROUPS (GROUPS)
  ) u_nrg_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (cmd_valid),
    .round_done   (round_done),
    .group_energy (group_energy),
    .group_offset (group_offset),
    .read_next    (read_next),
    .nrg_valid    (nrg_valid),
    .nrg_last     (nrg_last),
    .nrg_energy   (nrg_energy),
    .nrg_offset   (nrg_offset),
    .nrg_pair     (nrg_pair)
  );

endmodule
