// Pair results: merges the two halves of each pair and sends its energy in F17 with the offset.
module nrg_out #(
  parameter int LANES  = 8,
  parameter int GROUPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [GROUPS-1:0]    round_done,
  input  logic [55*GROUPS-1:0] group_energy,
  input  logic [3*GROUPS-1:0]  group_offset,
  output logic [GROUPS-1:0]    read_next,
  output logic                 nrg_valid,
  output logic                 nrg_last,
  output logic [16:0]          nrg_energy,
  output logic [3:0]           nrg_offset,
  output logic [6:0]           nrg_pair
);

  // ROUND END
  // The round's results are final once every group has made its last compare
  logic [GROUPS-1:0] groups_done;
  logic              round_final;

  assign round_final = &(groups_done | round_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_done <= '0;
    end else if (round_final) begin
      groups_done <= '0;
    end else begin
      groups_done <= groups_done | round_done;
    end
  end

  // LANE READ
  // Lane x is the slot in turn of group x mod GROUPS, and every read moves that group on by one slot
  logic       reading;
  logic [3:0] lane;
  logic [1:0] group;
  logic [6:0] pair;
  logic       half;
  logic       last_read;

  assign last_read = lane == 4'(LANES - 1) || (pair == 7'd83 && half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (round_final) begin
      reading <= 1'b1;
    end else if (last_read) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pair <= '0;
      half <= 1'b0;
    end else if (reading) begin
      pair <= pair + 7'(half);
      half <= ~half;
    end
  end

  always_ff @(posedge clk) begin
    if (round_final) begin
      lane  <= '0;
      group <= '0;
    end else if (reading) begin
      lane  <= lane + 4'd1;
      group <= group == 2'(GROUPS - 1) ? 2'd0 : group + 2'd1;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      read_next[g] = reading && group == 2'(g);
    end
  end

  // MERGE
  // Half 0 waits here for its partner, which is in the next round when LANES is odd
  logic        first_clk;
  logic        merged_clk;
  logic [54:0] energy;
  logic [2:0]  offset;
  logic [54:0] first_energy;
  logic [2:0]  first_offset;
  logic        merged_valid;
  logic [54:0] merged_energy;
  logic [3:0]  merged_offset;
  logic [6:0]  merged_pair;

  assign energy = group_energy[55 * group +: 55];
  assign offset = group_offset[3 * group +: 3];

  clk_gate u_first_gate (
    .clk         (clk),
    .enable      (reading & ~half),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  clk_gate u_merged_gate (
    .clk         (clk),
    .enable      (reading & half),
    .test_enable (scan_en),
    .gclk        (merged_clk)
  );

  always_ff @(posedge first_clk) begin
    first_energy <= energy;
    first_offset <= offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= reading && half;
    end
  end

  always_ff @(posedge merged_clk) begin
    merged_pair <= pair;
    if (energy > first_energy) begin
      merged_energy <= energy;
      merged_offset <= {1'b1, offset};
    end else begin
      merged_energy <= first_energy;
      merged_offset <= {1'b0, first_offset};
    end
  end

  // F17
  logic        output_clk;
  logic [5:0]  exponent;
  logic [10:0] mantissa;

  always_comb begin
    exponent = '0;
    for (int b = 11; b < 55; b++) begin
      if (merged_energy[b]) begin
        exponent = 6'(b - 10);
      end
    end
  end

  assign mantissa = 11'(merged_energy >> exponent);

  clk_gate u_output_gate (
    .clk         (clk),
    .enable      (merged_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nrg_valid <= 1'b0;
      nrg_last  <= 1'b0;
    end else begin
      nrg_valid <= merged_valid;
      nrg_last  <= merged_valid && merged_pair == 7'd83;
    end
  end

  always_ff @(posedge output_clk) begin
    nrg_energy <= {exponent, mantissa};
    nrg_offset <= merged_offset;
    nrg_pair   <= merged_pair;
  end

endmodule
