// Ping-pong pair of sum buffer macros, one per configuration bank, each holding its bank's block table.
module sum_buf (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            wr_en,
  input  logic            wr_bank,
  input  logic [7:0]      wr_addr,
  input  logic [63:0]     wr_data,

  input  logic            tab_wr,
  input  logic            tab_bank,
  input  logic [4:0]      tab_addr,
  input  logic [27:0]     tab_data,

  input  logic            rd_en,
  input  logic            rd_bank,
  input  logic [7:0]      rd_addr,
  output logic [63:0]     rd_data,    // two cycles after rd_en

  input  logic            bist_sel,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [7:0]      bist_addr,
  input  logic [63:0]     bist_wdata,
  output logic [1:0][63:0] mem_rdata
);

  // WORD MAP
  // Words 0 to 223 hold the sums (28 per block) and words 224 to 255 the block table.
  // The table is written only while its bank is not in use, so it never meets a sum
  // write or a detection read on the same macro.
  logic [1:0]       mem_ce;
  logic [1:0]       mem_we;
  logic [1:0][7:0]  mem_addr;
  logic [1:0][63:0] mem_wdata;
  logic [1:0]       sum_sel;
  logic [1:0]       tab_sel;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      sum_sel[bank] = wr_en && wr_bank == bank[0];
      tab_sel[bank] = tab_wr && tab_bank == bank[0];
      mem_we[bank]  = sum_sel[bank] || tab_sel[bank];
      mem_ce[bank]  = mem_we[bank] || (rd_en && rd_bank == bank[0]);
      if (sum_sel[bank])
        mem_addr[bank] = wr_addr;
      else if (tab_sel[bank])
        mem_addr[bank] = {3'b111, tab_addr};
      else
        mem_addr[bank] = rd_addr;
      if (tab_sel[bank])
        mem_wdata[bank] = {36'd0, tab_data};
      else
        mem_wdata[bank] = wr_data;
    end
  end

  sram_256x64 u_sram0 (
    .clk        (clk),
    .ce         (mem_ce[0]),
    .we         (mem_we[0]),
    .addr       (mem_addr[0]),
    .wdata      (mem_wdata[0]),
    .rdata      (mem_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x64 u_sram1 (
    .clk        (clk),
    .ce         (mem_ce[1]),
    .we         (mem_we[1]),
    .addr       (mem_addr[1]),
    .wdata      (mem_wdata[1]),
    .rdata      (mem_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // READ REGISTER
  // The macro output is only valid in the cycle after a read, so it is captured then.
  logic rd_pending;
  logic rd_bank_held;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_pending <= 1'b0;
    else
      rd_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    rd_bank_held <= rd_bank;
    if (rd_pending)
      rd_data <= mem_rdata[rd_bank_held];
  end

  // PORT CHECKS
  // Judged once a reset has reached this block. The synchronizer takes three edges
  // to assert it, and a gate-level run starts every flop at random.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(wr_en && rd_en && wr_bank == rd_bank));
      assert (!(tab_wr && rd_en && tab_bank == rd_bank));
      assert (!(tab_wr && wr_en && tab_bank == wr_bank));
    end
  end

endmodule
