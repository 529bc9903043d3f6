// Two slot configuration banks holding block count, hops and sequence groups.
module cfg_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_valid,
  input  logic             cfg_bank,
  input  logic [4:0]       cfg_addr,
  input  logic [31:0]      cfg_data,
  input  logic [1:0]       sel_bank,       // one-hot selects of the group lookup
  input  logic [7:0]       sel_block,
  input  logic [13:0]      sel_symbol,
  output logic [4:0]       group,
  output logic [1:0][4:0]  first_group,    // block 0, symbol 0 of each bank
  output logic [1:0][3:0]  block_count,
  output logic [1:0][55:0] hops
);

  // Every configuration word has its own clock gate, so the storage needs no load multiplexers.
  logic [1:0][7:0][4:0] by_block;    // group of the selected symbol in each block

  for (genvar p = 0; p < 2; p++) begin : g_bank
    logic bank_write;

    assign bank_write = cfg_valid & (cfg_bank == 1'(p));

    // BLOCK COUNT
    logic       count_gclk;
    logic [3:0] count;

    clk_gate u_count_gate (
      .clk         (clk),
      .enable      ((bank_write & (cfg_addr == 5'd0)) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (count_gclk)
    );

    always_ff @(posedge count_gclk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= cfg_data[3:0];
      end
    end

    assign block_count[p] = count;

    // HOPS
    logic        hops_low_gclk;
    logic        hops_high_gclk;
    logic [31:0] hops_low;       // symbols 0 to 7
    logic [23:0] hops_high;      // symbols 8 to 13

    clk_gate u_hops_low_gate (
      .clk         (clk),
      .enable      (bank_write & (cfg_addr == 5'd1)),
      .test_enable (scan_en),
      .gclk        (hops_low_gclk)
    );

    clk_gate u_hops_high_gate (
      .clk         (clk),
      .enable      (bank_write & (cfg_addr == 5'd2)),
      .test_enable (scan_en),
      .gclk        (hops_high_gclk)
    );

    always_ff @(posedge hops_low_gclk) begin
      hops_low <= cfg_data;
    end

    always_ff @(posedge hops_high_gclk) begin
      hops_high <= cfg_data[23:0];
    end

    assign hops[p] = {hops_high, hops_low};

    // SEQUENCE GROUPS
    for (genvar b = 0; b < 8; b++) begin : g_block
      logic [29:0] symbols_low;      // symbols 0 to 5
      logic [29:0] symbols_mid;      // symbols 6 to 11
      logic [9:0]  symbols_high;     // symbols 12 and 13
      logic [69:0] symbols;
      logic [2:0]  word_gclk;
      logic [4:0]  pick;

      for (genvar k = 0; k < 3; k++) begin : g_word
        clk_gate u_word_gate (
          .clk         (clk),
          .enable      (bank_write & (cfg_addr == 5'(3 + 3 * b + k))),
          .test_enable (scan_en),
          .gclk        (word_gclk[k])
        );
      end

      always_ff @(posedge word_gclk[0]) begin
        symbols_low <= cfg_data[29:0];
      end

      always_ff @(posedge word_gclk[1]) begin
        symbols_mid <= cfg_data[29:0];
      end

      always_ff @(posedge word_gclk[2]) begin
        symbols_high <= cfg_data[9:0];
      end

      assign symbols = {symbols_high, symbols_mid, symbols_low};

      always_comb begin
        pick = '0;
        for (int s = 0; s < 14; s++) begin
          pick |= symbols[5*s +: 5] & {5{sel_symbol[s]}};
        end
      end

      assign by_block[p][b] = pick;
    end

    assign first_group[p] = g_block[0].symbols_low[4:0];
  end

  // GROUP LOOKUP
  always_comb begin
    group = '0;
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 8; b++) begin
        group |= by_block[p][b] & {5{sel_bank[p] & sel_block[b]}};
      end
    end
  end

endmodule
