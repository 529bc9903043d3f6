// Adds the valid heads' pair energies exactly and packs the rounded sums three to a buffer word.
module nrg_sum (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      head_mask,
  input  logic            in_valid,
  input  logic            in_last,
  input  logic [6:0]      in_pair,
  input  logic [2:0]      in_blk,
  input  logic            in_bank,
  input  logic [3:0][16:0] in_energy,
  input  logic [3:0][3:0]  in_offset,

  output logic            wr_en,
  output logic            wr_bank,
  output logic [7:0]      wr_addr,
  output logic [63:0]     wr_data,
  output logic            blk_done
);

  // TAGS
  // Stage 1 expands and compresses, 2 adds the low half, 3 the high half,
  // 4 finds the exponent, 5 rounds, 6 packs.
  logic [5:1]       stage_valid;
  logic [5:1][11:0] stage_tag;   // last, pair, block, bank

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[4:1], in_valid};
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[4:1], {in_last, in_pair, in_blk, in_bank}};
  end

  // EXPAND AND COMPRESS
  logic [3:0][76:0] value;
  logic [76:0]      first_sum;
  logic [76:0]      first_carry;
  logic [76:0]      partial_sum;
  logic [76:0]      partial_carry;

  for (genvar head = 0; head < 4; head++) begin : gen_expand
    assign value[head] = head_mask[head] ? {66'd0, in_energy[head][10:0]} << in_energy[head][16:11] : 77'd0;
  end

  always_comb begin
    first_sum   = value[0] ^ value[1] ^ value[2];
    first_carry = ((value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2])) << 1;
  end

  always_ff @(posedge clk) begin
    partial_sum   <= first_sum ^ first_carry ^ value[3];
    partial_carry <= ((first_sum & first_carry) | (first_sum & value[3]) | (first_carry & value[3])) << 1;
  end

  // PICK THE STRONGEST HEAD
  logic [1:0][16:0] near_energy;
  logic [1:0][3:0]  near_offset;
  logic [1:0]       near_valid;

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      near_valid[side] <= head_mask[2*side] || head_mask[2*side+1];
      if (head_mask[2*side] && (!head_mask[2*side+1] || in_energy[2*side] >= in_energy[2*side+1])) begin
        near_energy[side] <= in_energy[2*side];
        near_offset[side] <= in_offset[2*side];
      end else begin
        near_energy[side] <= in_energy[2*side+1];
        near_offset[side] <= in_offset[2*side+1];
      end
    end
  end

  // ADD, SPLIT AT BIT 32
  logic [32:0]     low_add;
  logic [31:0]     low_total;
  logic            low_carry;
  logic [44:0]     high_sum;
  logic [44:0]     high_carry;
  logic [76:0]     total;
  logic [5:2][3:0] offset;

  assign low_add = {1'b0, partial_sum[31:0]} + {1'b0, partial_carry[31:0]};

  always_ff @(posedge clk) begin
    low_total  <= low_add[31:0];
    low_carry  <= low_add[32];
    high_sum   <= partial_sum[76:32];
    high_carry <= partial_carry[76:32];
    if (near_valid[0] && (!near_valid[1] || near_energy[0] >= near_energy[1]))
      offset[2] <= near_offset[0];
    else
      offset[2] <= near_offset[1];
    total     <= {high_sum + high_carry + {44'd0, low_carry}, low_total};
    offset[3] <= offset[2];
  end

  // EXPONENT
  // Leading one by a binary tree, to keep the search to seven levels. Node n has the
  // children 2n (lower bits) and 2n + 1, and leaf 128 + i is bit i of the total.
  logic [255:1]      found;
  logic [255:1][6:0] position;
  logic [6:0]        exponent;
  logic [76:0]       total_held;

  assign found[255:128]    = {51'd0, total};
  assign position[255:128] = '0;

  for (genvar node = 1; node < 128; node++) begin : gen_node
    localparam int BIT = 6 - ($clog2(node + 1) - 1);
    assign found[node]    = found[2*node+1] || found[2*node];
    assign position[node] = found[2*node+1] ? position[2*node+1] | 7'(1 << BIT) : position[2*node];
  end

  always_ff @(posedge clk) begin
    if (found[1] && position[1] > 7'd10)
      exponent <= position[1] - 7'd10;
    else
      exponent <= '0;
    total_held <= total;
    offset[4]  <= offset[3];
  end

  // ROUND TO F17
  // A sum beyond the largest F17 value saturates. Head energies stay below 2^55 and never reach it.
  logic [16:0] code;
  logic [10:0] shifted;

  assign shifted = 11'(total_held >> exponent);

  always_ff @(posedge clk) begin
    if (exponent > 7'd63)
      code <= 17'h1FFFF;
    else
      code <= {exponent[5:0], shifted};
    offset[5] <= offset[4];
  end

  // PACK
  logic [6:0]  pair;
  logic [4:0]  word_index;
  logic [1:0]  field;
  logic [41:0] fields_done;

  assign pair        = stage_tag[5][10:4];
  assign word_index  = 5'(({5'd0, pair} * 12'd43) >> 7);
  assign field       = 2'(pair - {word_index, 1'b0} - {2'b00, word_index});

  always_ff @(posedge clk) begin
    if (stage_valid[5] && field == 2'd0)
      fields_done[20:0] <= {code, offset[5]};
    if (stage_valid[5] && field == 2'd1)
      fields_done[41:21] <= {code, offset[5]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en    <= 1'b0;
      blk_done <= 1'b0;
    end else begin
      wr_en    <= stage_valid[5] && field == 2'd2;
      blk_done <= stage_valid[5] && field == 2'd2 && stage_tag[5][11];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5] && field == 2'd2) begin
      wr_bank <= stage_tag[5][0];
      wr_addr <= {stage_tag[5][3:1], 5'd0} - {3'd0, stage_tag[5][3:1], 2'd0} + {3'd0, word_index};
      wr_data <= {1'b0, code, offset[5], fields_done};
    end
  end

endmodule
